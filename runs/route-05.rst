Sign-off of record: route-05
============================

Run route-05 is ``make signoff`` in a clean clone of commit e406026, with an
empty build folder and no stage restarted or resumed. It ran from synthesis to
the final database, then ``signoff run signoff/rangeley_eia.toml`` and the
project's own checks (``make signoff-checks``), from 20:06 to 22:14 on
2026-12-25: 2 hours 8 minutes at 4 threads (8 for detailed routing). It gave
**SIGNOFF PASS** in gen4, gen3 and shift, and every project check passed. It is
the sign-off of record, and release 2.0 (runs/release-2.0.rst) is its layout.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis
     - 87,277 cells; netlist identical to route-02's and route-04's
       (same checksum)
     - 3 min
   * - floorplan, power grid, scan, placement
     - frozen outline; place.def identical to route-02's; design area
       20,358 um2, 57%
     - 7 min
   * - clock tree, repair, shift hold
     - ten-stage hclk delay line; 4,729 hold buffers in gen4, then 261 in
       shift
     - 5 min
   * - global routing and repair in gen4
     - reads -9.5 ps of setup and +4.0 ps of hold on the flow's estimate,
       as in route-04
     - 10 min
   * - hold in shift on the global route
     - the same reports as route-04's
     - 12 min
   * - detailed routing
     - 0 violations, 34.3 minutes at 8 threads, 33.8 GB peak
     - 39 min
   * - ECO (flavour swaps)
     - the same single setup swap as route-04
       (``u_lane[3]/_30629_`` to NAND2x1 SLVT); no hold endpoint under 2 ps
       in gen4 or shift at any corner
     - 11 min
   * - signoff run
     - SIGNOFF PASS, 29 passed
     - 23 min
   * - project checks and views
     - all passed; every view written
     - 18 min

The flow repeated route-04 closely but not to the bit, as runs/route-04.rst
expected. The 35 report files that the stages write up to detailed routing
equal route-04's byte for byte. The database files differ from 6_cts.odb on
in a binary comparison, the final netlists differ in the input nets of a few
hold buffers, and the reports from detailed routing on differ. Setup at SS in
gen4 came out 3.3 ps lower than in route-04, on the same path class, which a
new detailed route moves by that much.

Sign-off
--------

``signoff run signoff/rangeley_eia.toml`` (no ``--record``) gave **SIGNOFF
PASS rangeley_eia: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults**. The record check compared the run against runs/signoff.csv,
which then held route-04's figures, and passed on all 15 of them: setup slack
9.4 against 12.7 ps and hold slack 4.8 against 4.7 ps, both within the
check's 17.8 ps; every other figure equal or within 0.1%. signoff/pending is
empty. Afterwards ``signoff run signoff/rangeley_eia.toml --record`` on the
same database and commit (2026-12-25 23:53 to 2026-12-26 00:20) gave SIGNOFF PASS (28 passed,
record not applicable since it writes) with the same figures, and
runs/signoff.csv now holds route-05's figures.

The project's own checks on the same database, run by ``make signoff``:
``make check-floorplan`` passed, ``make clock-check`` on sign-off's SPEF
passed, ``make scan-sim`` on final.v shifted all 16 chains, and ``make xsim``
passed on the synthesized and the final netlists (8 control outputs known in
4 of 4 starts each). ``make views`` wrote every view. The tool's lines and
those of the checks are in runs/route-05-excerpt.txt, and the views' timing
summaries in runs/views-excerpt-route-05.txt.

Figures
-------

Sign-off at SS unless stated.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-04
     - route-05
   * - setup at SS, gen4 / gen3 / shift
     - +12.7 / +258.7 / +563.5 ps
     - +9.4 / +258.4 / +563.6 ps
   * - hold, gen4 and gen3, FF / TT / SS
     - +4.7 / +11.9 / +27.3 ps
     - +4.8 / +11.9 / +27.3 ps
   * - hold in shift, FF / TT / SS
     - +4.7 / +10.1 / +12.7 ps
     - +4.8 / +10.7 / +13.3 ps
   * - output hold in shift, FF / TT / SS
     - +29.2 / +40.3 / +60.0 ps
     - +28.9 / +39.8 / +59.5 ps
   * - output hold in gen4, FF
     - +43.1 ps
     - +42.9 ps
   * - signal slew at SS
     - 0 pins over, worst 314.5 ps
     - 0 pins over, worst 314.9 ps
   * - port registers about their mean, gen4 / shift, SS
     - 8.5 / 29.0 ps
     - 8.7 / 29.0 ps
   * - clk_dp insertion at SS, gen4 / gen3 / shift
     - 321.7 / 325.0 / 326.4 ps
     - 320.4 / 323.3 / 325.5 ps
   * - clk_dp skew, SS / TT / FF
     - 61.6 / 55.6 / 54.7 ps
     - 59.9 / 54.0 / 53.1 ps
   * - gen4 against gen3 at the PHY registers, SS
     - 3.3 ps
     - 2.9 ps
   * - SLVT share
     - 15.2%
     - 15.2% (14,989 of 98,553)
   * - clock pin slew at TT
     - 43.6 ps
     - 43.2 ps
   * - IR drop, VDD / VSS
     - 2.80% / 2.84% at 160.8 mW
     - 2.79% / 2.84% at 160.8 mW
   * - cells, placed / area / utilization
     - 98,553 / 14,146 um2 / 61.2%
     - 98,553 / 14,146 um2 / 61.2%
   * - wire, vias
     - 516,946 um, 943,883
     - 516,950 um, 944,214
   * - detailed routing
     - 35.5 min, 0 violations
     - 34.3 min, 0 violations

The worst setup path is the register read from
``u_access_response/access_address[4]`` to ``u_lane[3]/response_data[23]``
(+9.4 ps at SS in gen4), the same class as in route-04. The worst hold at FF,
+4.8 ps, is the scan path inside lane 0's capture write, as in route-04.

Pictures: runs/route-05-map.png (by function, from final.def) and
runs/route-05.png (every routed layer).
