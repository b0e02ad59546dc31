Release 2.1
===========

Release 2.1 is the hold ECO's database of run route-06 (runs/route-06.rst).
route-06 rebuilt release 2.0's database with ``make signoff`` in a clean
clone of commit 215e791 and applied the ECO of eco/ to it, with eco/hold.tcl
as of commit 9fc2e5c. ``make release`` then ran ``signoff run
signoff/rangeley_eia_eco.toml --release`` in the same clone, on the
database, netlist and GDS that the ECO left. The run took 26 minutes (09:17 to 09:43 on 2026-12-26), beside the
project's checks.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS rangeley_eia_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every check passed under the release bars. frozen found no change in
logic, pins, pin order, outline, clock tree or placement against the rebuilt
release database (146 cells added, 307 nets rerouted), the goals passed with
hold at 10.7 ps against the 10 ps margin, and record compared the run with
the figures in runs/signoff.csv. signoff/pending holds only the project's own
row for ``views-check``, which sign-off does not read. The figures are those
of route-06's ECO: setup +10.8 ps at SS in gen4, hold +10.7 ps at FF, 0 pins
over the slew limit, IR drop 2.80% and 2.84%, 160.8 mW.

What the checks leave out
-------------------------

- LVS: the kit has no LVS deck, so the GDS's metal and vias were traced to
  the cells' pins and no device was extracted. Both SRAMs are black boxes
  taken as their LEF pins.
- DRC: the deck ran on a sample of 80 of the die's 400 windows. The extra
  draws that release 2.0 had (four seeds) were not run on release 2.1.
- rtl: the compare points that a proof does not settle rest on 20,000
  random cycles (figures in the run's report).
- equiv and rtl compare only with scan_en and scan_mode at 0. The scan chains
  are checked by ``make scan-sim`` instead.
- mutants: two control mutants of the default draw survive (18 of 20
  caught, against the bar of 14). runs/mutants-01.rst and runs/mutants-02.rst
  give the reasons that no test catches them.
- Timing, power and IR drop at the SRAMs are estimates, since both SRAMs have
  typical-only views.
- The Liberty views that go with the release are optimistic against the flat
  block (runs/views-check-01.rst), so the chip must time the netlist and SPEF.

What goes with it
-----------------

The hand-off views are those that ``make views`` writes from the ECO's
database (doc/integration.rst lists them). They are build results and are not
committed. Release 2.1 keeps release 2.0's LEF, pins, pin order, outline,
clock tree and the placement of every one of its cells, as the ECO's frozen
check shows, so a chip floorplan made for release 2.0 takes it unchanged.
Release 2.0 (runs/release-2.0.rst) is replaced.
