Read-back of the Liberty views: views-check-01
==============================================

The Liberty views of release 2.0 had never been timed as a cell. Run
views-check-01 is the first ``make views-check`` (flow/views.mk): each mode's
and corner's view is loaded as the only cell of a wrapper whose ports connect
straight to the block's, timed against the block's boundary constraints, and
compared with the flat block timed on sign-off's SPEF of that corner. It read
route-05's final.odb, the SPEF of route-05's sign-off run and the views that
``make views`` wrote in route-05 (flow/views.tcl of commit e406026), with
the check as committed beside this record:

.. code-block:: text

   make -j3 views-check VIEWS_DIR=<route-05 build>/views \
     VIEWS_SPEF_DIR=<route-05 build>/signoff/rangeley_eia/parasitics ODB=<route-05 build>/flow/final.odb

The run took about 5 minutes on 2026-12-26 (314 and 298 seconds in two runs
with the same results) with three sessions at a time and 4 threads each: 80 to
100 seconds for each flat session (1.7 GB peak) and 6 seconds for each view. It ended with ``VIEWS CHECK FAIL: 107 differences``.
Of the 144 group checks (3 modes, 3 corners, 8 groups, setup and hold), 107
differ by more than the tolerance, 4 agree, and 33 are unconstrained on both
sides (the scan ports in gen4 and gen3, which the SDC ties off and cuts, and
dp_resetn hold, which is a false path). Every difference makes the view
optimistic. build/views_check/summary.txt holds the full listing, and
runs/views-check-01-excerpt.txt a copy, with those of the bad views below.

How the check times both sides
------------------------------

The flat session is flow/views.tcl's own loading (SPEF, the mode's SDC, the
SPEF once more), so it times exactly what the timing reports of ``make
views`` time, and its gen4 and gen3 figures equal those of
runs/views-excerpt-route-05.txt. flow/views_check.tcl then takes the worst
setup and hold slack of each interface group from ``find_timing_paths``.

The view session writes the wrapper from the ports of the Liberty view, reads
the block's abstract and the corner's cell libraries, and reads the SDC that
``make views`` wrote for the mode (views/sdc/rangeley_eia_MODE.sdc). Only its
port and clock lines are kept: clocks, uncertainties, case analysis on the
test pins, port delays, driving cells, loads, derates and the exceptions
between ports and source clocks. In gen4 and gen3 the 9 lines that name
clk_dp (its definition and the crossing exceptions) are left out, and so is
current_design in every mode. The 5% derates stay, as the chip will apply them to
the block's cell as well.

The AHB-Lite port delays in gen4 and gen3, and every tester pin delay in
shift, count from a register's clock pin (at_mean_arrival), which the wrapper
does not have. The flat session therefore records that register's early and
late arrival of the rising clock edge at its corner, and the wrapper moves
each such delay onto the clock port by it, by the late arrival for ``-max``
and the early one for ``-min``. For inputs that is what OpenSTA does with a
reference pin. For outputs OpenSTA takes the other arrival (early for setup,
late for hold), but it credits the clock path that the reference register
shares with the launching register, which is all of it but the last stages,
so the same choice comes nearer. Moved by the other arrival, the outputs in
shift read 24 to 35 ps pessimistic at SS, about the reference register's
early to late spread of 41 ps.

Tolerance
---------

The tolerance is 3 ps. The wrapper sees the same clocks, budgets, drivers,
loads and derates as the flat block, so a faithful view should give the same
slack up to its numerical error: scalar checks and delay tables written to
five digits, with 4 fF falling between the table's points at 2.88 and 5.76 fF
on a nearly straight curve. That is well under 1 ps. The 3 ps leave room for
the last stages of the reference register's clock path, which the flat block
does not share with the launching register and the translation above treats
as shared. They stay below what the check must catch: a driver counted twice
moved slack by up to 10 ps at SS and 5 ps at FF, and the smallest interface
margin in the flat block is 16.4 ps (AHB-Lite input hold in shift at FF).

Results
-------

Worst slack in ps. The flat columns are the flat block, the view columns the
Liberty view in the wrapper, both on the same SPEF and constraints. Groups
without a constrained path on either side are left out.

gen4:

==========================  =====  =======  =======  =======  =======  =======  =======
Group                       Check  SS flat  SS view  TT flat  TT view  FF flat  FF view
==========================  =====  =======  =======  =======  =======  =======  =======
phy_rx inputs               setup  27.7     57.6     99.5     120.6    137.1    153.5
phy_rx inputs               hold   79.6     102.7    71.7     88.4     59.6     73.8
phy_tx outputs              setup  58.5     63.6     144.3    147.4    189.8    192.2
phy_tx outputs              hold   148.7    162.3    79.3     89.4     42.9     50.8
AHB-Lite inputs             setup  1901.5   1927.2   2016.6   2035.2   2078.7   2092.9
AHB-Lite inputs             hold   70.1     79.0     41.8     48.1     22.4     27.4
hresetn                     setup  2055.4   2073.9   2128.3   2141.4   2166.2   2176.4
hresetn                     hold   77.5     88.9     46.2     54.3     26.9     33.2
AHB-Lite outputs, trig_out  setup  1212.3   1215.7   1454.5   1467.3   1543.5   1555.6
AHB-Lite outputs, trig_out  hold   107.8    176.3    72.3     115.6    52.3     80.6
dp_resetn                   setup  1472.8   1615.6   1512.2   1622.7   1533.9   1628.3
==========================  =====  =======  =======  =======  =======  =======  =======

gen3:

==========================  =====  =======  =======  =======  =======  =======  =======
Group                       Check  SS flat  SS view  TT flat  TT view  FF flat  FF view
==========================  =====  =======  =======  =======  =======  =======  =======
phy_rx inputs               setup  258.4    288.2    329.3    350.4    366.6    383.0
phy_rx inputs               hold   76.7     100.1    69.6     86.6     58.0     72.2
phy_tx outputs              setup  283.3    288.6    370.1    373.3    416.0    418.3
phy_tx outputs              hold   151.6    164.8    81.4     91.1     44.5     52.3
AHB-Lite inputs             setup  1901.5   1927.2   2016.6   2035.2   2078.7   2092.9
AHB-Lite inputs             hold   70.1     79.0     41.8     48.1     22.4     27.4
hresetn                     setup  2055.4   2073.9   2128.3   2141.4   2166.2   2176.4
hresetn                     hold   77.5     88.9     46.2     54.3     26.9     33.2
AHB-Lite outputs, trig_out  setup  1212.3   1215.7   1454.5   1467.3   1543.5   1555.6
AHB-Lite outputs, trig_out  hold   107.8    176.3    72.3     115.6    52.3     80.6
dp_resetn                   setup  1472.8   1615.6   1512.2   1622.7   1533.9   1628.3
==========================  =====  =======  =======  =======  =======  =======  =======

shift:

==========================  =====  =======  =======  =======  =======  =======  =======
Group                       Check  SS flat  SS view  TT flat  TT view  FF flat  FF view
==========================  =====  =======  =======  =======  =======  =======  =======
phy_rx inputs               setup  7313.2   7343.0   7444.3   7465.4   7512.0   7528.5
phy_rx inputs               hold   169.2    193.1    111.5    128.8    74.1     88.5
phy_tx outputs              setup  7604.9   7610.8   7631.4   7635.0   7647.0   7649.5
phy_tx outputs              hold   59.5     71.6     39.8     48.8     28.9     36.0
AHB-Lite inputs             setup  7312.4   7344.4   7422.6   7445.8   7480.6   7498.9
AHB-Lite inputs             hold   40.9     59.5     26.9     40.4     16.4     27.0
hresetn                     setup  7466.3   7491.1   7534.3   7552.0   7568.2   7582.4
hresetn                     hold   48.3     69.5     31.3     46.5     20.9     32.8
AHB-Lite outputs, trig_out  setup  6822.0   6828.0   7074.5   7089.2   7170.7   7184.0
AHB-Lite outputs, trig_out  hold   117.6    188.6    73.3     118.0    47.5     76.6
scan_in                     setup  7437.2   7463.0   7526.9   7545.6   7575.8   7590.8
scan_in                     hold   63.5     84.7     34.8     49.9     17.1     29.4
scan_out                    setup  7531.3   7537.1   7581.3   7584.9   7610.0   7612.6
scan_out                    hold   106.0    122.7    76.7     87.6     53.8     60.0
dp_resetn                   setup  1472.8   1733.6   1512.2   1720.6   1533.9   1714.0
==========================  =====  =======  =======  =======  =======  =======  =======

Only phy_tx setup at FF (gen4, gen3 and shift, +2.3 to +2.5 ps) and scan_out
setup at FF (+2.6 ps) are within the tolerance.

Causes
------

We timed gen4 at SS once more with every derate set to 1.0 on both sides
(ad hoc scripts in the build folder, not kept). The differences then shrink
to the ones that do not come from the derates:

.. code-block:: text

   group     check   flat     view    view - flat
   phy_rx    setup    55.4     57.9    +2.5
   phy_rx    hold    103.3    103.1    -0.3
   phy_tx    setup    76.4     81.2    +4.9
   phy_tx    hold    164.8    179.2   +14.4
   ahb_in    setup  1931.5   1934.4    +2.9
   ahb_in    hold     87.7     85.8    -1.9
   ahb_out   setup  1253.7   1256.8    +3.2
   ahb_out   hold    113.9    186.0   +72.1
   dp_resetn setup  1477.0   1615.6  +138.6

.. list-table::
   :header-rows: 1

   * - Groups
     - View minus flat
     - Cause
   * - every input, setup and hold (phy_rx, AHB-Lite, hresetn, scan_in)
     - +10.3 to +31.9 ps setup, +5.1 to +23.9 ps hold
     - write_timing_model sets the SDC's derates aside while it measures
       (OpenSTA, MakeTimingModel::saveSdc), so the views' setup and hold
       values are nominal. The chip's derate scales delay arcs but not
       checks, so the 5% on the data path and on the clock tree inside the
       block is lost.
   * - phy_tx and scan_out setup
     - +2.3 to +5.9 ps
     - the views are written without driving cells, so every arc starts from
       an ideal edge at the port. The first clock buffer then switches faster
       than behind the driver's 20 ps slew, and the clock-to-output arc of
       phy_tx3_data[41] at SS is 347.9 ps against about 352.5 ps in the flat block
       (both without derates).
   * - AHB-Lite outputs setup
     - +3.3 to +14.7 ps
     - the same, and at TT and FF the worst path starts at a capture bank,
       whose extra 5% macro derate is lost as well
   * - every output, hold
     - +6.2 to +16.7 ps (phy_tx, scan_out), +28.3 to +71.0 ps (AHB-Lite)
     - an arc has one delay table, taken from the latest path. Output hold is
       therefore timed on the longest path from the clock instead of the
       shortest, most of all on ahb_hrdata, where register and SRAM read
       paths meet.
   * - dp_resetn setup
     - +94.3 to +260.8 ps
     - the SDC bounds dp_resetn with set_max_delay -ignore_clock_latency.
       The view turns it into a setup arc that already subtracts the clock
       latency inside the block, and the wrapper's bound then ignores only
       the latency outside it.

The view of the tightest interface, phy_rx setup in gen4 at SS, reads
57.6 ps where the flat block has 27.7 ps, and output hold on ahb_hrdata reads
176.3 ps where the block has 107.8 ps. Chip timing on these views would
overstate both. doc/integration.rst already names the netlist with the SPEF
of each corner for sign-off at the top, and now says how far the Liberty
views are off. The views were not changed in this run.

A bad view
----------

``make views-bad`` writes the gen4 view at FF with the input drivers kept
(VIEW_DRIVERS=keep in flow/views.tcl), beside copies of the abstract and the
written SDC in build/views_bad. The SS view was made the same way (``make
build/views_bad/lib/rangeley_eia_gen4_SS.lib VIEWS_DIR=build/views_bad
VIEW_CORNERS=SS VIEW_DRIVERS=keep``). Each then went through the check:

.. code-block:: text

   make views-bad
   make views-check VIEWS_DIR=build/views_bad VIEWS_CHECK_DIR=build/views_check_bad \
     LIBERTY_MODES=gen4 VIEW_CORNERS=FF

Both runs ended with ``VIEWS CHECK FAIL`` and make's exit status 2 (10
differences at FF, 11 at SS). The driver counted twice moves the clock
port's arrival inside the view, so the output rows move against the good
view's:

.. code-block:: text

   case     group    check   flat    good view   view with drivers
   gen4_SS  phy_tx   setup    58.5     63.6        53.4
   gen4_SS  phy_tx   hold    148.7    162.3       171.6
   gen4_SS  ahb_out  setup   1212.3   1215.7      1206.5
   gen4_SS  ahb_out  hold    107.8    176.3       184.6
   gen4_FF  phy_tx   setup   189.8    192.2       187.4
   gen4_FF  phy_tx   hold     42.9     50.8        55.2

The shift is about 10 ps at SS and 5 ps at FF, not the 25 ps that sign-off's
notes on this kit give, since the BUFx4 driving cell adds only 5.6 ps at the
clock pin here (its load is 2.5 fF). phy_tx setup at FF, which the good view
passes at +2.3 ps, reads -2.5 ps with the drivers and stays inside the
tolerance, so this bad view fails only on rows that the good views fail too.
To see a passing row fail, the gen4 SS view was copied in place of the gen4
FF view (build/views_wrong) and checked the same way (LIBERTY_MODES=gen4
VIEW_CORNERS=FF): phy_tx setup at FF then reads 66.6 ps against
189.8 ps, and the run fails with 11 differences.

What was not checked
--------------------

- The views' own clock-tree arcs (min and max_clock_tree_path) and pin
  capacitances were not compared with the flat block. They enter only through
  the driver's delay at each port.
- The translation of the output delays assumes that the reference register
  shares its whole clock path with the launching register. What the last
  stages add was not measured on its own.
- Pulse width, slew, capacitance and clock gating checks at the ports were
  not compared. No view has an arc from an input to an output, and none was
  looked for in the flat block.
- The runs without derates were made in gen4 at SS only.
- Only the route-05 views were read. The check was not run inside ``make
  signoff``. It was added to ``signoff-checks`` after ``views`` and will run
  there next time.
- The wrapper is a cell with its ports tied straight to the pins, without
  the chip's wires or drivers, so what the chip adds was not modelled.
