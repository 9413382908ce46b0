Functional ECO
==============

This folder holds the next functional change to a released base, as two
patches: ``rtl.patch`` for ``rtl/`` and, where the change needs new checks,
``test.patch`` for ``tb/``. It is empty between changes.

Release 1.2's patches (the ``PROMOTIONS`` restart on a ``PROMO_LIMIT``
write) are in commit 5c8e5dc, where they were signed off as an ECO on
release 1.1's layout, with their own sign-off configurations and the ECO
record ``runs/eco_release_1_2.rst``. From release 2.0 on, that change is
part of ``rtl/`` and ``tb/``, and the base holds spare cells (see the
integration notes, section Spare cells).

How a change is built
---------------------

``make eco-route`` copies the repository into ``build/eco/tree``, applies
the patches there, and runs the copy's own make with ``ECO_BASE`` naming
the base build folder. It stops at once when this folder holds no patch.
In the copy:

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
3. ``flow/eco_apply.tcl`` reads the base's ``final.odb``, takes the fill
   out, applies the list, places each new cell at the mean of what it
   connects to and legalizes with every other cell locked, routes the
   changed nets incrementally, puts the fill back and writes the final
   database. Its record is ``eco.rpt``.
4. GDS, views, hand-off and the project's checks run in the copy as for the
   base.

Step 3 still adds new cells. A change in metal only takes the spare cells
of the nearest group instead, which the change list must then name.

``make eco-selftest`` and ``make eco-selftests`` try the ECO stage on bad
change lists and ``flow/eco_diff.py`` on a mutated netlist and without its
solver; both need no patch.
