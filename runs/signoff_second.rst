Second whole sign-off of the partition, and the top's checks since
==================================================================

Flow at 0cc9d8d, runs ``route_part_6`` and ``route_top_14`` (rows in
``runs.csv``). Both levels route with no overflow and no router markers.
Flow figures (``final.metrics``):

* partition: setup +1.1 ps SS, hold +15.3 ps FF, 57,795 cells, 69.1%
* top: setup +6.1 ps SS, hold +9.1 ps FF, 21,743 cells, 75.1%; partitions'
  clock pins balanced to the top's registers (clock latency 478.9 ps SS)

Partition, whole run
--------------------

``signoff run signoff/niu_part.toml -j 8 --record``, 25 minutes::

    PASS  drc          3 of 3 items passed, 1256 s
    FAIL  mutants      2 of 3 items passed, 1377 s
            fail pending/*: nothing fails under the pending row niu_part:mutants: remove the row
    PASS  power        3 of 3 items passed, 1404 s
    PASS  ir           2 of 2 items passed, 1486 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row niu_part:record: remove the row
    SIGNOFF FAIL niu_part (not signed off): 26 passed; failed: mutants, record;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults

Mutants: 26 of 30 caught over all modules (bar 85%: 86.7%), 15 of 20 in
control (bar 70%: 75%). Setup slack +31.6 ps, hold +15.1 ps, power
14.65 mW. Both failures are pending rows that the run itself closed; they
were removed and the figures recorded in ``runs/signoff.csv``. A rerun of
the whole partition with the rows removed was started and cut off by the
end of the session: the partition has no SIGNOFF PASS on record yet.

Top
---

``signoff run signoff/niu.toml --only crossings`` on ``route_top_14``:
20 of 20 items of the crossings entries pass. An earlier ``--only
crossings,electrical,lvs,structure`` run on the previous top database
passed electrical, lvs and structure. The whole top run has not been made
on ``route_top_14``: it is the next step.

Flat timing (``make flat-timing`` on route_part_6 under route_top_14)
---------------------------------------------------------------------

Met in every mode: worst setup +6.8 ps at SS (``u_part1`` ack channel
request to the arbiter's ``port_wait``), worst hold +7.9 ps at FF
(``scan_in[33]`` to ``u_mbist.u_req_sync.stage2`` scan input), reservation
loop setup +17.0 ps, select setup +97.4 ps.

SLVT share (``make slvt``): 0.2% partition, 5.8% top (final netlists).
