Release 1.2 ECO: a PROMO_LIMIT write restarts PROMOTIONS
=========================================================

Release 1.2 carries one functional change as an ECO on release 1.1's
routed databases: any write of ``PROMO_LIMIT`` restarts ``PROMOTIONS`` in
every partition (specification, section Promotion count). The RTL and test
changes are the patches in ``eco/``; ``rtl/``, ``tb/`` and the flow's
stages stay as release 1.1 built them. The figures below are those of run
6 of ``runs/signoff_release.rst`` (clean clone of commit 5c8e5dc), which
reproduced the development builds bit for bit.

The base
--------

``make eco-base-hash`` held both rebuilt final databases to release 1.1's,
taken from a clean build of 7488ac9 (run 5)::

    niu_part/final.odb: OK
    niu/final.odb: OK

The change list
---------------

``flow/eco_diff.py`` compared the base and patched synthesis netlists of the
partition (``eco_list.txt``)::

    registers compared 8397, with a new next-state cone 111
    points compared 18459: 108 differ on random patterns, 18351 proved by the solver, of which 3 differ
    cells added 363 and 114 buffers, nets added 506
    cells removed 318, nets removed 347
    register D pins moved 111
    existing nets that gain or lose a pin 236

The 111 registers are the whole promotion count: the per-class bytes and
carries, the delayed low bytes, both partial sums and the status register.
The top's netlists compared equal (0 registers), so its list is empty.

The first list came from 4,096 random patterns alone and found 108
registers. Sign-off's ``equiv`` then failed on the ECO'd layout::

    fail registers: 3 of 8371 registers' next states differ from the synthesised netlist:
      u_config.promotions_carry[0], u_config.promotions_carry[1], u_config.promotions_carry[2]

A carry changes only when the restart meets a full low byte and a move,
about one pattern in 65,000. Every cone that the patterns leave equal is now
proved equal or different by the SMT solver, which found the three carries.

The ECO stage
-------------

Each attempt below was judged at its extracted route (``eco.rpt``) and,
where it got that far, by sign-off.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Attempt
     - SS setup, flow / sign-off
     - What was seen
   * - cones copied with the synthesis sizes, new loads on released nets
     - +1.8 / +18.0 ps
     - the new inverters and AO32 cells drove 6 to 8 fF of new wire; 4 slew
       violations on a released flop output that gained loads
   * - routed nets of equal function taken over (100 nets)
     - -193.1 ps
     - the old adder chain of the sums, sized for its old loads, drove the
       new cone across the partition; abandoned
   * - one buffer for each released net that the cones read (114), new
       cells sized on placement estimates
     - +10.5 / +22.7 ps
     - no slew violation; the estimates read 20 ps better than the route
   * - the same, sized once more on the extraction after the route
     - +18.1 ps / not run
     - the top's ECO sign-off found 3 LVS shorts and 22 M6 markers against
       the partition's new M6 wires (the top routes over the partition
       wherever the released abstract left M6 free)
   * - the same, capped at M5
     - +19.4 / +33.3 ps
     - no short, but the router moved 2,907 neighbouring nets, and
       ``nets_rerouted`` read 3,757 against its bound of 1,484
   * - the same, M6 allowed outside the top's 6,901 M6 shapes over the
       partition (``flow/eco_keep_out.py``)
     - +18.1 / +33.8 ps
     - the release: 1,124 nets routed again in sign-off, no short
       at the top

The released stage record of the partition::

    ECO stage of niu_part on niu_part/final.odb, 47 s
    
    Change list build/niu_part/eco_list.toml: 3469 changes
    Repaired setup (ss) under the released 18.2 ps: sizing of the 477 new cells alone, worst setup slack then 18.2 ps (placement estimates)
    Repaired setup (ss) under 18.2 ps after the route: sizing of the new cells on the extraction, worst setup slack then 18.1 ps
    
    scene      when   setup_wns setup_tns  hold_wns  hold_tns   slew    cap fanout
    ss         before      18.2       0.0      46.4       0.0      0      0      0
    ss         listed     -12.1     -12.5      46.4       0.0      0      0      0
    ss         routed      10.4       0.0      46.5       0.0      0      0      0
    ss         after       18.1       0.0      46.5       0.0      0      0      0
    ff         before      78.0       0.0      13.7       0.0      0      0      0
    ff         listed      78.0       0.0      13.7       0.0      0      0      0
    ff         routed      77.9       0.0      13.8       0.0      0      0      0
    ff         after       77.9       0.0      13.8       0.0      0      0      0
    shift_ss   before    5397.6       0.0      46.4       0.0      0      0      0
    shift_ss   listed    5335.9       0.0      46.4       0.0      0      0      0
    shift_ss   routed    5358.4       0.0      46.5       0.0      0      0      0
    shift_ss   after     5367.9       0.0      46.5       0.0      0      0      0
    shift_ff   before    5646.6       0.0      13.7       0.0      0      0      0
    shift_ff   listed    5646.6       0.0      13.7       0.0      0      0      0
    shift_ff   routed    5646.0       0.0      13.8       0.0      0      0      0
    shift_ff   after     5646.1       0.0      13.8       0.0      0      0      0
    

Layout comparison of the released and the ECO'd partition
(``flow/eco_layout.py``, ``eco_layout.txt``)::

    cells added 477, removed 318, resized 0, moved 0; fill and taps 105653 before, 105262 after
    nets routed again 271, added 506, removed 347
    supply wiring unchanged
    
    Wiring of the changed nets by layer (um of wire, or vias), before and after:
      M2                678.2        933.3
      M3               2242.5       3241.8
      M4                965.7       1869.2
      M5               2690.1       3358.1
      M6                358.8        512.2
      via VIA12        2520.0       2913.0
      via VIA23        3411.0       4802.0
      via VIA34        1744.0       3194.0
      via VIA45         799.0       1440.0
      via VIA56         240.0        398.0
    layers changed: M2 M3 M4 M5 M6 via VIA12 via VIA23 via VIA34 via VIA45 via VIA56

The base has no spare cells, so the ECO adds cells to the base layers:
every added cell changes the front-end layers and M1 under it, and fill
took the rest of the freed sites. Spare cells are a job for the next base.
The top's ECO stage had nothing to list or repair: its final DEF equals
release 1.1's (``make eco-top-layout``).

Sign-off
--------

Run 6 (``runs/signoff_release.rst``) signed off both ECO configurations
from the clean clone, and ``signoff run --release`` passed on them::

   SIGNOFF PASS niu_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS niu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS niu_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS niu_eco: 31 passed; not applicable: antenna, rebuilt, faults                 (--release)

.. list-table:: ECO targets, bounded before the run from the change list
   :header-rows: 1

   * - Figure
     - Bound
     - ``niu_part_eco``
   * - cells_added
     - 477 to 588 (the cones and their read buffers, plus one hold buffer
       a changed register)
     - 477
   * - cells_removed
     - 318
     - 318
   * - cells_resized, cells_moved
     - 0
     - 0, 0
   * - nets_rerouted
     - at most 1,484 (742 nets change pins, and as many neighbours)
     - 1,124

The top's goals (no cell added, removed or resized) passed with 0, 0 and
0. The ``promotion`` and ``saturation`` runs of the patched testbench,
which hold the restart to the specification, passed in sign-off's bench
and in its gate simulation of both netlists.

The project's runner on the patched copy (``python3 tools/run_bench.py`` in
``build/eco/tree``, patched RTL and testbench, Verilator, four threads,
after run 6 at 08944f0) passed every run::

    test=promotion           PASS    0.5 s
    test=saturation          PASS    4.5 s
    test=reset_run_write     PASS    0.6 s
    total 8.1 s, 0 failing, of them 0 only on listed misses

Not checked
-----------

* The top's ``[frozen]`` table starts from the released netlist, since
  sign-off refuses a start DEF equal to the final one ("frozen.start is the
  final layout itself"). The top's pins, pin order, outline, placement and
  wires are held by ``make eco-top-layout`` (the DEF compared byte for
  byte) instead.
* The ECO changes the partition abstract's obstructions (``make
  eco-lef-compare``); pins and size are unchanged. A block that placed the
  partition elsewhere than the top does would need its routing checked
  against the new abstract.
* The restart during a replay is not distinguishable from no restart at
  the ports (the count is 0 after ``rst_n`` and nothing moves before
  ``RUN``), and the gated-root case is checked at the count, not at an
  exactly measured edge.
