Release sign-off from a clean checkout
======================================

Each run here is ``make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` in
a fresh clone of one commit, with ``build/`` linked to an empty folder. It
synthesizes and lays out both levels, builds the hand-off views, runs the
whole sign-off of the partition and then of the top (``--record``), and then
the project's own scripts (``make own-checks``: flow gate, floorplan check,
equivalence, scan shift, reset simulation, clock report, power, IR, SLVT
share, flat timing and the Liberty check, each with its self-test; from
run 4 also the ECO stage's and the hand-off constraints' checks, from run 5
the listed-miss reader's self-test; from run 7 the spare check, the
clock balance check, the escape-edge self-test, the hold-buffer count and
the abstract comparison with release 1.2). Make stops at the first failure.

Run 1: commit 452aaa7
---------------------

The first clean run (``make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record``
in a fresh clone, ``build/`` linked to an empty folder) rebuilt both levels
in 2,245 s up to the end of the top's sign-off. The partition passed
(``SIGNOFF PASS niu_part: 28 passed``) and the top failed two checks, so
make stopped before the project's own scripts::

   FAIL  crossings    16 of 19 items passed, 79 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: part_rst_n (clk) to u_apb.u_power_sync.stage1 (pclk)
   FAIL  electrical   18 of 19 items passed, 306 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: apb_paddr[0], apb_paddr[1]
   SIGNOFF FAIL niu (not signed off): 27 passed; failed: crossings, electrical

The new power-up synchronizer of the APB block (review table, row 25) had
no entry. It took the reset level straight from ``part_rst_n``, a net that
also resets the top's ``clk`` logic, and the check drafted it as a reset
crossing. A register of its own (``clk_running``) now feeds it, and an
entry lists it as a level synchronizer (row 32).

The port buffers of ``apb_paddr[0]`` and ``apb_paddr[1]`` were in place
after placement (``rebuffer1``) and gone after the tree stage, whose setup
repair now times shift on wires (``runs/hold_buffers.rst``) and removed
them. The top now holds every input port buffer from the tree stage on
(``[clock] keep_port_buffers``, row 33). A trial of both fixes in a build
folder of its own passed ``crossings`` (20 of 20), ``electrical`` (19 of
19) and ``slack`` (66 of 66) before run 2 started.

The run's other top checks passed, DRC included (1,082 s). Its partition is
the same layout as run 2's.

Run 2: commit 728888e
---------------------

Both levels passed the whole sign-off in 2,082 s from the clean clone::

   SIGNOFF PASS niu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS niu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The first project script, the flow gate, then failed on the top::

   gate: input scan_in[1] meets rebuffer9322 (INVx1_ASAP7_75t_SL)
   gate: input scan_in[5] meets rebuffer9324 (INVx1_ASAP7_75t_SL)
   MISS niu: port_faults 2 (ports without a buffer)

With the port buffers held, setup repair in the tree stage had put an
inverter pair ahead of the held buffers of two scan inputs. Sign-off's
electrical check passed them, but the gate asks for a buffer as the first
cell. The tree stage now holds the input ports' nets as well as their
buffers (d529ae6). A trial in a build folder of its own then passed the
flow gate at both levels, and ``crossings``, ``electrical`` and ``slack``
of the top. The rest of run 2's own scripts were run in the same clone with
``make -k own-checks`` after the stop, and all passed.

.. list-table:: Run 2, sign-off figures
   :header-rows: 1

   * - Figure
     - ``niu_part`` (``route_part_7``)
     - ``niu`` (``route_top_18``)
   * - Setup slack, SS (func)
     - +38.5 ps
     - +13.4 ps
   * - Hold slack, FF (every mode)
     - +13.1 ps
     - +8.2 ps
   * - Placed cells, utilization
     - 56,941, 68.3%
     - 20,887, 75.0%
   * - Clock latency, skew (sign-off)
     - 297.8 ps, 21.8 ps
     - 485.8 ps, 15.8 ps
   * - Power (sign-off, TT)
     - 14.64 mW
     - 68.72 mW
   * - IR drop (sign-off)
     - 0.26%
     - 0.66%
   * - Mutants caught, all / control
     - 86.7% / 85%
     - 90% / 80%
   * - Coverage, lines / branches
     - 100% / 99.3%
     - 99.7% / 97.4%
   * - DRC
     - 0 (36 of 180 windows)
     - 0 (190 of 950 windows)

Against ``route_top_16`` the top has 20,887 cells instead of 24,421, after
the tree stage's fix of ``runs/hold_buffers.rst``.

Run 3: commit d529ae6
---------------------

Run 3 is the release run. It passed from the clean clone in 3,803 s: the
flow, the views, both whole sign-offs and every project script with its
self-test::

   SIGNOFF PASS niu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS niu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   ok   niu: port_faults 0
   PASS: 36 chains of niu shift with their traced length and polarity
   PASS: every control output of niu is known after each reset run, apart from the listed misses
   PASS: niu_ss within 4.0 ps of the block at every port and clock
   PASS: niu_ff within 4.0 ps of the block at every port and clock
   make signoff rc 0 after 3803 s

The partition is the same layout as in runs 1 and 2 (``route_part_7``, the
same final figures). The top is ``route_top_19``.

.. list-table:: Run 3, sign-off figures
   :header-rows: 1

   * - Figure
     - ``niu_part`` (``route_part_7``)
     - ``niu`` (``route_top_19``)
   * - Setup slack, SS (func)
     - +38.5 ps
     - +29.1 ps
   * - Hold slack, FF (every mode)
     - +13.1 ps
     - +4.9 ps
   * - Placed cells, utilization
     - 56,941, 68.3%
     - 20,473, 75.0%
   * - Die area (goal)
     - 16,024 um2 (16,030)
     - 90,274 um2 (90,300)
   * - Clock latency, skew (sign-off)
     - 297.8 ps, 21.8 ps
     - 485.8 ps, 17.0 ps
   * - Power (sign-off, TT)
     - 14.64 mW
     - 68.86 mW
   * - IR drop at full load (sign-off)
     - 0.26%
     - 0.66% (fed at the bumps)
   * - Mutants caught, all / control
     - 86.7% / 85%
     - 90% / 80%
   * - Coverage, lines / branches
     - 100% / 99.3%
     - 99.7% / 97.4%
   * - Gate simulation (twelve runs, four starts, two netlists)
     - 24 of 24
     - 24 of 24
   * - DRC
     - 0 (36 of 180 windows)
     - 0 (190 of 950 windows)

The project's scripts on the same databases:

.. list-table:: Run 3, project scripts
   :header-rows: 1

   * - Script
     - Result
   * - flow gate, both levels
     - no router marker, unrouted net, port or supply fault; flow slack
       +16.9 / +29.1 ps setup at SS, +12.8 / +5.0 ps hold at FF
   * - equivalence, synthesized and final netlists
     - EQUIVALENT at both levels; the self-test's mutant is not
   * - scan shift
     - 8 chains of the partition and 36 of the top
   * - reset simulation
     - every reset alone from a running state and power-up pass at both
       levels; the three listed misses from an unknown start fail as listed
       (16,736, 393 and 11,841 unknown samples)
   * - clock report (SS)
     - partition registers 296.2 ps, spread 21.2 ps; top registers
       485.0 ps, spread 18.1 ps; partitions' registers +8.6 to +16.2 ps
       after the top's mean
   * - power (TT, unit, standard cells)
     - full load 70.50 mW; idle 10.4% and one core 38.6% of it
   * - IR at full load / 1.25 times full load, worst rail
     - partition 0.36% / 0.45%, top 1.10% / 1.38%
   * - SLVT share, final netlists
     - 0.1% partition, 8.2% top
   * - flat timing
     - setup +38.9 ps at SS, hold +5.0 ps at FF, reservation loop +158.3 ps
   * - Liberty check of the top's models
     - within 1.1 ps at SS and 0.9 ps at FF of the block (tolerance 4 ps)

The top's hold at FF is the thinnest margin, +4.9 ps in sign-off and +5.0
ps in flat timing. The partition's extracted clock latency (296.2 ps) stays
under its own target of 315 +/- 10 ps, which it meets on estimated wires
only. Sign-off's DRC read its default draw of windows, and the rest were not
checked.

Release bars
~~~~~~~~~~~~

On the same databases, in the same clone, ``signoff run
signoff/LEVEL.toml -j 12 --release`` was run for each level, the partition
first, each into a folder of its own. Both passed, and the ``record`` check
now compared every figure with the ``runs/signoff.csv`` that run 3 had
written::

   PASS  record       16 of 16 items passed, 0 s     (niu_part)
   PASS  record       17 of 17 items passed, 0 s     (niu)
   SIGNOFF PASS niu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS niu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Run 4: commit 736fb79 (release 1.1)
-----------------------------------

Run 4 is the release run of release 1.1: the staging change, the new
outline, the ECO stage and the stand-alone hand-off constraints, with the
testbench of release 1.0. It passed from the clean clone in 3,562 s::

   SIGNOFF PASS niu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS niu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   ok   standard-cell idle/full 12.6% (limit 15%), with SRAMs 17.5%
   ok   standard-cell one_core/full 39.7% (limit 40%), with SRAMs 37.8%
   ok   niu VDD drop 1.27% at 1.25 x full load (limit 2.25%)
   PASS: 24 hand-off files give the flow's figures and constraints
   make signoff rc 0 after 3562 s

The partition is ``route_part_11`` and the top ``route_top_22`` in the run
table. Both equal the trial layouts ``route_part_9`` and ``route_top_20``
figure for figure, which is why the generated power table names those.
The ECO stage found nothing to repair at either level::

   Nothing was left to repair. At every scene setup slack is at least 0 ps and hold slack
   at least 12 ps (the routing stage's margins), and no slew, capacitance or fanout limit
   is broken, also with the test inputs released. No cell was changed and no wire was routed
   again. The stage only filled the rows and checked the database.

.. list-table:: Run 4, sign-off figures
   :header-rows: 1

   * - Figure
     - ``niu_part`` (``route_part_11``)
     - ``niu`` (``route_top_22``)
   * - Setup slack, SS (func)
     - +46.5 ps
     - +53.8 ps
   * - Hold slack, FF (every mode)
     - +11.1 ps
     - +5.7 ps
   * - Placed cells, utilization
     - 43,113, 68.1%
     - 20,417, 73.3%
   * - Die area (goal)
     - 12,986 um2 (16,030)
     - 75,716 um2 (90,300)
   * - Clock latency, skew (sign-off)
     - 312.7 ps, 25.0 ps
     - 499.4 ps, 14.9 ps
   * - Power (sign-off, TT)
     - 12.83 mW
     - 61.16 mW
   * - IR drop at full load (sign-off)
     - 0.21%
     - 0.67% (fed at 144 bumps a net)
   * - Mutants caught, all / control
     - 86.7% / 95%
     - 90% / 85%
   * - Coverage, lines / branches
     - 100% / 99.3%
     - 99.7% / 97.4%
   * - Gate simulation (twelve runs, four starts, two netlists)
     - 24 of 24
     - 24 of 24
   * - DRC
     - 0 (36 of 144 windows)
     - 0 (161 of 805 windows)

.. list-table:: Run 4, project scripts
   :header-rows: 1

   * - Script
     - Result
   * - flow gate, both levels
     - no router marker, unrouted net, port or supply fault; flow slack
       +18.2 / +43.8 ps setup at SS, +13.7 / +8.7 ps hold at FF
   * - ECO stage self-test
     - stops on a missing instance and on a missing net, naming them
   * - equivalence, synthesized and final netlists
     - EQUIVALENT at both levels; the self-test's mutant is not
   * - scan shift
     - 8 chains of the partition and 36 of the top
   * - reset simulation
     - every reset alone from a running state and power-up pass at both
       levels; the three listed misses from an unknown start fail as listed
       (16,736, 393 and 11,841 unknown samples, as in run 3)
   * - clock report (SS)
     - partition registers 313.4 ps, spread 25.2 ps, inside the 315 +/- 10
       ps target; top registers 498.0 ps, spread 15.4 ps; partitions'
       registers +15.5 to +18.1 ps by the views and -16.2 to -18.8 ps in
       the flat top
   * - power and IR
     - unit standard cells 60.62 / 24.04 / 7.63 mW at full load, one core
       and idle; drop at 1.25 times full load 0.52% (partition) and 1.27%
       (top)
   * - SLVT share
     - 0.1% of the partition and 4.1% of the top
   * - flat timing
     - +43.8 ps setup at SS, +6.8 ps hold at FF (shift), every mode
   * - Liberty check, SS and FF
     - within 4 ps at every port, clock and latency arc, worst 0.96 ps
   * - hand-off constraints
     - all 24 files read alone give the flow's slack and endpoints

Release bars of run 4
~~~~~~~~~~~~~~~~~~~~~

On run 4's databases, in the same clone, ``signoff run signoff/LEVEL.toml
-j 12 --release`` was run for each level, the partition first, each into a
folder of its own. Both passed, and the ``record`` check compared every
figure with the ``runs/signoff.csv`` that run 4 had written::

   PASS  record       16 of 16 items passed, 0 s     (niu_part)
   PASS  record       17 of 17 items passed, 0 s     (niu)
   SIGNOFF PASS niu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS niu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Run 5: commit 7488ac9 (release 1.1)
-----------------------------------

Run 5 is the release run of release 1.1 after the fourth idle-power attempt
of ``runs/staging_recovery.rst``: run 4's design with a clock gate on each
of the top's two port data registers. It passed from the clean clone in
3,052 s::

   SIGNOFF PASS niu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS niu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   ok   standard-cell idle/full 11.3% (limit 15%), with SRAMs 16.4%
   ok   standard-cell one_core/full 38.7% (limit 40%), with SRAMs 36.8%
   ok   niu VDD drop 1.32% at 1.25 x full load (limit 2.25%)
   PASS: 24 hand-off files give the flow's figures and constraints
   make signoff rc 0 after 3052 s

The partition is ``route_part_11`` again (its netlist did not change, and
its database has the same SHA-256, 5ad5fd2780d5), and the top is
``route_top_23``, equal figure for figure to the trial build of the
staging record. The ECO stage found nothing to repair at either level; at
the top::

   Change list flow/eco/niu.toml: 0 changes
   Nothing was left to repair. At every scene setup slack is at least 0 ps and hold slack
   at least 3 ps (the routing stage's margins), and no slew, capacitance or fanout limit
   is broken, also with the test inputs released. No cell was changed and no wire was routed
   again. The stage only filled the rows and checked the database.

.. list-table:: Run 5, sign-off figures
   :header-rows: 1

   * - Figure
     - ``niu_part`` (``route_part_11``)
     - ``niu`` (``route_top_23``)
   * - Setup slack, SS (func)
     - +46.5 ps
     - +47.2 ps
   * - Hold slack, FF (every mode)
     - +11.1 ps
     - +3.7 ps
   * - Placed cells, utilization
     - 43,113, 68.1%
     - 21,475, 73.5%
   * - Die area (goal)
     - 12,986 um2 (16,030)
     - 75,716 um2 (90,300)
   * - Clock latency, skew (sign-off)
     - 312.7 ps, 25.0 ps
     - 514.7 ps, 18.0 ps
   * - Power (sign-off, TT)
     - 12.83 mW
     - 61.27 mW
   * - IR drop at full load (sign-off)
     - 0.21%
     - 0.67% (fed at 144 bumps a net)
   * - Mutants caught, all / control
     - 86.7% / 95%
     - 90% / 85%
   * - Coverage, lines / branches
     - 100% / 99.3%
     - 99.7% / 97.3%
   * - Gate simulation (twelve runs, four starts, two netlists)
     - 24 of 24
     - 24 of 24
   * - DRC
     - 0 (36 of 144 windows)
     - 0 (161 of 805 windows)

.. list-table:: Run 5, project scripts
   :header-rows: 1

   * - Script
     - Result
   * - flow gate, both levels
     - no router marker, unrouted net, port or supply fault; flow slack
       +18.2 / +53.3 ps setup at SS, +13.7 / +3.5 ps hold at FF
   * - ECO stage self-test
     - stops on a missing instance and on a missing net, naming them
   * - equivalence, synthesized and final netlists
     - EQUIVALENT at both levels; the self-test's mutant is not
   * - scan shift
     - 8 chains of the partition and 36 of the top
   * - reset simulation
     - every reset alone from a running state and power-up pass at both
       levels; the three listed misses from an unknown start fail as listed
       (16,736, 393 and 11,841 unknown samples, as in runs 3 and 4)
   * - clock report (SS)
     - partition registers 313.4 ps, spread 25.2 ps, inside the 315 +/- 10
       ps target; top registers 510.0 ps, spread 20.5 ps; partitions'
       registers +5.9 to +7.1 ps by the views and -27.2 to -28.4 ps in the
       flat top
   * - power and IR
     - unit standard cells 61.24 / 23.69 / 6.90 mW at full load, one core
       and idle; drop at 1.25 times full load 0.52% (partition) and 1.32%
       (top)
   * - SLVT share
     - 0.1% of the partition and 4.1% of the top
   * - flat timing
     - +48.5 ps setup at SS, +3.5 ps hold at FF, every mode
   * - Liberty check, SS and FF
     - within 4 ps at every port, clock and latency arc, worst 1.06 ps
   * - hand-off constraints
     - all 24 files read alone give the flow's slack and endpoints
   * - listed-miss reader self-test
     - reads the listed case as listed, rejects a log with an unlisted
       failure and a list naming no pending row

The top's partitions sit 27 to 28 ps ahead of its registers in the flat
top, against 16 to 19 ps in run 4: the top's own registers are clocked 12
ps later (510.0 against 498.0 ps), while the partitions' registers stay
where they were (481.7 to 482.8 ps against 479.3 to 481.8 ps). The views
put the partitions' midpoints 5.9 to 7.1 ps after the top's mean, so the
clock-pin padding, which acts only on a shortfall, finds none. Sign-off and
flat timing meet setup and hold all the same, and the top's hold at FF,
+3.7 ps in sign-off, is its thinnest margin.

The held testbench was not run by ``make signoff``, whose bench is
sign-off's own. ``make port-signature`` on the same RTL ran its twelve runs
in the project's runner: the partitions' port signatures agree with release
1.0's in every cycle (0 differences), and 11 runs fail only on the listed
clock-gate count (``bench_clock_gate_count``).

Release bars of run 5
~~~~~~~~~~~~~~~~~~~~~

On run 5's databases, in the same clone, ``signoff run signoff/LEVEL.toml
-j 12 --release`` was run for each level, the partition first, each into a
folder of its own, and the ``record`` check compared every figure with the
``runs/signoff.csv`` that run 5 had written::

   PASS  record       16 of 16 items passed, 0 s     (niu_part)
   SIGNOFF PASS niu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s     (niu)
   SIGNOFF PASS niu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Run 6: commit 5c8e5dc (release 1.2)
-----------------------------------

Run 6 is the release run of release 1.2: release 1.1's base and the ECO of
``eco/`` (``runs/eco_release_1_2.rst``). ``make signoff`` now builds and
signs off the base, then the ECO of both levels, and runs the project's
scripts on each. It passed from the clean clone in 9,725 s (162 minutes),
with other jobs on the machine for its first 15 minutes and the release
bars beside its last 50::

   SIGNOFF PASS niu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS niu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   niu_part/final.odb: OK
   niu/final.odb: OK
   SIGNOFF PASS niu_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS niu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   ok   standard-cell idle/full 11.3% (limit 15%), with SRAMs 16.4%
   ok   standard-cell one_core/full 38.7% (limit 40%), with SRAMs 36.8%
   PASS: 36 chains of niu shift with their traced length and polarity
   PASS: niu_ss within 4.0 ps of the block at every port and clock
   PASS: 24 hand-off files give the flow's figures and constraints
   eco-top-layout: the top's final DEF is the released one
   0 differences
   picture_mark: 477 cells marked in runs/niu_part_eco.png
   make signoff rc 0 after 9725 s

The lines from ``ok`` on are those of the ECO's own checks in the patched
copy (the base's passed the same way). The base databases have release
1.1's hashes, so the base's figures are run 5's. ``signoff run --release``
on the ECO configurations, on the same databases: ``SIGNOFF PASS
niu_part_eco: 30 passed`` (1,131 s) and ``SIGNOFF PASS niu_eco: 31
passed`` (1,904 s), record included. They ran beside the last hour of the
ECO's scripts, not beside another sign-off.

.. list-table:: Run 6, sign-off figures of the ECO
   :header-rows: 1

   * - Figure
     - ``niu_part_eco`` (``eco_part_1``)
     - ``niu_eco`` (``eco_top_1``)
   * - Setup slack, SS (func)
     - +33.8 ps (release 1.1: +46.5)
     - +47.2 ps (+47.2)
   * - Hold slack, FF (every mode)
     - +11.2 ps (+11.1)
     - +3.7 ps (+3.7)
   * - Cells added, removed, resized, moved (``[frozen]``)
     - 477, 318, 0, 0
     - 0, 0, 0 (moved not measured from a netlist start)
   * - Nets routed again (goal at most 1,484)
     - 1,124
     - not measured; DEF equal to release 1.1's
   * - Placed cells, utilization
     - 43,272, 68.2%
     - 21,475, 73.5%
   * - Clock latency, skew (sign-off)
     - 312.9 ps, 25.0 ps
     - 514.7 ps, 18.0 ps
   * - Power (sign-off, TT)
     - 12.84 mW
     - 61.31 mW
   * - Mutants caught, all / control
     - 90% / 95%
     - 90% / 85%
   * - Gate simulation (twelve runs, four starts, two netlists)
     - 24 of 24
     - 24 of 24

The project's scripts on the ECO: flow gate, equivalence of the synthesized
and final netlists with the patched RTL (eqcheck), scan shift through 8 and
36 chains, the four-state reset runs, the clock report, power of the three
workloads (61.32, 23.72 and 6.91 mW for the unit), IR at 1 and 1.25 times
full load (partition 0.52%, top 1.32% at 1.25 times), SLVT share, flat
timing (+33.7 ps setup at SS, +2.3 ps hold at FF), the Liberty check and
the hand-off constraint check all passed, each with its self-test. The
port signatures of the thirteen bench runs equal release 1.1's with the
data of PROMOTIONS reads left out; the full signature differs in the
``promotion`` and ``reset`` runs (8 partition copies), which read the count
after a ``PROMO_LIMIT`` write. The floorplan check and the ECO stage's
self-test were run on the base only (the ECO makes no placed or routed
database of its own to read).

Flat timing's FF hold fell from +3.5 to +2.3 ps, on a path inside the top
(``u_arbiter.grant_vc_q`` to the ledger's scan input), which the ECO did
not touch; the partitions' new Liberty moved the top's clock balance by a
picosecond. It is the thinnest margin of the release.

Run 7: commit 3fb975a (release 2.0)
-----------------------------------

Run 7 is the release run of release 2.0, the next base laid out again from
RTL with spare cells (see the README, section Release 2.0). ``make
signoff`` builds both levels from RTL, signs off each, runs the project's
scripts (``make own-checks``, now with the spare check, the clock balance
check and the escape-edge self-test), counts the hold buffers and compares
the partition's abstract with release 1.2's, which it builds from commit
5c8e5dc. From the clean clone it signed off both levels and passed every
project script and the hold-buffer count, with a CI run beside its first
half hour and the release bars beside its last part. The last step, the
abstract comparison, fails: the partition keeps its size and its 684
signal pins by name, edge and layer, but the floorplan placed the pins
afresh, 7.1 um from release 1.2's on average and up to 37.7 um, and in
another order along the north and south edges. ``make signoff`` ended
with rc 2 after 7,409 s, at that step::

   SIGNOFF PASS niu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS niu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   ok   niu_part: 0 misses (spare check); niu: 0 misses
   PASS: 36 chains of niu shift with their traced length and polarity
   PASS: every control output of niu is known after each reset run, apart from the listed misses
   balance: every partition within 5 ps of the balance point at every corner
   ok   standard-cell idle/full 11.3% (limit 15%), with SRAMs 16.6%
   ok   standard-cell one_core/full 39.6% (limit 40%), with SRAMs 37.8%
   PASS: niu_ss within 4.0 ps of the block at every port and clock
   PASS: 24 hand-off files give the flow's figures and constraints
   hold buffers: niu 2569
   same size 74.682 BY 173.88
   DIFFERS pins: 672, such as cfg_rd_addr[0] cfg_rd_addr[1] cfg_rd_addr[2] ...
   make: *** [Makefile:955: lef-compare] Error 1
   make signoff rc 2 after 7409 s

``signoff run --release`` on both levels, on the same databases, one after
the other beside the project's scripts: ``SIGNOFF PASS niu_part: 29 passed``
(985 s) and ``SIGNOFF PASS niu: 30 passed`` (1,517 s), record included.

The final databases of the run are byte for byte those of the same commit
built in the working folder (``final.def`` SHA-256 b57f9350746a for the
partition and ff4a29e058d7 for the top), where the clock report, the flat
timing and the port signatures were read first.

.. list-table:: Run 7, sign-off figures
   :header-rows: 1

   * - Figure
     - ``niu_part`` (release 1.2)
     - ``niu`` (release 1.2)
   * - Setup slack, SS (func)
     - +41.5 ps (+33.8; release 1.1 +46.5)
     - +42.3 ps (+47.2)
   * - Hold slack, FF (every mode)
     - +9.4 ps (+11.2)
     - +11.8 ps (+3.7)
   * - Placed cells, utilization
     - 44,629, 69.2% (43,272)
     - 22,749, 73.6% (21,475)
   * - Die area
     - 12,986 um2 (same outline)
     - 75,716 um2 (same outline)
   * - Clock latency, skew (sign-off)
     - 305.9 ps, 15.8 ps
     - 505.8 ps, 20.1 ps (port skew 16.0 ps)
   * - Power (sign-off, TT, the bench's workload)
     - 12.85 mW
     - 61.38 mW
   * - IR drop at full load (sign-off)
     - 0.25%
     - 0.67%
   * - Coverage, lines / branches
     - 100% / 99.3%
     - 99.7% / 97.3%
   * - Mutants caught, all / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 17 of 20
   * - DRC
     - 0
     - 0

Worst paths in sign-off, with their cause:

.. list-table::
   :header-rows: 1
   :widths: 12 10 48 30

   * - Level
     - Check
     - Paths (slack)
     - Cause
   * - ``niu_part``
     - setup, SS
     - ``request`` of channel 1, 0 and 2 of the reply class (``g_wide[1]``)
       to ``inj_req[4]``, ``inj_req[3]``, ``inj_req[5]`` (+41.5, +51.9,
       +52.1 ps)
     - the request output's budget (770 ps of the cycle go to the top's
       arbiter) leaves 182 ps for the register and the port buffer
   * - ``niu_part``
     - hold, FF
     - ``u_packetizer.flit_data[17]``, ``[30]``, ``[29]`` to the write data
       of a store SRAM (+9.4, +10.0, +10.9 ps)
     - the SRAM's hold requirement on a typical-only view with a 10% derate;
       repair kept 12 ps on the layout's own estimate
   * - ``niu``
     - setup, SS
     - ``ack_epoch[2]`` to ``u_ledger.ack_take[1]`` and ``[0]``,
       ``rt0_credit_vc[0]`` to the arbiter's ``credit_take`` (+42.3,
       +62.7, +57.9 ps)
     - the 430 ps input budget of the router and acknowledgment ports; the
       ``ack_*`` inputs also carry the layout's 15 ps of hold padding
   * - ``niu``
     - hold, FF
     - scan links ``u_mbist.mbist_addr[0]`` to ``[1]``,
       ``u_bridge.cfg_wr_addr[5]`` to ``cfg_wr_data[7]``,
       ``u_bridge.cfg_wr_data[21]`` to ``mbist_fail_any`` (+11.8, +12.8,
       +13.1 ps)
     - scan links between top registers, repaired to the top's 10 ps margin

The partition's setup is 5.0 ps under release 1.1's and 7.7 ps over
release 1.2's ECO, on request outputs bound by their port budget; the
layout now repairs setup to 20 ps on its own estimate, without which the
same netlist signed off at +31.8 ps on ``cfg_wr_valid`` behind three hold
buffers. The top's setup is 4.9 ps under release 1.1's, on its input
budgets. Both lie within the 5 ps that release 2.0 allows.

The partition's hold at FF (+9.4 ps) is under the specification's 10 ps
margin for a partition, on SRAM write-data inputs; flat timing reads
+12.3 ps for the same partition in the top, and +11.9 ps for the whole
chip. This is listed as a weakness.

Run 7 is superseded by run 8: its abstracts placed the pins afresh, so an
integrator of release 1.2 could not take it.

Run 8: commit 1959e1f (release 2.0)
-----------------------------------

Run 8 is the release run of release 2.0 as it stands: run 7's design with
three flow changes and no RTL change. Both levels place every signal pin
from a list written from release 1.2's abstracts (``flow/pins/``, ``make
pin-lists``). On those pins the top's repairs first stopped with +14.7 ps
of setup after routing, on the ledger's counter (grant to ``total``, a
ripple of full adders in LVT cells), so the top now repairs to a 20 ps
setup margin at a higher price of speed in cell area (10 % of area for 1 %
of the period, the router's default being 1.2; the top's free area is six
times its cells'). The ECO stage then takes out hold buffers that drive a
setup-critical end alone while the end keeps 20 ps of hold on the extracted
wires: four hold buffers ahead of ``u_ledger.ack_take[1]`` had left its
``ack_epoch`` input path at +29.4 ps in sign-off, with 40.6 ps of hold at FF
in the layout; with one of them taken out the path reads +54.1 ps.

``make signoff`` from a clean clone of 1959e1f, with ``build/`` linked to an
empty folder, ended with rc 0 after 6,574 s, with every step passing, the
abstract comparison of both levels among them::

   SIGNOFF PASS niu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS niu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   niu_part: 70 groups, 840 spare cells, 1.92% of 43719 placed cells (fill and taps left out), 8353 registers
   niu: 56 groups, 672 spare cells, 3.04% of 22091 placed cells (fill and taps left out), 3076 registers
   PASS: 36 chains of niu shift with their traced length and polarity
   PASS: every control output of niu is known after each reset run, apart from the listed misses
   clk   target 315 +- 10 ps at ss, extracted mean 297.8 ps, outside the band
   balance: every partition within 5 ps of the balance point at every corner
   ok   standard-cell idle/full 10.5% (limit 15%), with SRAMs 16.2%
   ok   standard-cell one_core/full 39.3% (limit 40%), with SRAMs 37.7%
   ok   niu_part VDD drop 0.46% at 1.25 x full load (limit 0.75%)
   ok   niu VDD drop 1.27% at 1.25 x full load (limit 2.25%)
   PASS: niu_ff within 4.0 ps of the block at every port and clock
   PASS: 24 hand-off files give the flow's figures and constraints
   hold buffers: niu_part 5015
   hold buffers: niu 2221
   same size 74.682 BY 173.88
   same pins: 686, names, directions, uses and shapes
   same size 340.74 BY 222.21
   same pins: 1817, names, directions, uses and shapes
   make signoff rc 0 after 6574 s

``signoff run --release`` on both levels, on the same databases, one after
the other beside the project's scripts: ``SIGNOFF PASS niu_part: 29
passed`` (836 s) and ``SIGNOFF PASS niu: 30 passed`` (1,365 s), record
included.

The final databases of the run are byte for byte those of the same commit
built in the working folder (``final.def`` SHA-256 5d557b42595e for the
partition and ee34eebda61f for the top).

.. list-table:: Run 8, sign-off figures
   :header-rows: 1

   * - Figure
     - ``niu_part`` (run 7; release 1.1)
     - ``niu`` (run 7; release 1.1)
   * - Setup slack, SS (func)
     - +45.3 ps (+41.5; +46.5)
     - +51.6 ps (+42.3; +47.2)
   * - Hold slack, FF (every mode)
     - +12.9 ps (+9.4)
     - +10.8 ps (+11.8)
   * - Placed cells, utilization
     - 43,719, 68.5% (44,629)
     - 22,091, 73.5% (22,749)
   * - Die area
     - 12,986 um2 (same outline)
     - 75,716 um2 (same outline)
   * - Clock latency, skew (sign-off)
     - 297.7 ps, 16.8 ps
     - 476.9 ps, 21.0 ps (port skew 15.5 ps)
   * - Power (sign-off, TT, the bench's workload)
     - 12.65 mW
     - 60.36 mW
   * - IR drop at full load (sign-off)
     - 0.22%
     - 0.66%
   * - Coverage, lines / branches
     - 100% / 99.3%
     - 99.7% / 97.3%
   * - Mutants caught, all / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 17 of 20
   * - DRC
     - 0
     - 0

Worst paths in sign-off, with their cause:

.. list-table::
   :header-rows: 1
   :widths: 12 10 48 30

   * - Level
     - Check
     - Paths (slack)
     - Cause
   * - ``niu_part``
     - setup, SS
     - ``request`` of channel 0 of the reply class (``g_wide[1]``) and of
       channels 0 and 2 of the acknowledgment class to ``inj_req[3]``,
       ``inj_req[6]``, ``inj_req[8]`` (+45.3, +48.1, +48.3 ps)
     - the request output's budget (770 ps of the cycle go to the top's
       arbiter) leaves 182 ps for the register and the port buffer
   * - ``niu_part``
     - hold, FF
     - scan links ``slot_data[695]`` to ``u_promotion.source``,
       ``slot_data[499]`` to ``slot_data[230]``, ``slot_data[507]`` to
       ``slot_data[503]`` (+12.9, +14.2, +14.4 ps)
     - scan links between neighbouring registers, repaired to the
       partition's 12 ps margin after routing
   * - ``niu``
     - setup, SS
     - ``forward_hit_q[1]`` to ``written_word[0][30]`` of ledger bank 1,
       ``ack_epoch[2]`` to ``u_ledger.ack_take[1]``, ``forward_hit_q[1]``
       to ``written_word[0][47]`` (+51.6, +54.1, +55.1 ps)
     - the ledger's forwarding compare and merge, some 850 ps of logic in
       one cycle; the ack input's 430 ps budget and its hold padding
   * - ``niu``
     - hold, FF
     - ``scan_in[34]`` to ``u_apb.apb_pslverr`` (scan input),
       scan links ``u_mbist.mbist_addr[5]`` to ``[6]`` and
       ``u_arbiter.grant_vc_q[0][3]`` to ``[0][0]`` (+10.8, +11.9, +12.6 ps)
     - the scan input port's budget and scan links between top registers,
       repaired to the top's 10 ps margin

Against release 1.1 the partition's setup is 1.2 ps lower and the top's
4.4 ps higher. The partition's hold at FF (+12.9 ps) now meets the
specification's 10 ps margin for a partition; the SRAM write-data paths
that bound it in run 7 keep more.

Project scripts of run 8 against run 7: flat timing +29.9 / +11.8 ps
(setup at SS / hold at FF; run 7 +37.5 / +11.9); the flat setup is the
ledger's forward path timed with the layout's constraints. The clock
balance: views -30.5 to -28.0 ps at SS and -13.9 to -12.2 at FF, flat
-27.2 to -25.5 and -12.7 to -11.1, against -30 / -16 within 5 ps; the
closest is ``u_part1`` flat at FF, 0.1 ps inside the tolerance. Unit power
59.98 / 23.58 / 6.31 mW at full load, one core and idle (ratios 39.3% and
10.5%); IR at 1.25 times full load 0.46% / 1.27%; SLVT share 0.5% / 4.6%;
Liberty views within 1.05 ps of the block.

Not met: the partition's mean register latency at SS is 297.8 ps extracted
against the specification's 315 +/- 10 ps. The tree step reached 311.9 ps
on estimated wires, inside the band, so it added no delay buffer, and the
extraction read 14.1 ps less (9.1 ps in run 7). A trial that aimed the
estimate at the target plus 12 ps gave 313.1 ps extracted, but the top's
clock trim, made on the extracted wires before the ECO reroutes the
trimmed nets, then left two partitions 4.2 to 4.3 ps short of the balance
point at SS after the reroute, and the clock report failed; that trial was
not taken. A second trim after the final extraction is the fix, and is not
made.

Run 9: commits b92a9fd to 19e9f84 (release 2.1), in the working folder
-----------------------------------------------------------------------

Run 9 is not a clean-clone run. Release 2.1 changes the RTL in five places
(README, section Release 2.1) and the flow in three, and each layout step
was built with ``make`` in the working folder, its ``build/`` linked to a
folder that started empty on this machine. The layouts are those of commit
0cb3a58 (flow) on the RTL of b92a9fd; the testbench changed after them
(a882a99, 19e9f84), and no layout input did.

Three faults of the first layouts of the new RTL were mended in the flow
before sign-off:

* The ECO stage's setup repair took the wires off 2 nets of the partition
  and 9 of the top in steps that it then took back, and the final check
  found them open (``eco: 2 router markers``). The stage now routes again
  every net that lost its wires (49d8e42).
* The top's tree is larger (the credit tracker's 432 new registers), and
  the clock report found six partition figures outside 5 ps of the balance
  point (views -21.1 to -30.3 ps at SS, -6.5 to -10.2 at FF). The tree
  stage now pads short of the point, the ECO's sizing may use regular-VT
  buffers, aims between the views and the flat top, and sizes the chains
  again after its own routing (1292195).
* Sign-off's port-buffer check failed on the partition's ``cl_valid``,
  which setup repair at placement had moved onto the link clock gate's
  enable; placement now gives such loads their own buffer (0cb3a58).

Whole sign-off, one level at a time (``make signoff-part signoff-top
SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``)::

   SIGNOFF PASS niu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  mutants      1 of 2 items passed, 1871 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   SIGNOFF OPEN niu (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The top's draw has two survivors in the credit tracker's eligibility
tables (mutants 4 and 26) beside three of release 2.0's kind (3, 5, 16).
The credit run's scarce-credit phases were added for them and did not
catch them (the draw is the same before and after, 25 of 30), so the item
stands in ``signoff/pending``.

The project's scripts run on the same databases: the CI flow list
(flow gate and its self-test, floorplan check, spare check and its
self-test, equivalence and its self-test, the ECO self-tests) passed, as
did ``make scan-sim`` (36 of 36 chains), ``make reset-sim`` (0 unknown at
power-up; the listed misses unchanged at 393, 16,736 and 33,865 samples),
``make hold-buffers``, ``make clock-report`` and ``make flat-timing``::

   clk   target 315 +- 10 ps at ss, extracted mean 309.5 ps, inside the band
   balance: every partition within 5 ps of the balance point at every corner
   func   ss      39.3        0.0     28.0        0.0
   func   ff     262.6        0.0     12.2        0.0
   hold buffers: niu_part 5290
   hold buffers: niu 2614

Not run: a clean clone, ``signoff run --release``, ``make power``, ``make
ir``, ``make slvt``, ``make liberty-check``, ``make handoff-sdc-check`` and
``make lef-compare``. The partition's sign-off ran before 19e9f84 changed
the credit run.

.. list-table:: Run 9, sign-off figures
   :header-rows: 1

   * - Figure
     - ``niu_part`` (run 8)
     - ``niu`` (run 8)
   * - Setup slack, SS (func)
     - +53.2 ps (+45.3)
     - +44.6 ps (+51.6)
   * - Hold slack, FF (every mode)
     - +13.2 ps (+12.9)
     - +12.1 ps (+10.8)
   * - Cells, synthesized / placed
     - 34,245 / 44,096 (43,719 placed)
     - 14,925 / 24,813 (22,091 placed)
   * - Power (sign-off, TT, the bench's workload)
     - 12.60 mW (12.65)
     - 61.33 mW (60.36)
   * - Coverage, lines / branches
     - 100% / 99.3%
     - 99.9% / 98.3%
   * - Mutants caught, all / control
     - 26 of 30 / 19 of 20
     - 25 of 30 / 17 of 20
   * - Bench figure ``credit_grant_cycles``
     - 1
     - 1

The top's worst setup path in flat timing now starts at the credit way
register (``credit_way[1]`` to ``port_kind_q``, +39.3 ps), the new credit
path into the arbiter's decision.

Run 10: commits 2defed4 to 966d23f (release 2.2), in the working folder
-----------------------------------------------------------------------

Run 10 is not a clean-clone run. Release 2.2 takes the APB block's level
synchronizer off ``presetn`` (2defed4), and each step was built with
``make`` in the working folder on this machine, whose ``build/`` still held
run 9's databases. Synthesis of the partition gave the same netlist, so its
layout is run 9's (built at 0cb3a58) and only the top was laid out again.

The first top layout met timing in the flow's final report (setup
+22.8 ps at SS, hold +11.8 ps at FF), but flat timing read +1.7 ps of hold
at FF on ``scan_in[32]`` into the engine's request synchronizer, against
the top's margin of 5 ps::

   func   ff  hold        1.7  scan_in[32] -> u_mbist.u_req_sync.stage2$_SDFF_PP0_/SI

The port's budget is referenced to a partition register, whose clock
arrives 53 ps earlier in the flat top than the synchronizer's. The level's
own timing reads that register through the partition's view and saw
+11.8 ps. The top's ECO change list now puts one ``BUFx2`` ahead of the
flop (9fba4f0), and the ECO stage was run again from the routed database:
flat hold at FF is +11.8 ps in every mode.

The partition's first sign-off on this RTL failed its mutant draw (25 of
30): mutant 21, a reset value of a ``PROMOTIONS`` stage, survived. The
replay-cut task of the ``reset`` run had caught it by reading
``PROMOTIONS`` in the first cycle after each cut, which crossed ahead of
the restarted replay only because the APB block saw the ``clk`` domain as
in reset for two edges. With the repair the replay goes first, the first
read waited for a whole replay, and no later cut met one. The task now cuts
the replay after 1 to 4 of its writes and reads the count after a
``PROMO_LIMIT`` write and two more writes (966d23f), which fails on a copy
of the RTL with that mutant.

Whole sign-off, one level at a time (``make signoff-part signoff-top
SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``, at 966d23f)::

   SIGNOFF PASS niu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  mutants      1 of 2 items passed, 1969 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   SIGNOFF OPEN niu (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The top's draw and survivors are run 9's (3, 4, 5, 16 and 26), none of
which changes what the ports show (``runs/coverage_mutants.rst``).

The project's scripts ran on the same databases: the CI flow list (flow
gate and its self-test, floorplan check, spare check and its self-test,
equivalence and its self-test), ``make scan-sim`` (36 of 36 chains),
``make reset-sim`` (0 unknown at power-up; the listed misses at 395,
16,736 and 33,865 samples), ``make reset-sim-random``, ``make
hold-buffers``, ``make clock-report``, ``make flat-timing``, ``make
liberty-check``, ``make handoff-sdc-check``, ``make lef-compare``, ``make
ir`` and ``make slvt`` passed, and ``make power`` found one miss::

   clk   target 315 +- 10 ps at ss, extracted mean 309.5 ps, inside the band
   balance: every partition within 5 ps of the balance point at every corner
   func   ss      25.2        0.0     24.3        0.0
   func   ff     261.0        0.0     11.8        0.0
   hold buffers: niu_part 5290
   hold buffers: niu 2400
   ok   standard-cell idle/full 12.0% (limit 15%), with SRAMs 16.7%
   MISS standard-cell one_core/full 40.1% (limit 40%), with SRAMs 37.8%

The one-core ratio was 39.3% on release 2.0 and was not measured on
release 2.1. Since release 2.0 the top's standard-cell power rose by
about 1 mW at every load (idle 2.33 to 3.29 mW, one core 6.13 to 7.27 mW, full load 9.98 to
11.64 mW), and a power report of the credit trackers' 668 registers on the
same activity gives 0.89, 0.91 and 0.94 mW: the per-credit eligibility of
release 2.1 is clocked in every cycle. The miss is listed in
``signoff/pending``. ``make power``, ``make ir`` and ``make slvt`` ran on
the final databases of this run, with the testbench of 9fba4f0.

The partition's release bars ran on the same database after the whole
sign-off (``signoff run signoff/niu_part.toml --release -j 8``, at
88f0b2b, whose design and testbench are 966d23f's)::

   SIGNOFF PASS niu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run: a clean clone, the top's ``signoff run --release``, which cannot
pass while its mutant row is open, and ``make port-signature``.

.. list-table:: Run 10, sign-off figures
   :header-rows: 1

   * - Figure
     - ``niu_part`` (run 9)
     - ``niu`` (run 9)
   * - Setup slack, SS (func)
     - +53.2 ps (+53.2)
     - +28.1 ps (+44.6)
   * - Hold slack, FF (every mode)
     - +13.2 ps (+13.2)
     - +11.8 ps (+12.1)
   * - Cells, synthesized / placed
     - 34,245 / 44,096 (the same)
     - 14,922 / 24,964 (14,925 / 24,813)
   * - Power (sign-off, TT, the bench's workload)
     - 12.60 mW (12.60)
     - 61.43 mW (61.33)
   * - Coverage, lines / branches
     - 100% / 99.3%
     - 99.9% / 98.3%
   * - Mutants caught, all / control
     - 26 of 30 / 19 of 20
     - 25 of 30 / 17 of 20
   * - Bench figure ``credit_grant_cycles``
     - 1
     - 1
