Hold buffers at the top
=======================

The routed top ``route_top_15`` (and ``route_top_16``, which has the same cells)
has 24,421 cells, against 21,743 in ``route_top_14``. Both come from the same
synthesis of 0cc9d8d. The difference is hold buffers: 5,089 in
``route_top_15`` against 2,363 in ``route_top_14``. This record gives where they
sit, why, and two changes to the layout scripts that take the top to 1,189 hold
buffers and 20,396 cells, with more setup slack and hold still met.

All runs here were made in a build folder of their own (``build/hold_work``),
from a copy of the synthesis and of the routed partition ``route_part_6`` with
its views, and are not in ``runs.csv``. Each full top run took one and a half
minutes on eight threads.

.. list-table::
   :header-rows: 1

   * - Run
     - What it is
   * - ``hold_base``
     - The flow as committed, on ``route_top_15``'s inputs. It matches
       ``route_top_15`` exactly (24,421 cells, same slack at every stage).
   * - ``hold_14``
     - The flow and the partition abstract of fae7754, on the same partition.
       It matches ``route_top_14`` exactly (21,743 cells).
   * - ``hold_shift``
     - ``hold_base`` with the first change below.
   * - ``hold_final``
     - ``hold_base`` with both changes below.

How the buffers were counted
----------------------------

Hold repair names its cells ``hold`` and a number. In each final netlist we
joined buffers that drive one another into chains, and classed each chain by
the worst hold path through its first buffer (start and end point, in a
session that reads the final database with the flow's constraints, both
modes and placement estimates of the wires). The stage is that of the first
database in which the buffer appears. The mode and corner that drive the
repair were read before the tree stage's hold repair, in a session that runs
the tree stage up to that point.

Where they are
--------------

Hold buffers in the final netlists, by the interface of the path that they
pad:

.. list-table::
   :header-rows: 1

   * - Group
     - ``hold_14``
     - ``hold_base``
     - ``hold_shift``
     - ``hold_final``
   * - Core-link inputs to partition pins (``cl?_data``, ``cl?_fence_tile``)
     - 87
     - 2,149
     - 55
     - 0
   * - Ledger SRAM inputs (``wdata_in``, ``waddr_in``, ``raddr_in``)
     - 1,102
     - 1,254
     - 1,303
     - 960
   * - Top register to register (``u_port*``, ``u_arbiter``, ``u_ledger``)
     - 518
     - 770
     - 1,070
     - 10
   * - Partition outputs to top registers and ports
     - 310
     - 336
     - 413
     - 4
   * - Scan shift (SI pins, scan ports)
     - 238
     - 398
     - 327
     - 98
   * - ``ack_*`` inputs
     - 53
     - 116
     - 101
     - 74
   * - Router credit inputs (``rt?_credit_*``)
     - 37
     - 48
     - 46
     - 32
   * - Resets (``rst_n``, ``presetn``, ``trst_n``)
     - 18
     - 18
     - 26
     - 11
   * - Total
     - 2,363
     - 5,089
     - 3,341
     - 1,189
   * - Put in at the tree / global route / detailed route
     - 922 / 1,423 / 18
     - 3,398 / 1,691 / 0
     - 1,168 / 2,097 / 76
     - 1,168 / 21 / 0

APB, TAP and memory test paths have none of their own. In the final
databases nearly every chain is bound by func at FF. On the top register
paths and the partition outputs, the worst hold path through a chain's first
buffer keeps a median of 100 to 135 ps in ``hold_base`` and ``hold_shift``,
far more than the margin of 5 ps.

Cause 1: the shift mode timed without wires at the tree stage
-------------------------------------------------------------

The tree stage adds the shift mode (``add_shift_mode``) after its last
estimate of the placement wires, and the new scenes carry no parasitics until
the next estimate, which came only after the hold repair. In shift at FF the
top's tree then looked about 120 ps shorter than in func. The port budgets
count from a register deep in that tree, while the partition clock pins are a
few buffers from the root, so every input from a port to a partition pin
seemed to miss hold. For ``cl0_data[5]`` into ``u_part0`` at FF:

==============================  ===========  ===========
Figure, ps                      func FF      shift FF
==============================  ===========  ===========
Reference register clock        312.0        186.1
``u_part0/clk``                 145.9        89.4
Hold slack                      +54.6        -16.1
==============================  ===========  ===========

Ends under the 5 ps margin before the tree stage's hold repair:

.. list-table::
   :header-rows: 1

   * - Scene
     - ``hold_14``
     - ``hold_base``
     - Core-link inputs among them
     - ``hold_shift``
   * - func SS
     - 105
     - 64
     - 0
     - 63
   * - func FF
     - 188
     - 202
     - 0
     - 193
   * - shift SS
     - 41
     - 129
     - 94
     - 69
   * - shift FF
     - 460
     - 1,312
     - 1,056
     - 199

Repair padded the 1,056 core-link inputs (to -39.5 ps) with 2,149 buffers,
none of them needed once the layout was extracted. ``route_top_14`` had the
same fault, but smaller (237 ``cl?_data`` ends, to -13.3 ps), with a tree of
less wire. The two changes between the runs both moved the placement
and the tree (mean register latency at the tree stage 497.4 ps at SS, then
535.3). The abstract with the block's M5 restored in the pin cuts alone gave
23,640 cells at global route against 21,725, and the SRAM grid halo of
0.54 um gave the rest. Neither is wrong. The shift scenes only turned the
larger wire share of the tree into phantom misses.

The fix estimates the wires again once the shift scenes exist
(``flow/cts.tcl``). After it, shift at the tree stage reads as func, with
only the reset inputs as its own.

Cause 2: padding at global route
--------------------------------

The global-route repair ran with the tree stage's 5 ps margin. It began with
21 to 44 ends under that margin (to -20.3 ps in ``hold_base``, +0.3 ps in
``hold_shift``) and put in 1,415 to 2,076 buffers. In ``hold_shift`` the paths
through them then kept 21 to 131 ps of hold at FF (median 100). The repair
pads ends that meet hold narrowly, not only those under the margin. Among
them were chains of four buffers (145 ps at SS) behind the partitions'
``cl?_ready`` and ``cl?_fence_done`` outputs, which became the top's worst
setup path in ``hold_shift`` (+1.8 ps) and missed setup by 3.0 ps in flat
timing.

A margin just under zero at global route (``groute_hold_margin_ps = -1`` in
``flow/niu.toml``) stops that padding. Global routing then leaves small hold
misses at FF after its second pass (-5.5 ps, total -25.6 ps), which
detailed routing clears by itself (+6.2 ps). The repair after detailed
routing keeps its 3 ps margin, and did not need to act.

What is left
------------

* Ledger SRAM inputs (960, of which 847 on ``wdata_in``). The register
  file's model asks 50 ps of hold at its clock pins at every corner. Its clock
  gate, hung on the nearest register leaf (one of the tree's latest), adds
  52 ps driving the SRAM's clock pin, so at FF the SRAM is clocked about
  100 ps after the bank registers that feed it, whose write path is two
  cells.
* Scan shift (98), of which 83 on SI hops inside the ledger.
* ``ack_*`` inputs (74). These carry the layout-only 15 ps of
  ``port_hold_margin_ps``, kept on purpose for flat timing.
* Router credit inputs (32) and reset inputs (11).

Changes
-------

* ``flow/cts.tcl``: after ``add_shift_mode``, ``estimate_parasitics
  -placement`` again. In this study it was gated by a setting that only the
  top set; it now runs at both levels (see below).
* ``flow/groute.tcl``: the global-route hold repair takes ``[route]
  groute_hold_margin_ps`` where the level sets it, else the tree's margin as
  before.
* ``flow/niu.toml``: ``groute_hold_margin_ps = -1``.

With the estimate gated to the top, the partition rebuilt with the changed
scripts gave a final DEF identical to ``route_part_6``'s. The partition has
the same fault, so the estimate was then made unconditional. In a trial of
both levels with the new epoch RTL (a build folder of its own, not in
``runs.csv``) the partition went from 57,795 to 56,941 cells (flow setup
+16.9 ps at SS, hold +12.8 ps at FF) and the top to 19,917 cells (setup
+52.5 ps, hold +3.4 ps at FF), both with no router marker. The release run
(``runs/signoff_release.rst``) carries the figures that count.

Figures before and after
------------------------

Stage figures (slack in ps, from the stages' ``.metrics``). Shift hold equals
func hold at every stage shown.

.. list-table::
   :header-rows: 1

   * - Run, stage
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
     - Cells
   * - ``hold_14`` (= ``route_top_14``), global route
     - -1.7
     - 219.4
     - 19.0
     - 8.1
     - 21,725
   * - ``hold_14``, final
     - 6.1
     - 251.6
     - 20.5
     - 9.1
     - 21,743
   * - ``hold_base`` (= ``route_top_15``), global route
     - 1.8
     - 229.5
     - 16.7
     - 6.5
     - 24,421
   * - ``hold_base``, final
     - 4.6
     - 246.8
     - 16.2
     - 6.6
     - 24,421
   * - ``hold_shift``, global route
     - -13.2
     - 234.5
     - 21.7
     - 6.4
     - 22,472
   * - ``hold_shift``, final
     - 1.8
     - 258.0
     - 21.5
     - 9.3
     - 22,548
   * - ``hold_final``, global route
     - 6.1
     - 232.5
     - 17.8
     - -5.5
     - 20,396
   * - ``hold_final``, after detailed routing
     - 11.6
     - 267.3
     - 18.7
     - 6.2
     - 20,396
   * - ``hold_final``, final
     - 9.9
     - 250.8
     - 20.3
     - 5.2
     - 20,396

Every final database routed with no router marker, no antenna fault and no
open net. The tree stage of ``hold_final`` ends at 20,391 cells (22,728 in
``hold_base``), cell area at the end is 2,761 um2 against 3,149, and
utilization 75.0% against 75.4%.

``hold_final`` was also judged by sign-off's own checks, each run with
``--only`` into a folder of its own (a copy of ``signoff/niu.toml`` whose
paths point at the build folder), and by ``make flat-timing``:

::

    PASS  electrical   19 of 19 items passed, 235 s
    PASS  slack        66 of 66 items passed, 236 s
    figures: period_ns=0.952 setup_slack_ns=0.037167 hold_slack_ns=0.007374
    PASS  drc          3 of 3 items passed, 1114 s

.. list-table::
   :header-rows: 1

   * - Figure, ps
     - ``route_top_15``
     - ``hold_final``
   * - Sign-off setup, func SS
     - +10.4
     - +37.2
   * - Sign-off hold, func FF
     - +6.5
     - +7.4
   * - Flat setup, func SS
     - +5.5
     - +9.9
   * - Flat hold, func FF
     - +6.6
     - +7.4
   * - Flat reservation loop, setup SS
     - +50.7
     - +107.3
   * - Flat head-flit select, setup SS
     - +100.5
     - +108.4

The sign-off figures of ``route_top_15`` are from the same ``--only
slack,electrical`` run on ``route_top_16``, whose cells and signal routing are
``route_top_15``'s, and equal those of the whole sign-off record. Its flat
figures are those of that record. The worst sign-off setup path of
``hold_final`` is inside the ledger (``forward_hit_q`` to ``written_word``),
its worst hold path an SI hop in the ledger.

Tried and not kept
------------------

Moving the SRAM clock gates up their own branch of the tree, so that each SRAM
is clocked with the registers that feed it, was tried on top of both changes.
Taken two levels up (to ``clknet_12_0_0_clk``, 45 ps after the registers at SS)
it cut the tree stage's hold buffers from 1,164 to 831 and ended at 20,077
cells with setup +29.3 ps SS and hold +6.4 ps FF. Taken up until the SRAM
clock met its registers at SS (``clknet_10_0_0_clk``, some 150 um of new clock
wire), it saved no more at the tree stage (827), raised the tree's mean
latency by 9 ps, and missed hold after detailed routing (-0.9 ps), where
repair then put in 739 buffers (20,777 cells). Earlier forms of the move, run
with the old global-route margin, ended between 21,205 and 21,562 cells. One
good run against one bad is too little to change the clock tree, so the gates
stay on their nearest leaf.

Not checked
-----------

* The whole sign-off was not run on ``hold_final``, only ``slack``,
  ``electrical`` and ``drc``. The drc run read the default draw of 190 of the
  950 windows. Equivalence, the clock checks, IR and the project's gate-level
  and power runs were not rerun, although repair also rebuilt some logic.
* Each figure comes from one placement. The global-route padding alone moved
  between 704 and 2,076 buffers on nearly equal inputs, so a few hundred cells
  either way are within the noise of a single run.
* With ``groute_hold_margin_ps = -1`` the global-route stage ends with hold
  misses at FF, and the flow's gate after global routing looks at setup only.
  A layout whose detailed routing moves more would get its hold buffers in
  the repair after detailed routing, each round of which routes again.
* The partition has the same fault. In its tree stage, shift at FF without
  wires showed 1,437 ends under 0 ps (total -22.1 ns) where placement wires
  give 801 (-11.6 ns), mostly SI pins, SRAM write data and the
  ``u_link_rx`` inputs. The unconditional estimate removes them; its effect
  on the partition is given under Changes.
* The chains were classed by a scratch script that is not part of the
  project, so the group counts cannot be redone from the repository alone.

Release 2.0
-----------

``make hold-buffers`` now classes every hold buffer of a routed level
(``flow/hold_buffers.tcl``): the chain of hold buffers that a buffer stands
in is classed by the worst hold path through its first buffer over every
scene, both modes included, read with the final extraction. It fails when
the buffers counted down the chains differ from those named, so a chain
that forks or a buffer it cannot place in a class stops it. The classes are
not those of the scratch script above, so the two tables cannot be set side
by side row by row.

Release 1.1 had 1,635 hold buffers at the top (``route_top_23``). Release
2.0 (run 8, ``route_top_25``) has 2,221, for two reasons that the table
gives: the top now repairs hold to 10 ps after routing instead of 3 ps, so
that sign-off and flat timing keep at least +5 ps at FF, and the
partitions' registers stand 30 ps ahead of the top's at SS, which the paths
from partition outputs into the top's registers pay for at FF. Run 7
(3fb975a, the first layout of release 2.0, with its pins placed afresh) had
2,569: 1,334 into the SRAMs, 676 on partition outputs, 414 on scan links,
124 on other ports and 21 between registers.

.. list-table:: Hold buffers of the routed top, run 8 (2,221 in all)
   :header-rows: 1

   * - Path padded
     - Buffers
   * - into the ledger's SRAMs (their inputs need about 50 ps of hold)
     - 1,266
   * - partition outputs into top registers (boundary)
     - 249
   * - partition outputs to the top's output ports (boundary)
     - 54
   * - input ports into the partitions (boundary)
     - 100
   * - scan links between top registers
     - 389
   * - other ports
     - 119
   * - between top registers
     - 44

The partition of run 8 has 5,015 hold buffers: 3,028 on scan links, 1,192
on the inputs of its SRAMs, 738 on other ports and 57 between registers
(run 7: 6,006, of them 3,915 on scan links and 1,218 into the SRAMs). The
counts come from ``make hold-buffers`` in run 8.
