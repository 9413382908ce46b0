Delgany-NIU integration notes
=============================

Delgany-NIU is delivered as one hard block of 340.740 by 222.210 um, placed once in
every tile between the tile's four cores (south), the tile router (north)
and the tile's APB and test network (east). It injects the cores' stores,
replies and acknowledgments into the router through two injection ports,
and counts outstanding stores for the cores' fences. The ports and registers
are defined in the interface definition (Delgany-NIU interface), and the
design in the specification (Delgany-NIU specification). These notes give
what the tile and the chip must do around the block.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Clock
     - Frequency
     - Use
   * - ``clk``
     - 1.05 GHz (0.952 ns)
     - The core links, the router ports, the acknowledgment events and all
       of the block's data path. It must be the clock of the cores' link
       logic and of the router's injection and ejection side.
   * - ``pclk``
     - 200 MHz
     - APB
   * - ``tck``
     - 50 MHz
     - TAP

The three clocks are asynchronous to each other, and the block needs no
phase between them. Each clock may run slower than its frequency in the
table. A slow ``pclk`` lengthens the shortest ``rst_n`` (see Resets).
``pclk`` must run whenever ``rst_n`` is used, because the APB block
advances the epoch and replays the configuration after every ``rst_n``,
and the core links stay closed until it has done so. ``tck`` may be
stopped while ``trst_n`` is held low. In scan shift all three clocks run
at up to 100 MHz.

Each clock enters at one pin and has its own tree inside the block, so the
chip's tree ends at the pin. The block's registers are clocked this long
after the pin edge, which the chip's tree must allow for where its own logic
talks to the block. The port budgets below already count from these means.
The figures come from ``make clock-report`` on the databases of run 5 of the
release record (release 1.1), extracted, with the input drivers of the
functional constraints on the clock pins. The partitions' registers are
measured in the flat top, each partition's netlist and SPEF in its place.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Registers
     - SS (ps)
     - FF (ps)
   * - top ``clk`` registers, mean (spread)
     - 510.0 (20.5)
     - 312.3 (12.7)
   * - partition registers in the flat top, means
     - 481.7 to 482.8
     - 297.4 to 298.2
   * - ``pclk`` registers, mean (spread)
     - 151.1 (7.4)
     - 90.3 (7.5)
   * - ``tck`` registers, mean (spread)
     - 95.5 (1.5)
     - 57.0 (1.5)

The partitions' registers sit 27 to 28 ps ahead of the top's at SS. The top
pads each partition's clock pin until the partition's view says that its
registers meet the top's, but the view's clock tree path runs from the
earliest register to the latest SRAM clock pin, some 70 to 85 ps after the
registers, so its midpoint reads late. The clock report prints both
figures. The partition's tree is built to a mean register latency of 315 ps
at SS on estimated wires, and reads 313.4 ps extracted, inside its band of
10 ps. The clock report shows that the partition's views hold the tree's
extracted latency exactly (earliest register and latest sink without
derates or driver, 292.0 and 400.4 ps at SS in run 5).

The block's own timing models carry each clock's latency as clock tree path
arcs, without derates and at the sharpest clock slew. For ``clk`` in run 5
they run from 449.4 ps (the earliest partition register) to 593.5 ps (the
latest sink, an SRAM clock pin) at SS. A chip that balances its tree to the
block should use the register means of the table above, not the midpoint of
these arcs.

Resets
------

``rst_n``, ``presetn`` and ``trst_n`` are active low and may be asserted
asynchronously. Each has its own synchronizer inside the block.

* ``rst_n`` must be held low for at least 16 ``clk`` cycles and at least 3
  ``pclk`` cycles, with both clocks running. ``presetn`` and ``trst_n``
  have been tested held low for 4 cycles of their own clocks (``pclk`` and
  ``tck``), so hold them at least that long.
* Assertion of ``rst_n`` must also reset the router side of both injection
  ports and the cores' link state. Credits and packet framing cannot
  survive a one-sided reset. After ``rst_n`` the block assumes that every
  one of the 32 flits of each port's buffer is free, and a core must offer
  any packet it had started again from its first beat.
* When the reset cuts a packet on an injection port, the router completes
  every packet whose header has already left its buffer with error-marked
  flits up to the tail. The destination tile discards such a packet and does
  not acknowledge it. The block cannot do this itself, because it has
  dropped the data.
* At power-up ``rst_n`` and ``presetn`` must be asserted together and
  overlap for at least 3 ``pclk`` cycles (15 ns), with ``trst_n`` asserted
  too. They may end in either order. The block has no power-on input, so
  any other order from the unknown power-up state leaves part of it
  unknown. After a lone ``rst_n`` the APB block keeps its power-up
  contents, which the replay then sends to the partitions (random
  configuration, links that never open, ``apb_pready`` without an access).
  After a lone ``presetn`` the ``clk`` domain keeps its own, which can
  close links, set the ledger error or send stray flits to the router. The
  three resets one after another leave ``EPOCH`` and the ``RUN`` spacing
  counter at their power-up contents. The specification's section Resets
  (Power-up) gives the simulated cases.
* A lone ``presetn`` may be applied at any time, but at least 8 ``pclk``
  cycles clear of both edges of ``rst_n`` and never while ``rst_n`` is low.
  It returns the APB registers to their reset values and keeps ``EPOCH``,
  its used flag and the ``RUN`` spacing counter, so the next ``RUN`` write
  waits only for what is left of the 512 ``pclk`` cycles since the
  previous one. A ``presetn`` asserted while ``rst_n`` is low, or within 8
  cycles of one of its edges, may be taken as a power-up of the block:
  ``EPOCH`` then returns to 0, so no acknowledgment of the block's stores
  may still be in the mesh. Use it only at power-up.
* ``trst_n`` should be held low whenever the TAP is not in use. The TAP's
  request to the memory test engine is masked while its synchronizer holds
  the TAP in reset, so a TAP that was never reset cannot start a memory
  test.

After ``rst_n`` the block replays its configuration, clears its ledger, and
only then raises the core links' readies. ``TOP_STATUS`` bits 0 and 1 show
the two steps done. An acknowledgment event is discarded from the assertion
of ``rst_n`` until both are done.

Software can confirm that the replay reached every partition through the
APB window at 0x400. Register ``n`` of partition ``p`` reads at
0x400 + 0x100 p + 4 n, from the partition's own copy, and can be compared
with the APB copy at 4 n. For example, ``PROMO_LIMIT`` of partition 1 reads
at 0x508, and must equal the value at 0x008.

Reset in operation
~~~~~~~~~~~~~~~~~~

A lone ``rst_n`` in operation would lose acknowledgments and replies that
the block has accepted from its cores but not yet sent, and other tiles'
fences wait for these. Software therefore resets a running tile in these
steps.

1. Write ``LINK_ENABLE`` to 0. A link closes at its next packet boundary.
2. Read ``QUEUE_LEVEL`` and ``STAGE_LEVEL`` of every partition ``p`` (APB
   addresses 0x100 + 0x40 p and 0x104 + 0x40 p) until all read zero. Every accepted packet has then left through the router
   ports.
3. Assert ``rst_n`` together with the reset of the router side of both
   injection ports and of the cores' link state.
4. Release the resets and wait for ``TOP_STATUS`` bits 0 and 1. The
   partitions' copies can then be compared through the window at 0x400.
5. Write ``LINK_ENABLE`` back. The replay restores the value of step 1, so
   the links stay closed until this write.

``rst_n`` may also be asserted at any time, as the reset run of the
testbench does in mid-traffic. The steps above only keep the accepted
acknowledgments and replies from being lost.

The reset epoch in every store header lets the block discard
acknowledgments of stores sent before a reset. It is 4 bits, advances at an
``rst_n`` only if the replay has written ``RUN`` since the last advance,
and the replay writes ``RUN`` at most once in 512 ``pclk`` cycles. So an
epoch value comes back no sooner than 7,680 ``pclk`` cycles (38.4 us at
200 MHz) after the ``rst_n`` that ended its use, and only after 15 other
values. Every acknowledgment must therefore arrive within 7,680 ``pclk``
cycles of the ``rst_n`` that follows its store, or before the 16th advance
of ``EPOCH`` counting the advance at that ``rst_n``, whichever is later. The chip must also
not hold a store to a tile in reset for longer than that. Software can
confirm the drain before step 3 by waiting until every ``CORE_TOTAL`` reads
zero, with a time-out, because a store lost to a reset elsewhere is never
acknowledged.

Acknowledgment events and the epoch
-----------------------------------

Every store and reply header carries the block's current epoch in bits
``[27:24]``. The core that receives a store must copy that field into bits
``[53:50]`` of the header beat of its acknowledgment, and that tile's NIU
carries it in bits ``[27:24]`` of the acknowledgment's header flit.

The tile must turn every acknowledgment packet that it ejects into one
event on the block's north pins, at most one a cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Drive with
   * - ``ack_valid``
     - high for one cycle per acknowledgment packet
   * - ``ack_tile``
     - the source tile of the acknowledgment, header flit ``[15:8]`` (the
       tile that received the store)
   * - ``ack_core``
     - the target core, header flit ``[29:28]``
   * - ``ack_epoch``
     - the echoed epoch, header flit ``[27:24]``

An error-marked packet is not acknowledged, so it produces no event.

Pins and layout
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Pins
   * - south
     - core links ``cl0_*`` to ``cl3_*``, each below its own partition,
       from west to east
   * - north
     - router ports ``rt0_*`` and ``rt1_*`` and the acknowledgment events,
       at the middle of the edge, with ``clk`` and ``rst_n`` at its centre
   * - east
     - APB, ``pclk`` and ``presetn``, JTAG, ``test_mode``, ``scan_en``,
       ``scan_in`` and ``scan_out``

Every port is timed against its own clock. The budgets below are the
external delays of the block's constraints, counted from the mean clock
arrival at the block's registers, not from the clock pin. An input must be
stable at the pin by its budget after that edge, and an output is stable by
its budget before the next one. Inputs are assumed driven by a
``BUFx2_ASAP7_75t_R`` and outputs loaded with 5 fF. Minimum delays are 0
for every port, so the chip's wiring provides the hold time at the pins.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Ports
     - Edge
     - Clock
     - Budget (maximum external delay)
   * - core links ``cl?_*``, in and out
     - south
     - ``clk``
     - 380 ps of 952 ps
   * - router flits ``rt?_flit_*``, out
     - north
     - ``clk``
     - 475 ps
   * - router credits ``rt?_credit_*`` and ``ack_*``, in
     - north
     - ``clk``
     - 430 ps
   * - APB ``apb_*``, in and out
     - east
     - ``pclk``
     - 2,000 ps of 5,000 ps (40%)
   * - JTAG ``tms``, ``tdi``, ``tdo``
     - east
     - ``tck``
     - 8,000 ps of 20,000 ps (40%)
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - east
     - chain's own clock
     - 40% of the chain clock's period (``shift`` only)
   * - ``rst_n``, ``presetn``, ``trst_n``
     - north, east, east
     - none
     - at most one period of their domain's clock to the synchronizer

Signals use M2 to M7 inside the block, and M8 and M9 carry only power. The
partitions leave a third of their M6 tracks free, a 3.6 um stripe in every
10.8 um of height, for the top's east-west routing over them. The block's
own top level routes in these stripes, so how much of them is left for the
chip's mesh links over the block is shown by the block's LEF.

The power pins ``VDD`` and ``VSS`` are the block's M9 straps, on a 6 um
pitch and running north to south over the whole die, and every strap is a
pin of the LEF. The IR budget assumes flip-chip bumps on a 50 um pitch over the
whole outline, alternating ``VDD`` and ``VSS`` in a checkerboard, with pads
of 10 um on M9 (144 bump points a net, generated from the routed DEF by
``flow/bump_points.py``). The specification's 3% of static drop at 1.25
times full load is shared between the levels, 0.75% to each partition and
2.25% to the top, because their drops add. Run 5 of the release record
(release 1.1) measured 0.52% (VDD) and 0.48% (VSS) for the partition and
1.32% and 0.94% for the top at 1.25 times full load (``make ir``), and
sign-off's own drop at full load, fed at the bumps, was 0.21% at the
partition and 0.67% at the top. Maps of both rails of both levels, at full load and at 1.25 times,
are ``runs/ir_<level>_<net>_full.png`` and ``runs/ir_<level>_<net>.png``,
each with its worst point marked. The drop ends at the bumps, so the
package and the chip's grid above M9 must be budgeted on top of it.

Hand-off views
--------------

``make handoff`` builds the views from the routed databases into
``build/handoff/<level>/``, one folder for the partition (``niu_part``) and
one for the block (``niu``). A clean checkout builds them with
``make handoff`` alone, which runs synthesis and layout first.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - View
     - ``niu_part``
     - ``niu``
   * - GDS
     - the routed, filled partition
     - the block with the four partitions merged in
   * - LEF
     - the abstract, with pins, obstructions and the open M6 stripes
     - the abstract, signal pins on their edges, every M9 strap of ``VDD``
       and ``VSS`` as a pin, and obstructions on M1 to M9
   * - Latency
     - the registers' mean clock latency from the clock pin, by corner
       (``niu_part_<corner>.latency``)
     - none
   * - Liberty
     - one timing model per corner (SS, TT and FF)
     - one timing model per corner (SS, TT and FF), the partitions inside
       taken from their own models of the same corner
   * - Netlist
     - the final Verilog netlist, SRAM macros as instances
     - the partition's module followed by the top's, SRAM macros as
       instances
   * - SPEF
     - parasitics of the partition
     - parasitics of the top level alone
   * - SDC
     - one file for each mode (``func``, ``shift``, ``mbist``) and the view
       constraints (``views``) at each corner (SS, TT and FF), named
       ``niu_part_<mode>_<corner>.sdc``
     - the same for the block, ``niu_<mode>_<corner>.sdc``

Release 2.0
~~~~~~~~~~~

Release 2.0 is laid out again from RTL at both levels, so every view of
both levels is new and must be taken again: GDS, LEF, Liberty by corner,
netlist, SPEF and the SDC of each mode and corner. Its function, ports, pin
places, register map and outline are release 1.2's. What changes for an integrator:

* The partition's views carry a fourth file per corner,
  ``niu_part_<corner>.latency``, the mean clock latency of its registers
  from the clock pin. A top that places the partition elsewhere balances
  the pin by it (see the specification, section Clock tree).
* Both levels hold spare cells, listed in *Spare cells of niu_part* and
  *Spare cells of niu*. Their leakage is in every power figure.
* Power-up must assert ``rst_n`` and ``presetn`` together (see Resets).

``make lef-compare`` builds release 1.2's abstracts of both levels from
its own commit and compares them with this release's. In run 8 both have
the same size (74.682 by 173.880 um and 340.740 by 222.210 um) and the same
pins, signal and supply, by name, direction, use, layer and rectangle (686
and 1,817), because the floorplan places every signal pin from a list
written from release 1.2's abstracts. A block built on release 1.2's
abstract keeps its pins and routes; only the obstructions differ, on every
layer, since every layer is laid out again. Release 2.0's first layout (run
7, 3fb975a) placed the pins afresh and failed this comparison; it is not a
release to integrate.

Release 1.2
~~~~~~~~~~~

Release 1.2 is an ECO of the partition on release 1.1's routed databases
(``eco/``): a ``PROMO_LIMIT`` write now restarts ``PROMOTIONS``. ``make
eco-handoff`` builds its views into ``build/eco/tree/build/handoff/``, in
the same folders and names as above. The ports, the register map and the
outline are those of release 1.1. An integrator takes again:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - View
     - ``niu_part``
     - ``niu``
   * - GDS
     - new: 477 cells added, 318 removed, 1,124 nets routed again, added
       or removed
     - new: the block's own layout is unchanged (its DEF equals release
       1.1's), and the four partitions are merged in from the new GDS
   * - Netlist
     - new
     - new, because it holds the partition's module; the top's module is
       unchanged
   * - Liberty
     - new, by corner
     - new, by corner, since the models hold the partition's
   * - SPEF
     - new
     - unchanged (byte for byte in the build of this release)
   * - SDC
     - regenerate, same constraints
     - regenerate, same constraints
   * - LEF
     - same size and pins; obstructions changed on M4, M6 and the
       threshold implant layers (see below)
     - same size, pins and obstructions (every layer)

``make eco-lef-compare`` compares the abstracts (run 6 of the release
record). For the block it finds the same size, the same 1,817 pins and the
same obstructions on every layer, so the block's LEF need not be taken
again. For the partition it finds the same size and the same 686 pins
(names, directions, uses and shapes); its obstructions on M1, M2, M3 and
M5 are the same, and those on M4 (39 rectangles gone, 26 new), M6 (31
gone, 40 new) and the implant layers differ, because the new cells and
wires change the merged shapes. The top's routing over
the partition was left as released: the partition's new wires were kept out
of every M6 shape of the top over its four places, and the top's ECO
sign-off traces the merged GDS (``lvs``, ``routing``) with no short. A
block that places the partition elsewhere must take its LEF again.

Constraints
~~~~~~~~~~~

Each hand-off SDC file is plain SDC that stands alone. It sources no other
file, and every value is written out: periods, derates, drivers, loads,
case analysis, exceptions with the comments that give their reasons, and the
port delays. Times are in ps and loads in fF, the units of the ASAP7
libraries. The port budgets count from the mean register clock arrival, so
each port delay names a reference register, the one whose clock arrival lies
nearest the mean of its clock on the routed tree. That register differs from
corner to corner, which is why there is one file a corner. The file's header
lists the register and its arrival for each clock, for example at SS in run
4::

   #   clock  mean (ps)  reference (ps)  reference register
   #   clk        499.4           499.3  u_ledger.g_bank[0].u_bank.queue[13][3]$_DFFE_PP_/CLK
   #   pclk       137.3           137.3  u_apb.mask_high[0][7]$_SDFFE_PP0P_/CLK
   #   tck         91.2            91.2  u_tap.dr_shift[21]$_SDFFE_PP0P_/CLK

The flow's own constraints find these registers with the sign-off command's
helper, which an integrator does not have. ``make handoff`` therefore reads
them on the final routed database and writes the result
(``flow/handoff_sdc.tcl``). The modes are resolved as sign-off reads them, in
OpenROAD on the final DEF with parasitics extracted with the kit's via
resistances (``flow/handoff_rc.tcl``). The hand-off SPEF is the router's own
extraction, without those via resistances, and on it the helper picks other
registers (at SS on the databases of release 1.0, the partition's ``clk``
register that it picks arrives 1.4 ps after sign-off's on the sign-off
parasitics). The view files are resolved in the router on the hand-off
SPEF, as the timing models were written. On the databases of release 1.0
every reference register of the modes at both levels and three corners was
the one that sign-off's own record names; that comparison was not repeated
on release 1.1's, whose mode figures below equal sign-off's.

``make handoff-sdc-check`` reads every hand-off file back alone and compares
it with the flow's own constraints on the same database, by worst setup and
hold slack, by the endpoints constrained and unconstrained for each check,
and by the constraints that the timer holds afterwards (``write_sdc``, line
for line). The modes are read in sta, in a mount namespace where the
helper's folder is empty, against OpenROAD with the helper. The view files
are compared in the router on both sides, because the router's copy of the
helper picks other registers than OpenSTA's, and are then read alone in sta
as well. Every figure must be equal to 0.001 ps. ``make
handoff-sdc-check-selftest`` must see sta fail on the flow's own
``niu_part_func.sdc`` without the helper, and the check reject the FF file
read at SS. On the databases of run 5 all 24 files passed, with these
figures, which equal sign-off's own for the modes (ps).

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Level, mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``niu_part``, func and mbist
     - 46.5
     - 74.6
     - 94.0
     - 46.8
     - 28.8
     - 11.1
   * - ``niu_part``, shift
     - 5,400.4
     - 5,564.0
     - 5,647.0
     - 46.8
     - 28.8
     - 11.1
   * - ``niu_part``, views
     - -164.9
     - -5.6
     - 77.1
     - 42.6
     - 28.8
     - 13.7
   * - ``niu``, func and mbist
     - 47.2
     - 191.6
     - 255.8
     - 15.7
     - 9.3
     - 3.7
   * - ``niu``, shift
     - 650.7
     - 752.0
     - 804.0
     - 15.7
     - 9.3
     - 3.7
   * - ``niu``, views
     - -8,384.2
     - -8,126.4
     - -7,980.2
     - 15.2
     - 8.9
     - 3.5

The view constraints leave ``scan_en`` and ``test_mode`` free, as the models
need, so paths from them at the functional clock set the views' worst setup
(the scan enables at the partition, and ``test_mode`` to ``tdo`` against the
crossing bound at the top). The functional and memory-test constraints hold
both at 0.

Timing models
~~~~~~~~~~~~~

Each timing model is written in a session that loads only its own corner,
from view constraints that leave out the input drivers, because a model
would otherwise count the driver into every arc. Models hold ports to
registers and registers to ports, with the clock insertion delay inside.
``make liberty-check`` compares the block's models with the routed block's
own timing at SS and FF, one session a corner on each side, grouped by
interface:

* setup and hold of every input, and the latest and earliest clock to
  output of every output, against the port's own clock
* the same against each of the other two clocks, with the port's delay on
  that clock, which finds ``scan_en`` and ``test_mode`` into the ``pclk``
  and ``tck`` registers and ``trst_n`` into the memory test engine on
  ``clk``
* the combinational arcs, from ``test_mode`` and ``trst_n`` to ``tdo``
* each clock's latency to its earliest and latest sink, without derates,
  for each pair of source and sink edges (the clock tree path arcs)
* each clock's shortest period

The tolerance is 4 ps. A correct model differs from the block only by the
interpolation in its load tables and by the load on the port's net, which
came to at most 1.06 ps at SS and FF in run 5 (0.96 ps in run 4), the arcs
between clocks and the latency arcs included (1.1 and 0.9 ps in run 3 of release 1.0, before
those arcs were compared). Half of the top's 8 ps hold
uncertainty is the most a model error may take from the chip's hold margin,
and the known faults of such models are far larger (a driver counted into
every arc, about 25 ps, or another corner's delays, hundreds of ps). The
check's self-test must see it reject a model with one arc scaled by 5%, a
broken line, a missing group and a missing table, and models with the
``scan_en`` setup against ``pclk``, the ``test_mode`` to ``tdo`` arcs or the
``pclk`` latency scaled by 5%.

These arcs of the models are not compared, and the check lists them in its
output:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Arc
     - Reason
   * - minimum pulse width of ``clk``, ``pclk`` and ``tck``
     - The timer gives only the worst pulse-width check of a session, which
       lies at a partition's clock pin inside the block and at the clock port
       in the model. The model also leaves out the reconvergence credit that
       the block takes there, so the two figures do not measure the same
       thing. On release 1.0's databases the credit was 18.1 ps at SS, and
       the model the more pessimistic, with 308.7 ps of slack on the low
       half of ``clk`` against the block's 327.9 ps; these figures were not
       taken again on release 1.1's.
   * - shortest delay from ``trst_n`` to ``tdo``
     - The reset's hold false path removes it on both sides.
   * - hold of ``rst_n``, ``presetn`` and ``trst_n``
     - Their hold false paths remove it on both sides.

The reset inputs' bound of one period ignores the clock tree, which Liberty
cannot hold, so the models show ``rst_n`` 418 ps easier than
``niu_func.sdc`` at SS. The SRAM macros have only a typical timing view,
so the arcs that pass through a macro in the SS and FF models are
estimates. The sign-off's DRC reads a sample of each level's windows (a
fifth of them at the top), and the rest were not checked.

Scan and memory test
--------------------

Scan needs ``test_mode`` high, which lets the reset ports drive the
synchronized resets directly, and ``scan_en`` high for shift. There are 36
chains on ``scan_in[35:0]`` and ``scan_out[35:0]``. Chains ``8p`` to
``8p+7`` run through partition ``p``, chains 32 and 33 through the top's
``clk`` registers, chain 34 through its ``pclk`` registers and chain 35
through its ``tck`` registers. Each chain is shifted by its own clock.
The reset synchronizers and the SRAMs are not on the chains.

A partition's chains hold 1,429 or 1,430 flops, and the top's own chains
1,079, 1,080 (``clk``), 455 (``pclk``) and 60 (``tck``). Every scan flop
inverts, so a chain of odd length arrives inverted at ``scan_out``. Chain
35 holds one falling-edge flop, the TAP's ``tdo_q``, second in the chain,
so it shifts in 59 ``tck`` cycles although it holds 60 flops. The pattern
generator must be told of this edge. In functional operation and in the
memory test ``scan_en`` and ``test_mode`` must be held low, because the
block's constraints time them only in shift.

The memory test runs through the TAP with traffic stopped and drained (steps
1 and 2 above).

1. Shift instruction ``MBIST_CTRL`` (0x8) and update its data register with
   bit 1 set, to clear the fail flags.
2. Update it with bit 0 set, to start March C- on all 38 SRAMs.
3. Shift instruction ``MBIST_STATUS`` (0x9) and read it until bit 0 (done)
   is set. Bit 1 is set if any SRAM failed, and the other bits name it.
4. Apply ``rst_n``, which clears the ledger and the fail flags again. Read
   the result before this step: ``MBIST_STATUS`` takes done through a
   ``tck`` synchronizer and the flags directly, so a capture within two
   ``tck`` cycles after ``rst_n`` can show done with the flags already
   cleared.

``TOP_STATUS`` bits 3 and 4 show the same result on APB.

Spare cells
-----------

Both levels carry groups of spare cells for later changes that touch only
the metal layers. The placement stage puts them into sites left free after
legal placement, near the registers: in the partition over all of its rows,
and at the top only in the rows of the north band and the east region that
hold registers, never in the strip under the partitions or in the channels.
A new group is placed until every register has a cell of each kind within
15 um (Manhattan, cell centre to cell centre), and one group serves at most
200 registers in the partition and 100 in the top, so the dense staging
rows get more groups.

Each group holds regular-VT cells, named ``spare_<group>_<kind>_<index>``:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_R``
     - 2
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - 2
   * - ``inv``
     - ``INVx1_ASAP7_75t_R``
     - 2
   * - ``buf4``
     - ``BUFx4_ASAP7_75t_R``
     - 1
   * - ``aoi22``
     - ``AOI22x1_ASAP7_75t_R``
     - 1
   * - ``oai22``
     - ``OAI22x1_ASAP7_75t_R``
     - 1
   * - ``xor2``
     - ``XOR2x2_ASAP7_75t_R``
     - 1
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``, the scan cell
     - 1
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_R``, named ``spare_<group>_tie``
     - 1

Every input of a group, the flop's ``CLK``, ``D``, ``SI`` and ``SE``
included, is tied low by the group's tie cell on net
``spare_<group>_low``, and every output is left open. The spare flops are
on no scan chain and no clock net. The cells are fixed and held from
sizing, buffering and removal in every later stage, and each stage up to
the final database stops if one of them has moved or changed.

To use a spare, its input pins are taken off the tie net and wired to the
new logic, and its output to the loads. A spare flop taken into use needs
a clock from a leaf of its domain, under the clock gate of the logic it
joins (the lists give the nearest leaf, whose gate must be checked), and
it is stitched into a chain at the link given in the lists, so that the
block stays full scan. That chain grows by one, which the scan patterns
and the scan-shift simulation must take. ``SDFHx1`` has only an inverted
output (``QN``), so a chain link through it inverts the data after it, and
functional use may take a spare inverter. It has no enable or reset, which
a spare ``AOI22`` or ``OAI22`` and a ``NAND2`` of the group can add. A
short new scan link is a hold risk at FF and is timed like any other
change. A metal change that uses spares must also write the spare list
again, because ``make spare-check`` holds every listed spare to its tie.
``make spare-check`` holds each level's final database to the list that
its placement wrote, and ``make spare-notes`` writes the groups with their
places, the nearest chain link and the nearest clock leaf of each spare
flop into the lists *Spare cells of niu_part* and *Spare cells of niu*
in this folder.

.. list-table:: Spares in the final databases of release 2.0 (run 8)
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Share of cells
     - Largest distance from a register, by kind
   * - ``niu_part``
     - 70
     - 840
     - 1.92% of 43,719
     - 11.85 um (limit 15)
   * - ``niu``
     - 56
     - 672
     - 3.04% of 22,091
     - 11.83 um (limit 15)

The share counts the cells of the final database without taps and fill.

Not included
------------

There is no boundary scan register, and the TAP carries only ``IDCODE``,
``BYPASS`` and the two memory test registers. The block contains no pads,
power switches or level shifters, and it runs on a single supply. The
router, the cores and the handling of error-marked packets are the tile's.
