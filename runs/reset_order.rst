Reset order at power-up and the RUN spacing counter
===================================================

Release 1.2 returns ``EPOCH``, its used flag and the ``RUN`` spacing counter
to their reset values only when ``presetn`` is asserted while the APB block
sees the ``clk`` domain in reset. From an unknown state a lone reset, or the
three resets one after another, therefore leave part of the block unknown.
``EPOCH`` stays unknown in those orders whatever we do: the block has no
power-on input, and a lone ``presetn`` followed by a lone ``rst_n`` must keep
``EPOCH`` and then advance it. Release 2.0 therefore makes power-up with
``rst_n`` and ``presetn`` together a plain requirement (specification,
section Resets, Power-up, and the integration notes), and keeps the other
orders as listed misses.

The counter
-----------

The counter is kept through both lone resets, as in release 1.2. A ``RUN``
write after a reset may wait only for the replay, the sweep and what is
left of the 512 ``pclk`` cycles since the previous ``RUN`` write, and this
holds after a lone ``presetn`` too, whose replay of a ``clk`` domain that is
out of reset but not running also ends in a ``RUN`` write. Set full at a
lone reset, the counter could let two ``RUN`` writes come closer than 512
cycles, on which the epoch's reuse bound rests. Cleared there, it keeps the
spacing but makes the write wait up to 2.56 us after the reset.

We tried the cleared counter at a lone ``presetn`` on the synthesized
netlists (RTL of a489a91 with the change, in a build folder of its own).
It ended the three resets in turn with every control output known in four
states. It also changed the partitions' port signatures in the ``reset``
run of the bench, in all four partitions: two parts of that run
(``epoch_kept_through_presetn`` and the later cuts of
``replay_cut_by_presetn``) put a ``RUN`` write within 512 cycles of a lone
``presetn``, and that write then waited, moving the run's first ``rst_n``
from cycle 7,292 to 7,460. Release 2.0's function is release 1.2's, so the
change was not taken and ``rtl/`` is release 1.2's.

Runs
----

Both simulations ran on the routed netlists of the release 2.0 layout
before its release run (commit 6798a43's flow, whose ``rtl/`` equals
a489a91's), with the reset testbench of 6798a43. ``make reset-sim`` runs
each order in four states; ``make reset-sim-random`` runs each order at the
top from eight random two-state starts of the block (the same eight seeds
for every order) and judges a start as a power-up when every class and
fence ready is up within 1.28 us of the last release, no flit and no
``apb_pready`` came unasked, and ``RUN``, ``EPOCH``, ``TOP_STATUS`` and the
configuration in the APB block and in partition 0 read as after power-up.

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - Order (top)
     - Four states: samples, unknown
     - Random starts
   * - ``rst_n`` and ``presetn`` together
     - 30,214, 0
     - 8 of 8 as a power-up, readies up 634 ns after the release
   * - the same, ``presetn`` released 1 us later
     - 30,214, 0
     - 8 of 8 as a power-up, readies up 635 ns after the last release
   * - ``rst_n`` alone
     - 29,414, 16,736 (listed)
     - 2 as a power-up, 1 with ``EPOCH`` 4 and the readies up at 3,628 ns;
       in 5 the APB block's random configuration (``TILE_ID``,
       ``PROMO_LIMIT``) is replayed, no ``RUN`` write is seen and closed
       links never open, and in one of them ``apb_pready`` pulses once
       without an access
   * - ``presetn`` alone
     - 800, 393 (listed)
     - 2 as a power-up; 5 with a random ``EPOCH`` and the readies up at
       1,395 to 3,625 ns, since the counter starts from its random value;
       in 1 the ``clk`` domain's random state closes links, sends 38 stray
       flit samples and sets the ledger error
   * - ``trst_n``, ``presetn``, ``rst_n`` in turn
     - 69,112, 33,865 (listed)
     - 2 as a power-up; 6 with a random ``EPOCH`` and the readies up at
       1,304 to 3,879 ns, the configuration as after power-up
   * - each reset alone from a running state
     - 0 unknown
     - not run

The partition passes every order in four states. The window of the three
resets in turn is one ``RUN`` spacing longer than the others (4,560 ns),
so that a ``RUN`` write that waits on the counter is seen. In four states
that order now counts 33,865 unknown samples in its longer window (11,841
in release 1.2's shorter one).

A reset synchronizer whose two stages do not both start at 1 holds its own
domain in reset for an edge or two at power-up; in the random starts this
happened in the ``pclk`` domain in three of eight and in the ``clk`` domain
in three, and it is why some lone orders came up as a power-up. Silicon
cannot count on it.

Self-tests: ``make reset-sim-selftest`` still fails both levels with no
reset and from running without power-up, and ``make
reset-sim-random-selftest`` runs the same starts with no reset at all and
must find starts that are not a power-up.

Weaknesses: the judgment cannot tell a start with no reset from a
power-up where the ``pclk`` synchronizer reset itself; a random start's
draw depends on the netlist, so start n of one netlist is not start n of
another; no bench run checks the ``RUN`` write's wait after a lone
``presetn`` beyond the port signatures.

Run 11 (release 2.3)
--------------------

``make reset-sim`` and ``make reset-sim-random`` ran again on the routed
netlists of run 11 of ``runs/signoff_release.rst`` (the top synthesized
from 1c707c3's RTL), with the reset testbench of 6c37dd4. The table above
stays release 2.0's; these are the figures that changed or were read
again.

* Four states at the top: ``presetn`` alone from an unknown state, 800
  samples and none unknown, so it left ``tests/reset/pending``;
  ``rst_n`` alone 16,736 of 29,414 (listed); the three resets in turn
  33,080 of 69,112 (listed); both power-up orders and each reset alone
  from a running state, 0 unknown.
* Random starts at the top: both power-up orders 8 of 8 as a power-up;
  ``rst_n`` alone, ``presetn`` alone and the three in turn 2 of 8 each.
  The other starts were reported, not classified by hand.
* The partition passes every order in four states.

The gates of the lone ``presetn`` run were not traced, so it is not known
which part of the new top netlist took away the unknown ``apb_pready`` of
release 2.0 to 2.2.
