route-12: release 3.0's first build, with the SRAM clock gates
================================================================

route-12 is the first build of release 3.0: the RTL of commit cd2ab3f (a
clock gate on each of the 36 macro clock pins), the gate sizes and
placement of commit 58dccef, and no change lists, so that the flavour swaps
and the hold ECO are timed on this routing rather than replayed from
release 2.3's. It ran stage by stage in a clone (build/ on its own folder),
at 4 threads and 8 for detailed routing, as the Makefile sets them. It was
not a clean ``make signoff``: its purpose was to judge the change at
placement and global routing, build the databases and give release 3.0 its
own change lists.

What was run
------------

.. code-block:: text

   make place                               synthesis ended 23:31:45, placement 00:04:57 (2026-12-28)
   make build/flow/6_cts.odb                00:05:48 to 00:18:52
   make clock-check ODB=build/flow/6_cts.odb CLOCK_CHECK_DIR=build/clock_cts
   make check-floorplan; make check-flow; signoff run signoff/rangeley_eia.toml --early build/flow/place.odb
   make build/flow/7_1_groute.odb           00:18:52 to 01:26:16
   make build/flow/7_route.odb              01:26:16 to 03:03:56
   make final                               03:03:56 to 03:23:34
   signoff run signoff/rangeley_eia.toml    from 03:23:43, beside the hold ECO's count sessions
   make build/eco/eco.odb                   from 03:23:34

The release database of release 2.3 was to be rebuilt beside it for the
power breakdown (runs/power-01.rst). That rebuild was stopped after its
global routing, since two detailed routes at 8 threads (34.1 GB at the peak
here) do not fit in the machine's 47 GB together.

Placement and clock tree
------------------------

The floorplan placed all 36 gates beside their pins, 1.26 to 2.35 um from
the pin (an ICGx8DC is 2.59 um wide), and placement kept them there. The
synthesized netlist has 87,588 cells against release 2.3's 87,277.
Placement ended at -0.3 ps of setup slack in the flow's estimate, at 58%
utilization (20,375 um2 of cells). The floorplan check, the flow check and
sign-off's early run (lock, placement, constrained, exceptions, sdc) passed.

After the tree, ``make clock-check`` on placement estimates:

.. list-table::
   :header-rows: 1

   * - Figure (SS, estimates)
     - gen4
     - gen3
     - shift
     - Target
   * - clk_dp insertion, latest sink (ps)
     - 329.8
     - 333.6
     - 333.9
     - under 350
   * - skew over all sinks, macro pins included (ps)
     - 62.9
     - 62.9
     - 62.9
     - 80
   * - macro clock pins, earliest to latest (ps)
     - 287.4 to 307.2
     - 291.2 to 311.0
     - 291.5 to 311.3
     - inside the registers' spread
   * - PHY registers, gen4 against gen3 (ps)
     - 3.8
     -
     -
     - 20

SLVT is 14.8% of the cells. Each gate's clock pin joined the leaf-feeding
net nearest to it, 0.6 to 38.9 um away; the long ones are the read gates on
hclk's few leaf-level nets, as the read buffers of release 2.3 were.

Routing
-------

Global routing had no overflow (19.6% of the resources used, 679,510 um of
wire), and after its repair the flow's setup slack in gen4 was +20.1 ps
over its own margin with no hold miss; the shift mode's hold pass added
3,355 hold buffers (3,080 in release 2.3's rebuild of the same stage).
Detailed routing took 98 minutes (four optimisation iterations, 25,269
violations after the first pass, 0 at the end, 34.1 GB at the peak). The
flavour swap ECO, timed on this routing, swapped 1 driver for slew and 15
cells for setup, and left setup at +8.5 ps in gen4 at SS and hold at
+2.1 ps at FF in the flow's timing, for the hold ECO to raise.

The picture runs/route-12-map.png is drawn from this release database's
final.def by flow/layout_map.py, with the 36 SRAM clock gates as cyan
squares in the channels between each lane's facing banks and at the
pattern tables' pin edges.

Sign-off of the release database
--------------------------------

``signoff run signoff/rangeley_eia.toml`` started at 03:23:43 on
route-12's final.odb, beside the hold ECO. By 04:57 these checks had
passed: lock, placement, size, structure, design, grid, crossings (13 of
13, so no enable of the new gates crosses a clock), equiv, lvs, parasitics,
electrical, slack (54 of 54), corners, macros, clocks (21 of 21, the clock
pin slew at TT among them), exceptions and sdc. The worst slacks it read,
in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - gen4
     - 8.5
     - 108.0
     - 143.2
     - 30.7
     - 16.2
     - 2.1
   * - gen3
     - 273.8
     - 339.6
     - 374.2
     - 30.7
     - 16.2
     - 2.1
   * - shift
     - 555.7
     - 670.7
     - 731.2
     - 18.8
     - 16.1
     - 2.1

Release 2.3's release database read +5.4 ps of hold at FF before its hold
ECO (route-11), and its revision database +8.2 ps of setup in gen4 at SS.
The figures here are the release database's, before the hold ECO; the
10 ps hold goal belongs to the ECO configurations.

The bench, coverage, mutants, gatesim, the power and IR checks (whose
activity is a simulation of the final netlist, still compiling at 04:20),
drc and the rest had not ended when this record was written (the
workload's netlist simulation for power had started at 04:40), so release
3.0 has no sign-off power figure yet.

Hold ECO
--------

``make build/eco/eco.odb`` counted, in nine sessions of one mode and corner
each, 852 endpoints under 15 ps of hold at FF in gen4 and gen3 and none at
TT and SS, and put in 55 HB1xp67 delay cells for the 55 endpoints under
12 ps in some mode and corner (release 2.3's hold ECO: 142 cells),
removing 409 fill cells around them, and routed their nets with every other
net held (03:23:34 to 03:56:29). Its slack after the ECO was not measured
before the session ended.

Not run
-------

The spares ECO, its hold pass, the revision ECO, ``make lists-record``,
the sign-offs of the hold ECO's, spares and revision configurations, the
project's checks on the revision database, the hand-off views and the LEF
comparison with release 2.3's. The spares ECO was waiting for the memory
that the sign-off run held.
