Release 2.0
===========

Release 2.0 is the layout of run route-05 (runs/route-05.rst), built by
``make signoff`` in a clean clone of commit e406026. ``make release`` then ran
``signoff run signoff/rangeley_eia.toml --release`` in the same clone and at
the same commit, on the database, netlist and constraints that ``make
signoff`` left. The run took 26 minutes (22:16 to 22:42 on 2026-12-25).

Verdict
-------

.. code-block:: text

   SIGNOFF PASS rangeley_eia: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed under the release bars, record included (compared against
route-04's figures, which runs/signoff.csv held then), and signoff/pending is empty, so no open item stands
against the release. The figures are those of route-05: setup +9.4 ps at SS
in gen4, hold +4.8 ps at FF, 0 pins over the slew limit, IR drop 2.79% and
2.84%, 160.8 mW.

What the checks leave out
-------------------------

The run's notes say what its checks did not cover, and these bear on the
release:

- LVS: the kit has no LVS deck, so the GDS's metal and vias were traced to
  the cells' pins and no device was extracted. Both SRAMs are black boxes
  taken as their LEF pins.
- DRC: the deck ran on 80 of the die's 400 windows, and 117,170 markers in 18
  rules that stock blocks also break are not judged. Four more draws of 80
  windows (``signoff run --only drc --seed N``, N = 1 to 4) were run on the
  same database, and each passed. The draws are random and may overlap, so
  together they cover at most 400 windows, about two thirds of the die if
  they fall independently; which windows they share was not worked out.
- rtl: 87 of 49,281 compare points (syndrome, parity and injector item
  registers) rest on 20,000 random cycles instead of a proof.
- equiv and rtl compare only with scan_en and scan_mode at 0. The scan chains
  are checked by ``make scan-sim`` instead.
- mutants: two control mutants of the default draw survive (18 of 20
  caught, against the bar of 14), both in the injector's logic that builds
  the head of the next codeword. runs/mutants-01.rst gives the
  reasons that no test catches them.
- Timing, power and IR drop at the SRAMs are estimates, since both SRAMs have
  typical-only views, and the power has no glitch component.

.. list-table::
   :header-rows: 1

   * - DRC draw
     - Result
   * - default (release run)
     - pass, 3 of 3 items
   * - seed 1
     - pass, 3 of 3 items
   * - seed 2
     - pass, 3 of 3 items
   * - seed 3
     - pass, 3 of 3 items
   * - seed 4
     - pass, 3 of 3 items

What goes with it
-----------------

The hand-off views are those that ``make views`` wrote from route-05's final
database in the same ``make signoff`` (doc/integration.rst lists them, and
runs/views-excerpt-route-05.txt has excerpts of its timing reports). The
views are build results and are not committed. ``make signoff`` followed by
``make release`` from a clean checkout of e406026 or later rebuilds them.
Release 1.0 (runs/release-1.0.rst) was not signed off, and release 2.0
replaces it.
