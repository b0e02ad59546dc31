# Modes, macros, constraints and crossings of the block, shared by the
# configurations of the released layout and of its ECO

[[mode]]
name = "gen4"
sdc = ["constraints/gen4.sdc"]

[[mode]]
name = "gen3"
sdc = ["constraints/gen3.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Both macros ship with a typical view only, so the SDC derates them by 10%.
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["macros/fakeregfile_128x64.sv"]

[timing]
max_delay_ns = 1.6

# scan_clk is defined in every mode, and stops at the clock muxes outside shift.
[[timing.clock]]
name = "scan_clk"
modes = ["gen4", "gen3"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Ports
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["hresetn"]
modes = ["gen4", "gen3"]
input_ns = [0.0, 1.6]

# The tester drives and strobes the scan ports on scan_clk in every mode, and in
# shift every other port that switches as well.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["phy_*", "ahb_*", "trig_out", "hresetn"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Crossings
[[crossing]]
scheme = "reset"
from = ["dp_resetn"]
to = ["u_dp_reset_sync.stage", "u_dp_reset_hclk_sync.stage", "u_lane[*].u_reset_sync.stage"]
reason = "dp_resetn is asserted at any time and each clock takes it through its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_access_request.request", "u_access_response.acknowledge"]
reason = "the two ends of the four-phase datapath access handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_rate_control.gen3", "u_clock_mux.enable_g4", "u_clock_mux.enable_g3"]
reason = "the rate select and each branch enable, taken into the other clocks of the glitch-free clock mux"

[[crossing]]
scheme = "synchroniser"
from = ["u_trigger_sequencer.flag"]
to = ["u_trigger_sync.stage"]
reason = "the sticky trigger flag, taken into hclk for trig_out and STATUS"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane[*].done_dp"]
to = ["u_lane[*].u_capture_read.u_done_sync.stage"]
reason = "each lane's capture done, from its own clk_dp register into hclk"

[[crossing]]
scheme = "qualified"
from = ["u_access_request.held_address", "u_access_request.held_write", "u_access_request.held_write_data"]
reason = "held from the rising request until the acknowledge is seen low, and taken in clk_dp on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_access_response.held_error", "u_access_response.held_read_data"]
reason = "held while the acknowledge is high, and taken in hclk on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_lane[*].u_capture_read.count_in", "u_lane[*].u_capture_read.pointer_in"]
to = ["u_lane[*].u_capture_read.window_start"]
reason = "held by clk_dp while done is high, and taken in hclk on the rising synchronized done"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["gen4", "gen3"]
reason = "outside shift, scan_out only shows the last flop of its chain and nothing reads it, while shift strobes it on scan_clk"

# Structure
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "AHB-Lite inputs that the slave does not need: every transfer is single and unprotected, and htrans[1] alone tells a transfer (NONSEQ or SEQ) from IDLE or BUSY"

# Hunt restart run
# design.json already holds the twelve bench runs that sign-off allows, so
# the restart test runs as a bench of its own. Coverage and mutants run it
# (with no mutant on, every run must pass); the bench and gatesim checks and
# the release bars do not.
[[extra_bench]]
top = "rangeley_eia_tb"
files = ["tb/rangeley_tb_pkg.sv", "tb/rangeley_eia_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=restart"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "placement swaps in the scan flops and stitches the chains, so the synthesized netlist has no scan path"

# The chip grid feeds each rail through 16 um bumps on a 50 um pitch, the VSS
# array from the die origin and the VDD array 25 um off it. Each point lies on
# an M9 strap of its rail under a bump. scripts/ir_estimate.tcl writes this list
# from the placed database, and it must be written again when the outline moves.
[power]
mode = "gen4"
sources.VDD = [
    ["M9", 31.860, 25.000], ["M9", 21.060, 25.000], ["M9", 31.860, 75.000], ["M9", 21.060, 75.000],
    ["M9", 31.860, 125.000], ["M9", 21.060, 125.000], ["M9", 75.060, 25.000], ["M9", 75.060, 75.000],
    ["M9", 75.060, 125.000], ["M9", 129.060, 25.000], ["M9", 118.260, 25.000], ["M9", 129.060, 75.000],
    ["M9", 118.260, 75.000], ["M9", 129.060, 125.000], ["M9", 118.260, 125.000], ["M9", 182.630, 25.000],
    ["M9", 172.260, 25.000], ["M9", 182.630, 75.000], ["M9", 172.260, 75.000], ["M9", 182.630, 125.000],
    ["M9", 172.260, 125.000], ["M9", 226.260, 25.000], ["M9", 226.260, 75.000], ["M9", 226.260, 125.000],
]
sources.VSS = [
    ["M9", 4.860, 5.075], ["M9", 4.860, 50.000], ["M9", 4.860, 100.000], ["M9", 4.860, 146.605],
    ["M9", 48.060, 5.075], ["M9", 48.060, 50.000], ["M9", 48.060, 100.000], ["M9", 48.060, 146.605],
    ["M9", 102.060, 5.075], ["M9", 92.030, 5.075], ["M9", 102.060, 50.000], ["M9", 92.030, 50.000],
    ["M9", 102.060, 100.000], ["M9", 92.030, 100.000], ["M9", 102.060, 146.605], ["M9", 92.030, 146.605],
    ["M9", 156.060, 5.075], ["M9", 145.260, 5.075], ["M9", 156.060, 50.000], ["M9", 145.260, 50.000],
    ["M9", 156.060, 100.000], ["M9", 145.260, 100.000], ["M9", 156.060, 146.605], ["M9", 145.260, 146.605],
    ["M9", 199.260, 5.075], ["M9", 199.260, 50.000], ["M9", 199.260, 100.000], ["M9", 199.260, 146.605],
]
