Whole sign-off of both levels: SIGNOFF PASS
===========================================

The partition is ``route_part_6`` (flow at 0cc9d8d, rebuilt from the
committed files with the same figures). The top was first run on
``route_top_14``, then on ``route_top_15`` after the two fixes below, and
last on ``route_top_16``, whose M9 straps reach the die's edge.
The testbench is that of commit 4675725 (eleven runs, with ``mbist_fault``).
Each run was ``signoff run signoff/LEVEL.toml --record``, the partition
first, into the default folder ``build/signoff/LEVEL``, one whole run at a
time (``-j 8``, the last top run ``-j 12``).

Partition, ``route_part_6``
---------------------------

About 15 minutes::

    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed, 567 s
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS niu_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS (worst item: output ``inj_req[5]``)
     - +31.6 ps
   * - Hold slack, func, FF
     - +15.1 ps
   * - Port skew, ``clk`` at SS (929 port registers)
     - 11.6 ps of 47.6
   * - Static drop at full load, VDD / VSS
     - 0.29% / 0.25% (limit 0.6%)
   * - Power, ``workload`` at TT
     - 14.65 mW
   * - Mutants, all / control
     - 26 of 30 / 16 of 20
   * - Gate simulation
     - every run passes from four starts on the synthesized and final netlists

The deck ran on 36 of the partition's 180 windows. Four more draws
(``--only drc --seed 2`` to ``--seed 5``, 36 windows each, which may
overlap) passed as well.

Top, first run on ``route_top_14``
----------------------------------

::

    FAIL  ir           1 of 2 items passed, 618 s
            fail drop/VDD: 1.8637 % (at most 1.8), 13 mV at clkbuf_leaf_11_clk (204.066, 238.41)
            note: static, with ideal supplies: VDD over its 66 pin shapes on M8; VSS over its 62 pin shapes on M9
    FAIL  drc          3 of 5 items passed, 1382 s
            fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (319.26, 3.32) in niu, (319.26, 3.31) in niu
            fail rule/M5.W.3: 40 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (49.67, 211.65) in niu, ...
    SIGNOFF FAIL niu (not signed off): 27 passed; failed: ir, drc

What failed and why:

* ``ir``: the configuration gave no sources, so sign-off fed each net over
  its block pins, VDD only over the M8 pin shapes. The specification puts
  the supply on flip-chip bumps, a 50 um checkerboard on M9. The top's
  ``[power]`` section now lists those bumps as sources: each 10 um pad feeds
  the M9 straps of its net under it, at points 2 um apart, 168 points a
  net. ``flow/bump_points.py`` writes the list from the routed DEF, on the
  grid of the project's own IR run. An ``--only ir`` run on ``route_top_14``
  then read 0.66% VDD and 0.60% VSS.
* ``M5.W.3``: 24 stacked vias from the M2 rails to an M7 strap at x = 49.668
  um, just east of the second ledger SRAM, had a 5-cut M4-M5 via whose M5
  landing is 0.336 um wide, an even multiple of the minimum width. The
  SRAMs' grid halo of 1.08 um ended the rails under that strap, so the grid
  generator chose the shorter via there. The halo is now 0.54 um, inside the
  placement halo, so the rails run under the whole strap and get the 7-cut
  via of the rest of the core.
* ``M5.S.2``: a top net (``u_part3`` ``cl_fence_all``) jogged on M5 into
  the partition's edge, 40 nm inside its outline, where the abstract's cut
  before the pins had opened the obstruction, and ended 15 nm from a
  partition wire. The abstract now puts the block's own M5 metal in each
  cut back as obstructions, read from the partition's GDS, apart from a
  column over each pin (the pin widened by 30 nm on each side): 23
  rectangles.

Top, second run on ``route_top_15``
-----------------------------------

The flow with both fixes routes with no overflow and no router marker:
setup +4.6 ps SS, hold +6.6 ps FF, 24,421 cells, 75.4% (``runs.csv``;
``route_top_14`` had 21,743 cells; the difference is hold buffers). About
17 minutes::

    PASS  drc          3 of 3 items passed, 996 s
            note: the deck ran on 190 of the die's 950 windows; --seed draws others
            note: 392693 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 640 s
            note: static, with ideal supplies: VDD at the 168 points of power.sources; VSS at the 168 points of power.sources
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS niu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS (``ack_epoch[1]`` to the ledger)
     - +10.4 ps
   * - Hold slack, func, FF (a scan path in the bridge)
     - +6.5 ps
   * - Port skew at SS, ``clk`` / ``pclk`` / ``tck``
     - 6.0 / 7.2 / 4.7 ps
   * - Static drop at full load, VDD / VSS
     - 0.66% / 0.54% (limit 1.8%)
   * - Power, ``workload`` at TT (with each partition's own 14.65 mW)
     - 69.46 mW
   * - Mutants, all / control
     - 26 of 30 / 15 of 20

The deck ran on a fifth of the top's windows, as sign-off draws them. Two
more draws on ``route_top_15`` (``--only drc --seed 2`` and ``--seed 3``,
190 windows each, which may overlap) passed as well; the remaining windows
were not checked.

Top, third run on ``route_top_16``
----------------------------------

The hand-off LEF of ``route_top_15`` had VDD's pins on M8 only: the VDD M9
straps stopped at the outermost VDD M8 straps and did not reach the edge.
Every M9 strap now runs to the die's edge, so both supplies have their pins
on M9, where the bumps land. Signal routing is unchanged (setup +4.6 ps SS,
hold +6.6 ps FF, 24,421 cells). The whole run, about 22 minutes at
``-j 12``::

    PASS  drc          3 of 3 items passed, 1220 s
    PASS  ir           2 of 2 items passed, 790 s
            note: static, with ideal supplies: VDD at the 168 points of power.sources; VSS at the 168 points of power.sources
    SIGNOFF PASS niu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +10.4 ps SS, hold +6.5 ps FF, drop 0.66% VDD and 0.54% VSS, power
69.46 mW, mutants 26 of 30 and 15 of 20: the figures of the second run.
The project's own checks below ran on ``route_top_15``; the routed signal
nets and cells of ``route_top_16`` are the same.

Flat timing on ``route_part_6`` under ``route_top_15``
------------------------------------------------------

``make flat-timing`` (the top and the four partition netlists with their
parasitics), slack in ps::

    mode corner setup_wns hold_wns loop_setup select_setup part_hold_flat part_hold_alone
    func   ss       5.5     16.2      50.7      100.5          44.6          44.6
    func   ff     240.7      6.6     443.9      466.7          15.3          15.3
    shift  ss     597.7     16.2
    shift  ff     781.0      6.6
    mbist  ss       5.5     16.2
    mbist  ff     240.7      6.6

Worst paths::

    func ss setup  5.5  u_part1/u_ack_class.g_channel[0].u_channel.request -> u_arbiter.mask_recent[1][5]
    func ss setup  6.5  u_part2/u_ack_class.g_channel[1].u_channel.request -> u_arbiter.mask_recent[3][4]
    func ff hold   6.6  u_bridge.cfg_wr_data[29] -> u_bridge.cfg_wr_data[26] (scan input)

The partition's hold inside the hierarchy equals its hold alone (15.3 ps at
FF), so the views hide no hold miss.

The project's own checks on these databases
-------------------------------------------

* Scan shift (``make scan-sim``): 8 chains of the partition and 36 of the
  top shift with their traced length and polarity.
* Reset simulation (``make reset-sim``): every control output of the
  partition is known after each reset. At the top the power-up and the
  sequence runs pass; a lone ``rst_n`` (16,736 unknown samples) and a lone
  ``presetn`` (393) from an unknown start are listed misses
  (``tests/reset/pending``, ``signoff/pending``).
* Power (``make power``, final netlists, TT): unit standard-cell power
  66.74 mW at full load; idle/full 10.7% (limit 15%) and one core/full
  38.7% (limit 40%). SRAMs by the specification's estimates: 26.67 mW at
  full load.
* IR at 1.25 times full load (``make ir``, bumps on a 50 um checkerboard as
  sources): partition VDD 0.42% and VSS 0.39% (share 0.75%), top VDD 1.35%
  and VSS 0.83% (share 2.25%). Maps: ``runs/ir_niu_part_VDD.png`` and the
  three others.
* SLVT share (``make slvt``): 0.2% of the partition's final cells and 6.4%
  of the top's (limit 28%).
* Clock report (``make clock-report``): partition registers 299.7 ps mean
  at SS, spread 21.1 ps; top registers 500.4 ps, spread 16.9 ps; the
  partitions' registers seen from the top 17.2 to 22.9 ps after the top's
  mean at SS.
* Equivalence of the final netlists to the RTL was proved inside both
  sign-off runs (``equiv`` and ``rtl`` checks). ``make equiv`` was not rerun
  on ``route_top_15``; CI runs it.
