Release 2.1
===========

Release 2.1 is the hold ECO's database of run route-07 (runs/route-07.rst),
commit 432563f. route-07 is one ``make signoff`` in a clean clone of that
commit: it rebuilt release 2.0's database, applied the ECO of eco/ to it,
signed off both databases and ran the project's checks, all passing, with no
stage stopped or run by hand. ``make release`` then ran ``signoff run
signoff/rangeley_eia_eco.toml --release`` in the same clone, on the
database, netlist and GDS that the ECO left, from 15:28 to 15:54 on
2026-12-26, beside the project's checks.

The first record of release 2.1 named route-06's ECO database (commit
9fc2e5c), whose ECO had been finished by hand after two stops of its script.
route-07 replaces it: the ECO is the same script, and the layout differs only
in detailed routing, which does not repeat to the bit (setup at SS in gen4
+7.5 ps here against +10.8 ps there; hold at FF +10.7 ps in both). Its
hand-off views differ from route-06's, since ``make views`` now writes late
and early Liberty views with the block's derates in them (doc/integration.rst).

Verdict
-------

.. code-block:: text

   SIGNOFF PASS rangeley_eia_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every check passed under the release bars. frozen found no change in logic,
pins, pin order, outline, clock tree or placement against the rebuilt
release database (142 cells added, 300 nets rerouted), the goals passed with
hold at 10.7 ps against the 10 ps margin, and record compared the run with
the figures in runs/signoff.csv. signoff/pending is empty. The figures are
those of route-07's ECO: setup +7.5 / +257.9 / +562.6 ps at SS in gen4 /
gen3 / shift, hold +10.7 ps at FF in every mode, 0 pins over the slew limit
(worst 312.6 ps), IR drop 2.80% and 2.84%, 160.8 mW.

What the checks leave out
-------------------------

- LVS: the kit has no LVS deck, so the GDS's metal and vias were traced to
  the cells' pins and no device was extracted. Both SRAMs are black boxes
  taken as their LEF pins.
- DRC: the deck ran on a sample of 80 of the die's 400 windows in the
  release run. After route-07, ``signoff run signoff/rangeley_eia_eco.toml --only drc
  --seed N`` drew four more samples of 80 windows from the ECO's GDS (N = 1
  to 4, four runs at once, 784 to 805 s each, 15:58 to 16:12), and all four
  passed. The draws may overlap, so at most 400 windows were read; the deck
  has not run on the whole die at once.
- rtl: the compare points that a proof does not settle (87 of 15,530
  registers' next states) rest on 64 random runs of 20,000 cycles.
- equiv and rtl compare only with scan_en and scan_mode at 0. The scan chains
  are checked by ``make scan-sim`` instead.
- mutants: two control mutants of the default draw survive (18 of 20
  caught, against the bar of 14). runs/mutants-01.rst and runs/mutants-02.rst
  give the reasons that no test catches them.
- Timing, power and IR drop at the SRAMs are estimates, since both SRAMs have
  typical-only views.
- The Liberty views were read back in a wrapper against the flat block (144
  group checks within 3 ps, largest difference 1.8 ps), not at a chip level.

What goes with it
-----------------

The hand-off views are those that ``make views`` writes from the ECO's
database (doc/integration.rst lists them). They are build results and are not
committed. Release 2.1 keeps release 2.0's LEF, pins, pin order, outline,
clock tree and the placement of every one of its cells, as the ECO's frozen
check shows, so a chip floorplan made for release 2.0 takes it unchanged.
Release 2.0 (runs/release-2.0.rst) and route-06's database are replaced.
