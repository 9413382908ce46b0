Coverage and mutants of both levels
===================================

We ran ``signoff run signoff/niu_part.toml`` and ``signoff/niu.toml`` with
``--only coverage,mutants`` (``--only mutants`` for the first run after a
fix), each into its own output folder, with the default draw. The earlier
round ran on the RTL of commit ``4366e7c``. This round ran on the RTL with the
ledger fix and the partition register window below. The working tree also held uncommitted
edits of the assertion start-up in several RTL files, which Yosys drops with
the assertions.

One flit short in the partition's port count
--------------------------------------------

An earlier partition mutant run stopped before any mutant, because the
workload run read ``PORT_FLITS`` one flit short on the RTL as Yosys reads it::

   BENCH FAIL @6871 APB partition 0 PORT_FLITS at 10c reads 02f20664, expected 02f20665

Its ``rtl.json`` shows that it read an intermediate ``part_injector.sv`` with
the split port counters but without the ``counting`` register. We rebuilt
that run's bench from its ``mutated.v`` and added a probe that compares the
low byte of each count with the flits that leave on the flit bus. The low
byte itself never missed a flit, but its read copy (``flits_low_seen``) stayed
one behind for good after the last flit of a burst. The copy and the carry
into the high byte are loaded one edge after the counted flit, and the root
gate's enable (``stream_active | inj_flit_valid``) had already closed by then.
This is a real hazard, not an ordering artefact. The same RTL with
``counting`` removed from ``busy`` fails the project testbench in the
simulator with its latch-and-gate model, one short on every partition::

   BENCH FAIL @6871 APB partition 0 PORT_FLITS at 10c reads 06d6026e, expected 06d6026f

The current ``part_injector.sv`` already holds the root gate open for that
edge through ``counting``, so we changed no RTL. On the current RTL the
runs with no mutant pass on the Yosys read, and the project testbench passes
10 of 10 with the latch-and-gate model and in workload with the kit's own
clock-gate model.

The ledger loses increments in the Yosys read
---------------------------------------------

The top-level mutant check used to stop before any mutant, because the runs
with no mutant failed on the RTL as Yosys reads it::

   BENCH FAIL @6561 APB TOP_STATUS after drain at 200 reads 00000007, expected 00000003
   BENCH FAIL @4508 APB CORE_TOTAL[0] after drain at 210 reads 00000018, expected 00000000

Yosys renders ``new_word[16 * entry_index +: 16] = entry_next`` in
``ledger_bank.sv`` as a 64-bit part-select of the 16-bit ``entry_next`` from
a negative signed offset, once for each bank. The simulator warns
(``SELRANGE``) and returns the wrong word, so the written count is lost. We
now write the entry through a fixed 16-bit slice per entry, selected by an
equality test on ``entry_index`` in a loop over the four entries. The
function is unchanged. With it, all ten runs pass with no mutant on the Yosys
read (first in ``build/mut2/niu_m1``), and the project testbench passes 10 of
10 in the simulator with the latch-and-gate model.

Partition register window
-------------------------

The partition returns its configuration copies at ``cfg_rd_addr`` 0x00 to
0x1F, but the top only ever read indices 0x20 to 0x24, so that read path
served nothing and its mutants could not fail. The APB block now decodes a
window at 0x400 + 0x100 p + 4 n (n = 0x00 to 0x3F), and the bridge reads
index ``n`` of partition ``p`` through the existing status crossing. The
reset run compares every partition's copy of indices 0x00 to 0x1F with the
APB copy after the replay that follows ``rst_n`` and again after
``presetn``, and reads the status and the unused indices through the window.
The idle run writes every configuration register with a pattern and then
with its complement, and reads each bit back from every partition.

Reset pins at power-up
----------------------

Gate simulation of the partition passed 18 of 20. The memory-test run failed
from the all-ones start on both the synthesized and the final netlist::

   APB TOP_STATUS with the TAP never reset reads 0000000b, expected 00000003

The testbench held ``trst_n`` low from time 0 through its declaration, with
``tck`` stopped, so the asynchronous clear of the TAP reset synchronizer
never saw a falling edge and its flops kept their all-ones start (MBIST done
set). A real pin held low clears them. Every reset pin (``rst_n``,
``presetn``, ``trst_n``) now starts high and falls 5 ps later, so the clears
act from any start state. The project testbench passes 10 of 10 with this,
and the partition's gate simulation (``build/tb2/gs_part``) passes::

   PASS  gatesim      20 of 20 items passed, 689 s

The top level's gate simulation with the same testbench (``build/tb2/gs_top``)
passes as well::

   PASS  gatesim      20 of 20 items passed, 430 s

Both gate simulations ran before the directed checks of the protocol models'
counterexamples were added (next section), so those checks have run in
the simulator with the latch-and-gate model only, where all ten runs pass in
about 7 s together. The new epoch check and the acknowledgment pair check
were each seen to fail once on a deliberately wrong testbench (an
acknowledgment sent with the current epoch, and three flits expected per
pair). The coverage and mutant figures below predate these checks. Neither
level's coverage and mutant check was rerun after them.

Testbench changes
-----------------

Earlier round:

* Every run reads ``PROMOTIONS`` of each partition as 0 after power-up.
* The promotion run begins with 60 rounds of one packet per core at
  ``PROMO_LIMIT`` 1, and ``PROMOTIONS`` must equal the packets on escape VCs.
  Partitions 2 and 3 promote all 60 packets there and partitions 0 and 1
  none, so this check says nothing about partitions 0 and 1.

This round:

* Directed checks for the eight counterexamples of the protocol models, in
  the credit, promotion, reset and fence runs. The protocol models document
  names the run and check of each case.
* Forced promotion (promotion run). The router models return escape credits
  only, so the shared credit falls below one flit while the escape reserves
  stay free, and a packet in an adaptive channel can leave only by
  promotion. At ``PROMO_LIMIT`` 6, so that the wait counters must count,
  every accepted packet must arrive within 3,000 cycles and no flit may use
  an adaptive VC. In the same state, pairs of replies are sent from every
  core at the highest limit, with the gap inside a pair stepping through 16
  values, so that for one gap the second reply is admitted to the escape
  channel in the first cycle of room, while the first still streams out.
  Last, 30 single packets per core at limit 1 must each raise
  ``PROMOTIONS`` of their partition by one.
* Queued stores behind an open store (credit run). Core 0 sends 30 stores
  with credits held, so some wait in the queue behind full channels. Its next
  store is then held open on the link with 800 cycles between beats. Once
  credit returns, every queued store must leave before that store's last
  beat.
* Idle readies. After every drain, each open and idle link must have all
  three readies and its fence ready high. The latency run first brings every
  core to 63 stores since reset, so a class that took the stores' queue
  credit would hold one entry of its 64 and drop its ready.
* ``LEDGER_INDEX`` read-back with four values (idle run).

The ten runs take about 7 s of simulator time on the Yosys read (5.0 s before). The longest
is the idle run at 33,000 cycles, against a watchdog of 60,000.

Figures
-------

The "after" column is from ``build/mut2/part_cm3`` and ``build/mut2/niu_cm3``,
on the testbench before its last commit, which only changes the class mix of
the exact promotion count (see the survivors). Both levels meet the coverage
bars. The top level meets both mutant bars, and the partition meets the
control bar and misses the bar over all modules::

   niu_part  fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent)
   niu       PASS  mutants      2 of 2 items passed, 1608 s

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - Before
     - After
   * - ``niu_part`` lines
     - 90 %
     - 97.4 %
     - 99.3 %
   * - ``niu_part`` branches
     - 90 %
     - 95.3 %
     - 98.6 %
   * - ``niu_part`` mutants, all
     - 26 of 30
     - 20 of 30
     - 23 of 30
   * - ``niu_part`` mutants, control
     - 14 of 20
     - 13 of 20
     - 15 of 20
   * - ``niu`` lines
     - 90 %
     - 98.4 %
     - 99.4 %
   * - ``niu`` branches
     - 90 %
     - 95.1 %
     - 96.6 %
   * - ``niu`` mutants, all
     - 26 of 30
     - no figure (22 of 30 once the ledger was fixed)
     - 26 of 30
   * - ``niu`` mutants, control
     - 14 of 20
     - no figure (13 of 20 once the ledger was fixed)
     - 14 of 20

Survivors
---------

Caught this round at the partition: the configuration read-back (26), the
bypass's open flag (2, by the queued stores behind an open store), and the
suppressed promotions (22, 90, 108, by forced promotion). At the top, forced
promotion caught 28 and 29 (29 only once the limit was raised to 6, because
at limit 1 the wait counter is not needed), the reply pairs caught 108 (a
stale slice of a header shifted into slot 0 of the escape channel), the idle
readies caught 5 (acknowledgment queue credit taken by stores) and the
``LEDGER_INDEX`` read-back caught 8.

Still alive at the partition (all: 0, 12, 16, 19, 20, 23, 31; control: 91,
96, 97, 103, 105):

* 31 reads the low byte of another class into the promotion sum. The exact
  count used packets of the three classes in equal numbers, which hides it.
  With the classes in the ratio 3, 2, 1 (the last testbench commit) the
  promotion run fails on this mutant in a direct run of the mutant bench
  (``partition 0 promoted 35 and sent 30 of 30 single packets``), and passes
  with no mutant. The signoff check was not rerun after that commit, so the
  figure above still counts 31 as a survivor.
* 16, 96 and 105 touch the fifth slot of a three-flit channel. A second
  packet is admitted only after the first one's header has left, and its
  other two flits leave in the next two cycles, so a wide channel never
  holds five flits. 0 differs only when a full acknowledgment channel is
  clocked without a pop, and its gate opens only for a write or a pop.
* 12 holds a channel gate open. An open gate only loads the slot past the
  last flit, which nothing reads before a write overwrites it, so no output
  can differ (the same holds when ``scan_en`` opens every gate).
* 19 lies in the one uncovered branch of ``part_class_queue``: the first
  adaptive channel full while the second has room, after a reservation of
  the second. The arbiter serves VC ``3c+1`` ahead of ``3c+2`` and promotion
  claims the first adaptive channel first, so the first channel never keeps
  its packet longer than the second.
* 20 and 23 change what the copy of the promotion low byte takes during
  reset. The root edges of the replay overwrite it, and APB reads wait for
  the replay.
* 91 needs 65,535 promotions of one class, which no run under the time
  limit reaches. 103 stops the memory test's reads, which only a faulty
  memory would show. 97 removes the read pipeline from the acknowledgment
  queue's gate enable, but the channel that the read reserved keeps the
  class gate open until its flit has left.

Still alive at the top (all: 3, 4, 13, 16; control: 90, 91, 95, 103, 107,
109):

* 3 and 4 hold a channel gate or a class gate open, as 12 at the partition.
  13 needs a saturated promotion count. 16 clears the memory test's fail
  flags of partition 3 all the time, which only a faulty memory would show,
  and 103 stops the memory test's reads in some elements.
* 91 and 95 touch the fifth slot of a channel, as 0 and 16 at the partition.
* 107 and 109 lose a reset value that the next clock edge inside the
  20-cycle reset overwrites.
* 90 inverts a bit of the APB state while a crossing waits. The state
  machine then restarts the access, and every read of the testbench still
  returned the right data. We did not follow it to the end, so we cannot say
  whether any access pattern would show it.

Round on the RTL after freeze (commit 4675725)
----------------------------------------------

The RTL changes after freeze (the reset select cell, the registered sweep
done and any-fail flag) moved the top's draw. On that draw the top missed
the bar over all modules, at 25 of 30, in the function part of ``make ci``
(``build/checks/niu_function``). The new survivors were 16, the reset
select's ``!test_mode`` stuck at 0 in the ``pclk`` synchronizer, and 17,
``test_clear`` of partition 3 stuck at 1, which holds that partition's SRAM
fail flags clear. No run had a failing memory, so 17 and the old 103 (the
memory test's reads stopped) could not fail any run.

The testbench now has an eleventh run, ``mbist_fault``, with
``+sram_stuck_bit=5``: both SRAM models in ``tb/models`` then read bit 5 of
every word as 1. After March C-, ``MBIST_STATUS`` must read all 40 bits set
(done, any fail and the 38 flags), ``TOP_STATUS`` bits 3 and 4 and every
partition's ``MBIST_FAIL`` 0x1FF; after the clear command everything reads
0. Without the plusarg the models are unchanged.

Rerun with ``--only lock,design,bench,coverage,mutants``, default draw, on
commit 4675725 (``build/checks/niu_function`` and
``build/checks/niu_part_function``)::

   niu       PASS  mutants      2 of 2 items passed, 450 s
   niu_part  PASS  mutants      2 of 2 items passed, 190 s

.. list-table::
   :header-rows: 1

   * - Level
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
     - Survivors
   * - ``niu_part``
     - 26 of 30
     - 16 of 20
     - all 0, 12, 16, 19; control 91, 96, 97, 105
   * - ``niu``
     - 26 of 30
     - 15 of 20
     - all 3, 4, 13, 16; control 90, 91, 95, 107, 109

The stuck bit caught 17 and 103 at the top and 103 at the partition. Of the
survivors:

* Top 16 sets the reset select's functional input to 1, so the output is
  ``test_mode & rst_n | stage2``. ``stage2`` is cleared asynchronously by
  the same pin, so it is 1 only while the pin is high, and the output cannot
  differ in zero-delay simulation. We know of no test that shows it; the
  proof was not decided in the check's time.
* Partition 91 and top 13 need 65,535 promotions of one class, which no run
  under the time limit reaches.
* The rest are the kinds argued in the round above: gates held open
  (top 3, 4; partition 12, 97), the fifth slot of a three-flit channel
  (partition 0, 16, 96, 105; top 91, 95), the one uncovered branch of the
  class queue (partition 19), reset values that the next edge inside the
  reset overwrites (top 107, 109), and the APB state bit while a crossing
  waits (top 90), not followed to the end.

Round on the reset epoch change
-------------------------------

The reset epoch now survives a lone ``presetn``, advances at ``rst_n`` only
once a ``RUN`` write has gone out, and ``RUN`` writes are at least 512
``pclk`` cycles apart (commit 83b95c0). The reference model keeps ``EPOCH``
in the APB block with its used flag, and the testbench follows it.

Testbench changes
~~~~~~~~~~~~~~~~~

* ``EPOCH`` is checked against the model after every replay, and reads the
  kept value after a lone ``presetn``. Power-up holds ``presetn`` low with
  ``rst_n`` for more than 6 ``pclk`` cycles. A ``presetn`` that starts
  within a ``pclk`` cycle of the end of ``rst_n`` (the first cut of
  ``replay_cut_by_presetn``) counts as a power-up, as the integration rules
  now say, so ``EPOCH`` returns to 0 and the mesh must be empty.
* Two monitors. The readies must rise at least 511 ``pclk`` cycles after
  the previous ``RUN`` (one cycle is left for the crossing), and within 512
  cycles of the end of the reset at power-up. A store or reply header may
  carry an epoch value again only 7,680 ``pclk`` cycles (38.4 us) after the
  ``rst_n`` that ended its last use.
* Reset run, lone ``presetn`` (``reset_epoch_lone_presetn``): two stores of
  epoch 1 with their acknowledgments held, a lone ``presetn``, ``rst_n``,
  a new store of the same core to the same tile, then the held
  acknowledgments. ``LEDGER_COUNT`` and ``CORE_TOTAL`` must stay at 1 and a
  fence on the tile must wait for the new store's own acknowledgment.
* Reset run, wrap (``reset_epoch_wrap``): sixteen ``rst_n`` in a row, each
  followed by a store of every core, with one more ``rst_n`` 40 cycles into
  the replay of the eighth, which must not advance the epoch. The held
  acknowledgment of a store from before the first is released in the
  fifteenth epoch, 36.7 us after the ``rst_n`` that ended its use, and must
  be discarded in the same way. The closest reuse of a value came 39.3 us
  after the ``rst_n`` that ended its use, and the closest ``RUN`` spacing
  was 2,564.7 ns.
* Reset run, eight more ``rst_n`` that cut the replay, 30 to 65 cycles
  after the one before ends. After each, registers 0 to 3 of every
  partition must equal the APB copy and ``EPOCH`` must not have advanced.
* Reset run, reset in operation: ``LINK_ENABLE`` to 0, ``QUEUE_LEVEL`` and
  ``STAGE_LEVEL`` of every partition polled to zero, then ``rst_n``. No
  accepted packet may still be expected at a router port, the cores offer
  beats from the first cycles after the reset, an APB read starts in its
  first ``pclk`` cycle, and every ready stays low until ``LINK_ENABLE`` is
  written back.
* Reset run, an APB write of ``PROMO_LIMIT`` and a status read while the
  replay runs, each read back at once.
* New run ``saturation``: acknowledgments alone with adaptive credits held,
  until ``PROMOTIONS`` of every partition reads ffff, then single packets
  that are each promoted, after which every count must still read ffff. It
  takes 324,000 cycles (6 to 9 s of the simulator on the RTL, against at
  most 2 s for any other run). The escape credits allow about one
  promotion in four cycles per partition, so the run cannot be much
  shorter.
* The one-core run ends with gapped stores while credits return late, so
  that a store still open on the link enters a channel behind the tail of
  the one before.
* Clock-gate probe. The bench's own model of the kit's clock gate
  (``tb/asap7_cells_sim.v``) checks its enable and test enable while the
  bench declares the unit quiet, which it does for 64 cycles at the end of
  every drain, with no APB access. All 147 gates must carry the probe,
  among them every root, class and channel gate and both port gates of
  every SRAM, whose enables are the SRAM's read and write enables.
  Release 1.1 has 149 (a gate on each of the top's two port data
  registers), so the held bench fails on the count in every run that
  reaches its final checks, and finds all 149 enables low; the miss is
  listed in ``signoff/pending`` (``bench_clock_gate_count``).
  Sign-off's bench may not reach inside the design and brings its own
  clock-gate model, so the probe runs only in ``tools/run_bench.py`` and
  the sign-off logs say ``clock-gate enables not probed``.

On the RTL before the change (the parent of commit 83b95c0) the new checks
fail as they should::

   BENCH FAIL @2673 readies rose 1809.8 ns after the previous RUN, less than 512 pclk cycles
   BENCH FAIL @2837 APB EPOCH after a lone presetn at 00c reads 00000000, expected 00000001 under mask ffffffff
   BENCH FAIL @4515 epoch 1 carried again 763.5 ns after the rst_n that ended its last use, at least 38400.0 ns required
   BENCH FAIL @4628 APB LEDGER_COUNT after a lone presetn, rst_n and a held acknowledgment of the epoch before at 208 reads 00000000, expected 00000001 under mask 0000ffff
   BENCH FAIL @4683 core 0 fence answered before store 00000003 was acknowledged

Replay step lost after an ``rst_n`` that cuts the replay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the RTL of commit 83b95c0 the wrap's cut left every partition's
``TILE_ID`` at 0::

   BENCH FAIL @63368 APB partition 0 register 00 after an rst_n that cut the replay at 400 reads 00000000, expected 0000002b under mask ffffffff
   BENCH FAIL @64084 port 0 header of tag 00000903 on VC 1 differs: ... (xor ...0000002b00)
   BENCH FAIL @90348 APB partition 0 register 00 after an rst_n 35 cycles into the replay at 400 reads 00000000, expected 0000002b under mask ffffffff

A replay command that was still crossing when the reset came was carried
out by the bridge after the reset, and its acknowledgment counted as step 0
of the restarted replay, so ``TILE_ID`` was never sent. Commit 452aaa7 marks
such a command stale. The last line is from the later cuts at 30 to 65
cycles, run on the RTL of commit 83b95c0 (``build/tb_work/oldrtl2``). There
the cut at 30 cycles passed and those at 35, 40 and 45 failed in the same
way before the error limit stopped the run.

Figures
~~~~~~~

``signoff run ... --only lock,design,bench,coverage,mutants``, default draw,
at both levels on commit 728888e (``build/tb_work/niu_function`` and
``build/tb_work/niu_part_function``)::

   niu       PASS  mutants      2 of 2 items passed, 770 s
   niu_part  PASS  mutants      2 of 2 items passed, 346 s

.. list-table::
   :header-rows: 1

   * - Level
     - Lines / branches
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
     - Survivors
   * - ``niu``
     - 99.7 % / 97.4 %
     - 27 of 30
     - 16 of 20
     - all 3, 4, 16; control 91, 95, 107, 109
   * - ``niu_part``
     - 100.0 % / 99.3 %
     - 26 of 30
     - 17 of 20
     - all 0, 12, 16, 19; control 96, 97, 105

Before this round the top counted 26 and 15 and the partition 26 and 16
(round on commit 4675725).

The bench's runs took 8.7 s together in the top's check (2.3 s before),
against the 40 s that the sign-off allows. An earlier partition run, on a
copy of the project without the wrap's cut while the reset run still failed,
reached only 25 of 30: mutant 18 (``'3'(i) < count'`` in ``later_header``),
which the one-core run had caught by chance before, survived once the
power-up timing moved. The gapped stores of the one-core run now catch it.

Survivors
~~~~~~~~~

Caught now by the sign-off bench: top 13 and partition 91 (the promotion
count's saturation, by the ``saturation`` run, which reads the count fall
back to 03b9), and top 90 (the APB state bit while a crossing waits, by the
APB write during the replay).

Top 90 turns the waiting state into an undefined code and then into the
response state. An access that waits while the replay holds the crossing is
then decoded a second time, and the second copy is sent after the first has
answered, with the address of the next access. A write made during the
replay was thereby lost::

   BENCH FAIL @8074 APB PROMO_LIMIT written during the replay at 008 reads 00000000, expected 0000000c under mask ffffffff

Caught only by the clock-gate probe of ``tools/run_bench.py``, and still
survivors for the sign-off: top 3 (a channel gate's slot enable held at 1)
and 4 (a class gate held open), and partition 12 (a channel gate held open
by ``in_reset``). We built the sign-off's mutant benches with the project's
bench files and clock-gate model (``build/tb_work/probe_top``,
``build/tb_work/probe_part``, from the draw of commit 83b95c0's RTL, whose
numbers and places are the same) and ran them with ``+signoff_mutant=N``::

   3  idle: BENCH FAIL @33241 clock gate niu_tb.dut.u_part3.u_clocking.g_class[0].g_channel[1].u_channel_gate.u_icg open on a quiet unit (enable 1, test enable 0)
   4  idle: BENCH FAIL @33241 clock gate niu_tb.dut.u_part2.u_clocking.g_class[0].u_class_gate.u_icg open on a quiet unit (enable 1, test enable 0)
   12 idle: BENCH FAIL @33241 clock gate niu_tb.dut.u_part0.u_clocking.g_class[0].g_channel[1].u_channel_gate.u_icg open on a quiet unit (enable 1, test enable 0)

An open gate only loads the slot past the last flit, which nothing reads,
so no port of the design differs and the sign-off's bench, which may only
watch the ports, cannot catch them.

Still alive with no test that we know of:

* Partition 97 drops ``~read_idle`` from the queue's ``busy``. Its only
  load is the class gate's enable, and every cycle in which a read is in
  flight also has the channel that the read reserved at its start holding
  the class gate open. No gate enable and no port differs, so the probe
  does not catch it either (it passed the idle and one-core runs with the
  probe).
* Top 16 sets the ``pclk`` reset select's functional input to 1. The output
  differs only when ``test_mode`` is high, ``presetn`` is low and the second
  stage is 1, but that stage is cleared asynchronously by the same pin, so
  in zero-delay simulation from any reset the two agree in every cycle, in
  functional and in test mode. Only a glitch at the assertion of
  ``presetn`` in test mode could show it.
* The rest are as argued in the earlier rounds: the fifth slot of a
  three-flit channel (partition 0, 16, 96, 105; top 91, 95), the uncovered
  branch of the class queue (partition 19), and reset values that the next
  edge inside the reset overwrites (top 107, 109).

Not run
~~~~~~~

The gate-level simulations of the bench were not rerun after these changes.
The new run adds 324,000 cycles to each of them, more than the other eleven
runs together (about 250,000 cycles, of which the reset run now takes
118,000, against 20,000 before).

Open points
-----------

* Both levels meet both mutant bars on commit 728888e (27 of 30 and 16 of
  20 at the top, 26 of 30 and 17 of 20 at the partition), and the project
  testbench (``tools/run_bench.py``, latch-and-gate model) passes all
  twelve runs on it (11.8 s together).
* Top 3 and 4 and partition 12 are caught by the clock-gate probe of the
  project testbench but stay survivors for the sign-off, which gives the
  bench no view inside the design.
* The single-packet count at the start of the promotion run promotes every
  packet in partitions 2 and 3 and none in partitions 0 and 1. The exact
  count with adaptive credits held covers all four.
* No ``[[coverage.exclude]]`` or ``[[mutants.keep]]`` entry was added.

Round on the staging change (release 1.1)
-----------------------------------------

Release 1.1 returns a packet's room when its header shifts out and gives
the store and reply channels three slots (``runs/staging_recovery.rst``).
The testbench is the one of release 1.0, unchanged. Run 4 of the release
record (commit 736fb79) drew these figures:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants, all
     - Mutants, control
     - Lines
     - Branches
   * - ``niu_part``
     - 26 of 30 (3 proved equivalent)
     - 19 of 20 (1 proved equivalent)
     - 100%
     - 99.3%
   * - ``niu``
     - 27 of 30 (1 set aside)
     - 17 of 20 (1 proved equivalent)
     - 99.7%
     - 97.3%

The top's branch figure is that of run 5 (97.3%, 696 of 715): the gated
port data registers dropped the branches of the load enable, which the runs covered, so the
figure fell from 97.4%. The mutant draw and its survivors are the same as in
run 4.

The mutants of the two slots that no longer exist (partition 16, 96 and
105, top 91 and 95 of the earlier draws) are gone with them. The new draw
leaves these survivors.

* Partition 0 matches slot 4 of a five-slot acknowledgment channel also at
  a count of 5, where the channel is full and no write commits, as argued
  in the earlier rounds.
* Partition 12 and top 3 and 4 hold a channel or class gate open. They are
  caught only by the clock-gate probe of the project's own bench, as
  before, and an open gate only loads the slot past the last flit.
* Partition 19 lies in the one uncovered branch of the class queue, as
  before.
* Partition 32 drops the first read stage from the escape channel's busy
  flag, which blocks a promotion claim while a queued packet is on its way
  to the escape channel. With three slots that channel has no room left
  for a claim once the packet was admitted, so the claim waits anyway. The
  term no longer acts in the store and reply classes. It is listed here as
  logic that does no work there, and no test can catch it.
* Partition 97 and top 16 are as argued in the round above.
* Top 90 shifts slot 3 of a five-slot acknowledgment channel from slot 4
  at every edge of its slot clock in its second 32-bit slice, which differs
  from the design only at a count of 5 with no pop. The channel's clock
  gate opens only for a commit or a registered pop, a full channel takes no
  commit, and with a pop the shift is due anyway, so the slots never see
  such an edge outside reset and scan. The stress bench of
  ``tests/staging``, which checks the tag and data of every flit that
  leaves and fills the acknowledgment channels to five, passed 8 seeds of a
  million cycles on a copy of the RTL with this mutant. No test can catch
  it through the ports.
* Top 108 and 110 lose a reset value (the arbiter's age mask and a
  channel's registered pop) that the next edge inside the reset overwrites,
  as top 107 and 109 did in the earlier draws.

Round on release 2.2
--------------------

Both levels ran the whole sign-off at 966d23f (run 10 of
``runs/signoff_release.rst``), with the default draw.

The partition's draw fell to 25 of 30 on the first run: mutant 21 inverts
a bit of a ``PROMOTIONS`` stage's reset value (``promotions_low_seen``),
which shows in ``PROMOTIONS`` only between the second and third clock edge
of the partition's configuration after ``rst_n`` or a ``PROMO_LIMIT``
write. The replay-cut task had read the count there because its reads
crossed ahead of the restarted replay, which the APB block's repair
(release 2.2) no longer allows. The task now reads the count after a
``PROMO_LIMIT`` write and after each of the two writes that follow it. On
a copy of the RTL whose reset value of ``promotions_low_seen[0]`` is 1 the
``reset`` run fails::

   BENCH FAIL @43006 APB partition 0 PROMOTIONS 2 configuration writes after a PROMO_LIMIT write at 108 reads 00000001, expected 00000000 under mask 0000ffff

The partition then caught 26 of 30 and 19 of 20 (survivors 0, 12, 19, 32
and control 96, as argued in the rounds above).

The top catches 25 of 30 and 17 of 20, as in release 2.1. The survivors
of the whole draw are these.

* 4 inverts one registered eligibility bit of port 0 (way 2, next kind 4,
  VC 2), and 26 reads one compare of port 1 as met (no pending grant, way
  4, next kind 3, VC 8, against the limit of 4 that applies once the
  store class's escape reserve is used). Kinds 1, 3 and 4 are the
  three-flit grants. A port reads the eligibility of a kind only in the
  decision after a grant of that kind, and after a three-flit grant it
  waits two cycles with its eligibility forced to zero, so these entries
  never reach a grant. The only other reader is the tracker's own
  assertion, which the mutant build leaves out. A k-induction proof on a
  copy of the arbiter and credit tracker, asserting that a port that does
  not wait has no three-flit kind registered and that its eligibility lies
  within that of kinds 0, 2 and 5, passed at depth 3. The same proof
  failed at step 2 on a copy whose port never waits. It ran once and is
  not kept in the project. The sign-off's own proof of both mutants ended
  without an answer within its limit.
* 3 and 5 hold a channel gate and a class gate open, as 3 and 4 did in
  the earlier draws.
* 16 keeps the functional term of the ``pclk`` reset select on in test
  mode, where the same reset clears that term's flop.

No bench can reach 26 on this draw. The eligibility of the three-flit
kinds is 135 of the 270 eligibility registers of each port; removing it
would change the design, which is not done to remove a mutant, and is
listed as a weakness in the README.

Round on release 2.3
--------------------

Both levels ran the whole sign-off at 6c37dd4 (run 11 of
``runs/signoff_release.rst``), with the default draw. Release 2.3 changed
the top's RTL (the credit trackers and the bridge), so the top's draw is a
new one; the partition's RTL is unchanged.

The partition catches 27 of 30 and 19 of 20. The survivors of the whole
draw are 0, 12 and 19, and control 96, as argued in the rounds above.

The top catches 27 of 30 and 17 of 20, over its bar of 26, so the pending
row ``niu:mutants:all`` of release 2.2 was taken off. None of the
survivors lies in the credit trackers.

* 3 holds a channel slot's write enable on (``write_commit`` stuck at 1 in
  ``slot_enable`` of one store channel of partition 3), and 4 holds a
  class clock gate of partition 2 open (``channel_busy != 0`` stuck at 1 in
  ``class_enable``). Both load or clock slots that nothing reads while the
  channel or class is idle, as the gate and enable mutants of the earlier
  draws did.
* 16 keeps the functional term of the ``pclk`` reset select on in test
  mode, as in the round above.
* Control 90 is the acknowledgment channel's slot shift at a count of 5
  argued above; control 108 and 110 lose a reset value (the arbiter's age
  mask and a channel's registered pop) that the next edge inside the
  reset overwrites.

The survivors were read from the sign-off's report; no new probe was run
for them in this round.
