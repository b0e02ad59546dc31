Release 3.0
===========

Release 3.0 is the revision database of run route-13 (runs/route-13.rst):
release 3.0's spares database with the REVISION register (it reads 2)
built from the cells of spare_g074 and spare_g056 on M1 to M4 and V1 to V3
alone. route-13 ran stage by stage in a clone, not as one ``make signoff``
(runs/route-13.rst, "What was run"). ``make release`` ran ``signoff run
signoff/rangeley_eia_rev1.toml --release --out build/signoff/release_30``
in a clone of commit a9c4282 whose build folder held route-13's databases,
the revision's patched RTL and bench (build/revision/source, which differs
from rtl/ by the revision patch alone) and the record that route-13's
sign-offs wrote to runs/signoff.csv. It ran from 04:04:17 to 04:41:03 on
2026-12-29 (36 minutes 46 seconds, exit status 0), with nothing else on
the machine.

Verdict
-------

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 293 s
   PASS  bench        18 of 18 items passed, 1330 s
   PASS  coverage     3 of 3 items passed, 1460 s
   PASS  mutants      2 of 2 items passed, 2010 s
   PASS  gatesim      24 of 24 items passed, 2079 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rangeley_eia_rev1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every check passed under the release bars. frozen found no change in base
layers, pins, pin order, outline, clock tree or the layers M5 to M9 and V4
to V8 against the spares database (0 cells added, removed, resized or
moved; 44 nets rerouted). equiv proved the netlist against the patched
RTL's synthesis (263 of 263 outputs, 15,476 registers, 2,636 macro inputs).
The goals (report.json of the run):

.. list-table::
   :header-rows: 1

   * - Goal
     - Figure
     - Bound
   * - bench_lane_gbps
     - 49.494
     - at least 40
   * - bench_max_latency_cycles
     - 11
     - at most 12
   * - die_area_um2
     - 37,101
     - at most 37,101
   * - hold_slack_ns
     - 0.011996
     - at least 0.010
   * - power_mw (gen4 workload at TT)
     - 91.832
     - at most 125

record compared all 17 figures with route-13's record of the revision
configuration in runs/signoff.csv, and each was equal to it (setup
+8.051 ps, hold +11.996 ps, 87,608 cells in the patched RTL's synthesis,
98,985 timed endpoints). Coverage was 99.18% of lines and 99.6% of
branches, and the mutants check caught 29 of 30 and 18 of 20 (survivors
22, 100 and 106, runs/route-13.rst). signoff/pending is empty.

Masks
-----

Release 3.0 is a new set of base layers, so a chip takes every mask of its
GDS. Within release 3.0, the revision changed M1, M2, M3, M4, V1, V2 and V3
against the spares database (build/revision/layers.txt, by layer digest)
and nothing on M5 to M9 or V4 to V8, which sign-off's frozen check
confirms. Every base layer is that of release 3.0's record
(eco/lists/base_layers.txt, 226,685 instances, digest 2a606a3e...), against
which ``make base-layers`` passed in route-13.

What the checks leave out
-------------------------

- LVS: the kit has no LVS deck, so the GDS's metal and vias were traced to
  the cells' pins and no device was extracted. Both SRAMs are black boxes
  taken as their LEF pins.
- DRC: the deck ran on a sample of 80 of the die's 400 windows. After the
  release, nine more draws (``signoff run signoff/rangeley_eia_rev1.toml
  --only drc --seed N --out build/signoff/rev1_drc_seedN``, N = 1 to 9,
  one at a time from 04:42 to 05:37) on the same GDS all passed, 3 of 3
  items each. With the release run's own draw they cover 240 distinct
  windows of 400
  (``scripts/drc_windows.py``, which places a window by the centre of its
  shapes and leaves a few unplaced), and the centres of 75 of the 110
  spare groups. spare_g074 and spare_g056, the revision's two groups, share
  window (9, 15) of the 20 by 20: the release run's draw missed it, and
  seeds 1, 8 and 9 took it. The revision's nets that run out to the lanes
  cross other windows, and 160 windows were in no draw. The draw is
  sign-off's; no window can be asked for.
- The restart run of the bench (``+test=restart``) is an extra bench:
  coverage and mutants ran it, and the bench and gatesim checks of the
  release bars did not (sign-off allows twelve bench runs). On the netlist
  the mend of the aligner stands through equiv and rtl.
- rtl: 91 of 49,317 compare points rest on 20,000 random cycles. equiv and
  rtl compare only with scan_en and scan_mode at 0. The scan chains are
  checked by ``make scan-sim`` instead (16 chains passed on the revision's
  netlist in route-13).
- mutants: survivor 22 sits on the read clock gate's enable of one capture
  bank (stuck at 1 only adds clock edges while the bank does not read), and
  survivors 100 and 106 are the two control mutants of earlier releases
  (runs/mutants-01.rst, runs/mutants-02.rst).
- Timing, power and IR drop at the SRAMs are estimates, since both SRAMs
  have typical-only views.
- The databases were built stage by stage (route-13); a clean ``make
  signoff`` that replays the committed lists is the check that they can be
  made again from committed files.

What goes with it
-----------------

The hand-off views are those that ``make views`` writes from the revision's
database (doc/integration.rst lists them). They are build results and are
not committed. The LEF of release 3.0 has not been compared with release
2.3's by cmp, since release 2.3's views were not on the machine.
