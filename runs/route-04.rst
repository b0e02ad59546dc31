Closure run from route-02's placement: route-04
===============================================

Run route-04 takes the flow of commit 04c17e1 from route-02's placed
database to the final database, and is judged by a full ``signoff run
signoff/rangeley_eia.toml --record`` at that commit. It is not an unbroken
``make signoff`` from a clean checkout: the stages before the clock tree were
taken from route-02 (``make signoff`` of ef97f49), whose inputs did not
change up to placement, and the stages from the clock tree on were run with
``make`` in a working copy, restarting where a flow file had changed
(clock tree for commit 612a46d, global routing for 04c17e1). The flow runs at
a fixed thread count, but not to the bit: the shift hold stage, run twice
more on the same input, gave the same instances, masters, places and nets
each time, with three to six hold buffers in the bottom rows mirrored the
other way (optimize_mirroring). A clean run of this flow is expected to come
close to these figures, not to equal them; that run has not been made yet.

It brings together the changes of runs/clock-tree-03.rst (delay line to the
hclk test mux), runs/slew-01.rst (sign-off's upper-layer capacitance and a
setup margin on the global route) and runs/hold-02.rst (hold in shift on the
final global route).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis to placement
     - route-02's: 87,277 cells synthesized, frozen outline, 53.2% at
       floorplan
     - (route-02)
   * - clock tree, repair, shift hold
     - ten-stage hclk delay line, 4,729 hold buffers, then 261 in shift
       (route-02: 1,059); 21,333 um2
     - 8 min
   * - global routing and repair in gen4
     - two rounds with a 20 ps setup margin; the last route reads -9.5 ps
       of setup and +4.0 ps of hold, no slew or capacitance violation;
       21,442 um2
     - 14 min
   * - hold in shift on the global route
     - 3,080 hold buffers from 3,131 endpoints under 15 ps (worst
       -13.8 ps, access_write_data[20]); after the re-route +4.7 ps of
       hold in shift, and -4.1 ps of setup in gen4 on the flow's estimate;
       21,666 um2, 61%
     - 14 min
   * - detailed routing
     - 0 violations, 35.5 minutes at 8 threads, 33.8 GB peak
     - 36 min
   * - ECO (flavour swaps)
     - 1 swap (setup); no pin over the slew limit, and no hold endpoint
       under 2 ps at FF, TT or SS in gen4 or shift; the check read +12.7 ps
       of setup and +27.3 ps of hold in gen4 at SS
     - 13 min

Sign-off
--------

``signoff run signoff/rangeley_eia.toml --record`` at commit 04c17e1 on this
database (19:01 to 19:29) gave **SIGNOFF PASS: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record**. With ``--record`` the
record check writes runs/signoff.csv instead of comparing it, so the record
is renewed from this run and the next ``make signoff`` of this flow is
compared against it. signoff/pending is empty, since nothing is open. Its
lines, and those of the project's own checks, are in
runs/route-04-excerpt.txt.

The project's own checks on the same database: ``make clock-check`` on
sign-off's SPEF passed, ``make check-floorplan`` passed, ``make scan-sim`` on
final.v shifted all 16 chains, and ``make xsim`` passed on the synthesized and
the final netlists.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-02
     - route-04
   * - setup at SS, gen4 / gen3 / shift
     - +8.4 / +240.7 / +558.0 ps
     - +12.7 / +258.7 / +563.5 ps
   * - hold, gen4 and gen3, FF / TT / SS
     - +0.04 / +12.5 / +25.2 ps
     - +4.7 / +11.9 / +27.3 ps
   * - hold in shift, FF / TT / SS
     - -20.6 (10 ahb_hrdata outputs) and -1.9 / -9.2 / +6.6 ps
     - +4.7 / +10.1 / +12.7 ps
   * - output hold in shift, FF / TT / SS
     - -20.6 / -9.2 / (met) ps
     - +29.2 / +40.3 / +60.0 ps
   * - signal slew at SS
     - 2 pins over 320 ps, worst 326.4 ps
     - 0 pins over, worst 314.5 ps
   * - scan_clk mean at the registers in shift, SS
     - 260.7 ps (hclk registers about 118 ps ahead)
     - 265.0 ps (hclk registers at the mean)
   * - port registers about their mean in shift, SS
     - 127.0 ps
     - 29.0 ps
   * - clk_dp insertion at SS, gen4 / gen3 / shift
     - 320.8 / 323.6 / 323.4 ps
     - 321.7 / 325.0 / 326.4 ps
   * - clk_dp skew, SS / TT / FF
     - 61.2 / 54.8 / 53.6 ps
     - 61.6 / 55.6 / 54.7 ps
   * - gen4 against gen3 at the PHY registers, SS
     - 2.8 ps
     - 3.3 ps
   * - SLVT share
     - 15.5%
     - 15.2%
   * - clock pin slew at TT
     - 40.9 ps
     - 43.6 ps
   * - IR drop, VDD / VSS
     - 2.62% / 2.71% at 160.5 mW
     - 2.80% / 2.84% at 160.8 mW
   * - cells, placed / area / utilization
     - 95,910 / 13,945 um2 / 60.6%
     - 98,553 / 14,146 um2 / 61.2%
   * - wire, vias
     - 515,328 um, 931,058
     - 516,946 um, 943,883
   * - detailed routing
     - 53 min, 0 violations
     - 35.5 min, 0 violations

The worst setup path is still the register read from
``u_access_response/access_address`` to a lane's ``response_data``
(+12.7 ps at SS in gen4). The worst hold at FF, +4.7 ps, is a scan path
inside lane 0's capture write. The IR drop rose by 0.13 and 0.18 points with
the 3,080 hold buffers and stays under 3%.

Pictures: runs/route-04-map.png (by function, from final.def) and
runs/route-04.png (every routed layer).
