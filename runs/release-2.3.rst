Release 2.3
===========

Release 2.3 is metal revision 1: the revision database of run route-11
(runs/route-11.rst), that is release 2.2's spares database with a read-only
REVISION register at 0x000C built from the cells of two spare groups, on
M1 to M4 and V1 to V3 alone. Run route-11 is one ``make signoff
SIGNOFF_RECORD=--record`` of commit 962628f in a clean checkout with an
empty build folder. From 17:56:38 to 21:12:40 on 2026-12-27 (3 hours 16
minutes, exit status 0) it rebuilt release 2.0's database, the hold ECO's
(release 2.1), the spares database (release 2.2) and the revision's, passed
the base-layer check against release 2.2's record, and signed off all four
configurations. ``make release`` then ran ``signoff run
signoff/rangeley_eia_rev1.toml --release`` in the same clone, on the
database, netlist and GDS that the revision ECO left, from 21:12:55 to
21:36:48.

Verdict
-------

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 182 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rangeley_eia_rev1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every check passed under the release bars. frozen found no change in base
layers, pins, pin order, outline, clock tree or the layers M5 to M9 and V4
to V8 against the spares database of the same run (0 cells added, removed,
resized or moved; 41 nets rerouted). equiv proved the netlist against the
patched RTL's synthesis (263 outputs, 15,440 registers). The goals passed
with hold at 10.569 ps against the 10 ps margin, and record compared the
run with the figures that route-11's sign-off had just written to
runs/signoff.csv (the same figures as route-10's, since every database of
the two runs is the same file). signoff/pending is empty.

The figures (route-11's sign-off of the revision configuration): setup
+8.2 / +258.1 / +562.3 ps at SS in gen4 / gen3 / shift; hold +10.6 ps at FF
in every mode, +19.4 / +16.5 ps at TT and +31.1 / +22.6 ps at SS in gen4
and gen3 / shift; 0 pins over the slew limit (worst 312.7 ps of 320); IR
drop 2.80% (VDD) and 2.84% (VSS) at 161.2 mW; clock pin slew 44.9 ps at TT;
0 router violations; DRC clean on the sampled 80 windows.

Masks
-----

The revision changed M1, M2, M3, M4, V1, V2 and V3 against the spares
database (build/revision/layers.txt, by layer digest), and nothing on M5 to
M9 or V4 to V8, which sign-off's frozen check confirms. Seven masks are new:
M1 to M4 and V1 to V3. Every base layer (the cells with their masters,
places and orientations, fill and taps) is release 2.2's: the base-layer
check passed against eco/lists/base_layers.txt (226,450 instances, digest
1a84e516...).

What the checks leave out
-------------------------

- LVS: the kit has no LVS deck, so the GDS's metal and vias were traced to
  the cells' pins and no device was extracted. Both SRAMs are black boxes
  taken as their LEF pins.
- DRC: the deck ran on a sample of 80 of the die's 400 windows. After the
  release, twelve more draws (``signoff run signoff/rangeley_eia_rev1.toml
  --only drc --seed N --out build/signoff/rev1_drc_seedN``, N = 1 to 12) on
  the same GDS all passed. With the sign-off's own draw they cover 244
  distinct windows of 400 (``scripts/drc_windows.py``, which places a window
  by the centre of its shapes and leaves a few unplaced), and the centres of
  79 of the 117 spare groups. spare_g074, one of the revision's two groups,
  lies in a window that three of the draws took (seeds 1, 8 and 9);
  spare_g064's window (column 10, row 17 of the 20 by 20) was in none of
  the 13 draws, so the deck has not been seen on all of the revision's new
  metal. The draw is sign-off's; no window can be asked for.
- rtl: 88 of 49,281 compare points rest on 20,000 random cycles. equiv and
  rtl compare only with scan_en and scan_mode at 0. The scan chains are
  checked by ``make scan-sim`` instead (16 chains passed on the revision's
  netlist).
- mutants: two control mutants of the default draw survive (18 of 20
  caught, against the bar of 14), for the reasons in runs/mutants-01.rst
  and runs/mutants-02.rst.
- Timing, power and IR drop at the SRAMs are estimates, since both SRAMs have
  typical-only views.
- Hold at FF is 0.57 ps above the 10 ps margin: the thinnest figure of the
  release.
- The Liberty views were read back in a wrapper against the flat block (144
  group checks within 3 ps, largest difference 1.9 ps, route-11), not at a
  chip level.

What goes with it
-----------------

The hand-off views are those that ``make views`` writes from the revision's
database (doc/integration.rst lists them). They are build results and are
not committed. The LEF that ``make views`` wrote from route-11's revision
database is byte for byte the one that the same target wrote from
route-11's spares database, release 2.2 (``make
build/views_spares/rangeley_eia.lef VIEWS_DIR=build/views_spares
ODB=build/spares/eco.odb GDS=build/spares/eco.gds``, run after the
release, compared with ``cmp``), and the same as route-10's. Release
2.3 keeps release 2.0's outline, pins, pin order, clock tree and the place
of every cell, so a chip floorplan made for release 2.0 or 2.2 takes it
unchanged. Firmware tells it apart by REVISION (1; 0 on release 2.2 and
earlier). Release 2.2 as route-08 built it cannot take this revision, since
its base layers differ; a chip that takes release 2.3 takes its GDS whole.
