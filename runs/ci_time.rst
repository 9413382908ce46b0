CI time
=======

``make ci`` ran its three parts one after another: the function checks of
the partition and then of the top (``signoff run --only
lock,design,bench,coverage,mutants``, four cores each), the flow of both
levels with its gate, the floorplan check and the equivalence checks (eight
threads), and the two early runs (four cores each). On this machine, in a
clean clone at 71a82cf, that took about 29 minutes, and 49 minutes where CI
runs. The time went as follows (``build/checks`` folder times and the
sign-off command's own step times).

.. list-table::
   :header-rows: 1

   * - Part
     - Time, serial
     - Longest step
   * - partition function checks
     - 4.5 min
     - mutants, 258 s
   * - top function checks
     - 11.6 min
     - mutants, 698 s
   * - flow of both levels, gate, floorplan and equivalence checks
     - 5.5 min
     - the top's detailed routing
   * - early runs, partition then top
     - 8 min
     - the partition's constraint checks, 233 s

The function checks need only the RTL, so they need not wait for the flow,
and the two early runs are independent of each other. ``make ci`` now runs
two streams side by side on the 15 cores: the function checks (top first,
as the longest, seven cores), and the flow (eight threads) followed by both
early runs at once (four cores each). Nothing is dropped or repeated, and
every thread count stays pinned.

A clean-clone run of ``.ci/run`` at 5455e9a, with an empty ``HOME``, passed
in 1,333 s (22.2 minutes), while the release sign-off (run 3 of
``runs/signoff_release.rst``, twelve cores) ran beside it, with a load
average of about 20. The function stream set the time: the top's mutants
took 973 s under that load, against 698 s alone at four cores. The flow
stream ended 20.7 minutes in. A run on an idle machine was not made, so the
time where CI runs is not yet known.

A clean-clone run of ``.ci/run`` at 736fb79 (release 1.1), with an empty
``HOME``, passed in 840 s (14.0 minutes), beside the partition's release-bar
sign-off run (twelve cores). The smaller partition shortens both streams,
and the flow now includes the ECO stage and its self-test.

A clean-clone run of ``.ci/run`` at b01ef55 (release 1.1, commit 7488ac9,
with its records), with an empty ``HOME`` and nothing else running, passed
in 644 s (10.7 minutes).

A clean-clone run of ``.ci/run`` at 08944f0 (release 1.2, commit 5c8e5dc,
with its records), with an empty ``HOME``, passed in 869 s (14.5 minutes),
beside a four-thread build of the testbench. CI now also builds release
1.2's ECO through its routing (patched synthesis, the netlist comparison
with its SMT proofs, the ECO stage at both levels, GDS and views) and
proves the ECO's netlists equal to the patched RTL.

At 3fb975a (release 2.0), a clean-clone ``.ci/run`` passed in 924 s, with
the release run's layout and sign-off of the partition on the same machine
beside it. CI now also runs the spare check and its self-test and the ECO
scripts' self-tests, and no longer builds release 1.2's ECO, whose patches
left ``eco/``.

At 1959e1f (release 2.0, run 8), a clean-clone ``.ci/run`` with an empty
``HOME`` passed in 748 s, on an otherwise idle machine after the release
run. The floorplans now read the pin lists of ``flow/pins/``, and the top's
layout runs its repairs at the higher price of speed.
