Sign-off of record: route-06, release 2.0 rebuilt and the hold ECO
==================================================================

Run route-06 is ``make signoff`` in a clean clone of commit 215e791, with an
empty build folder, started at 05:55 on 2026-12-26 at 4 threads (8 for
detailed routing). It rebuilt release 2.0's database, signed it off, applied
the hold ECO of eco/ to it and signed off the ECO's database on its own
configuration, then ran the project's checks on the ECO's database.

The run was not free of stops. The ECO's first detailed route stopped with
DRT-1231, and its second attempt, with the fix of commit 445350b, routed
cleanly but stopped on a file name that the script had left in braces
(ODB-0269). eco/hold.tcl was replaced in the clone each time, last by that
of commit 9fc2e5c, which differs from 215e791 in that file alone, and the ECO
was run again in the same build folder. No stage before the ECO was run
twice.

Release database
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis
     - 87,277 cells; netlist identical to route-05's
     - 2 min
   * - floorplan, power grid, scan, placement
     - place.def identical to route-05's
     - 8 min
   * - clock tree, repair, shift hold
     - as in route-05
     - 6 min
   * - global routing and repair, hold in shift on the global route
     - as in route-05
     - 24 min
   * - detailed routing
     - 0 violations, 36.0 minutes at 8 threads, 33.7 GB peak
     - 40 min
   * - flavour swap ECO of the flow, final database and GDS
     - the same single setup swap as route-05 (``u_lane[3]/_30629_`` to
       NAND2x1 SLVT)
     - 14 min
   * - ``signoff run signoff/rangeley_eia.toml``
     - SIGNOFF PASS, 29 passed; record compared against route-05's figures
       and passed
     - 21 min

Every report that the flow writes up to detailed routing equals route-05's
byte for byte (36 files), and the reports after it differ, as they did
between route-04 and route-05. Sign-off of the rebuilt release database
read these figures, against route-05's:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-05
     - route-06 release database
   * - setup at SS, gen4 / gen3 / shift (ps)
     - +9.4 / +258.4 / +563.6
     - +11.5 / +258.9 / +562.5
   * - hold at FF, every mode (ps)
     - +4.8
     - +5.4
   * - hold at TT, gen4 and gen3 / shift (ps)
     - +11.9 / +10.7
     - +12.5 / +10.6
   * - hold at SS, gen4 and gen3 / shift (ps)
     - +27.3 / +13.3
     - +27.8 / +13.1
   * - wire length, vias
     - 516,950 um, 944,214
     - 516,887 um, 943,800
   * - IR drop (worst rail), power
     - 2.84%, 160.8 mW
     - 2.84%, 160.8 mW

Hold ECO
--------

The ECO counted hold endpoints on the rebuilt release database in nine
sessions, one a mode and corner (eco/count.tcl), on the flow's extraction of
that database. Its worst slacks equal sign-off's above.

.. list-table:: Hold endpoints of the route-06 release database
   :header-rows: 1

   * - Mode and corner
     - Worst (ps)
     - Under 10 ps: scan into SI
     - functional
     - port
     - Under 12 ps
   * - gen4 and gen3 at FF
     - 5.4
     - 37
     - 26
     - 0
     - 145
   * - shift at FF
     - 5.4
     - 37
     - 26
     - 0
     - 146
   * - shift at TT
     - 10.6
     - 0
     - 0
     - 0
     - 1
   * - every other mode and corner
     - 12.5 or more
     - 0
     - 0
     - 0
     - 0

That is 5 endpoints more under 10 ps than in route-05 (runs/hold-eco-01.rst),
and 146 against 145 under 12 ps. As there, the scan paths end behind a BUFx2
hold buffer (26) or straight behind the previous flop (11), and the
functional ones are snapshot registers behind an INVx1 and SRAM inputs. The
least setup slack among them in gen4 at SS was 432.6 ps, so every one took a
delay cell (eco/plan.txt in the build folder).

The 146 HB1xp67 cells were placed with no failure, after 1,579 fill cells
near them made way, with a largest move of 19.7 um (a capture bank input
again). Incremental global routing opened before the edits and closed after
them without a message, with the clock root nets' non-default rules kept.

eco/hold.tcl ran three times before its database was written:

.. list-table::
   :header-rows: 1

   * - Run
     - Script
     - Result
   * - 1
     - 215e791
     - detailed routing stopped in its first iteration with ``[ERROR
       DRT-1231] Pin u_lane\[0\]/u_datapath.raw6\[18\]$_DFF_P_/SE does
       not have access point``. No new cell stands within 0.5 um of that
       flop, and its net (net13489, a scan enable branch) was not touched.
   * - 2
     - 445350b, which destroys the wires of the net of each such pin and
       routes again
     - the first detailed route stopped on the same pin, the script
       destroyed net13489's wires, and the second finished with 0
       violations, but then stopped with ``[ERROR ODB-0269] Unable to open
       $eco/route_drc.rpt``: the command inside tee was braced, so the
       report's path was never substituted.
   * - 3
     - 9fc2e5c
     - the same as run 2 up to the second detailed route, which took 20.5
       minutes at 8 threads, 35.7 GB at its peak, and ended with 0
       violations. The whole run took 34 minutes (08:42 to 09:16).

After run 2, ``make signoff`` went on to its project checks, whose views
rule started the ECO once more with the faulty script. That ``make`` was
stopped there, and the rest of route-06 ran as separate make targets in the
same clone: ``make -j3 eco`` (08:42 to 09:21), then ``make release`` from
09:17, ``make signoff-checks ECO_SIGNOFF_OUT=build/signoff/release`` from
09:19 beside it, which took the release run's extraction of the ECO's
database for the clock check and the views, and ``make signoff-eco`` once the
release run had ended. Two sign-off runs were not started together, since a
sign-off run beside the detailed route of another build had run that build
out of memory earlier the same day (48 GB).

The ECO's own timing of its database, on a fresh extraction, one session a
mode and corner (make eco, build/eco/summary.txt):

.. code-block:: text

   mode   corner  hold before  hold after  setup before  setup after  under target
   gen4   FF              5.4        10.7         136.8        136.6             0
   gen4   TT             12.5        20.1          99.5         99.3             0
   gen4   SS             27.8        31.3          11.5         10.8             0
   gen3   FF              5.4        10.7         366.4        366.1             0
   gen3   TT             12.5        20.1         329.5        329.2             0
   gen3   SS             27.8        31.3         258.9        258.6             0
   shift  FF              5.4        10.7         730.1        729.7             0
   shift  TT             10.6        14.2         673.0        672.4             0
   shift  SS             13.1        15.3         562.5        561.6             0

Hold at FF rose from 5.4 to 10.7 ps in every mode, 0.7 ps over the goal,
which is less than the 1.0 ps that the trial on route-05 left. Wire length
grew from 516,887 to 517,223 um and vias from 943,800 to 944,814.

Sign-off of the ECO's database
------------------------------

``make release`` ran ``signoff run signoff/rangeley_eia_eco.toml --release``
on the ECO's database from 09:17 to 09:43, 26 minutes, beside the project
checks:

.. code-block:: text

   SIGNOFF PASS rangeley_eia_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check found 0 changes in logic, pins, pin order, outline, clock
tree and placement, with 146 cells added, none removed, resized or moved, and
307 nets rerouted. The goals passed with hold_slack_ns at 0.010662 ns against
0.01, and the record check compared the run with the trial's figures in
runs/signoff.csv (17 of 17 within their room). Sign-off's figures equal the
ECO's own timing above to 0.1 ps: hold +10.7 / +20.1 / +31.3 ps in gen4 and
gen3 at FF / TT / SS and +10.7 / +14.2 / +15.3 ps in shift, setup +10.8 /
+258.6 / +561.6 ps at SS. Slew stayed at 0 pins over (worst 314.1 ps), IR
drop at 2.80% and 2.84%, power at 160.8 mW. The plain run of the same
configuration (``make signoff-eco``) ran from 09:43 and gave

.. code-block:: text

   SIGNOFF PASS rangeley_eia_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults


Project checks
--------------

``make signoff-checks`` ran on the ECO's database with the release run's
extraction, from 09:19:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan check (placed database, unchanged by the ECO)
     - passed
   * - make clock-check
     - passed: clk_dp insertion at SS 320.5 / 323.5 / 326.2 ps (gen4 /
       gen3 / shift), skew 60.2 / 54.3 / 53.4 ps at SS / TT / FF, PHY
       registers gen4 against gen3 3.0 ps, SLVT 15.2%
   * - make scan-sim on eco.v
     - passed, 16 of 16 chains
   * - make xsim on the synthesized netlist and on eco.v
     - passed, 8 control outputs known from 4 starts each
   * - make views
     - every view written from eco.odb (runs/views-excerpt-route-06.txt)
   * - make views-check
     - failed: 107 differences beyond 3 ps, every one making the view
       optimistic, the same count as on release 2.0 (runs/views-check-01.rst);
       gen4 phy_rx setup at SS reads 57.6 ps in the view and 27.9 ps flat

What was not run
----------------

- No unbroken ``make signoff`` of commit 9fc2e5c from a clean checkout has
  run. route-06 rebuilt the release database with the flow of 215e791, which
  9fc2e5c leaves unchanged, and ran the ECO and the later steps by hand in the
  same clone after the two stops.
- The ECO's hold margin rests on one pass, and its 0.7 ps over the goal on
  this database shows how little room a rebuild leaves. A rebuild whose
  endpoints move further could fall under 10 ps, and the goal would then
  fail the ECO's sign-off.
- DRC sampled 80 of the 400 windows in the release run, and no extra draws
  were run.
- The Liberty views fail the read-back, as on release 2.0.
