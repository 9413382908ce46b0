Release 1.2 ECO
===============

Release 1.2 changes one behaviour of release 1.1: any write of
``PROMO_LIMIT`` restarts ``PROMOTIONS`` at 0 in every partition (see the
specification, section Promotion count). Under contention the count
saturates within milliseconds, and until now only ``rst_n``, with the drain
procedure in operation, started it again, so software could not use it to
tune the limit in a running system.

The change is made as an ECO on release 1.1's routed databases. ``rtl/``,
``tb/`` and the flow's scripts stay as release 1.1 built them, so ``make
route-part route-top`` still rebuilds release 1.1's final databases
(``make eco-base-hash`` holds them to the hashes in ``base.sha256``, taken
from a clean build of commit 7488ac9).

Patches
-------

.. list-table::
   :header-rows: 1

   * - File
     - What it changes
   * - ``rtl.patch``
     - ``rtl/part_config.sv``: a ``PROMO_LIMIT`` write clears every stage of
       the promotion count (per-class bytes, carries, the delayed low bytes,
       both partial sums and the status register) at the edge that applies
       the new limit.
   * - ``test.patch``
     - The testbench's reference model and the checks of the new behaviour
       (``tb/``).

How it is built
---------------

``make eco-route`` copies the repository into ``build/eco/tree``, applies
both patches there, and runs the copy's own make with ``ECO_BASE`` naming
the base build folder. In the copy:

1. Synthesis runs on the patched RTL with the same script.
2. ``flow/eco_diff.py`` compares the base and patched synthesis netlists
   register by register. It evaluates every register input and output port
   on random patterns of the cone leaves (ports and register outputs,
   matched by name), and proves each input that the patterns leave equal
   with the SMT solver z3. Registers whose next state changed get the
   patched fan-in cone, copied into the routed netlist under new names
   (``eco_cell_N``, ``eco_net_N``). Routed gates left without loads are
   removed. The list (``eco_list.toml``) is turned into Tcl by
   ``flow/eco_changes.py``, which checks every name before the first edit.
3. ``flow/eco_apply.tcl`` reads the released ``final.odb``, takes the fill
   out, applies the list, places each new cell at the mean of what it
   connects to and legalizes with every other cell locked, routes the
   changed nets incrementally, puts the fill back and writes the final
   database. Its record is ``eco.rpt``.
4. GDS, views, hand-off and the project's checks run in the copy as for the
   base. The top takes the ECO'd partition's views and GDS. Its own
   netlist is unchanged, because the top's synthesis netlists compare equal.

The base has no spare cells, so the ECO adds cells to the base layers
(front end and metal). Spare cells are a job for the next base.

Sign-off
--------

``signoff/niu_part_eco.toml`` and ``signoff/niu_eco.toml`` include the same
locked limits. Their ``files.synth`` is the patched synthesis netlist, so
the equivalence checks prove the ECO'd layout equal to the patched RTL.
Their ``[frozen]`` tables start from release 1.1's final databases (as DEF)
and keep the ports, pins, pin order, outline, placement and clock tree,
and at the top the netlist as well. Their goals bound the cells added,
removed, resized and moved, and the nets routed again, from the change
list's cone sizes. ``make signoff`` signs off the base and then the ECO of
both levels.
