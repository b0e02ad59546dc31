# Rangeley-EIA build

include flow/config.mk
-include eco/eco.mk
-include eco/spares.mk
-include eco/lists.mk
-include eco/revision.mk
-include flow/signoff.mk
-include flow/views.mk
-include flow/power.mk
-include flow/sim.mk
include tests/mutants/mutants.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
export TMPDIR = /tmp

YOSYS       = yosys -q
OPENROAD    = openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PY = openroad -python -no_splash -threads $(THREADS) -exit

RTL_FILES    := $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(DESIGN_JSON) 2>/dev/null)
RTL_INCLUDES := $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1])).get("inc") or [])' $(DESIGN_JSON) 2>/dev/null)
export RTL_FILES RTL_INCLUDES

REPORTS = $(BUILD_DIR)/reports
LOGS    = $(BUILD_DIR)/logs

.PHONY: synth floorplan pdn scan place cts route final ci-flow check-floorplan check-flow clean-flow FORCE
.DELETE_ON_ERROR:

synth:     $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn:       $(BUILD_DIR)/3_pdn.odb
scan:      $(BUILD_DIR)/4_scan.odb
place:     $(BUILD_DIR)/place.odb $(REPORTS)/place.png
cts:       $(BUILD_DIR)/6_cts.odb
route:     $(BUILD_DIR)/7_route.odb
final:     $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds $(REPORTS)/final.png $(REPORTS)/final_map.png

# Settings that a stage reads are kept in a file that changes only when they
# do, so a new value reruns that stage and the ones after it.
define settings_file
	@mkdir -p $(BUILD_DIR) $(REPORTS) $(LOGS)
	@echo '$(1)' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

$(BUILD_DIR)/synth.settings: FORCE
	$(call settings_file,$(MATCH_UNITS) $(RTL_FILES) $(RTL_INCLUDES) $(SLOW_LIBS) $(DONT_USE_CELLS) $(SYNTH_PERIOD_PS) $(ABC_DRIVER) $(ABC_LOAD_FF) $(TIE_HIGH) $(TIE_LOW) $(PASS_BUFFER))

$(BUILD_DIR)/floorplan.settings: FORCE
	$(call settings_file,$(SC_LEFS) $(MACRO_LEFS) $(CORE_UTILIZATION) $(CORE_WIDTH) $(CORE_HEIGHT) $(ASPECT_RATIO) $(CORE_MARGIN) $(LANES) $(MACRO_CHANNEL) $(MACRO_HALO) $(PORT_ROWS) $(NORTH_BAND) $(PIN_LAYER) $(PIN_DEPTH) $(TAP_CELL) $(TAP_DISTANCE) $(SCAN_CHAINS))

$(BUILD_DIR)/place.settings: FORCE
	$(call settings_file,$(PLACE_DENSITY) $(INPUT_BUFFER) $(OUTPUT_BUFFER) $(SCAN_FLOP_SIZES) $(SETUP_SLACK_MARGIN) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER))

$(BUILD_DIR)/cts.settings: FORCE
	$(call settings_file,$(FAST_LIBS) $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN) $(SCAN_FLOP_SIZES) $(HCLK_TEST_CELL) $(HCLK_TEST_STAGES))

$(BUILD_DIR)/route.settings: FORCE
	$(call settings_file,$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(ROUTE_THREADS) $(ROUTE_SLEW_MARGIN) $(ROUTE_SETUP_MARGIN) $(ROUTE_SHIFT_HOLD_MARGIN) $(FILL_CELLS) $(PHYSICAL_ONLY_CELLS) $(RCX_RULES))

$(BUILD_DIR)/eco.settings: FORCE
	$(call settings_file,$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(TYPICAL_LIBS))

# 1. Synthesis
$(BUILD_DIR)/1_synth.v: flow/synth.tcl $(ABC_SCRIPT) $(DESIGN_JSON) $(RTL_FILES) $(BUILD_DIR)/synth.settings
	@test -n "$(RTL_FILES)" || { echo "no RTL files in $(DESIGN_JSON)"; exit 1; }
	$(YOSYS) -l $(LOGS)/1_synth.log -c flow/synth.tcl
	@head -n 12 $(REPORTS)/synth_stat.txt

# 2. Floorplan
$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v flow/floorplan.py $(BUILD_DIR)/floorplan.settings
	$(OPENROAD_PY) flow/floorplan.py 2>&1 | tee $(LOGS)/2_floorplan.log | grep -v 'ORD-2011\|ODB-0227'

# 3. Power grid
$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/2_floorplan.odb flow/pdn.tcl flow/pdn_grid.tcl flow/load.tcl
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log

# 4. Scan flop swap
$(BUILD_DIR)/4_scan.odb: $(BUILD_DIR)/3_pdn.odb flow/scan_swap.py
	$(OPENROAD_PY) flow/scan_swap.py 2>&1 | tee $(LOGS)/4_scan.log

# 5. Placement: global, scan stitch, repair and legal placement
$(BUILD_DIR)/5_1_global.odb: $(BUILD_DIR)/4_scan.odb flow/global_place.tcl flow/load.tcl $(SDC_FILE) $(BUILD_DIR)/place.settings
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/5_1_global.log

$(BUILD_DIR)/5_2_stitch.odb: $(BUILD_DIR)/5_1_global.odb flow/scan_stitch.py
	$(OPENROAD_PY) flow/scan_stitch.py 2>&1 | tee $(LOGS)/5_2_stitch.log

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/5_2_stitch.odb flow/place.tcl flow/load.tcl $(SDC_FILE) $(FLOW_SDC_FILE) $(BUILD_DIR)/place.settings
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/5_3_place.log

$(REPORTS)/place.png: $(BUILD_DIR)/place.odb flow/layout_image.py
	rm -f $@
	klayout -b -r flow/layout_image.py > $(LOGS)/place_image.log 2>&1
	@test -s $@

# 6. Clock trees, then setup and hold repair at both corners, and hold in shift
$(BUILD_DIR)/6_1_tree.odb: $(BUILD_DIR)/place.odb flow/cts.tcl flow/load.tcl $(SDC_FILE) $(BUILD_DIR)/cts.settings
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/6_1_tree.log

$(BUILD_DIR)/6_cts.odb: $(BUILD_DIR)/6_1_tree.odb flow/cts_repair.tcl flow/load.tcl $(SDC_FILE) $(FLOW_SDC_FILE) $(BUILD_DIR)/cts.settings
	$(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(LOGS)/6_2_repair.log

$(BUILD_DIR)/6_3_shift.odb: $(BUILD_DIR)/6_cts.odb flow/shift_hold.tcl flow/shift_hold.sdc flow/load.tcl constraints/shift.sdc $(BUILD_DIR)/cts.settings
	$(OPENROAD) flow/shift_hold.tcl 2>&1 | tee $(LOGS)/6_3_shift.log

# 7. Global routing and repair in gen4, hold in shift and fill, then detailed routing
$(BUILD_DIR)/7_0_groute.odb: $(BUILD_DIR)/6_3_shift.odb flow/route.tcl flow/load.tcl $(SDC_FILE) $(FLOW_SDC_FILE) $(BUILD_DIR)/route.settings
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/7_0_groute.log

$(BUILD_DIR)/7_1_groute.odb: $(BUILD_DIR)/7_0_groute.odb flow/route_shift.tcl flow/shift_hold.sdc flow/load.tcl constraints/shift.sdc $(BUILD_DIR)/route.settings
	$(OPENROAD) flow/route_shift.tcl 2>&1 | tee $(LOGS)/7_1_groute.log

$(BUILD_DIR)/7_route.odb: $(BUILD_DIR)/7_1_groute.odb flow/detail_route.tcl flow/load.tcl $(BUILD_DIR)/route.settings
	$(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(LOGS)/7_2_droute.log

# 8. Timing ECO by flavour swaps on the routed database
$(BUILD_DIR)/7_route.spef: $(BUILD_DIR)/7_route.odb flow/extract.tcl flow/load.tcl $(BUILD_DIR)/route.settings
	EXTRACT_ODB=$< EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/8_extract.log

# Slew and setup at SS, hold at FF, TT and SS, then setup at SS once more.
# Each session adds to the list in 8_eco_swaps.work. gen3 shares gen4's paths and
# clock tree below the mux, so shift is the other mode that hold is repaired in.
eco_session = ECO_STEP=$(1) ECO_CORNER=$(2) SDC_FILE=constraints/$(3).sdc $(OPENROAD) flow/eco.tcl 2>&1 \
  | tee $(LOGS)/8_eco_$(1)_$(3)_$(2).log

# A committed swap list is taken as it stands, without timing. A list with
# no swaps (release 3.0's) leaves grep with status 1; status 2, a list that
# cannot be read, still stops the build.
SWAP_LIST ?= $(wildcard eco/lists/flavour_swaps.txt)

ifneq ($(SWAP_LIST),)
$(BUILD_DIR)/8_eco_swaps.txt: $(BUILD_DIR)/7_route.odb $(SWAP_LIST)
	grep -v '^#' $(SWAP_LIST) > $@ || test $$? -eq 1
else
$(BUILD_DIR)/8_eco_swaps.txt: $(BUILD_DIR)/7_route.odb $(BUILD_DIR)/7_route.spef flow/eco.tcl flow/load.tcl \
    constraints/gen4.sdc constraints/shift.sdc constraints/common.tcl $(BUILD_DIR)/eco.settings
	rm -f $(BUILD_DIR)/8_eco_swaps.work $(BUILD_DIR)/8_eco_hold_short.txt
	$(call eco_session,slew,SS,gen4)
	$(call eco_session,setup,SS,gen4)
	$(call eco_session,hold,FF,gen4)
	$(call eco_session,hold,TT,gen4)
	$(call eco_session,hold,SS,gen4)
	$(call eco_session,hold,FF,shift)
	$(call eco_session,hold,TT,shift)
	$(call eco_session,hold,SS,shift)
	$(call eco_session,check,SS,gen4)
	mv $(BUILD_DIR)/8_eco_swaps.work $@
endif

$(BUILD_DIR)/8_eco.odb: $(BUILD_DIR)/8_eco_swaps.txt flow/eco_apply.py
	$(OPENROAD_PY) flow/eco_apply.py 2>&1 | tee $(LOGS)/8_eco_apply.log

# 9. Final database, netlist and GDS
$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v &: $(BUILD_DIR)/8_eco.odb $(BUILD_DIR)/7_route.spef flow/final.tcl flow/load.tcl $(BUILD_DIR)/route.settings
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/8_final.log

$(BUILD_DIR)/klayout.lyt: $(KLAYOUT_TECH)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $@ \
	  --lef-files $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --reference-dir $(abspath $(BUILD_DIR))

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def $(BUILD_DIR)/klayout.lyt
	rm -f $@
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(BUILD_DIR)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map="" -rd allow_empty="$(GDS_ALLOW_EMPTY)" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/8_gds.log
	@test -s $@

$(REPORTS)/final.png: $(BUILD_DIR)/final.def flow/layout_image.py
	rm -f $@
	LAYOUT_IMAGE_DEF=$(BUILD_DIR)/final.def LAYOUT_IMAGE_PNG=$@ LAYOUT_IMAGE_ROUTED=1 klayout -b -r flow/layout_image.py > $(LOGS)/final_image.log 2>&1
	@test -s $@

# Checks
check-flow: $(BUILD_DIR)/place.odb
	$(OPENROAD) flow/check.tcl 2>&1 | tee $(LOGS)/check.log

check-floorplan: $(BUILD_DIR)/place.odb
	$(OPENROAD_PY) scripts/check_floorplan.py --db $(BUILD_DIR)/place.odb --settings flow/config.mk

ci-flow: check-flow check-floorplan

clean-flow:
	rm -rf $(BUILD_DIR)
