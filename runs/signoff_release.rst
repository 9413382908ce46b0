Release sign-off from a clean checkout
======================================

Each run here is ``make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` in
a fresh clone of one commit, with ``build/`` linked to an empty folder. It
synthesizes and lays out both levels, builds the hand-off views, runs the
whole sign-off of the partition and then of the top (``--record``), and then
the project's own scripts (``make own-checks``: flow gate, floorplan check,
equivalence, scan shift, reset simulation, clock report, power, IR, SLVT
share, flat timing and the Liberty check, each with its self-test). Make
stops at the first failure.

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

Started from a clean clone once run 2 had stopped. Its figures follow
when it ends.
