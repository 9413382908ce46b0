Staging recovery (release 1.1)
==============================

Release 1.0 sized every staging channel at ``STAGE_DEPTH`` 5 and returned a
packet's room flit by flit. Its mutant record argued that the fifth slot of
a three-flit channel is never written. This record shows which slots are
written, the change that followed, that the partition's ports did not
change, and what it saved.

Which slots release 1.0 writes
------------------------------

A probe bound into every ``part_stage_channel`` (``tests/staging``) counts
the commits into each slot and the highest level reached. It ran on the
release 1.0 RTL over the twelve bench runs, and over 16 seeds of a stress
bench of one partition alone, each of about a million cycles. The stress
bench keeps the interface rules of the interface document and otherwise
plays the worst case they allow: gaps of up to 219 cycles between the beats
of a packet, grants withheld for up to 19,710 cycles or given at the
earliest legal edge, both ports, and promotion limits from 1 to 255. Sums
over the four partitions of every bench run and over the 16 stress seeds:

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 10 10 10 10 18

   * - Channel
     - Slot 0
     - Slot 1
     - Slot 2
     - Slot 3
     - Slot 4
     - Max level
     - Source
   * - stores, escape
     - 10,936
     - 10,942
     - 10,939
     - 0
     - 0
     - 3
     - bench
   * - stores and replies, all six
     - 1,007,595
     - 1,026,723
     - 1,017,159
     - 0
     - 0
     - 3
     - stress
   * - acks, escape
     - 2,620
     - 547
     - 81
     - 63
     - 267,500
     - 5
     - bench
   * - acks, escape
     - 65,885
     - 26,081
     - 13,243
     - 12,971
     - 131,075
     - 5
     - stress

No store or reply channel ever held more than three flits, so slots 3 and
4, not only slot 4, were never written. A packet is admitted only once the
header before it has shifted out, and that packet's other two flits leave
at the next two edges, while the new packet arrives at one flit a cycle.
The review of the change (design review, rows 34 to 40) proved the same of
the old channel in a formal comparison. Acknowledgments are single flits
and fill all five slots while grants are withheld.

The change
----------

The channel now returns a packet's whole room when a registered pop finds
the header flag in slot 0. That is the edge at which the five-slot channel
first showed room again, so three slots do what five did, and stores and
replies take ``STAGE_DEPTH`` 3. Acknowledgments keep five slots. The
specification (Staging and promotion) gives the rules this rests on, and
the channel asserts them.

Same ports, cycle for cycle
---------------------------

``make port-signature`` folds every output of every partition into a hash
at each clock edge over the twelve bench runs, once for this RTL and once
for release 1.0's (commit d529ae6), and compares them. All 48 partition
runs (574,000 clock edges each partition) gave the same signature and edge
count, with the RTL's assertions compiled in, and every run passed. As a
check of the check, release 1.0's RTL at depth 3, still returning room flit
by flit, differs in 36 of the 48 partition runs. Its bench runs all pass
(2.000 flits a cycle, latency 6), so the bench alone would not have shown
that the slower refill changes the ports.

Every slot now written
----------------------

The same probe and runner (``tests/staging/run_slots.py --expect-all``)
on the release 1.1 RTL passes: every slot of every channel of the twelve
bench runs and of the 16 stress seeds is written, three slots in the store
and reply channels and five in the acknowledgment channels. The counts per
slot equal release 1.0's in both benches, as they must when the partition's
behaviour is unchanged. On release 1.0's RTL the same runner fails, naming
slots 3 and 4 of every store and reply channel.

Size at synthesis
-----------------

Counts from the synthesis run that keeps every module (``make
unit-counts``), release 1.0 against 1.1, for one partition. That run
optimises across the module borders and then groups the cells, so its
totals differ a little from the flat netlist's (45,706 and 34,042 cells;
11,437 and 8,353 flops).

.. list-table::
   :header-rows: 1
   :widths: 28 10 16 14 16 14

   * - Unit
     - Copies
     - Cells, 1.0
     - Cells, 1.1
     - Flops, 1.0
     - Flops, 1.1
   * - ``part_stage_channel``
     - 9
     - 31,741
     - 19,875
     - 8,805
     - 5,721
   * - ``part_class_stage``
     - 3
     - 2,370
     - 3,273
     - 0
     - 0
   * - ``part_injector``
     - 1
     - 2,386
     - 2,582
     - 384
     - 384
   * - ``part_packetizer``
     - 1
     - 2,136
     - 2,131
     - 530
     - 530
   * - ``part_config``
     - 1
     - 1,963
     - 2,024
     - 547
     - 547
   * - ``part_class_queue``
     - 3
     - 1,395
     - 1,395
     - 728
     - 728
   * - ``niu_part`` (own logic)
     - 1
     - 1,304
     - 1,151
     - 33
     - 33
   * - ``part_link_rx``
     - 1
     - 598
     - 601
     - 314
     - 314
   * - ``sram_2p_128x64``
     - 8
     - 522
     - 505
     - 24
     - 24
   * - ``part_promotion``
     - 3
     - 350
     - 359
     - 69
     - 69
   * - ``sram_2p_64x64``, ``clock_gate``, ``part_clocking``
     - 37
     - 150
     - 146
     - 3
     - 3
   * - partition
     -
     - 44,915
     - 34,042
     - 11,437
     - 8,353

The staging channels lose 3,084 flops (two slots of 257 bits in six
channels) and 11,866 cells. The class stage gains about 900 cells where the
slot logic that the channels no longer hold was grouped with it. The top's
RTL did not change, and its synthesis gives 13,935 cells as before.

Layout trials
-------------

The outline follows the netlist at 62% (``flow/floorplan.py``), which gave
a core of 74.466 by 173.880 um. That run (``route_part_8``) met timing but
detailed routing left 1,177 markers, all on M4 at x = 66.06 to 66.15 um,
the pin edge of the east SRAM column. With the column flush with the core
edge, the core width puts an M5 track 2 nm inside that edge, and the
router's vias there broke the M4 spacing rules. Release 1.0's edge lay
22 nm past a track. The floorplan now widens the core by whole sites until
the pin edge falls 16 to 30 nm past a track (``pin_edge_tracks`` in the
partition settings): four sites, 74.682 um. That run (``route_part_9``)
routed with no marker. The top (``route_top_20``) follows with channels of
12 um.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 19 19

   * - Run, final stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Cells
     - Core (um)
   * - ``route_part_8``, detailed route
     - +19.2
     - +9.0
     - 42,645
     - 74.466 x 173.880
   * - ``route_part_9``
     - +18.2
     - +13.7
     - 43,113
     - 74.682 x 173.880
   * - ``route_top_20``
     - +43.8
     - +8.7
     - 20,417
     - 340.740 x 222.210

A whole sign-off run of each trial layout passed every check but the
record, whose figures were still release 1.0's, and, at the top, the IR
check, whose supply bumps were still laid out for the larger die (a bump
at x = 342 um lay off the 340.74 um die). The bumps were generated again
from the new top (144 points a net), and the IR check then passed.
Sign-off read +46.5 ps of setup and +11.1 ps of hold at the partition, and
+53.8 and +5.7 ps at the top. Its power figures were 12.83 mW a partition
(14.64 in release 1.0) and 61.16 mW for the top with its partitions (68.86).

The release run (run 4 of ``runs/signoff_release.rst``, commit 736fb79)
rebuilt both layouts from a clean clone with the same figures as
``route_part_9`` and ``route_top_20`` and gave SIGNOFF PASS at both levels.

Power against release 1.0
-------------------------

``make power`` in run 4 against run 3, standard cells at TT in mW, by
level (the busiest partition of each load, ``u_part0``, and the top without
its partitions) and for the unit:

.. list-table::
   :header-rows: 1

   * - Load
     - Partition 1.0
     - Partition 1.1
     - Top 1.0
     - Top 1.1
     - Unit 1.0
     - Unit 1.1
   * - full load
     - 14.90
     - 12.81
     - 10.43
     - 9.78
     - 70.50
     - 60.62
   * - one core
     - 17.13
     - 14.16
     - 7.04
     - 6.46
     - 27.23
     - 24.04
   * - idle
     - 1.01
     - 1.14
     - 3.30
     - 3.09
     - 7.34
     - 7.63

.. list-table::
   :header-rows: 1

   * - Ratio of the unit
     - 1.0 (run 3)
     - 1.1 (run 4)
   * - idle / full load
     - 10.4%
     - 12.6% (limit 15%)
   * - one core / full load
     - 38.6%
     - 39.7% (limit 40%)

Full load and one core fall with the staging flops, but idle rises by
0.29 mW. A partition at idle takes 1.13 to 1.14 mW against 1.01, and the whole
difference is in its clock tree (0.45 against 0.32 mW). At idle only the
ungated trunk of the tree toggles, the net that feeds the root gate, the 18
SRAM clock gates and the 201 ungated registers. On the smaller partition
the tree builder put 47 cells there against release 1.0's 22 buffers, counted in
the final DEF, to balance those sinks to the gated registers. The two
delay buffers that reach the latency target are not the cause: built with
no target (``route_part_10``, ``route_top_21``), the partition kept 0.45
mW of idle clock power, the unit read 7.58 mW at idle, and the one-core
ratio rose to 40.2%, over its limit, so the target stayed. The idle power
of release 1.1 is therefore not smaller than release 1.0's. A third try,
with ``BUFx4_ASAP7_75t_R`` added to the tree's buffers so that the trunk's
chains could take a smaller cell, built 513 clock buffers against 505 and
overshot its latency band after its two delay buffers (325.4 ps), so it was
stopped at the tree stage and not measured for power. A tree that feeds the
ungated sinks with fewer cells has not been found.

A fourth attempt looked at the top instead, with a report of each
instance's power on the idle run of run 4's databases. Of the top's 3.09 mW
at idle, registers took 1.76 mW and 1,291 of its flops were on the
free-running clock; 512 of those were the two output ports' data
registers, enable-muxed flops that took 0.68 mW at idle with no flit to
load, besides their leaf buffers. Each port's data register now has a clock
gate opened by the port's load (``rtl/port_mux.sv``), which changes nothing
at the ports: the port signatures of the twelve bench runs agree with
release 1.0's in every cycle (``make port-signature``, 0 differences). The
top then synthesizes to 13,294 cells and 3,076 flops with 9 clock gates
(13,935 cells and 7 gates before). Routed (``route_top_23``, against
``route_top_22`` of run 4), it has 21,475 cells (20,417),
2,876.4 um2 of cells (2,767.1) and +53.3 ps of setup and +15.2 / +3.5 ps of
hold at SS / FF (+43.8, +21.9 / +8.7). The hold buffers doubled, from 817
to 1,635: the enable multiplexer no longer stands between a partition's
flit output and the port data flop and so no longer pads its hold. The
trial's ``make power`` gave these figures (unit, standard cells, mW, against
run 4 and release 1.0):

.. list-table::
   :header-rows: 1

   * - Load
     - 1.0 (run 3)
     - 1.1 (run 4)
     - port data gates
   * - full load
     - 70.50
     - 60.62
     - 61.24
   * - one core
     - 27.23
     - 24.04
     - 23.69
   * - idle
     - 7.34
     - 7.63
     - 6.90
   * - idle / full load
     - 10.4%
     - 12.6%
     - 11.3%
   * - one core / full load
     - 38.6%
     - 39.7%
     - 38.7%

The top's idle power falls from 3.09 to 2.37 mW, and the unit's idle power is
now below release 1.0's. Full load rises by 0.62 mW, with the hold buffers
that now toggle with the flits, and stays 9.26 mW under release 1.0. The
partition's idle clock tree is unchanged at 0.45 mW. The change costs one
listed miss: the testbench held from release 1.0 counts 147 clock gates,
and the design now has 149, so its runs fail on that count alone while
finding all 149 enables low on the quiet unit (``signoff/pending``,
``bench_clock_gate_count``).

The release run from a clean clone of commit 7488ac9 (run 5 of
``runs/signoff_release.rst``) rebuilt the same layouts and power figures
and gave SIGNOFF PASS at both levels, so the idle target of release 1.0 is
met at the unit. The partition alone still takes more at idle than release
1.0's (1.13 to 1.14 mW against 1.01).
