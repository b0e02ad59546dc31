# Hand-off views and clock tree checks of the routed block

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
DESIGN_NAME  ?= rangeley_eia
BUILD_DIR    ?= build/flow
THREADS      ?= 4
VT_LIB_TAGS  ?= LVT RVT SLVT
MACRO_NAMES  ?= fakeram_256x64 fakeregfile_128x64
MACRO_LIBS   ?= $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

ODB       ?= $(BUILD_DIR)/final.odb
GDS       ?= $(BUILD_DIR)/final.gds
VIEWS_DIR ?= build/views
VIEWS_WORK ?= $(VIEWS_DIR)_work

# Each mode gets its own Liberty views, since the PHY ports time against
# clk_g4 in gen4, clk_g3 in gen3 and scan_clk in shift.
VIEW_MODES     = gen4 gen3 shift
VIEW_CORNERS   = SS TT FF
LIBERTY_MODES ?= $(VIEW_MODES)
REPORT_CORNERS ?= SS FF

# ASAP7 has one set of extraction rules, so the one SPEF serves every corner.
# An empty SPEF times the Liberty views and reports on placement estimates,
# which is for trial databases only.
SPEF_VIEW = $(VIEWS_DIR)/$(DESIGN_NAME).spef
SPEF ?= $(SPEF_VIEW)

# Each corner's cells in every flavour, and the macros' typical view, which
# serves every corner. The first library read sets the units of the Liberty
# views, so the cells (ps and fF) come ahead of the macros (ns and pF).
view_corner_libs = $(foreach vt,$(VT_LIB_TAGS),\
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) $(MACRO_LIBS)

SDC_FILES = $(foreach mode,$(VIEW_MODES),constraints/$(mode).sdc) constraints/common.tcl

LEF_VIEW     = $(VIEWS_DIR)/$(DESIGN_NAME).lef
NETLIST_VIEW = $(VIEWS_DIR)/$(DESIGN_NAME).v
GDS_VIEW     = $(VIEWS_DIR)/$(DESIGN_NAME).gds
PIN_VIEW     = $(VIEWS_DIR)/$(DESIGN_NAME)_pins.csv
SDC_VIEWS    = $(addprefix $(VIEWS_DIR)/sdc/,$(notdir $(SDC_FILES)))
WRITTEN_SDC_VIEWS = $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/sdc/$(DESIGN_NAME)_$(mode).sdc)
LIBERTY_VIEWS = $(foreach mode,$(LIBERTY_MODES),$(foreach corner,$(VIEW_CORNERS),\
    $(VIEWS_DIR)/lib/$(DESIGN_NAME)_$(mode)_$(corner).lib))
TIMING_REPORTS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(REPORT_CORNERS),\
    $(VIEWS_DIR)/reports/$(mode)_$(corner).txt))

VIEWS_OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit

# One OpenROAD session: $(1) kind, $(2) mode, $(3) corner, $(4) log name
define views_session
	@mkdir -p $(dir $@) $(VIEWS_WORK)/logs
	@echo "views: $(strip $(1) $(2) $(3)) from $(ODB), log $(VIEWS_WORK)/logs/$(4).log"
	@VIEW_KIND=$(1) VIEW_MODE=$(2) VIEW_CORNER=$(3) VIEW_OUTPUT=$@ VIEW_ODB=$(ODB) VIEW_SPEF=$(SPEF) \
	VIEW_LIBS="$(if $(3),$(call view_corner_libs,$(3)))" VIEW_WORK=$(VIEWS_WORK)/$(4) DESIGN_NAME=$(DESIGN_NAME) \
	THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) TMPDIR=/tmp \
	  $(VIEWS_OPENROAD) flow/views.tcl > $(VIEWS_WORK)/logs/$(4).log 2>&1 \
	  || { tail -n 20 $(VIEWS_WORK)/logs/$(4).log; rm -f $@; exit 1; }
endef

.PHONY: views views-liberty views-reports clock-check

views: $(LEF_VIEW) $(NETLIST_VIEW) $(GDS_VIEW) $(PIN_VIEW) $(SPEF_VIEW) $(SDC_VIEWS) $(WRITTEN_SDC_VIEWS) \
       views-liberty views-reports
views-liberty: $(LIBERTY_VIEWS)
views-reports: $(TIMING_REPORTS)

$(LEF_VIEW): $(ODB) flow/views.tcl
	$(call views_session,lef,,,lef)

$(NETLIST_VIEW): $(ODB) flow/views.tcl
	$(call views_session,netlist,,,netlist)

$(SPEF_VIEW): $(ODB) flow/views.tcl
	$(call views_session,spef,,,spef)

# Liberty and reports by mode_corner, such as gen4_SS
$(VIEWS_DIR)/lib/$(DESIGN_NAME)_%.lib: $(ODB) $(SPEF) $(SDC_FILES) flow/views.tcl
	$(call views_session,liberty,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),liberty_$*)

$(VIEWS_DIR)/reports/%.txt: $(ODB) $(SPEF) $(SDC_FILES) flow/views.tcl
	$(call views_session,timing,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),timing_$*)

$(GDS_VIEW): $(GDS)
	@mkdir -p $(dir $@)
	cp $< $@

$(PIN_VIEW): $(ODB) scripts/pin_order.py
	@mkdir -p $(dir $@)
	openroad -python -no_splash -threads $(THREADS) -exit scripts/pin_order.py --db $(ODB) --out $@

# The constraints go as they are, and once more as the timer holds them.
# common.tcl sources signoff's sdc.tcl for at_mean_arrival, so the copies
# need it beside them. The written ones stand alone, with each port delay
# against the register clock pin that it picked on this layout at SS.
$(VIEWS_DIR)/sdc/$(DESIGN_NAME)_%.sdc: $(ODB) $(SDC_FILES) flow/views.tcl
	$(call views_session,sdc,$*,SS,sdc_$*)

$(VIEWS_DIR)/sdc/%: constraints/%
	@mkdir -p $(dir $@)
	cp $< $@

# Clock tree of clk_dp in every mode and corner, on the SPEF of each corner in
# SPEF_DIR (CORNER.spef) when it is given, else on placement estimates
CLOCK_CHECK_DIR ?= build/clock_check
SPEF_DIR ?=

clock-check: $(ODB)
	python3 scripts/clock_report.py --odb $(ODB) --out $(CLOCK_CHECK_DIR) --corners $(VIEW_CORNERS) \
	  $(if $(SPEF_DIR),--spef-dir $(SPEF_DIR))
