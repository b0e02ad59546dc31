# Scan shift and four-state reset simulations (Icarus)

ifndef DESIGN_NAME
include flow/config.mk
endif

SIM_DIR      ?= build/sim
NETLIST      ?= $(BUILD_DIR)/final.v
XSIM_NETLIST ?= $(BUILD_DIR)/1_synth.v
SIM_ODB      ?= $(BUILD_DIR)/place.odb
CELL_MODELS   = $(SIM_DIR)/cells.v
MACRO_MODELS  = $(foreach m,$(MACRO_NAMES),macros/$(m).sv)

.PHONY: scan-sim xsim sim-netlist sim-bad-inputs xsim-bad-inputs

$(CELL_MODELS): scripts/scan_sim/liberty_models.py flow/config.mk
	mkdir -p $(SIM_DIR)
	python3 scripts/scan_sim/liberty_models.py --out $@ --lef $(SC_LEFS) -- $(SLOW_LIBS)

# Netlist of a database that the flow has not written out as Verilog
sim-netlist: $(SIM_ODB)
	mkdir -p $(SIM_DIR)
	SCAN_SIM_ODB=$(SIM_ODB) SCAN_SIM_NETLIST=$(SIM_DIR)/$(basename $(notdir $(SIM_ODB))).v \
	  openroad -no_init -no_splash -threads 4 -log $(SIM_DIR)/sim_netlist.log -exit scripts/scan_sim/write_netlist.tcl

scan-sim: $(CELL_MODELS)
	python3 scripts/scan_sim/run_scan_sim.py --netlist $(NETLIST) --cells $(CELL_MODELS) \
	  --macros $(MACRO_MODELS) --out $(SIM_DIR)/scan

xsim: $(CELL_MODELS)
	python3 scripts/xsim/run_xsim.py --netlist $(XSIM_NETLIST) --cells $(CELL_MODELS) \
	  --macros $(MACRO_MODELS) --out $(SIM_DIR)/xsim

# Bad inputs
# Each must fail, and at the place that was broken.
sim-bad-inputs: $(CELL_MODELS) xsim-bad-inputs
	! python3 scripts/scan_sim/run_scan_sim.py --netlist tests/cases/scan_sim_gated_clock.v \
	  --cells $(CELL_MODELS) --out $(SIM_DIR)/bad_gated_clock > $(SIM_DIR)/bad_gated_clock.log
	grep '^chain 0 .* PASS' $(SIM_DIR)/bad_gated_clock.log
	grep '^chain 1 .* FAIL' $(SIM_DIR)/bad_gated_clock.log
	python3 tests/cases/scan_sim_break.py $(NETLIST) $(SIM_DIR)/bad_scan_input.v --pin SI
	! python3 scripts/scan_sim/run_scan_sim.py --netlist $(SIM_DIR)/bad_scan_input.v --cells $(CELL_MODELS) \
	  --macros $(MACRO_MODELS) --out $(SIM_DIR)/bad_scan_input > $(SIM_DIR)/bad_scan_input.log
	grep 'reaches no scan input' $(SIM_DIR)/bad_scan_input.log

# Lane 0 loses the reset of its transmit valid flop, so phy_tx0_valid must stay
# unknown in every start while the other lanes show that the rest was reset.
# The rate register then loses its reset, so its x keeps reaching the clock
# mux select and the seeded mux flops must turn x after the check time.
xsim-bad-inputs: $(CELL_MODELS)
	python3 tests/cases/xsim_drop_reset.py $(XSIM_NETLIST) $(SIM_DIR)/bad_drop_reset.v
	! python3 scripts/xsim/run_xsim.py --netlist $(SIM_DIR)/bad_drop_reset.v --cells $(CELL_MODELS) \
	  --macros $(MACRO_MODELS) --out $(SIM_DIR)/bad_drop_reset > $(SIM_DIR)/bad_drop_reset.log
	grep '^phy_tx0_valid FAIL, known after reset in 0 of 4 starts' $(SIM_DIR)/bad_drop_reset.log
	grep '^phy_tx1_valid PASS, known after reset in 4 of 4 starts' $(SIM_DIR)/bad_drop_reset.log
	test $$(grep -c 'seeded flops: \([0-9]*\) of \1 took their start value' $(SIM_DIR)/bad_drop_reset.log) -eq 4
	python3 tests/cases/xsim_drop_reset.py $(XSIM_NETLIST) $(SIM_DIR)/bad_rate_reset.v --module rate_control --flop 'gen3$$'
	! python3 scripts/xsim/run_xsim.py --netlist $(SIM_DIR)/bad_rate_reset.v --cells $(CELL_MODELS) \
	  --macros $(MACRO_MODELS) --out $(SIM_DIR)/bad_rate_reset > $(SIM_DIR)/bad_rate_reset.log
	test $$(grep -c '^[a-z0-9]* FAIL: [0-9]* later deposits after the check time' $(SIM_DIR)/bad_rate_reset.log) -eq 4

# Spare-cell fixes
# The specification's metal-only fixes built from one spare group's cells, on
# the cells' Liberty models, against a reference model. The bad input takes the
# enable register's D without its NAND2 and must fail.
SPARE_FIX_DIR = $(SIM_DIR)/spare_fix
SPARE_FIX_SRC = tests/spares/spare_fix.v tests/spares/spare_fix_tb.v

.PHONY: spares-sim spares-sim-bad
spares-sim: $(CELL_MODELS) $(SPARE_FIX_SRC)
	mkdir -p $(SPARE_FIX_DIR)
	iverilog -g2012 -o $(SPARE_FIX_DIR)/sim -s spare_fix_tb $(CELL_MODELS) $(SPARE_FIX_SRC)
	vvp -n $(SPARE_FIX_DIR)/sim > $(SPARE_FIX_DIR)/sim.log
	cat $(SPARE_FIX_DIR)/sim.log
	grep -q '^spare fix PASS$$' $(SPARE_FIX_DIR)/sim.log

spares-sim-bad: $(CELL_MODELS) $(SPARE_FIX_SRC)
	mkdir -p $(SPARE_FIX_DIR)
	iverilog -g2012 -DSPARE_FIX_BAD -o $(SPARE_FIX_DIR)/bad -s spare_fix_tb $(CELL_MODELS) $(SPARE_FIX_SRC)
	vvp -n $(SPARE_FIX_DIR)/bad > $(SPARE_FIX_DIR)/bad.log
	grep '^mismatch at cycle [0-9]*: value_q ' $(SPARE_FIX_DIR)/bad.log | head -1
	grep -q '^spare fix FAIL$$' $(SPARE_FIX_DIR)/bad.log
	! grep -q 'mismatch at cycle [0-9]*: \(stage_q\|xor_y\|and_y\)' $(SPARE_FIX_DIR)/bad.log
