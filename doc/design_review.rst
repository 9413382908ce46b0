Delgany-NIU design review
=========================

Each fault is listed with its failing case, its severity, its fix or the
reason for none, and the test or run that covers it. Rows 1 to 10 come from
the first review of the plan, 11 to 16 from the second, 17 to 24 from the
runs of the built design, 25 to 33 from the review of the reset epoch
change after RTL freeze, 34 to 40 from the review of the staging change
of release 1.1 (room returned for a whole packet, three slots for stores
and replies), 41 from the work on the hand-off constraints, 42 to 45
from the review of release 1.2's change (a ``PROMO_LIMIT`` write restarts
``PROMOTIONS``), made before the ECO was built. That review also built the
patched module with a timer in a harness of its own and ran the example,
a carry in flight at ``w-1``, writes of every other register, a gated
root, a restart after saturation and ``rst_n`` followed by the replay,
all as specified (the harness was not kept in the project or rerun). Row
46 was found while the checks of that change were written. Rows 47 to 49
come from the review of the release 2.0 plan (R1 to R3), and 50 to 66
from an independent review of the release 2.0 sections of the
specification, the interface description and the integration notes,
made before the base was laid out again. The
change reviews were read against the requirements and the changed sections
only. For the staging change the review built the
old and the new channel side by side in a formal harness of its own and
proved every output equal, with a count of at most three, under the
environment rules of row 35 (its harness was not kept in the project or
rerun). A cover is named only where it exists now in the
testbench (``tb/niu_tb.sv``), the Murphi models, the floorplan check, the
flow gate or the scan and reset simulation, and a missing cover is stated
as such.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 31 26

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A store's beats accepted at edges 0 to 2 put its tail in staging at
       edge 5. A request for a whole staged packet then brings the header
       to the port at edge 8 or 9, not 6.
     - serious
     - ``inj_req`` rises once the header is staged and the rest of the
       packet is inside the partition, so the six-edge table holds.
     - ``latency`` run, with back-to-back beats and with gaps
   * - 2
     - A partition's registered request still reads 1 for the two decisions
       after its grant. A single acknowledgment is granted again, and each
       phantom grant takes a credit that never returns.
     - serious
     - The arbiter masks a granted channel for the two decisions after its
       grant.
     - ``credit`` run (free count back to 32 on both ports after single
       acknowledgments with varying spacing), Murphi pipeline model
       (``pipeline-no_grant_mask``). The directed case of a second
       acknowledgment one cycle after the first grant is not written.
   * - 3
     - A promotion timer expires at the edge of the channel's grant. The
       grant selects an empty channel, nothing is sent and three credits are
       lost.
     - serious
     - The timer first drops the request and moves the packet one cycle
       later only if no grant arrived. The limit is at least 1.
     - ``promotion`` run at limit 1, Murphi pipeline and message models
       (``no_promotion_wait``, ``no_drop_hold``, ``no_escape_hold``). No
       run forces a grant and a drop into one cycle, or a load of the
       escape channel during a promotion. These directed cases are
       missing.
   * - 4
     - With ledger banks by tile parity, four cores storing to tiles of one
       parity give one bank 4/3 events a cycle, and the router gets 1.5
       flits a cycle.
     - serious
     - Banks by core pair, so a bank sees at most 2/3 events a cycle
       whatever the destinations.
     - ``hot_tile`` run (at least 2 flits a cycle)
   * - 5
     - A store's increment waits behind queued acknowledgments while its
       tile fence reads zero, so the fence is answered while the store is
       still in the mesh.
     - serious
     - The core total counts at grant and falls only for a nonzero entry. A
       tile fence enters the bank queue as a marker behind earlier events.
     - Murphi message model (``credit_msgs-ledger``), ``fence`` run
   * - 6
     - A partition goes idle after a fence and its root gate closes, so the
       answer is lost. A reset never reaches a gated staging channel and a
       stale packet is sent.
     - serious
     - A pending fence holds the root gate open, and the registered reset
       opens every gate. ``rst_n`` lasts at least 16 cycles.
     - ``fence`` run with an idle partition, ``reset`` run with packets in
       gated channels
   * - 7
     - ``rst_n`` alone drops a store in the router while another is in the
       mesh. A kept ledger never returns to zero, a cleared one is
       decremented by the late acknowledgment, and the configuration copies
       return to their defaults.
     - serious
     - Configuration replay and ledger sweep after ``rst_n``, readies low
       until both are done, a reset epoch in every store header echoed on
       ``ack_epoch``. MBIST is followed by ``rst_n``.
     - ``reset`` run
   * - 8
     - A 31 um band cannot hold a 33.6 um SRAM upright, and the partition's
       cells would fill 70% of their area, not 62%.
     - serious
     - SRAMs never turned. The outline was derived again from the netlist:
       partitions of 82.890 by 193.320 um, a band of 45.09 um and a die of
       373.572 by 241.650 um.
     - floorplan check (``make check-floorplan``, in CI) on each placed
       level, with a bad case and a turned SRAM that it rejects
   * - 9
     - With ``STAGE_DEPTH`` at 1 or 2 no store or reply fits an adaptive
       channel, and all of them take the escape channel.
     - serious if chosen
     - Sizing chooses the depth from 3 to 5.
     - elaboration check on the parameter (3 to 5), ``workload`` run at
       the chosen depth of 5
   * - 10
     - The SRAMs ask 50 ps of hold at every corner against 35 to 41 ps of
       clock-to-output from a scan flop at FF, so every SRAM input needs
       hold buffers.
     - minor
     - The wrappers tie the write masks, and the size estimate counts the
       buffers.
     - routed hold at SS and FF on the partition (met, 15.7 ps at FF), with
       the hold buffers (4,073) in the record of the first routing
   * - 11
     - With ``trst_n`` low, ``tck`` stopped and the TAP's registers in a
       random power-up state, the MBIST request can be high and the test
       takes the SRAMs during traffic.
     - serious
     - The MBIST request and ``tdo`` are masked by the ``tck``
       reset synchronizer's output, whose asynchronous clear needs no
       clock.
     - ``mbist`` run
   * - 12
     - A lone ``rst_n`` in operation drops acknowledgments and replies that
       the block has accepted but not sent, and fences in other tiles wait
       for them forever.
     - serious
     - None in hardware, because the data is gone. Software closes the
       links, waits for ``QUEUE_LEVEL`` and ``STAGE_LEVEL`` to read zero and
       only then asserts ``rst_n``.
     - integration rule only
   * - 13
     - ``rst_n`` in mid-packet leaves the router with a header and no tail,
       and the VC stays blocked.
     - serious
     - The router side of the port completes the packet with error-marked
       flits up to the tail, and the destination discards it.
     - integration rule only
   * - 14
     - With a one-bit epoch, an acknowledgment delayed across two resets
       matches again and decrements the count of a newer store, so a fence
       completes early.
     - serious (rare)
     - The epoch is 4 bits. Its reuse after 16 resets and its return to 0
       on ``presetn`` are closed by rows 25 and 26.
     - ``reset`` run, Murphi message model (``credit_msgs-epoch``), and the
       covers of rows 25 and 26
   * - 15
     - An old acknowledgment arrives after ``rst_n`` but before the replay
       has delivered the new epoch, matches the copy's reset value and
       decrements a count.
     - serious
     - Every acknowledgment event is discarded from the assertion of
       ``rst_n`` until the sweep and the replay are done.
     - ``reset`` run
   * - 16
     - Tile fence markers enter a bank queue that is already at its pause
       level with increments on the way, the queue overflows and an
       acknowledgment is lost.
     - serious
     - Markers and the repeated reads of a waiting fence are admitted only
       below the pause level.
     - Missing. The ``fence`` run streams acknowledgments under fences but
       does not show a bank queue at its pause level, the model finds no
       counterexample at its sizes, and the directed case of fences from
       both cores of one bank at the pause level is not written. An RTL
       assertion checks that no queue exceeds its depth.
   * - 17
     - The partition's ``PORT_FLITS`` read one flit short for good after a
       burst. The read copy and the carry into the high byte load one edge
       after the counted flit, and the root clock gate had already closed.
     - minor (status)
     - The ``counting`` register keeps the root gate open for that edge.
     - every testbench run, whose final checks compare each partition's
       ``PORT_FLITS`` with the bench's count after drain, with the
       latch-and-gate clock-gate model
   * - 18
     - A ``scan_en`` tree buffer and the net it drives shared one name,
       which sign-off's netlist reader rejects, so every check that reads
       the final netlist stopped.
     - serious (flow)
     - Each tree net is named apart from its buffer.
     - Sign-off's netlist reader, which reads both final netlists in its
       equivalence and gate simulation checks (both pass in the record of
       the release run, ``runs/signoff_release.rst``). No check of the
       project looks for the clash.
   * - 19
     - Gate simulation starts every register at random or at all ones, and
       the RTL assertions, guarded only by the registered reset, fired at
       the first clock edge.
     - minor (verification)
     - Each checking block is armed by a flag that a low reset sets.
     - Sign-off's gate simulation of both levels, which passes every run
       (``runs/signoff_release.rst``)
   * - 20
     - In ``shift`` the removal checks of the reset synchronizers miss in
       flat timing, ``rst_n`` to the ``clk`` synchronizer's first stage by
       140.1 ps (SS) and 74.2 ps (FF), ``presetn`` to its first stage by
       54.4 ps (SS).
     - serious (test)
     - No longer seen. Flat timing of the routed levels meets hold in
       ``shift`` at SS and FF (``runs/signoff_release.rst``).
     - flat timing run of the routed levels (``make flat-timing``)
   * - 21
     - The routed top keeps 121 router markers, most of them top wires
       shorted to partition pins under the abstract's obstructions.
     - serious
     - The partition's abstract keeps its own metal in the cuts before its
       pins (``flow/abstract_pins.py``), and the top routes with no marker.
     - the flow gate, which fails on any router marker, in CI and in the
       release run
   * - 22
     - All four rails miss their drop limits in the placed estimate, and
       the partitions' supply pins are joined to no wire or via of the top
       grid.
     - serious
     - The top grid joins the partitions' M6 supply pins, and sign-off's
       drop is fed at the bumps.
     - sign-off's IR check of both routed levels, and ``make ir`` at full
       load and 1.25 times full load
   * - 23
     - A lone ``rst_n`` or a lone ``presetn`` from the power-up state leaves
       the other domain unknown, and control outputs go unknown.
     - minor
     - None in hardware. All three resets are asserted together at
       power-up, an integration rule.
     - reset simulation. Power-up passes, and each reset alone from a
       running state passes at both levels. The two lone resets from the
       unknown power-up state stay listed misses.
   * - 24
     - The simulator misread the variable part-select of the ledger's entry
       update in the Yosys read, lost increments and stopped the top-level
       mutant check.
     - minor (verification)
     - The entry update writes a fixed slice per entry.
     - the top-level mutant check, which runs in CI and passes
       (``runs/coverage_mutants.rst``)
   * - 25
     - After power-up, stores of epoch 1 are in the mesh. A lone ``presetn``
       returns ``EPOCH`` to 0 and the next ``rst_n`` advances it to 1, so a
       late acknowledgment of an old store matches, clears a new store's
       count and a fence completes with that store in flight.
     - serious
     - ``EPOCH`` and its used flag are kept through a lone ``presetn``.
       They are reset only when ``presetn`` is asserted while the ``clk``
       domain is seen in reset through a synchronizer with no reset of its
       own. The ``RUN`` spacing counter is kept through both lone resets
       too, because the ``RUN`` write after a reset may wait only for what
       is left of the 512 cycles since the previous one (release 2.0
       states this rule as the reason, design review R3).
     - ``reset`` run, lone ``presetn`` case (``epoch_kept_through_presetn``):
       old acknowledgments held across a lone ``presetn`` and an ``rst_n``
       are discarded, and a fence waits for the new store
   * - 26
     - Sixteen ``rst_n`` in quick succession bring ``EPOCH`` back to the
       value of stores still in the mesh, with the same result as row 25.
     - serious
     - ``EPOCH`` advances only if a ``RUN`` write was issued since its last
       advance, and ``RUN`` writes are at least 512 ``pclk`` cycles apart. A
       used value then returns no sooner than 7,680 ``pclk`` cycles (38.4 us)
       after the ``rst_n`` that ended its use, and integration keeps every
       acknowledgment within that time or 16 advances, whichever is later.
     - ``reset`` run, wrap case (``epoch_wrap``): sixteen used epochs and an
       ``rst_n`` that cuts a replay, with a bench monitor of every header's
       epoch against the time since its value's last use
   * - 27
     - The power-up test reads the ``clk`` domain's reset about 3 ``pclk``
       cycles late. A lone ``presetn`` just after ``rst_n`` ends is taken
       for a power-up and returns ``EPOCH`` to 0.
     - serious
     - None in hardware, which would need a power-on reset port. The
       integration rules keep a lone ``presetn`` at least 8 ``pclk`` cycles
       clear of both edges of ``rst_n``, and treat closer resets as a
       power-up, after which no acknowledgment of the block's stores may be
       in the mesh. The register reset is synchronous, so all of its bits
       act in the same cycle.
     - integration rule only
   * - 28
     - A ``RUN`` command still held across a short ``rst_n`` is carried out
       by the bridge once the reset ends, before the sweep and before
       ``EPOCH`` is replayed, so the links open with the reset epoch.
     - serious
     - The bridge broadcasts a ``RUN`` write only once ``EPOCH`` has been
       written since the reset and the sweep is done, and drops it
       otherwise. The APB block replays again once it sees the reset,
       which a reset of the required width (16 ``clk`` cycles and 3
       ``pclk`` cycles) guarantees.
     - ``reset_run_write`` run, which passes: ``rst_n`` of 16 and of 40
       cycles at four points of the ``RUN`` write's crossing (before the
       bridge takes it, broadcast but not applied, just written into the
       partitions' copies, and with the readies out for one cycle). The
       links stay closed until a new replay's ``RUN`` a full spacing later,
       with ``EPOCH`` advanced and the traffic that follows in the new
       epoch. On a copy of the RTL whose bridge takes every ``RUN`` write,
       the run fails with the links open 23.8 ns after the cut.
   * - 29
     - A fixed 38.4 us rule for acknowledgments forbids cases that are safe,
       such as one ``rst_n`` a second with acknowledgments of 1 ms.
     - minor
     - The rule is stated as 7,680 ``pclk`` cycles or 16 advances of
       ``EPOCH``, whichever is later. Software can read ``EPOCH``.
     - integration rule only
   * - 30
     - The changed text allowed ``rst_n`` only through the reset procedure,
       which conflicts with the required test of each reset alone in
       mid-traffic.
     - minor
     - ``rst_n`` may be asserted at any time. The procedure only keeps the
       accepted acknowledgments and replies from being lost.
     - ``reset`` run, each reset alone in mid-traffic, and the procedure
       case (``reset_in_operation``)
   * - 31
     - An ``rst_n`` during the replay leaves a replay command crossing. The
       bridge carries it out again after the reset, and its acknowledge
       was taken as the first step of the replay that starts again, so
       ``TILE_ID`` was never sent and the partitions kept tile 0 (found by
       the wrap case of row 26, which cuts a replay).
     - serious
     - A replay command crossing when the ``clk`` domain's reset is seen is
       marked stale, and its acknowledge no longer counts as a step.
     - ``reset`` run, wrap case, which checks every partition's copies
       after the cut replay
   * - 32
     - Fed from ``part_rst_n``, a net that also resets the top's ``clk``
       logic, the power-up synchronizer of row 25 was a crossing that
       sign-off's crossings check drafted as a reset crossing, not as the
       level synchronizer that it is.
     - minor (verification)
     - A register of its own (``clk_running``, ``part_rst_n`` one cycle
       later) feeds the synchronizer, so it crosses as a plain level.
     - sign-off's crossings check, which lists and checks it as a
       synchronizer
   * - 33
     - At the top, setup repair in the tree stage took the port buffers off
       ``apb_paddr[0]`` and ``apb_paddr[1]`` once shift was timed on wires,
       and sign-off's electrical check requires a buffer at every input.
     - minor (flow)
     - The top holds its input port buffers from the tree stage on
       (``[clock] keep_port_buffers``).
     - sign-off's electrical check of the top in the release run
   * - 34
     - Room now comes back when a registered pop finds the first flag in
       slot 0. A data flit written with that flag would return its packet's
       room a second time and wrap the count to 5, so an empty escape
       channel would never show room again and its class would deadlock.
       No write path sets the flag on a data flit (the queue and bypass
       take it from the packetizer's header, a move from its first cycle),
       so the case is latent.
     - serious if reached
     - The channel asserts that a returned header never finds less than a
       packet of room allocated, which fires at the second return.
     - the channel's assertions, compiled into the twelve runs of the port
       signature comparison (tests/ports)
   * - 35
     - The three-slot limit rests on every granted or moved packet popping
       its later flits in the next two cycles. A stall after the header pop
       would leave two flits in a channel whose room is already free, and
       the next packet's third flit would find it full. The five-slot
       channel absorbed this.
     - minor
     - The injector holds the channel for the two cycles after a grant with
       no stall input, and a move does the same, so the rule holds. It is
       written into the specification (Staging and promotion), and the
       channel asserts that a commit never finds it full and that no pop
       is registered on an empty channel.
     - the channel's assertions, as in row 34
   * - 36
     - The first version of the change asserted only ``allocated <= DEPTH``,
       which a double return from 0 at depth 5 passes, and did not catch a
       pop from an empty channel.
     - minor (verification)
     - Assertions on a return with less than a packet allocated, on a
       give-back with less than a packet, on a registered pop with no flit,
       and on the count past the depth.
     - the channel's assertions, as in row 34
   * - 37
     - The first flag of slot 0 has no reset and now feeds the room count.
       If synthesis made it a select, a four-state gate simulation could
       show ``room`` unknown after reset.
     - minor (verification)
     - No change to the RTL. The registered pop is 0 from reset, which
       masks the flag in the RTL.
     - four-state reset simulation of the routed partition (project check
       ``reset-sim``)
   * - 38
     - The changed text gave the room's return as two edges after "the
       start of a move", which a reader takes as ``d+1``, and claimed the
       early room against any deeper channel, which holds for five slots
       but not for four.
     - minor (documentation)
     - The text names the drop edge ``d`` and the five-slot channel, states
       the rules that the limit rests on, and gives the bypass example at
       ``g+3``. The pipeline text now gives the pop register at ``g+1`` and
       the shift at ``g+2``, as the RTL has always done.
     - reading of the specification against the RTL
   * - 39
     - With whole-packet room, ``STAGE_DEPTH`` 4 or 5 behaves as 3 with dead
       slots, and a depth under the packet length wraps the room limit, so
       ``room`` would always be up. Nothing stopped that at elaboration.
     - minor
     - The channel checks at elaboration that its depth holds a packet and
       fits its 3-bit counts. The specification says that a larger
       ``STAGE_DEPTH`` only adds slots that are never written.
     - elaboration of every level (synthesis and each simulator)
   * - 40
     - The later-header term of the request never acts in a three-flit
       channel. A second header can stand behind a packet only after that
       packet's header has shifted out, which needs its grant, which needs
       the packet closed on the link. This holds at depth 5 too.
     - minor (area)
     - Kept. It is a few gates a channel and still reads the general case
       of the acknowledgment channels, where a malformed single beat with
       ``cl_last`` low would leave the packet open.
     - none: listed here as logic that does no work in the wide channels
   * - 41
     - The top pads each partition's clock pin until the midpoint of the
       view's shortest and longest tree path meets the top's registers. The
       longest path ends at an SRAM clock pin, 60 to 75 ps after the
       registers, so the partitions' registers sit ahead of the top's.
       Release 1.0's records gave them 9 to 16 ps after the top's, from the
       views; the flat top, measured since by the clock report, puts them
       9 to 17 ps ahead at SS, 16 to 19 ps ahead in run 4 of release
       1.1, and 27 to 28 ps ahead in run 5, where the top's own
       registers are clocked 12 ps later. Found while writing the
       hand-off constraints.
     - minor
     - Not changed in release 1.1. Sign-off's port skew and slack checks
       and flat timing pass with this skew. The balance should take the
       partition registers' mean latency instead of the view's midpoint.
     - ``make clock-report``, which prints both figures
   * - 42
     - ``PROMO_LIMIT`` changes from 1 to 255, applied at edge ``w``. A head
       whose request first reads 1 at ``w`` is dropped at ``w+1`` and moves
       from ``w+2``, and the restarted count includes it, although under
       limit 255 it would have waited. The draft gave "a move at ``w`` was
       decided under the old limit" as the reason for the cut, which implies
       that later moves follow the new one. The timers read the new limit
       only from ``w+1``.
     - minor
     - The cut stays by edge, as the draft's RTL has it. The specification
       and the RTL comment now say that a move counted at ``w+1`` or ``w+2``
       (at most one a class) was still decided under the old limit.
     - review harness (not kept) with the RTL patch; the ``promotion``
       run of the patched bench, which counts the moves by
       edge from the headers at the router ports
   * - 43
     - The section on configuration said that a write reaches a partition's
       copy at the edge that registers ``cfg_wr_valid``. The copy changes
       one edge later (``w``), so a bench written from that text is off by
       one against the new count's rule.
     - minor
     - The section now says one edge after.
     - ``promotion`` run of the patched bench, which finds ``w`` from the
       headers at the router ports
   * - 44
     - A top-level bench writes ``PROMO_LIMIT`` over APB while a partition
       promotes, and a promoted packet leaves between the start of the
       access and ``apb_pready``. The draft stated the rule only in the
       partition's edges, so the outcome at APB was not given.
     - minor
     - The specification gives the APB bounds: moves that end before the
       access starts are not counted, moves that start after ``apb_pready``
       are, and a move in between may be either.
     - ``promotion`` run of the patched bench (the count after a write
       under traffic)
   * - 45
     - Loose wording: edge 101 of the example still reads the old count,
       the 0 from ``w+1`` needs ``cfg_rd_addr`` held at 0x22, and a lone
       ``presetn`` can be followed by a replay of a domain that is not
       running, which does write ``PROMO_LIMIT``.
     - editorial
     - The example, the read condition and the ``presetn`` case are stated
       exactly.
     - none needed beyond the text
   * - 46
     - The promotion rules say that a moved packet's escape request can
       rise from ``d+2``. A probe of release 1.1 on the partition ports,
       made while writing release 1.2's checks, saw an acknowledgment's
       escape request rise at ``d+1`` when its escape channel was empty,
       through the channel's write bypass at the same edge. Stores were not
       examined. Measured since on ``inj_req`` for every class, by a probe
       bound into the bench (not kept in the project), the request rises
       at ``d+1`` into an empty escape channel for stores, replies and
       acknowledgments alike. The example also dropped the store's request
       one edge late (edge 5 for a store staged at 3 under limit 1, where
       the RTL drops it at 4).
     - minor
     - No RTL change, because the earlier edge breaks no rule. The header
       is staged in slot 0 and the rest of the packet is inside the
       partition, so a grant at ``d+2`` finds its data flits in time. The
       room was reserved at ``d``, the grant still needs ``U[c] + S >= L``
       and the channel keeps its order. The specification now gives the
       edge per class, empty and not empty at ``d``, with the example
       dropped at 4 and requesting at 5 (or 6 behind a last flit), and the
       interface rules say the same. The restart check's header offset had
       assumed ``d+2`` and took ``w`` one edge early. Its counts were right,
       because only differences enter them, and it now takes ``w`` at the
       edge that applies the write.
     - ``promotion`` run: lone packets and pairs of every class on every
       core, with no shared credit, take each moved packet's escape
       request from its header at the router port and check ``d+1`` when
       empty, ``d+2`` behind a last flit and ``d+3`` behind an
       acknowledgment granted at ``d``. ``make escape-edge-selftest`` sees
       the check fail with every wanted edge one later.
   * - 47
     - R1. A spare flop without scan could not be used without breaking full
       scan. A later metal-only change adds one register per class in each
       partition, 12 registers in the chip, and a plain flop cannot join any
       of the 36 chains in metal.
     - serious
     - The spare flop is ``SDFHx1``, the design's scan flop, with clock,
       data, scan input and scan enable tied, placed and held like every
       spare. The integration notes list each spare flop's nearest chain link
       and clock leaf.
     - ``make spare-check`` (every spare tied, unloaded, out of the chains
       and the tree, with its self-test) and ``make scan-sim``, which shifts
       all 36 chains with the spares in place
   * - 48
     - R2. A 20 um grid over the top's band, strip and channels needed about
       93 groups (3.3% of the top) against a 1% share, and in the partition a
       uniform grid gave the staging rows one group per 300 flops against one
       per 60 elsewhere.
     - minor
     - The top's groups stand only in rows that hold registers, within their
       span; the rule is 15 um of wire from every register; a group serves at
       most 200 registers in the partition and 100 in the top, so the staging
       rows get more groups. Each level's share is stated as the rule gives
       it.
     - ``make spare-check``, which measures the largest distance by cell kind
       and prints the share by level
   * - 49
     - R3. With the ports frozen and no power-on input, a lone ``presetn``
       and then a lone ``rst_n`` at power-up look like operation: the epoch
       is kept and then advanced from an unknown value, and a lone ``rst_n``
       replays unknown APB registers.
     - minor
     - The specification and the integration notes require ``rst_n`` and
       ``presetn`` low together at power-up. The ``RUN`` spacing counter
       survives both lone resets, because a ``RUN`` write after a reset may
       wait only for what is left of its spacing; the specification gives
       that rule as the reason. The other orders stay listed misses.
     - ``make reset-sim`` (the required order passes, the others are listed
       in ``tests/reset/pending``) and ``make reset-sim-random`` (eight
       random two-state starts an order)
   * - 50
     - The sections said both that a lone ``presetn`` leaves the ``RUN``
       spacing counter counting and that the next ``RUN`` write waits 512
       cycles after it; the simulated waits came from a draft that cleared
       it. A bench from either text fails against the other.
     - serious
     - One behaviour everywhere: the counter survives a lone ``presetn``
       (release 1.2's behaviour, which keeps the partitions' port timing).
       The integration bullet and the interface row say so, and the
       simulation table was rerun on the release RTL.
     - ``reset`` run (``epoch_kept_through_presetn``), the partition port
       signatures against release 1.2, ``make reset-sim-random``
   * - 51
     - A ``presetn`` of 4 cycles in the middle of a 10 us ``rst_n`` is clear
       of both edges, which the notes allowed, but the block takes it for a
       power-up: ``EPOCH`` returns to 0 while acknowledgments of recent
       epochs may be in the mesh.
     - serious
     - The integration notes forbid a lone ``presetn`` while ``rst_n`` is low
       and say that one there or within 8 cycles of an edge may be taken as a
       power-up, to be used only at power-up.
     - none: an integration rule
   * - 52
     - The clock tree section gave both the new balance (the registers'
       latency from the views) and the old one (the views' tree midpoint),
       and its only figure by the views was the midpoint, 36 ps from the
       stated point.
     - serious
     - The midpoint paragraph is gone; the clock report prints each
       partition's figure by the views (pin arrival plus the registers'
       latency) and by the flat top, and fails when either is more than 5 ps
       from the point.
     - ``make clock-report`` and ``make clock-report-selftest``
   * - 53
     - The text said that moving the partitions 30 ps ahead gives the
       requests and flits less room and the grants more, the opposite of what
       an earlier launch does; the routed columns did not follow the offset.
     - serious
     - Corrected: paths out of the partitions gain, grants lose. The routed
       columns also carry each run's own repair and routing, which the text
       now says.
     - the run record *Clock balance of the partitions at the top*, ``make
       boundary-slack``
   * - 54
     - The integration notes capped a group at 100 registers at both levels,
       the specification at 200 in the partition.
     - minor
     - One rule, in both: 200 in the partition, 100 in the top.
     - ``make spare-check`` prints the groups by level
   * - 55
     - Nothing stated held the 15 um rule: a cell legalized where no site was
       free could land beyond it, and the metric was undefined.
     - serious
     - The metric is the distance from a register's centre to the nearest
       spare of each kind; ``make spare-check`` measures it on the final
       database and fails above 15 um.
     - ``make spare-check`` and its self-test
   * - 56
     - "About 40 ps within the setup margin" had no stated margin behind it,
       and a spare gate between two registers adds two wires and the gate.
     - minor
     - The rule now bounds the wire alone (about 34 ps for two wires behind
       x1 gates), and every metal change is timed again.
     - none: a design rule
   * - 57
     - Using a spare flop: stitching it changes the chain's length,
       ``SDFHx1`` has only ``QN``, it has no enable or reset, the nearest
       leaf may sit under another class's gate, and a short scan link is a
       hold risk.
     - minor
     - The integration notes state each of these.
     - none: guidance for a later change
   * - 58
     - The spare check would stop a real metal change, since a used spare
       leaves its tie net, and used spares are recorded nowhere.
     - minor
     - Open: a metal change must write the spare list again; the notes say
       so. No tool does it yet.
     - none
   * - 59
     - Spares had not been through sign-off: one tie drives 25 pins, and 163
       flops have a tied clock.
     - minor
     - The partition passed a whole sign-off with its spares before the
       release run (structure, equivalence, constrained, electrical), and
       neither Liberty nor the constraints limit fanout.
     - whole sign-off of both levels in the release run
   * - 60
     - With the partitions 30 ps ahead it was not stated from which registers
       the core-link budgets count; counted from the partitions', the hold
       argument for the offset would fail.
     - minor
     - The specification says that the top's port budgets count from the
       top's own registers, also for the core links that run through to the
       partitions.
     - sign-off ``sdc`` and ``clocks`` at the top
   * - 61
     - The interface said APB accesses wait during the reset and the replay,
       where the specification lets a write update the APB copy at once and a
       status read wait only for the reset.
     - minor
     - The interface row now says what the specification does.
     - none beyond the text
   * - 62
     - The interface and the notes advanced ``EPOCH`` when the links had been
       opened, the specification when ``RUN`` had been written; they differ
       for an ``rst_n`` between the ``RUN`` write and ``LINK_ENABLE``.
     - minor
     - Every section says: when the replay wrote ``RUN`` since the last
       advance.
     - ``reset`` run
   * - 63
     - The notes said ``presetn`` and ``rst_n`` closer than 8 cycles return
       ``EPOCH`` to 0; without an overlap the block does not see them
       together.
     - minor
     - They may be taken as a power-up, so they must be avoided.
     - none beyond the text
   * - 64
     - The reuse bound said "16 more values" where 15 others are used, and
       the 16th advance was ambiguous.
     - minor
     - "15 other values" and "the 16th advance counting the one at that
       ``rst_n``".
     - none beyond the text
   * - 65
     - Row 46's rule spoke of a whole packet written into an empty channel,
       which a moved packet is not, and of an edge where the request may
       already read 1; "the acknowledgment ahead" should be the last one.
     - minor
     - Reworded: a header written into an empty channel with the rest of its
       packet in the partition reads 1 from that edge; "after edge d"; the
       last acknowledgment ahead.
     - ``promotion`` run's escape-edge check
   * - 66
     - Editorial: run records cited by file name, a list without a blank line
       in the notes, a table naming an unreproducible build, the SRAM pins'
       offset given as 60 to 80 ps against 68.9 to 86.0.
     - editorial
     - Citations by title; the lists and tables name the release run.
     - none beyond the text
