Clock balance of the partitions at the top
==========================================

Releases 1.0 to 1.2 pad each partition's clock pin until the midpoint of
its view's shortest and longest tree path meets the top's registers. The
longest path ends at an SRAM clock pin, so the partitions' registers sit
about 28 ps ahead of the top's at SS in the flat top, while the
specification asked for the registers' mean (design review, row 41). This
record compares that point with equal register latency on the boundary
paths and gives the point that release 2.0 takes.

How it was measured
-------------------

The partition's views now carry its registers' mean latency from the clock
pin at each corner (``niu_part_<corner>.latency``, written by the views
stage from the routed partition). The top's tree stage can then pad each
partition to either point, and the ECO stage sizes the padding buffers
again on extracted wires. ``make boundary-slack`` reports the worst slack
of each group of boundary paths, setup at SS and hold at FF, on the
top's tree stage (``3_cts``, after its setup and hold repair, placement
estimates of the wires), on the tree before repair (``STAGE=3_1_tree``) or
on the final database with its extraction (``STAGE=final``).

Every run below is the top's flow from its placement on, in a build folder
of its own, with the same synthesis, the same placed top and the same
routed partition (commit a489a91's RTL, the flow of 34838c6 with the
setting named). They are not in ``runs.csv``. ``balance_tree`` and
``balance_equal`` are the two points of the comparison; the others fill in
the offsets between them.

.. list-table::
   :header-rows: 1

   * - Run
     - Point
     - Registers in the flat top, SS / FF
   * - ``balance_tree``
     - the views' tree midpoint, as in release 1.2
     - -29.3 to -30.9 / -14.5 to -16.9 ps
   * - ``balance_equal``
     - equal register latency
     - +0.2 to +2.6 / +2.6 to +4.1 ps
   * - ``balance_10``
     - registers 10 ps ahead at both corners
     - -8.8 to -12.9 / -3.1 to -5.4 ps
   * - ``balance_20``
     - registers 20 ps ahead at both corners
     - -20.9 to -24.8 / -9.2 to -12.2 ps

Boundary paths
--------------

Worst slack by group in ps. Requests run from the partition registers into
the arbiter, grants back into the partitions, flits into the top's port
registers. "Any path into a partition" includes the core-link inputs,
which run from the top's ports straight to the partition pins.

.. list-table::
   :header-rows: 1

   * - Group
     - tree, ``3_cts``
     - equal, ``3_cts``
     - tree, final
     - equal, final
     - 10, final
     - 20, final
   * - requests (setup)
     - +75.6
     - +72.3
     - +65.1
     - +103.6
     - +70.5
     - +61.7
   * - flits (setup)
     - +149.4
     - +133.4
     - +68.7
     - +101.5
     - +107.2
     - +99.2
   * - grants (setup)
     - +70.1
     - +89.4
     - +67.8
     - +88.8
     - +116.5
     - +94.6
   * - any path into a partition (setup)
     - +46.1
     - +50.2
     - +45.6
     - +16.2
     - +37.1
     - +24.9
   * - any path out of a partition (setup)
     - +67.5
     - +55.4
     - +65.3
     - +90.6
     - +87.9
     - +75.6
   * - hold at the partition inputs
     - +37.5
     - +17.6
     - +41.0
     - +27.8
     - +29.2
     - +35.0
   * - hold at the partition outputs
     - +25.2
     - +30.8
     - +34.9
     - +34.0
     - +40.8
     - +30.9
   * - worst
     - +25.2
     - +17.6
     - +34.9
     - +16.2
     - +29.2
     - +24.9

Before any repair (``3_1_tree``) equal latency read better, +17.7 ps
against +5.3 ps, because the grants into the partitions then start at
+5.8 ps. The tree stage's repair mends that on the top's side at little
cost. What it cannot mend cheaply is hold on the core-link inputs: their
budget is 0 to 380 ps from the top's registers, so with the partitions at
the top's latency every one of them needs a hold buffer. At equal latency
the top held 781 hold buffers on paths from its input ports into the
partitions, against none at the tree point, and the worst core-link input
(``cl1_kind[1]`` into ``u_part1``) fell to +16.2 ps of setup with two of
them. The tree point keeps every group above +25 ps at the tree stage and
above +34 ps routed, so release 2.0 keeps it, now as a stated offset:
the partitions' registers 30 ps ahead of the top's at SS and 16 ps at FF,
each within 5 ps.

The offset at FF is about half that at SS, because the delay buffers and
the partition's own tree scale with the corner differently from the top's
tree. With one offset for both corners (``balance_10``, ``balance_20``) the
trim had to split the difference and missed the tolerance at one corner.

Trim on extracted wires
-----------------------

The tree stage balances on placement estimates, which put the top's
registers about 19 ps later at SS than the routed tree has them (510 ps
against 491 ps), while the partitions' pins moved by 3 ps. Balanced at the
tree stage alone, the partitions came out 11 to 16 ps later than intended.
The ECO stage therefore sizes each padding buffer again on the extracted
wires, choosing among strong buffers only (``BUFx4`` to ``BUFx16f``). With
the hold buffers ``HB1xp67`` and ``HB2xp67`` among the choices, one
partition pin got a slow edge and its registers read 5.7 ps later in the
flat top than the views, whose latency is taken at a sharp edge, gave.
