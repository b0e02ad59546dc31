Rangeley-EIA integration notes
==============================

``rangeley_eia`` is a flat ASAP7 hard block that sits between the SerDes row
and the fabric. Its long south edge faces the SerDes row and carries the four
lanes' PHY ports, and its north edge faces the fabric and carries AHB-Lite,
the resets, trig_out and scan. It runs from three clocks of the chip (clk_g4,
clk_g3 and hclk) and a scan clock, and it has one supply pair, VDD and VSS,
taken from the chip grid on M9.

These notes are for the engineer who places the block in the chip. Function,
ports and registers are in :doc:`specification` and :doc:`interface`. Every
measured figure below names the run that made it. The layout that goes to the
chip is release 2.3, metal revision 1: the revision database of run
route-11 (runs/route-11.rst, runs/release-2.3.rst). It is release 2.2, the
spares database of the same run, with a REVISION register made from two
spare groups on M1 to M4 and V1 to V3 alone (see `Metal revisions`_).
Release 2.2 is release 2.1 (the hold ECO's database) with 117 groups of
spare cells added in fill and a second hold pass (see `Spare cells and
metal-only changes`_). Every release keeps release 2.0's outline, LEF,
pins and pin order and the place of every earlier cell, so a chip floorplan
made for release 2.0 takes it unchanged. Run route-11 is one ``make
signoff`` of commit 962628f in a clean checkout, which rebuilt release
2.0's database, applied the hold ECO, the spares ECO and the revision ECO,
and signed off all four (see `Sign-off`_).

Release 2.2 was first made in run route-08, whose base layers cannot be
made again from the repository, because the flow's cell mirroring did not
repeat from run to run; no metal revision can be made against them. The
flow now repeats, run route-09 rebuilt release 2.2 with it
(runs/route-09.rst), and runs route-10 and route-11 rebuilt the same base
layers from route-09's committed lists (the base-layer check passed
against the record); their databases are the same files. A chip that is to
take metal revisions of this block takes release 2.3 (or release 2.2 as
route-11 built it), not route-08's GDS. Its routing differs from route-09's,
since the hold ECOs now route their own nets with every other net held.
These databases equal route-08's up to global placement, so the outline,
pins, pin order and power grid are the same.

Release 3.0 is a new set of base layers with the same function, outline,
pins, pin order and macro places as release 2.3. Each of the 36 macro clock
pins gets its own clock gate, placed beside the pin, and REVISION reads 2.
It also mends the codeword aligner at a hunt restart: the first whole
codeword after a write of ALIGN, a rate change or dp_resetn is now checked
and counted, and no capture word mixes bits of two hunts (the
specification, "Codeword alignment"). Nothing changes at the ports outside
those restarts. Run route-13 signed off its four databases
(runs/route-13.rst). Sign-off's power on the gen4 workload at TT is
91.5 mW against release 2.3's 161.2 mW, and static IR drop 1.85% on VDD
and 1.98% on VSS. For the chip, the power figures and the drop map change,
the timing views must be written again from release 3.0's database (the
macro clocks arrive through the gates, and every path inside the block is
routed anew), and the hand-off LEF is to be identical to release 2.3's,
which a cmp of the two files must still show. Release 3.0 passed ``make
release`` (runs/release-3.0.rst), but that cmp has not been made, so the
figures below are release 2.3's.

Hand-off views
--------------

``make views`` writes every view from the revision's database
(build/revision/eco.odb, metal revision 1 on the spares database, see
`Spare cells and metal-only changes`_) into build/views, with the
parasitics of its sign-off run. For release 2.2 the same targets take
``ODB=build/spares/eco.odb GDS=build/spares/eco.gds
VIEWS_SPEF_DIR=build/signoff/rangeley_eia_spares/parasitics``; route-10
and route-11 wrote only the revision's views, and after route-11 the LEF of
the spares database, which is byte for byte the revision's.
Each Liberty view and each timing report is written in an OpenROAD session of
its own, with one corner loaded, on sign-off's own SPEF of that corner.

.. list-table::
   :header-rows: 1

   * - View
     - File in build/views
     - Written by
   * - layout
     - rangeley_eia.gds
     - the flow's GDS stream of the ECO's eco.def
   * - abstract
     - rangeley_eia.lef
     - write_abstract_lef
   * - netlist
     - rangeley_eia.v
     - write_verilog, without taps, fillers and decaps
   * - parasitics
     - spef/rangeley_eia_SS.spef, \_TT, \_FF
     - copies of sign-off's extraction of the same database
   * - timing models, late (setup)
     - lib/rangeley_eia_MODE_CORNER.lib, 3 modes by SS, TT, FF
     - write_timing_model on the SDF of the flat block with the derates in
       it, then scripts/liberty_views.py
   * - timing models, early (hold)
     - lib/rangeley_eia_MODE_CORNER_min.lib, library rangeley_eia_MODE_CORNER_min
     - the same session, scripts/liberty_views.py
   * - constraints
     - sdc/gen4.sdc, gen3.sdc, shift.sdc, common.tcl
     - copies of constraints/
   * - constraints as timed
     - sdc/rangeley_eia_MODE.sdc
     - write_sdc, with every port delay's reference pin resolved at SS
   * - pin order
     - rangeley_eia_pins.csv
     - scripts/pin_order.py
   * - timing reports
     - reports/MODE_setup_SS.txt, MODE_hold_SS.txt, MODE_hold_FF.txt
     - report_checks, worst five paths of each group with the clock paths,
       and the worst slack at each interface

Each mode and corner has two timing models of the same cell, rangeley_eia:
the late one for setup and the early one (_min) for hold. Read both into the
chip's corner, ``read_liberty -max`` the late and ``read_liberty -min`` the
early one. They are written as follows (flow/views.tcl):

- **Derates inside.** write_timing_model sets the SDC's derates aside while
  it measures. The block's delays are therefore written as an SDF from the
  flat block with its drivers, and scripts/sdf_derate.py multiplies every
  min field by the early derate (0.95, 0.90 for the macros) and every max
  field by the late one (1.05, 1.10). The session stops unless the flat
  block timed on that SDF without derates gives every interface's worst
  slack within 1 ps of the derated flat block. The models therefore carry
  the block's derates: **set the block instance's cell derate to 1.0 at the
  chip** (``set_timing_derate -cell_delay -early 1.0`` and ``-late 1.0`` on
  the instance), or the block is derated twice.
- **No drivers.** The models are written from copies of the mode SDCs
  without set_driving_cell, because write_timing_model counts an input's
  driving cell into every arc from that port, the clock ports included. Each
  input port instead gets the slew that its driving cell gives it in the
  flat block, as an input transition, and the SDF entries of the input
  ports' wires, which hold the drivers' delays, are left out. The chip's own
  drivers are then timed once, at the top.
- **Outputs anchored.** A model's output arc has one delay table, from the
  latest path, and its values came out 4 to 5 ps above the latest arrival at
  the same load. scripts/liberty_views.py moves each output table so that at
  the constraints' 4 fF it gives the port's latest arrival in the late model
  and its earliest arrival in the early one, as the same session times them.
  On ahb_hrdata the early model's tables lie up to 747 ps below the
  write_timing_model tables (gen4 at SS, route-07), which one table could
  not hold.
- **dp_resetn.** The SDC bounds dp_resetn with ``set_max_delay
  -ignore_clock_latency``, and the model's setup arc subtracts the clock
  latency inside the block, which the same bound at the chip would then
  credit. Its setup constraints are written as the greatest data delay plus
  setup time to each capture clock's endpoints, without the latency.

The models' checks and clock-tree paths are scalar values, and their output
delays are tables over load. For sign-off at the top, use the netlist with the
SPEF of each corner.

``make views-check`` reads the timing models back. It times each mode's and
corner's pair of models as the only cell of a wrapper, against the block's
clocks, port budgets, drivers, loads and derates, with the cell's derate at
1.0 as above, and compares the worst setup and hold slack of each interface
with the flat block on the same SPEF, within 3 ps. On route-07's ECO
database all 111 constrained group checks agreed within 1.8 ps
(runs/route-07.rst), and within 1.9 ps on route-06's
(runs/views-check-02.rst); the views of release 2.0 and of route-06 as
first written had failed it with 107 differences, every one optimistic
(runs/views-check-01.rst). A view written with the drivers kept fails it at
SS (3.2 to 6.0 ps) but not at FF, where the drivers add under 3 ps.

The constraint copies source /opt/signoff/sdc.tcl for ``at_mean_arrival``,
which places the AHB-Lite and scan port delays at the mean clock arrival of
the block's own registers, so they read only where sign-off is installed. The
written SDCs stand alone, with that reference register named.

Outline and pins
----------------

.. figure:: ../runs/route-05-map.png
   :width: 100%

   The routed block of route-05, drawn from final.def by flow/layout_map.py
   (make build/flow/reports/final_map.png). Cells are coloured by instance
   name, the macros are outlined, the pins are marked by group, and the clk_dp
   and hclk trunks are drawn from their pins to the fourth level of buffers.
   No signal metal is drawn.

The die is a rectangle with its origin at (0, 0). The core sits 2.16 um
inside it on every side. Signals are routed on M2 to M7, and the block's own
supply mesh takes M8 and M9. The abstract obstructs M1 to M9 from x = 2.16 to
239.76 um over the full height, so the chip routes no signal over the block.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 241.92 x 153.36 um (37,101 um2)
   * - core
     - 237.60 x 149.04 um
   * - signal pins
     - M5, 0.024 um wide, reaching 0.288 um in from the edge
   * - supply pins
     - VDD and VSS, M9 straps from y = 2.15 um to 151.21 um (VDD) and
       151.51 um (VSS) (see `Power`_)
   * - placed cells
     - 98,553, utilization 61.2% of the core (route-05)

South edge
~~~~~~~~~~

The south edge holds 458 pins in SerDes order. Lane 0 is at the west. Each
lane has its receive group and then its transmit group, each running from
data[0] at the west to data[55] and then valid, so a lane occupies about
57.5 um of edge, in line with its slice of the die. clk_g4 and clk_g3 sit
together between lanes 1 and 2, each with the first buffer of its feed beside
it, and run 67 um north to the clock mux at the centre of the die. The pitch
is 0.48 or 0.528 um, alternately.

.. list-table::
   :header-rows: 1

   * - Positions
     - Pins
     - x (um)
   * - 1 to 57
     - phy_rx0_data[0] to [55], phy_rx0_valid
     - 3.180 to 31.596
   * - 58 to 114
     - phy_tx0_data[0] to [55], phy_tx0_valid
     - 32.124 to 60.540
   * - 115 to 171
     - phy_rx1
     - 62.556 to 91.020
   * - 172 to 228
     - phy_tx1
     - 91.500 to 119.964
   * - 229, 230
     - clk_g4, clk_g3
     - 120.492, 121.452
   * - 231 to 287
     - phy_rx2
     - 121.980 to 150.396
   * - 288 to 344
     - phy_tx2
     - 150.924 to 179.340
   * - 345 to 401
     - phy_rx3
     - 181.356 to 209.820
   * - 402 to 458
     - phy_tx3
     - 210.300 to 238.764

The SerDes row should present each lane's groups in the same west to east
order, so that every PHY wire runs straight across the channel. The port
budgets leave no room for a channel in which a lane's wires cross.

North edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - x (um)
     - Pins
   * - 3.180 to 89.292
     - scan_in[0], scan_out[0] to scan_in[7], scan_out[7], in pairs
   * - 90.252 to 121.932
     - hresetn, ahb_hsel, ahb_hready, ahb_htrans, ahb_hwrite, ahb_hsize,
       ahb_hburst, ahb_hprot, ahb_haddr, ahb_hwdata, hclk, ahb_hreadyout,
       ahb_hresp
   * - 122.412 to 139.692
     - ahb_hrdata, trig_out, dp_resetn, scan_clk, scan_mode, scan_en
   * - 140.652 to 238.764
     - scan_in[8], scan_out[8] to scan_in[15], scan_out[15], in pairs

No pin is on the west or east edge. rangeley_eia_pins.csv gives every pin's
edge, position along it, interface (lane and direction for the PHY pins),
layer and centre.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Period
     - Edge
     - Pin capacitance (fF, gen4 SS model)
     - Clocks
   * - clk_g4
     - 888.889 ps (1,125 MHz)
     - south, x 120.492
     - 2.50
     - the Gen 4 branch of the clock mux
   * - clk_g3
     - 1,600 ps (625 MHz)
     - south, x 121.452
     - 2.82
     - the Gen 3 branch of the clock mux
   * - hclk
     - 4 ns (250 MHz)
     - north, x 120.972
     - 2.90
     - AHB-Lite, the hclk registers and the capture read ports
   * - scan_clk
     - 10 ns (100 MHz)
     - north, x 138.732
     - 3.51
     - every scan flop, in shift mode only

clk_g4 and clk_g3 must both run whenever the block is powered, since the
glitch-free clock mux (``u_clock_mux``) hands clk_dp from one to the other by
handshake. The mux stops clk_dp for up to about 10 ns during a rate change.
clk_g4, clk_g3 and hclk are asynchronous to each other, and the block takes
every crossing through its own synchronizers.

Insertion at the PHY port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The PHY port registers are the 456 registers that take a phy_rx pin or drive a
phy_tx pin (452 in the clock check, which leaves out the four receive valid
inputs). Their clock comes from the clk_g4 or clk_g3 pin through the clock
mux and the clk_dp tree. The mean is sign-off's measure, midway between the
early and the late arrival, and the spread is the largest distance of one
register from that mean. The late arrival is the mean of the late arrivals
that ``make clock-check`` reads on the same SPEF.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Mean (ps)
     - Spread (ps)
     - Late, clock check (ps)
     - Run
   * - gen4
     - SS
     - 259.8
     - 8.7
     - 275.9
     - route-05
   * - gen4
     - TT
     - 205.4
     - 7.8
     - 217.3
     - route-05
   * - gen4
     - FF
     - 177.8
     - 7.6
     - 187.3
     - route-05
   * - gen3
     - SS
     - 262.7
     - 8.7
     - 278.8
     - route-05
   * - gen3
     - TT
     - 207.4
     - 7.8
     - 219.3
     - route-05
   * - gen3
     - FF
     - 179.4
     - 7.6
     - 189.0
     - route-05

The port budgets assume that the PHY clocks its port registers 150 ps after
the edge at our clk_g4 or clk_g3 pin, in both generations. That is the one PHY
clock trim. It serves both rates because the two functional branches of the
mux are the same cells placed mirrored, so gen4 and gen3 reach the port
registers within 2.9 ps of each other at SS (1.6 ps at FF) against the 20 ps
that the specification allows. The PHY must not retune its clock when the
rate changes.

hclk and scan_clk
~~~~~~~~~~~~~~~~~

The AHB-Lite port delays count from the mean arrival of hclk at the block's
AHB-Lite port registers, so the fabric should see its hclk at that delay
after the edge at our hclk pin. In shift mode the tester pins count from the
mean arrival of scan_clk at the port registers in the same way.

In shift, scan_clk reaches the hclk test mux through a delay line of ten
buffers, so that the hclk registers take it near the clk_dp registers' mean
arrival. Every port register in shift then sits within 29.0 ps of the
scan_clk mean at SS (route-05). The delay line is not in the path of hclk in
gen4 and gen3.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Run
   * - hclk, mean at 167 port registers
     - gen4, gen3
     - 132.7
     - 101.6
     - 85.9
     - route-05
   * - scan_clk, mean at 654 port registers
     - shift
     - 265.2
     - 208.8
     - 180.0
     - route-05

Port budgets
------------

Every input is timed with a BUFx4_ASAP7_75t_R driving it and every output
with 4 fF of load, which stands for about 20 um of wire and one gate. The
budgets of the PHY ports count from our clock pin edge, and the delay of the
clock mux and tree is charged to the block.

.. list-table::
   :header-rows: 1

   * - Interface
     - Constraint
     - What it assumes
   * - phy_rx, gen4
     - input delay 728 ps max, 150 ps min, against the clk_g4 pin
     - the PHY launches on its register clock, 150 ps after our pin's edge,
       its data is valid at our pin 578 ps (65% of the period) after that,
       and it may change as early as the launch itself
   * - phy_tx, gen4
     - output delay 428 ps max, -150 ps min, against the clk_g4 pin
     - the PHY samples on its register clock, 150 ps after our pin's next
       edge, needs the data at our pin 578 ps before that and held until it
   * - phy_rx, gen3
     - input delay 1,190 ps max, 150 ps min, against the clk_g3 pin
     - as in gen4, with 1,040 ps (65% of 1,600 ps)
   * - phy_tx, gen3
     - output delay 890 ps max, -150 ps min, against the clk_g3 pin
     - as in gen4, with 1,040 ps
   * - AHB-Lite inputs, hresetn
     - input delay 1.6 ns max, 0 min, against hclk
     - the fabric's registers see hclk at the block's mean (table above),
       and its path from its register to our pin takes at most 1.6 ns
   * - AHB-Lite outputs, trig_out
     - output delay 1.8 ns max, 0 min, against hclk
     - the same reference, and the fabric's path from the pin to its
       register takes at most 1.8 ns
   * - dp_resetn
     - 1.6 ns max delay to its synchronizers, no hold check
     - asserted at any time, released by the fabric's reset logic
   * - scan ports and, in shift, every port that switches
     - 2 ns input and output delay against scan_clk
     - tester channels at 100 MHz

The worst slack at each interface, from the timing reports of ``make views``,
is given below for setup at SS and hold at FF. The reports also give hold at
SS and every figure of the shift mode.

.. list-table::
   :header-rows: 1

   * - Interface
     - gen4 setup SS
     - gen4 hold FF
     - gen3 setup SS
     - gen3 hold FF
     - Run
   * - phy_rx inputs
     - 28.2
     - 57.9
     - 259.4
     - 56.1
     - route-08
   * - phy_tx outputs
     - 58.7
     - 43.9
     - 283.1
     - 45.8
     - route-08
   * - AHB-Lite inputs
     - 1,900.2
     - 22.9
     - 1,900.2
     - 22.9
     - route-08
   * - AHB-Lite outputs, trig_out
     - 1,214.2
     - 51.4
     - 1,214.2
     - 51.4
     - route-08

All figures are in ps. Paths from the capture banks to ahb_hrdata rest on the
SRAMs' typical view (see `SRAM views`_).

Resets
------

Both resets are active low and may be asserted at any time. Each is
synchronized inside the block, in every clock that it clears, and used
synchronously, since the scan flops have no reset pin. A reset therefore acts
only while the clocks run, and its minimum length counts their cycles.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Release
     - What it does alone
   * - hresetn
     - 16 ns (4 hclk cycles)
     - timed as an AHB-Lite input against hclk
     - clears the AHB-Lite slave, the hclk registers and the hclk side of the
       handshakes. The lanes keep running on their configuration, and
       injection, capture and the trigger go on. A transfer in the first cycle
       after release is held with HREADYOUT low until the slave is out of
       reset.
   * - dp_resetn
     - 32 ns (8 hclk cycles)
     - asynchronous, 1.6 ns to its synchronizers
     - clears the whole clk_dp domain and returns the rate to Gen 4, switching
       the clock mux if Gen 3 was selected. Every phy_tx valid is low from the
       fourth clk_dp edge after assertion, and the receive ports are ignored.
       AHB-Lite accesses that need the datapath get ERROR, and STATUS
       config_lost is set. The pattern tables and capture SRAMs keep their
       contents.

The minimum lengths cover the slower datapath clock, the mux switch and every
synchronizer and handshake that the reset must clear. The two may be released
in either order. The outcome of each case, including an access in the first
cycle after a release, is given in :doc:`specification`.

Scan
----

Scan uses the mux-D flop SDFH in 16 chains, stitched by placement. Each chain
runs between its scan_in and scan_out pins on the north edge, and the pins are
taken west to east in the order of the chains' centres.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock domain
     - Length (flops)
     - Polarity
     - Run
   * - 0 to 6, 8 to 14
     - clk_dp
     - 1,013
     - inverting
     - route-05
   * - 7
     - hclk
     - 233
     - inverting
     - route-05
   * - 15
     - clk_dp
     - 1,008
     - non-inverting
     - route-05

SDFH has only QN, so a chain inverts once at every flop, and its polarity
follows its length. A full load takes 1,013 scan_clk cycles, about 10.1 us at
100 MHz.

.. list-table::
   :header-rows: 1

   * - Pin
     - Functional mode
     - Shift
   * - scan_mode
     - tied 0
     - 1, static. Both clock muxes then take scan_clk, so clk_dp and hclk
       come from it, and the functional branches are held off.
   * - scan_en
     - tied 0
     - 1. Every flop takes its scan input, and every clock gate is held open.
   * - scan_clk
     - held low
     - the shift clock, up to 100 MHz
   * - scan_in[15:0]
     - tied 0
     - chain inputs, 2 ns input delay against scan_clk
   * - scan_out[15:0]
     - not read
     - chain outputs, 2 ns output delay against scan_clk

scan_mode goes straight to the enables of the clock mux's gates. To enter
shift, hold scan_clk low, set scan_mode to 1 and wait at least one clk_g3
cycle (1.6 ns), so that both functional gates have closed while clk_g4 and
clk_g3 keep running. Then raise scan_en and run scan_clk. The flops of the
clock mux stay off the chains, but the rate register is on one, so after
shift clk_dp returns at whichever rate was shifted in. Assert dp_resetn
before functional use. Only the shift mode is timed at sign-off. Capture with
scan_en low and scan_mode high is not a signed-off mode.

Power
-----

The block has one supply pair. Its grid has followpin rails on M1 and M2,
M5 straps across the macros' M4 supply stripes, M6 and M7 straps, and a mesh
on M8 and M9. The M9 straps are the supply pins, where the chip grid connects
through its bumps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch of each rail (um)
     - Direction
   * - M9 (supply pins)
     - 1.6
     - 10.8, VSS centred at x = 4.86 + 10.8 n, VDD 5.4 um east of each
     - vertical
   * - M8
     - 1.7
     - 5.4
     - horizontal
   * - M7
     - 0.544
     - 5.4
     - vertical
   * - M6
     - 0.288
     - 5.4
     - horizontal
   * - M5
     - 0.12
     - 5.4, and 2.16 over the macros (0.216 um wide)
     - vertical

Sign-off feeds the drop analysis at points that stand for the chip's bumps:
16 um bumps on a 50 um pitch for each rail, the VSS array from the die origin
and the VDD array 25 um off it, each point on an M9 strap of its rail. That
gives 24 VDD and 28 VSS points, listed under [power] in
signoff/rangeley_eia.toml. A different bump plan in the chip changes the drop,
and the list must be rewritten to match it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - total power, gen4 workload, TT
     - 160.8 mW (estimate)
     - route-05
   * - leakage
     - 2.9 mW at TT
     - route-05
   * - power per fakeregfile_128x64 in the workload
     - 3.83 mW (estimate)
     - route-05
   * - power per fakeram_256x64 in the workload
     - 3.15 mW (estimate)
     - route-05
   * - static drop, VDD
     - 2.79% (19.5 mV at a clk_dp buffer in the channel between lane 3's
       capture banks, at 203.8 um by 102.3 um) (estimate)
     - route-05
   * - static drop, VSS
     - 2.84% (19.8 mV at the same buffer) (estimate)
     - route-05

The specification takes 1.5 mW per fakeram_256x64 and 1.2 mW per
fakeregfile_128x64. Sign-off's power check reads those figures with the
macros' typical Liberty and reported the per-macro powers above for the
workload, about three times as much, 73.9 mW for all 20. With the stated
figures added, the 20 macros take 99.1 mW of the block's 160.8 mW. The drop
figures rest on them. The limit is 3% per rail for the block alone, and the
chip grid's own drop comes on top of it.

SRAM views
----------

Both SRAMs (4 fakeram_256x64 pattern tables, 16 fakeregfile_128x64 capture
banks) have a typical Liberty view only. The block times them at every corner
from that view with a derate of 10% early and late, twice that of the cells.
Every figure that rests on them is therefore an estimate: the paths into and
out of the macros in every timing view and report, the macros' power, and the
IR drop. The functional models of both macros are the project's own
(macros/), since the kit's model of fakeregfile_128x64 has the wrong ports.
The macros' clock pins face the clock trunk, and their write clocks hang on
leaves of the register tree.

Hold margin and the ECO
-----------------------

The block keeps at least 10 ps of hold slack in every mode and corner on
sign-off's extraction, on top of the 8 ps hold uncertainty (specification,
"Hold margin"). That covers the 4 to 6 ps by which flat timing of a chip on
this kit has read hold inside a block worse than the block alone, so the chip
need not check hold inside the block again. It still times every path across
the block's pins.

The margin comes from a hold ECO on the routed release database (eco/, run
by ``make eco`` and by ``make signoff`` after the main flow). The ECO times
the database in each mode and corner, adds one HB1xp67 delay cell on the
input pin of every endpoint under 12 ps, places the cells where nearby fill
makes way, with every other cell locked, and routes only the nets that it
touched. Its own sign-off configuration, signoff/rangeley_eia_eco.toml,
checks that logic, pins, pin order, outline, clock tree and placement are as
in the release database, and holds hold_slack_ns to at least 10 ps. In
route-07 the ECO added 142 cells, removed, moved or resized none, and
rerouted 300 nets (146 and 307 in route-06, whose detailed routing differed).
The spares ECO runs the same procedure once more on its own database, which
in route-08 added 13 delay cells and left 11.8 ps of hold at FF (12 and
11.6 ps in spares-01). In route-08 the ECO added 147 cells and rerouted 311
nets on the rebuilt release database.

Spare cells and metal-only changes
----------------------------------

From release 2.2 the block carries 117 groups of spare cells for logic fixes
after the base layers are made (specification, "Spare cells"). They went in
by an ECO on release 2.1's routed database, into room that fill held, so the
LEF, the pins and pin order, the outline and the place of every earlier cell
are those of release 2.1 and release 2.0. A chip floorplan made for release
2.0 takes release 2.2 unchanged. The spares ECO rerouted the tie nets, the
leaf clock nets that the spare flops joined and the nets of its own hold
repair (see `Sign-off`_ for the figures).

A metal-only change to the block is made as a scripted ECO on the spares
database, as eco/revision.tcl does for metal revision 1:

1. Find the spares by name (cells ``spare_gNNN_ROLE``, tie nets
   ``spare_gNNN_low``) and the logic by structure, and choose free groups
   within reach of the logic that changes. Clear dont_touch on each cell and
   tie net for the one connection that changes it, since odb refuses any
   connection to them, and set it again after.
2. Open incremental global routing on the layers the change may use, lift
   the used pins off the tie net, connect them, destroy the wires of every
   net whose pins changed, and close the incremental routing. Then route
   with every other net held (eco/route_held.py): the nets without a wire
   are routed, and every other net, unread ports too, is special for the run
   (its wire's shapes as special boxes of type COREWIRE) and gets its wire
   back unchanged. Sign-off's routing check judges the result.
3. Sign the database off with a configuration whose [frozen] table keeps
   ``base_layers``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree``
   against the spares database, and lists the layers that must not change
   (signoff/rangeley_eia_rev1.toml keeps M5 to M9 and V4 to V8). equiv
   proves the netlist against the new RTL's synthesis, and every other check
   runs as for a release.

Metal revisions
~~~~~~~~~~~~~~~

Firmware reads REVISION at 0x000C (doc/interface.rst): 0 on releases up to
2.2, which have no such register, and 1 on release 2.3. The register is four
AND-OR terms on the hclk register read data, built from two spare groups
beside the read select, and its value is in the ties of their A2 pins (the
specification, "Metal revisions"). A later metal revision changes those ties
along with its own fix. Its masks are the metal and via layers that its
routing changed, which make names by comparing each layer's digest with the
spares database and with the record of release 2.2 (eco/lists/layers.json).

Release 2.3 (route-11) changes seven masks: M1, M2, M3, M4, V1, V2 and V3.
M5 to M9, V4 to V8 and every base layer are release 2.2's, which
sign-off's frozen check and the base-layer check of the same run confirm
(runs/release-2.3.rst).

A spare flop is already clocked from a free leaf net of its region's clock,
so a change rewires only its D and QN. A change cannot add a cell that the
groups don't hold, resize or swap the flavour of a cell, or put a new
register on a scan chain, and the chip's timing of paths through the block's
pins must be run again if it touches a port path.

Sign-off
--------

Run route-08, one ``make signoff`` of commit a6bae4d in a clean checkout,
signed off all three databases: release 2.0's rebuilt database on
signoff/rangeley_eia.toml and the hold ECO's on signoff/rangeley_eia_eco.toml
(SIGNOFF PASS, 29 and 30 checks passed), and the spares database, release
2.2, on signoff/rangeley_eia_spares.toml: SIGNOFF PASS with 30 checks
passed, frozen against release 2.1 and the 10 ps hold goal among them.
``make release`` on the spares database applied the release bars and gave
SIGNOFF PASS (runs/release-2.2.rst). The project's own checks on the spares
database all passed: the spare check, the floorplan check, the clock check
with the figures below, scan shift through all 16 chains of the spares
netlist, the four-state reset simulations of the synthesized and spares
netlists, and the read-back of the Liberty views (see `Hand-off views`_;
runs/route-08.rst).

Run route-11, one ``make signoff`` of commit 962628f in a clean checkout
(3 hours 16 minutes, exit status 0, runs/route-11.rst), rebuilt release 2.2
from the committed lists and signed off its four databases one after
another, each with SIGNOFF PASS: the release database (28 checks passed),
the hold ECO's (29, hold +10.7 ps at FF), the spares database (29, hold
+10.6 ps at FF against the 10 ps goal, setup +8.2 ps) and metal revision 1
(29, M5 and above frozen). ``make release`` on the revision's database gave
SIGNOFF PASS under the release bars (30 passed, runs/release-2.3.rst).
route-10 had made the same databases, not in one make. On the revision's
database of route-11 the clock check read clk_dp
insertion up to 323.0 ps (gen4), 325.8 ps (gen3) and 328.1 ps (shift) at SS
and skew 62.0 ps at SS, and the Liberty views agreed with the flat block
within 1.9 ps.

.. list-table::
   :header-rows: 1

   * - Clock check figure
     - Value
     - Limit
     - Run
   * - clk_dp insertion at SS, latest register
     - 321.8 ps (gen4), 325.3 ps (gen3), 326.7 ps (shift)
     - under 350 ps
     - route-08
   * - clk_dp skew
     - 61.4 ps at SS, 55.4 ps at TT, 54.4 ps at FF
     - 80 ps
     - route-08
   * - PHY port registers, gen4 against gen3, mean late arrival at SS
     - 276.7 against 280.1 ps
     - within 20 ps
     - route-08
   * - SLVT cells
     - 15.0% (14,989 of 100,000)
     - at most 32%
     - route-08

The margins of the layout that goes to the chip, from sign-off's slack and
electrical checks of the spares database in route-08:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - setup at SS, gen4 / gen3 / shift
     - +13.0 / +259.4 / +563.1 ps
     - route-08
   * - hold in gen4 and gen3, FF / TT / SS
     - +11.8 / +19.9 / +31.3 ps
     - route-08
   * - hold in shift, FF / TT / SS
     - +11.8 / +16.6 / +23.2 ps
     - route-08
   * - signal slew at SS
     - 0 pins over 320 ps, worst 314.8 ps
     - route-08
   * - clock pin slew at TT
     - 42.9 ps, against 60 ps
     - route-08

The worst setup path at SS in gen4 is inside the block, from the shared access
logic's address register to a lane's response data. Figures elsewhere in
these notes that name route-05 come from release 2.0's layout. The ECOs keep
that layout's pins, clock tree and placement, so they were not measured
again.

Releases 2.1, 2.0 and 1.0 are replaced by release 2.2, and none should be
used.

What was run
~~~~~~~~~~~~

``make views`` ran in route-08 on the spares database with the SPEF of its
sign-off, and every view in the first table was written. Its timing reports
agree with sign-off's slack figures (13.0 ps of setup in gen4 at SS, 11.8 ps
of hold at FF). runs/views-excerpt-route-08.txt holds the timing reports'
summaries, and those of route-01, route-02, route-05, route-06, route-07 and
spares-01 are kept beside it. The timing models have been read back only in the
wrapper of ``make views-check``, not at a chip level, the abstract has not
been placed in a chip floorplan, and flat timing of a chip with the block has
not been run, since no chip netlist exists in this project.
