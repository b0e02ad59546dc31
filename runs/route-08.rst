Sign-off of record: route-08, make signoff of release 2.2 from a clean checkout
==============================================================================

Run route-08 is ``make signoff`` in a clean clone of commit a6bae4d, with an
empty build folder, started at 22:23:27 on 2026-12-26 at 4 threads (8 for
detailed routing). In one make it rebuilt release 2.0's database, applied the
hold ECO and then the spares ECO of eco/, signed off the three databases on
their own configurations, and ran the project's checks on the spares
database. No stage was stopped, repeated or run by hand. ``make release``
ran in the same clone beside the project's checks, once the spares' sign-off
had printed its verdict.

Commits e0f4de5 and 4c829dd, made during the run, add the spare-fix
simulation to ``make ci``, a window count for DRC draws and records; they
change no script or recipe that ``make signoff`` runs (flow/sim.mk and
flow/signoff.mk gain only the spare-fix targets and their call from ``make
ci``). Until 00:26, nine DRC draws on
spares-01's GDS (runs/spares-01.rst, 4 threads, 3.4 GB each, one or two at a
time) shared the machine with this run, which slowed its detailed routing.

Release database
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis
     - netlist identical to route-07's
     - 22:23 to 22:26
   * - floorplan, power grid, scan, placement
     - place.def identical to route-07's
     - 22:26 to 22:35
   * - clock tree, repair, shift hold
     - as in route-07
     - 22:35 to 22:41
   * - global routing and repair, hold in shift on the global route
     - as in route-07
     - 22:41 to 23:18
   * - detailed routing
     - 0 violations, 46.8 minutes at 8 threads, 33.8 GB peak
     - 23:18 to 00:11
   * - flavour swap ECO of the flow, final database and GDS
     - one setup swap, as in route-07
     - 00:11 to 00:29

Of the flow's 68 reports, the 36 written up to detailed routing equal
route-07's byte for byte, and the 32 written after it differ: detailed
routing at 8 threads does not repeat to the bit, as between route-04 to 07.
The flow's own check of the final database read setup +12.3 ps in gen4 at SS
(route-07: +7.8) and hold +5.4 ps at FF (+5.3).

``signoff run signoff/rangeley_eia.toml`` (``make signoff-release-database``)
ran from 01:22 to 01:52:

.. code-block:: text

   SIGNOFF PASS rangeley_eia: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - route-07 release database
     - route-08 release database
   * - setup at SS, gen4 / gen3 / shift (ps)
     - +7.8 / +258.1 / +562.7
     - +12.3 / +259.0 / +563.6
   * - hold at FF, every mode (ps)
     - +5.3
     - +5.4
   * - hold at TT, gen4 and gen3 / shift (ps)
     - +12.4 / +10.4
     - +12.6 / +9.3
   * - hold at SS, gen4 and gen3 / shift (ps)
     - +27.8 / +12.8
     - +28.0 / +11.9
   * - wire length, vias
     - 516,866 um, 943,897
     - 516,917 um, 944,073
   * - IR drop (worst rail), power
     - 2.84%, 160.8 mW
     - 2.84%, 160.8 mW

Release 2.0's database carries no hold goal: the hold margin is met by the
hold ECO that follows.

Hold ECO
--------

``make -j3 eco`` ran from 00:29 to 01:22 on the flow's extraction of
final.odb. Its count, one session a mode and corner (build/eco/count_*.txt):

.. list-table:: Hold endpoints of the route-08 release database
   :header-rows: 1

   * - Mode and corner
     - Worst (ps)
     - Under 10 ps: scan into SI
     - functional
     - port
     - Under 12 ps
   * - gen4 and gen3 at FF
     - 5.4
     - 40
     - 32
     - 0
     - 146
   * - shift at FF
     - 5.4
     - 40
     - 33
     - 0
     - 147
   * - shift at TT
     - 9.3
     - 0
     - 1
     - 0
     - 1
   * - shift at SS
     - 11.9
     - 0
     - 0
     - 0
     - 1
   * - every other mode and corner
     - 12.6 or more
     - 0
     - 0
     - 0
     - 0

All 147 endpoints under 12 ps took an HB1xp67 delay cell. The first detailed
route of the touched nets stopped after two minutes with DRT-1231 on
``u_lane[0]/u_datapath.raw6[18]`` at SE, a pin that no new cell is near;
eco/route.tcl destroyed that net's wires too and ran it again, as it is
written to, and the second attempt ended with 0 violations in 24.7 minutes
at 8 threads (35.7 GB peak), 293 nets touched. The ECO's own timing of its
database (build/eco/summary.txt):

.. code-block:: text

   mode   corner  hold before  hold after  setup before  setup after  under target
   gen4   FF              5.4        10.4         137.1        137.1             0
   gen4   TT             12.6        20.0          99.5         99.5             0
   gen4   SS             28.0        31.3          12.3         12.1             0
   gen3   FF              5.4        10.4         366.6        366.6             0
   gen3   TT             12.6        20.0         329.4        329.5             0
   gen3   SS             28.0        31.3         259.0        259.0             0
   shift  FF              5.4        10.4         730.7        730.7             0
   shift  TT              9.3        13.5         673.8        673.8             0
   shift  SS             11.9        13.7         563.6        563.6             0

Hold at FF rose from 5.4 to 10.4 ps in every mode (route-07: 5.3 to 10.7).

Sign-off of the hold ECO's database
-----------------------------------

``signoff run signoff/rangeley_eia_eco.toml`` (``make signoff-eco``) ran
from 01:52 to 02:22:

.. code-block:: text

   SIGNOFF PASS rangeley_eia_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

frozen found 0 changes in logic, pins, pin order, outline, clock tree and
placement against the rebuilt release database, with 147 cells added, none
removed, resized or moved, and 311 nets rerouted. The goals passed with
hold_slack_ns at 0.010365 ns against 0.01. record compared the run with the
figures in runs/signoff.csv (hold 0.010365 ns against 0.010953 recorded,
setup 0.012109 ns against 0.009865, each within its room of 0.0178).
Figures: setup +12.1 / +259.0 / +563.6 ps at SS in gen4 / gen3 / shift; hold
+10.4 / +20.0 / +31.3 ps in gen4 and gen3 at FF / TT / SS and +10.4 / +13.5
/ +13.7 ps in shift; slew 0 pins over (worst 314.7 ps against 320); IR drop
2.80% on VDD and 2.84% on VSS; power 160.9 mW; 98,700 placed cells; wire
length 517,290 um, 945,048 vias. This database is release 2.1 as route-08
rebuilt it; route-07's (release 2.1 of record) read hold +10.7 ps and setup
+7.5 ps in gen4.

Spares ECO
----------

``make -j3 spares`` ran from 02:22 to 03:40 on the hold ECO's database, with
the scripts that spares-01 ran (runs/spares-01.rst):

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - groups, ties, clocks, legalization (eco/spares.tcl)
     - 117 groups (74 on the lattice, 43 for the reach), 5,132 fill cells
       removed and 4,537 put back, largest move 8.3 um, 123 leaf nets
       joined: the same groups and moves as in spares-01
     - 02:22 to 02:29
   * - nets over the spares (scripts/spare_crossings.py)
     - 1,507 nets (spares-01: 1,500, on a database routed differently)
     - 02:29
   * - detailed routing of the tie, leaf and crossing nets
     - 4,553 violations after the first pass, then 265, 103, 5 and 0;
       25.1 min at 8 threads, 35.2 GB peak
     - 02:29 to 02:54
   * - hold timing of every mode and corner (9 sessions)
     - lowest hold 8.1 ps (shift at SS), 13 endpoints under 12 ps
     - 02:55 to 03:00
   * - hold pass (eco/hold.tcl, names spare_hold_N)
     - 13 HB1xp67, 469 fill cells freed within 6 um, largest move 3.1 um;
       the touched nets routed with 13 violations after the first pass, then
       0, 25.0 min, 35.8 GB peak
     - 03:01 to 03:32
   * - netlist, GDS, picture, slack after, power
     - see below
     - 03:32 to 03:40

The spares' own routing took one endpoint under the 10 ps margin:
``u_lane[0]/u_capture_read.u_done_sync.stage[0]`` at D, 8.1 ps in shift at
SS, and another to 9.9 ps in shift at FF (spares-01 read 10.1 ps at worst
at this point). The hold pass is there for such endpoints, and it mended
them with the rest. Slack by mode and corner (build/spares/summary.txt, the
ECO's own extraction; "before" is the database after the spares' routing):

.. code-block:: text

   mode   corner  hold before  hold after  setup before  setup after  under target
   gen4   FF             10.4        11.8         137.1        137.3             0
   gen4   TT             19.7        19.9          99.5         99.7             0
   gen4   SS             31.3        31.3          12.8         13.0             0
   gen3   FF             10.4        11.8         366.7        366.9             0
   gen3   TT             19.7        19.9         329.5        329.8             0
   gen3   SS             31.3        31.3         259.1        259.4             0
   shift  FF              9.9        11.8         730.5        730.5             0
   shift  TT             10.0        16.6         673.5        673.5             0
   shift  SS              8.1        23.2         563.1        563.1             0

The spares leak 0.619 uW at TT and 6.035 uW at SS, and their flops' clock
pins draw 122.5 uW at TT and 99.8 uW at SS (build/spares/power_*.txt, as in
spares-01).

Sign-off of the spares database
-------------------------------

``signoff run signoff/rangeley_eia_spares.toml`` (``make signoff-spares``)
ran from 03:40 to 04:10:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 318 s
           note: logic: frozen.except allows 234 changes
           note: clock_tree: frozen.except allows 234 changes
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rangeley_eia_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

frozen against the hold ECO's database: cells_added 1,300 (1,287 spares and
13 delay cells), cells_removed 0, cells_resized 0, cells_moved 0,
nets_rerouted 1,565; every change that logic and clock_tree counted was a
spare flop, which the configuration excepts. The goals passed with
hold_slack_ns at 0.011813 ns against 0.01. record compared the run with the
figures that spares-01 wrote (hold 0.011813 against 0.01164, setup 0.012999
against 0.007841, each within 0.0178).

.. list-table::
   :header-rows: 1

   * - Figure
     - spares-01 (on route-07)
     - route-08
   * - setup at SS, gen4 / gen3 / shift (ps)
     - +7.8 / +258.5 / +562.4
     - +13.0 / +259.4 / +563.1
   * - hold at FF, every mode (ps)
     - +11.6
     - +11.8
   * - hold at TT, gen4 and gen3 / shift (ps)
     - +19.7 / +16.1
     - +19.9 / +16.6
   * - hold at SS, gen4 and gen3 / shift (ps)
     - +31.2 / +22.3
     - +31.3 / +23.2
   * - signal slew at SS, worst (ps, limit 320)
     - 312.7
     - 314.8
   * - clock pin slew at TT (ps, limit 60)
     - 43.2
     - 42.9
   * - port registers about their mean, gen4 / shift at SS (ps)
     - 8.3 / 30.7
     - 8.2 / 31.3
   * - IR drop VDD / VSS, power
     - 2.80% / 2.84%, 161.2 mW
     - 2.80% / 2.84%, 161.2 mW
   * - placed cells, wire length, vias
     - 99,994, 518,428 um, 950,369
     - 100,000, 518,539 um, 950,687

Release run
-----------

``make release`` (``signoff run signoff/rangeley_eia_spares.toml
--release``) ran in the same clone from 04:10:32 to 04:43:13, beside the
project's checks, on the database, netlist and GDS that the spares ECO left.
A watcher started it once make's log showed the spares' sign-off verdict:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 366 s
           note: logic: frozen.except allows 234 changes
           note: clock_tree: frozen.except allows 234 changes
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rangeley_eia_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal those of the plain run above. It took 32.7 minutes, with a
peak of 14.9 GB, beside the views (runs/release-2.2.rst).

Project checks
--------------

``make signoff-checks``, the last step of ``make signoff``, ran on the
spares database with the SPEF of its sign-off run, from 04:10 to 04:47.
``make signoff`` then ended with exit status 0 after 6 hours 24 minutes (6:23:49).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan check (placed database)
     - passed
   * - make spares-check, make spares-check-bad
     - passed: 117 complete groups, every register within 18.9 um of a
       complete group on its clock in the open area and within 24.3 um in
       the channels, a second group within 33.0 um; the group list, places
       and figures equal spares-01's. With spare_g058 left out the check
       failed, as it must, with 282 registers out of reach
   * - make clock-check
     - passed: clk_dp insertion at SS 321.8 / 325.3 / 326.7 ps (gen4 /
       gen3 / shift, latest register), skew 61.4 / 55.4 / 54.4 ps at SS /
       TT / FF, PHY registers gen4 against gen3 3.4 ps at SS, SLVT 15.0%
       (14,989 of 100,000)
   * - make scan-sim on the spares netlist
     - passed, 16 of 16 chains, 1,113 shifts
   * - make xsim on the synthesized netlist and on the spares netlist
     - passed, 8 control outputs known from 4 starts each
   * - make views
     - every view written from the spares database; its timing reports read 13.0 ps of setup in gen4 at SS and 11.8 ps of hold at FF, as sign-off does (runs/views-excerpt-route-08.txt)
   * - make views-check
     - passed: 144 group checks within 3 ps, the largest difference 1.9 ps (shift at SS, phy_tx hold); gen4 phy_rx setup at SS reads 29.4 ps in the view and 28.2 ps flat

runs/route-08-excerpt.txt holds make's lines for each sign-off run, the ECOs'
summaries and the project checks, and runs/views-excerpt-route-08.txt the
views' timing report summaries.

What was not run
----------------

- The DRC deck ran on a sample of 80 of the die's 400 windows in each of the
  four sign-off runs; no further draws were made on route-08's GDS. The nine
  extra draws on spares-01's GDS (runs/spares-01.rst) read a layout with the
  same spare groups in the same places, whose routing differs.
- The metal-only trial (``make spares-trial``) was not run on route-08's
  database; it ran on spares-01's (runs/spares-01.rst).
- The Liberty views were read back in a wrapper only; no chip-level timing
  with them has run.
- Detailed routing does not repeat to the bit, so a rebuild gives figures a
  few ps apart from these (setup at SS in gen4 on the release database
  +7.8 ps in route-07 and +12.3 ps in route-08).
