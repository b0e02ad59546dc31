# Flow settings for rangeley_eia, by stage

# Design
export DESIGN_NAME   = rangeley_eia
export DESIGN_JSON  ?= design.json
export MATCH_UNITS  ?= 2
export BUILD_DIR    ?= build/flow
export THREADS       = 4
export PYTHON_EXE   ?= python3

# Kit
export PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
export TECH_LEF      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SITE          = asap7sc7p5t

# The first flavour gives the flops and the clock buffers.
VT_LEF_TAGS          = L R SL
VT_LIB_TAGS          = LVT RVT SLVT
export SC_LEFS       = $(foreach vt,$(VT_LEF_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
corner_libs          = $(foreach vt,$(VT_LIB_TAGS),\
                         $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                         $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                         $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                         $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                         $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export SLOW_LIBS     = $(call corner_libs,SS)
export FAST_LIBS     = $(call corner_libs,FF)
export TYPICAL_LIBS  = $(call corner_libs,TT)

# Macros have a typical view only.
export MACRO_NAMES   = fakeram_256x64 fakeregfile_128x64
export MACRO_LEFS    = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export MACRO_LIBS    = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Synthesis
# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped to SDFH later.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*
# The Gen 4 period at 1,125 MHz
export SYNTH_PERIOD_PS = 889
export ABC_SCRIPT    = flow/abc_speed.script
# ABC maps against the platform's driver and load (ABC_LOAD_IN_FF).
export ABC_DRIVER    = BUFx2_ASAP7_75t_R
export ABC_LOAD_FF   = 3.898
export TIE_HIGH      = TIEHIx1_ASAP7_75t_R H
export TIE_LOW       = TIELOx1_ASAP7_75t_R L
export PASS_BUFFER   = BUFx2_ASAP7_75t_R A Y

# Floorplan
# The core is sized for 53% utilization at the synthesized area, 1.6 times as
# wide as high. Its margin of 2.16 um is the smallest that keeps the core
# origin on the row (0.27 um), site (0.054 um) and M4 and M5 track (0.048 um)
# grids at once, and it leaves room outside the 0.288 um pins for the router
# to turn onto the tracks of the first row.
export CORE_UTILIZATION = 53
# The outline was frozen with the RTL (86,838 cells at 53%). It is kept as it
# stands, since the die may not grow past the specification's 37,101 um2.
export CORE_WIDTH    = 237.60
export CORE_HEIGHT   = 149.04
export ASPECT_RATIO  = 1.6
export CORE_MARGIN   = 2.16
export LANES         = 4
# Channels of about 6 um between facing macro pin edges hold the logic that
# drives the M4 pins, kept on the site grid.
export MACRO_CHANNEL = 6.048
# Two rows of halo around every macro
export MACRO_HALO    = 0.54
# Port registers take the four rows nearest their pins, which holds the
# pin-to-register wire of every PHY port under a few microns.
export PORT_ROWS     = 4
# 60 rows for the hclk side of each lane under the north pins
export NORTH_BAND    = 16.2
export PIN_LAYER     = M5
# Pins are six M5 tracks deep
export PIN_DEPTH     = 0.288
export TAP_CELL      = TAPCELL_ASAP7_75t_R
# The platform's tap spacing
export TAP_DISTANCE  = 25

# Floorplan check: utilization bands in percent (cells, taps and macros over
# the core), for the synthesized netlist and from the scan swap on
export UTILIZATION_FLOORPLAN = 52 54
export UTILIZATION_PLACED    = 52 64

# Scan
export SCAN_CHAINS   = 16

# Placement
export SDC_FILE     ?= constraints/gen4.sdc
export FLOW_SDC_FILE = flow/port_hold.sdc
# Target density a little above the 53% at the floorplan, so global placement
# spreads the cells evenly and leaves room for repair and the clock tree.
export PLACE_DENSITY = 0.60
export INPUT_BUFFER  = BUFx4_ASAP7_75t_R
export SCAN_FLOP_SIZES = SDFHx1_ASAP7_75t_* SDFHx2_ASAP7_75t_* SDFHx3_ASAP7_75t_* SDFHx4_ASAP7_75t_*
export OUTPUT_BUFFER = BUFx4_ASAP7_75t_SL
# Placement repairs to zero slack, since the margin that routing needs is
# taken at global route (ROUTE_SETUP_MARGIN) and in the routed ECO.
export SETUP_SLACK_MARGIN = 0

# Clock tree and repair
# Margins are in the SDC's unit (ps). On route-01 the global-route estimate of
# FF hold on register-to-register paths was within 3.5 ps of sign-off's (3.5
# ps against 0.3 ps at worst), and the flow's report on the routed parasitics
# agreed to 0.1 ps. The input paths were 9.5 to 11.7 ps off, because a
# two-corner session picks another reference register for the mean arrival.
# flow/port_hold.sdc corrects that, so 10 ps covers the 3.5 ps with room for
# a different clock tree.
export HOLD_SLACK_MARGIN = 10
# Delay line from the scan_clk pin to the hclk test mux (flow/cts.tcl). It
# brings the hclk registers' shift clock to the clk_dp registers' mean
# arrival, which the tester's strobe refers to; the stage count is set from
# the trial tree's arrivals at SS and FF (runs/clock-tree-03.rst).
export HCLK_TEST_CELL   = BUFx4f_ASAP7_75t_SL
export HCLK_TEST_STAGES = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLOCK_LAYER   = M4
# Detailed routing is pinned at 8 threads (35 GB at its peak in route-01), so
# that runs repeat exactly.
export ROUTE_THREADS     = 8
# Percent under the slew limit for repair on the global route. In route-01
# the routed slews of the worst nets came out 3 to 18% above their
# global-route estimate.
export ROUTE_SLEW_MARGIN = 20
# Setup margin for the repairs on the global route. Each round routes the
# whole design again after its repairs, which moved the worst setup path by
# 11 ps (route-02, -11.2 ps after repair to zero) and by 23 ps in the first
# trial of the hclk delay line (runs/slew-01.rst).
export ROUTE_SETUP_MARGIN = 20
# Hold margin in shift on the final global route (flow/route_shift.tcl), in
# ps. The re-route after route.tcl's hold repair to 10 ps left its worst at
# 4.0 ps, and one scan path then read 5.3 ps lower routed (runs/hold-02.rst),
# so 15 ps leaves the routed ECO a few ps.
export ROUTE_SHIFT_HOLD_MARGIN = 15
export FILL_CELLS        = $(foreach vt,$(VT_LEF_TAGS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                             DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
                             DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

# Timing ECO on the routed database
# Margins are in ps. The hold margin covers the small differences between the
# ECO's timing and sign-off's.
export ECO_SETUP_MARGIN  = 5
export ECO_HOLD_MARGIN   = 2

# Final database and GDS
export PHYSICAL_ONLY_CELLS = TAPCELL* FILLER* DECAP*
export RCX_RULES         = $(PLATFORM_DIR)/rcx_patterns.rules
export KLAYOUT_TECH      = $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS          = $(foreach vt,$(VT_LEF_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The macros' views are abstracts with no layout, so their cells stay empty.
export GDS_ALLOW_EMPTY   = fake.*
