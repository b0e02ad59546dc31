Sign-off of record: route-07, make signoff of release 2.1 from a clean checkout
==============================================================================

Run route-07 is ``make signoff`` in a clean clone of commit 432563f, with an
empty build folder, started at 12:00:47 on 2026-12-26 at 4 threads (8 for
detailed routing). In one make it rebuilt release 2.0's database, applied the
hold ECO of eco/, signed off both databases on their own configurations, and
ran the project's checks on the ECO's database. No stage was stopped,
repeated or run by hand. ``make release`` then ran in the same clone beside
the project's checks, once the ECO's sign-off had ended.

The first 30 minutes shared the machine with CI of the same commit
(``.ci/run`` in another clone, 24 minutes) and the first two of four DRC
draws on route-06's ECO GDS (``--only drc --seed 1`` to ``4``, all passed),
so the flow's early stages took longer than in route-06. A ``make release`` meant to start
after the ECO's sign-off was started at 14:21 by a watcher whose pattern
matched the wrong process. It ran beside the ECO, stopped with ``files.odb:
there is no file build/eco/eco.odb`` at 14:33 and wrote nothing but its own
folder, which the release run of record emptied and wrote again.

Release database
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis
     - 87,277 cells; netlist identical to route-06's
     - 12:00 to 12:05
   * - floorplan, power grid, scan, placement
     - place.def identical to route-06's
     - 12:05 to 12:21
   * - clock tree, repair, shift hold
     - as in route-06
     - 12:21 to 12:28
   * - global routing and repair, hold in shift on the global route
     - as in route-06 (7_1_groute.odb of the same size)
     - 12:28 to 12:57
   * - detailed routing
     - 0 violations, 38.3 minutes at 8 threads, 33.8 GB peak
     - 12:57 to 13:40
   * - flavour swap ECO of the flow, final database and GDS
     - one setup swap, as in route-06
     - 13:40 to 13:56
   * - ``signoff run signoff/rangeley_eia.toml``
     - SIGNOFF PASS, 29 passed; record compared against runs/signoff.csv
       and passed
     - 14:35 to 15:03

Every report that the flow writes up to detailed routing equals route-06's
byte for byte (37 files), and the 31 written after it differ: detailed
routing at 8 threads does not repeat to the bit, as between route-04, 05 and
06. Sign-off of the rebuilt release database, against route-06's:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-06 release database
     - route-07 release database
   * - setup at SS, gen4 / gen3 / shift (ps)
     - +11.5 / +258.9 / +562.5
     - +7.8 / +258.1 / +562.7
   * - hold at FF, every mode (ps)
     - +5.4
     - +5.3
   * - hold at TT, gen4 and gen3 / shift (ps)
     - +12.5 / +10.6
     - +12.4 / +10.4
   * - hold at SS, gen4 and gen3 / shift (ps)
     - +27.8 / +13.1
     - +27.8 / +12.8
   * - wire length, vias
     - 516,887 um, 943,800
     - 516,866 um, 943,897
   * - IR drop (worst rail), power
     - 2.84%, 160.8 mW
     - 2.84%, 160.8 mW

The worst setup path in gen4 at SS runs from
``u_access_response/access_address[4]`` to ``u_lane[3]/response_data[23]``,
7.8 ps; route-05 read 9.4 ps and route-06 11.5 ps on the same placement.

Hold ECO
--------

``make -j3 eco`` ran from 13:56 to 14:35 (38 minutes) on the flow's
extraction of final.odb. Its count, one session a mode and corner
(build/eco/count_*.txt):

.. list-table:: Hold endpoints of the route-07 release database
   :header-rows: 1

   * - Mode and corner
     - Worst (ps)
     - Under 10 ps: scan into SI
     - functional
     - port
     - Under 12 ps
   * - gen4 and gen3 at FF
     - 5.3
     - 38
     - 26
     - 0
     - 141
   * - shift at FF
     - 5.3
     - 38
     - 26
     - 0
     - 142
   * - shift at TT
     - 10.4
     - 0
     - 0
     - 0
     - 1
   * - every other mode and corner
     - 12.4 or more
     - 0
     - 0
     - 0
     - 0

The worst endpoint is again ``u_lane[2]/bank_write_data[36]`` at SI, behind
the hold buffer from ``u_datapath_registers/global_response_data[21]``. All
142 endpoints under 12 ps took an HB1xp67 delay cell; 1,531 fill cells made
way, with a largest move of 19.7 um. The detailed route of the touched nets
ran once, without DRT-1231, in 21.6 minutes at 8 threads (35.8 GB peak), and
ended with 0 violations. The ECO's own timing of its database
(build/eco/summary.txt):

.. code-block:: text

   mode   corner  hold before  hold after  setup before  setup after  under target
   gen4   FF              5.3        10.7         136.7        136.4             0
   gen4   TT             12.4        20.1          99.1         98.9             0
   gen4   SS             27.8        31.2           7.8          7.5             0
   gen3   FF              5.3        10.7         366.1        365.8             0
   gen3   TT             12.4        20.1         328.9        328.7             0
   gen3   SS             27.8        31.2         258.1        257.9             0
   shift  FF              5.3        10.7         730.1        730.1             0
   shift  TT             10.4        14.1         673.1        673.1             0
   shift  SS             12.8        14.9         562.7        562.6             0

Hold at FF rose from 5.3 to 10.7 ps in every mode, as in route-06. Setup in
gen4 at SS lost 0.3 ps to the ECO.

Sign-off of the ECO's database
------------------------------

``signoff run signoff/rangeley_eia_eco.toml`` (``make signoff-eco``) ran
from 15:03 to 15:28:

.. code-block:: text

   SIGNOFF PASS rangeley_eia_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

frozen found 0 changes in logic, pins, pin order, outline, clock tree and
placement against the rebuilt release database, with 142 cells added, none
removed, resized or moved, and 300 nets rerouted. The goals passed with
hold_slack_ns at 0.010697 ns against 0.01. record compared the run with the
figures in runs/signoff.csv (hold 0.010697 ns against 0.010953 recorded,
within its room of 0.0178). Figures: setup +7.5 / +257.9 / +562.6 ps at SS
in gen4 / gen3 / shift; hold +10.7 / +20.1 / +31.2 ps in gen4 and gen3 at
FF / TT / SS and +10.7 / +14.1 / +14.9 ps in shift; slew 0 pins over (worst
312.6 ps against 320); IR drop 2.84%; power 160.8 mW; 98,695 placed cells;
wire length 517,206 um, 944,854 vias.

Release run
-----------

``make release`` (``signoff run signoff/rangeley_eia_eco.toml --release``)
ran in the same clone from 15:28:04 to 15:53:48, beside the project's checks,
on the database, netlist and GDS that the ECO left:

.. code-block:: text

   SIGNOFF PASS rangeley_eia_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal those of the plain run above. Its peak memory was 15.5 GB.

Project checks
--------------

``make signoff-checks``, the last step of ``make signoff``, ran on the ECO's
database with the SPEF of its sign-off run, from 15:28 to 15:56. ``make
signoff`` then ended with exit status 0 after 3 hours 55 minutes.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan check (placed database)
     - passed
   * - make clock-check
     - passed: clk_dp insertion at SS 321.4 / 324.2 / 327.2 ps (gen4 /
       gen3 / shift, latest register), skew 61.5 / 55.5 / 54.6 ps at SS /
       TT / FF, PHY registers gen4 against gen3 2.8 ps at SS, SLVT 15.2%
   * - make scan-sim on eco.v
     - passed, 16 of 16 chains, 1,113 shifts
   * - make xsim on the synthesized netlist and on eco.v
     - passed, 8 control outputs known from 4 starts each
   * - make views
     - every view written from eco.odb. The 9 SDF sessions reproduced the
       derated flat block within 0.00 to 0.09 ps in gen4 and gen3 and 0.72
       to 0.94 ps in shift; the late views' output tables moved by -5.1 to
       -2.3 ps and the early views' by -765.8 to -24.8 ps
       (runs/views-excerpt-route-07.txt, runs/route-07-excerpt.txt)
   * - make views-check
     - passed: 144 group checks within 3 ps, the largest difference 1.8 ps
       (shift at SS, phy_tx hold); gen4 phy_rx setup at SS reads 28.4 ps in
       the view and 27.2 ps flat

What was not run
----------------

- The DRC deck ran on a sample of 80 of the die's 400 windows in each
  sign-off run. After route-07, ``signoff run signoff/rangeley_eia_eco.toml --only drc
  --seed N`` drew four more samples of 80 windows from the ECO's GDS (N = 1
  to 4, four runs at once, 784 to 805 s each, 15:58 to 16:12), and all four
  passed. The draws may overlap, so at most 400 windows were read; the deck
  has not run on the whole die at once.
- The Liberty views were read back in a wrapper only; no chip-level timing
  with them has run.
