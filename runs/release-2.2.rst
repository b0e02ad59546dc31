Release 2.2
===========

Release 2.2 is the spares database of run route-08 (runs/route-08.rst): one
``make signoff`` of commit a6bae4d in a clean checkout, which rebuilt
release 2.0's database, applied the hold ECO (release 2.1) and the spares
ECO, and signed off all three. ``make release`` ran ``signoff run
signoff/rangeley_eia_spares.toml --release`` in the same clone, on the
database, netlist and GDS that the spares ECO left, from 04:10 to 04:43 on
2026-12-27, beside the project's checks, once the spares' sign-off had
printed its verdict. It replaces the first record of release 2.2, made on
spares-01's database (runs/spares-01.rst), whose figures are kept below for
comparison.

Verdict
-------

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 366 s
           note: logic: frozen.except allows 234 changes
           note: clock_tree: frozen.except allows 234 changes
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rangeley_eia_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every check passed under the release bars. frozen found no change in logic,
pins, pin order, outline, clock tree or placement against release 2.1 (the
hold ECO's database of the same run) other than the 234 spare flops, which
the configuration excepts with its reason (1,300 cells added, 1,565 nets
rerouted). The goals passed with hold at 11.8 ps against the 10 ps margin,
and record compared the run with the figures that spares-01 wrote.
signoff/pending is empty. The figures: setup +13.0 / +259.4 / +563.1 ps at
SS in gen4 / gen3 / shift, hold +11.8 ps at FF in every mode, 0 pins over
the slew limit (worst 314.8 ps), IR drop 2.80% and 2.84%, 161.2 mW.
spares-01's release run read setup +7.8 / +258.5 / +562.4 ps, hold +11.6 ps
and slew 312.7 ps, on a database whose detailed routing differed.

What the checks leave out
-------------------------

- LVS: the kit has no LVS deck, so the GDS's metal and vias were traced to
  the cells' pins and no device was extracted. Both SRAMs are black boxes
  taken as their LEF pins.
- DRC: the deck ran on a sample of 80 of the die's 400 windows. No further
  draws were made on this GDS; nine further draws on spares-01's GDS, which
  has the same spare groups in the same places, all passed and with its own
  run's draw covered about 236 windows (runs/spares-01.rst).
- rtl: 87 of 15,530 registers' next states rest on 64 random runs of 20,000
  cycles. equiv and rtl compare only with scan_en and scan_mode at 0. The
  scan chains are checked by ``make scan-sim`` instead.
- mutants: two control mutants of the default draw survive (18 of 20 caught,
  against the bar of 14), for the reasons in runs/mutants-01.rst and
  runs/mutants-02.rst.
- Timing, power and IR drop at the SRAMs are estimates, since both SRAMs have
  typical-only views.
- The Liberty views were read back in a wrapper against the flat block (144
  group checks within 3 ps, largest difference 1.9 ps, route-08), not at a
  chip level.
- No metal-only fix has been signed off with the spares. One trial change
  (an inverter pair ahead of a register's D pin, on a copy of spares-01's
  spares database) passed sign-off's frozen check with base_layers, 13 nets
  rerouted and no cell changed (runs/spares-01.rst). It was not repeated on
  route-08's database.

What goes with it
-----------------

The hand-off views are those that ``make views`` writes from the spares
database (doc/integration.rst lists them). They are build results and are
not committed. Release 2.2 keeps release 2.0's LEF, pins, pin order, outline,
clock tree and the placement of every earlier cell, so a chip floorplan made
for release 2.0 takes it unchanged. Releases 2.1 and 2.0 are replaced.
