Release 2.2
===========

Release 2.2 is the spares database of run spares-01 (runs/spares-01.rst):
release 2.1, the hold ECO's database of route-07, with 117 groups of spare
cells and a second hold pass, made by the scripts of commit ea98999. ``make
release`` ran ``signoff run signoff/rangeley_eia_spares.toml --release`` in
the same clone, on the database, netlist and GDS that the spares ECO left,
from 21:11 to 21:37 on 2026-12-26, after the sign-off run that wrote the
configuration's record.

Verdict
-------

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 251 s
           note: logic: frozen.except allows 234 changes
           note: clock_tree: frozen.except allows 234 changes
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rangeley_eia_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every check passed under the release bars. frozen found no change in logic,
pins, pin order, outline, clock tree or placement against release 2.1 other
than the 234 spare flops, which the configuration excepts with its reason
(1,299 cells added, 1,551 nets rerouted). The goals passed with hold at
11.6 ps against the 10 ps margin, and record compared the run with the
figures that the sign-off run had written. signoff/pending is empty. The
figures: setup +7.8 / +258.5 / +562.4 ps at SS in gen4 / gen3 / shift, hold
+11.6 ps at FF in every mode, 0 pins over the slew limit (worst 312.7 ps),
IR drop 2.80% and 2.84%, 161.2 mW.

What the checks leave out
-------------------------

- The release database did not come from one ``make signoff`` of a clean
  checkout. The flow and the hold ECO are route-07's, and the spares ECO ran
  on them in a later clone (runs/spares-01.rst).
- LVS: the kit has no LVS deck, so the GDS's metal and vias were traced to
  the cells' pins and no device was extracted. Both SRAMs are black boxes
  taken as their LEF pins.
- DRC: the deck ran on a sample of 80 of the die's 400 windows. No further
  draws were made on this GDS.
- rtl: 87 of 15,530 registers' next states rest on 64 random runs of 20,000
  cycles. equiv and rtl compare only with scan_en and scan_mode at 0. The
  scan chains are checked by ``make scan-sim`` instead.
- mutants: two control mutants of the default draw survive (18 of 20 caught,
  against the bar of 14), for the reasons in runs/mutants-01.rst and
  runs/mutants-02.rst.
- Timing, power and IR drop at the SRAMs are estimates, since both SRAMs have
  typical-only views.
- The Liberty views were read back in a wrapper against the flat block (144
  group checks within 3 ps, largest difference 1.9 ps), not at a chip level.
- No metal-only fix has been signed off with the spares. One trial change
  (an inverter pair ahead of a register's D pin, on a copy) passed sign-off's
  frozen check with base_layers, 13 nets rerouted and no cell changed
  (runs/spares-01.rst).

What goes with it
-----------------

The hand-off views are those that ``make views`` writes from the spares
database (doc/integration.rst lists them). They are build results and are
not committed. Release 2.2 keeps release 2.0's LEF, pins, pin order, outline,
clock tree and the placement of every earlier cell, so a chip floorplan made
for release 2.0 takes it unchanged. Releases 2.1 and 2.0 are replaced.
