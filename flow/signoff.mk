# Constraint checks, trial clock tree and estimates on the placed database

SIGNOFF_CONFIG ?= signoff/rangeley_eia.toml
PLACED_ODB     ?= $(BUILD_DIR)/place.odb
CTS_TRIAL_ODB  ?= $(BUILD_DIR)/cts_trial.odb
CONS_DIR       ?= build/cons

.PHONY: early cts-trial clock-report ir-estimate

# SDC, limits and taps of every mode and corner, before routing
early: $(PLACED_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB)

$(CTS_TRIAL_ODB): $(PLACED_ODB) flow/cts_trial.tcl constraints/gen4.sdc constraints/common.tcl
	mkdir -p $(CONS_DIR)
	CTS_TRIAL_INPUT=$(PLACED_ODB) CTS_TRIAL_OUTPUT=$@ TMPDIR=/tmp \
	  openroad -no_init -no_splash -threads 4 -log $(CONS_DIR)/cts_trial.log -exit flow/cts_trial.tcl

cts-trial: $(CTS_TRIAL_ODB)

# Insertion, skew, PHY register match and SLVT share in every mode at SS and FF
clock-report: $(CTS_TRIAL_ODB)
	python3 scripts/clock_report.py --odb $(CTS_TRIAL_ODB) --out $(CONS_DIR)/clock_report

# Workload activity
# The testbench's workload on the RTL in Verilator, with a SAIF of the design.
# The SAIF also holds the packages as top instances, and only the testbench's
# is kept. The wrapper cells' models come from the scan simulation.
ACTIVITY_DIR   ?= build/activity
ACTIVITY_CELLS ?= build/sim/cells.v
TB_FILES        = tb/rangeley_tb_pkg.sv tb/rangeley_eia_tb.sv
MACRO_MODELS_SV = macros/fakeram_256x64.sv macros/fakeregfile_128x64.sv

$(ACTIVITY_DIR)/obj/bench: $(wildcard rtl/*.sv) $(TB_FILES) $(MACRO_MODELS_SV) $(ACTIVITY_CELLS) scripts/workload_dump.sv
	mkdir -p $(ACTIVITY_DIR)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --trace-saif --Mdir $(ACTIVITY_DIR)/obj --cc --main --exe --build -j 4 \
	  --prefix Vbench --top-module rangeley_eia_tb -o bench --x-initial unique --x-assign unique -Itb -Irtl \
	  $(RTL_FILES) $(MACRO_MODELS_SV) $(ACTIVITY_CELLS) $(TB_FILES) scripts/workload_dump.sv \
	  > $(ACTIVITY_DIR)/build.log 2>&1

$(ACTIVITY_DIR)/workload.tcl: $(ACTIVITY_DIR)/obj/bench scripts/saif_registers.py
	$(ACTIVITY_DIR)/obj/bench +verilator+seed+1 +test=workload +period_ns=0.888889 \
	  +saif=$(ACTIVITY_DIR)/workload.saif > $(ACTIVITY_DIR)/workload.log
	grep -q 'BENCH PASS' $(ACTIVITY_DIR)/workload.log
	awk 'BEGIN { keep = 1 } /^ \(INSTANCE / { keep = ($$2 == "rangeley_eia_tb") } /^\)/ { keep = 1 } keep' \
	  $(ACTIVITY_DIR)/workload.saif > $(ACTIVITY_DIR)/design.saif
	python3 scripts/saif_registers.py $(ACTIVITY_DIR)/design.saif --out $@

# Static drop at the chip grid's bumps on the workload's power
# Power and drop run in two sessions, since the solver must not see Liberty.
# IR_ESTIMATE_SPEF may name the parasitics of a routed database.
IR_DIR ?= $(CONS_DIR)/ir

ir-estimate: $(PLACED_ODB) $(ACTIVITY_DIR)/workload.tcl
	mkdir -p $(IR_DIR)
	IR_ESTIMATE_INPUT=$(PLACED_ODB) IR_ESTIMATE_OUT=$(IR_DIR) IR_ESTIMATE_ACTIVITY=$(ACTIVITY_DIR)/workload.tcl \
	  IR_ESTIMATE_SPEF=$(IR_ESTIMATE_SPEF) TMPDIR=/tmp \
	  openroad -no_init -no_splash -threads 4 -log $(IR_DIR)/ir_power.log -exit scripts/ir_power.tcl
	IR_ESTIMATE_INPUT=$(PLACED_ODB) IR_ESTIMATE_OUT=$(IR_DIR) TMPDIR=/tmp \
	  openroad -no_init -no_splash -threads 4 -log $(IR_DIR)/ir_estimate.log -exit scripts/ir_estimate.tcl; \
	  status=$$?; \
	  python3 scripts/ir_map.py --vdd $(IR_DIR)/VDD.voltage.csv --vss $(IR_DIR)/VSS.voltage.csv --out $(IR_DIR)/drop.png; \
	  exit $$status

# The current grid on another database, such as a routed run's, for ir-estimate
IR_REGRID_INPUT ?= $(BUILD_DIR)/final.odb

$(CONS_DIR)/regrid.odb: $(IR_REGRID_INPUT) scripts/ir_regrid.tcl flow/pdn_grid.tcl
	mkdir -p $(CONS_DIR)
	IR_REGRID_INPUT=$(IR_REGRID_INPUT) IR_REGRID_OUTPUT=$@ TMPDIR=/tmp \
	  openroad -no_init -no_splash -threads 4 -log $(CONS_DIR)/regrid.log -exit scripts/ir_regrid.tcl

# Sign-off
# The whole flow from a clean checkout, the sign-off command, and the project's
# own checks of what it does not measure. Every check runs even after another
# has failed, and the target fails if any did.
SIGNOFF_OUT ?= build/signoff/rangeley_eia

.PHONY: signoff signoff-checks signoff-checks-layout signoff-checks-timing
ECO_SIGNOFF_CONFIG ?= signoff/rangeley_eia_eco.toml
ECO_SIGNOFF_OUT    ?= build/signoff/rangeley_eia_eco
SPARES_SIGNOFF_CONFIG ?= signoff/rangeley_eia_spares.toml
SPARES_SIGNOFF_OUT    ?= build/signoff/rangeley_eia_spares

# The release database is built first; flow/signoff.sh then runs the ECOs,
# the base-layer checks, the four sign-off runs and the project's checks in
# lanes, on a schedule that keeps the machine's memory (see the script).
# Each stage's start and end are in $(LOGS)/signoff_timeline.txt.
# SIGNOFF_RECORD=--record writes the runs' figures to runs/signoff.csv, for
# a run that makes the release of record; make release, which compares its
# figures with that record, then applies the release bars in a run of its
# own (signoff refuses --release with --record).
SIGNOFF_RECORD ?=
.PHONY: signoff-release-database signoff-eco signoff-spares signoff-revision revision-synth
signoff: final
	mkdir -p $(dir $(SIGNOFF_OUT)) $(LOGS)
	MAKE="$(MAKE)" ECO_DIR=$(ECO_DIR) SPARES_DIR=$(SPARES_DIR) REVISION_DIR=$(REVISION_DIR) flow/signoff.sh $(LOGS)

revision-synth: $(REVISION_DIR)/synth/1_synth.v

signoff-release-database:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)

signoff-eco: $(ECO_DIR)/eco.odb $(ECO_DIR)/eco.gds
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_RECORD) --out $(ECO_SIGNOFF_OUT)

signoff-spares:
	signoff run $(SPARES_SIGNOFF_CONFIG) $(SIGNOFF_RECORD) --out $(SPARES_SIGNOFF_OUT)

signoff-revision:
	signoff run $(REVISION_CONFIG) $(SIGNOFF_RECORD) --out $(REVISION_SIGNOFF_OUT)

# Release: the release bars on the database that make signoff left, where an
# open item fails too
RELEASE_OUT ?= build/signoff/release

.PHONY: release
release:
	signoff run $(REVISION_CONFIG) --release --out $(RELEASE_OUT)

# The project's checks on the revision's database
signoff-checks: signoff-checks-layout signoff-checks-timing

signoff-checks-layout:
	status=0; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) spares-check-bad || status=1; \
	$(MAKE) scan-sim NETLIST=$(REVISION_DIR)/eco.v || status=1; \
	$(MAKE) xsim || status=1; \
	$(MAKE) xsim XSIM_NETLIST=$(REVISION_DIR)/eco.v SIM_DIR=build/sim_final || status=1; \
	exit $$status

signoff-checks-timing:
	status=0; \
	$(MAKE) clock-check ODB=$(REVISION_DIR)/eco.odb SPEF_DIR=$(REVISION_SIGNOFF_OUT)/parasitics || status=1; \
	$(MAKE) -j3 views || status=1; \
	$(MAKE) -j3 views-check || status=1; \
	exit $$status

# Continuous integration
# The bench and its mutants run beside the flow, which is the longer job.
CI_DIR ?= build/ci

.PHONY: ci ci-bench ci-bench-revision ci-model ci-early

ci-bench:
	mkdir -p $(CI_DIR)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(CI_DIR)/bench

ci-model:
	python3 -m unittest discover -s model

ci-early: $(PLACED_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out $(CI_DIR)/early

ci: ci-model
	$(MAKE) spares-sim spares-sim-bad
	signoff validate $(ECO_SIGNOFF_CONFIG)
	signoff validate $(SPARES_SIGNOFF_CONFIG)
	signoff validate $(REVISION_CONFIG)
	$(MAKE) revision-source
	$(MAKE) -j5 ci-bench ci-bench-revision ci-flow-early restart-bench restart-bench-before-mend

# The revision's patched RTL and bench, beside the frozen ones
ci-bench-revision:
	mkdir -p $(CI_DIR)
	signoff run $(REVISION_CONFIG) -D design_json=$(REVISION_DIR)/design.json --only lock,design,bench \
	  --out $(CI_DIR)/bench_revision

# The hunt restart run through sign-off's bench check, beside the scan run
# for the scan clock, and the same on the RTL before the aligner mend, where
# it must fail on the restart checks of both cases in both generations
RESTART_DIR ?= build/restart_bench
RESTART_RUNS = +test=restart +test=scan

.PHONY: restart-bench restart-bench-before-mend
restart-bench:
	rm -rf $(RESTART_DIR)/source
	mkdir -p $(RESTART_DIR)/source
	cp -r rtl tb $(RESTART_DIR)/source/
	python3 scripts/patched_design.py --design $(DESIGN_JSON) --source $(RESTART_DIR)/source \
	  --runs $(RESTART_RUNS) --out $(RESTART_DIR)/design.json
	signoff run signoff/rangeley_eia_bench.toml -D design_json=$(RESTART_DIR)/design.json \
	  --only lock,design,bench --out $(RESTART_DIR)/signoff

restart-bench-before-mend:
	rm -rf $(RESTART_DIR)/before_mend
	mkdir -p $(RESTART_DIR)/before_mend
	cp -r rtl tb $(RESTART_DIR)/before_mend/
	patch -d $(RESTART_DIR)/before_mend -p0 --no-backup-if-mismatch < tests/cases/aligner_before_mend.patch
	python3 scripts/patched_design.py --design $(DESIGN_JSON) --source $(RESTART_DIR)/before_mend \
	  --runs $(RESTART_RUNS) --out $(RESTART_DIR)/before_mend/design.json
	status=0; signoff run signoff/rangeley_eia_bench.toml -D design_json=$(RESTART_DIR)/before_mend/design.json \
	  --only design,bench --out $(RESTART_DIR)/before_mend/signoff || status=$$?; \
	test $$status -eq 1 || { echo "restart-bench-before-mend: signoff exited $$status, not 1"; exit 1; }
	grep -q '^BENCH PASS' $(RESTART_DIR)/before_mend/signoff/bench/run.test=scan.log
	grep -q '^BENCH FAIL' $(RESTART_DIR)/before_mend/signoff/bench/run.test=restart.log
	grep 'Gen [34] round [0-9]* (.*): \(PASS\|FAIL\)' $(RESTART_DIR)/before_mend/signoff/bench/run.test=restart.log
	for gen in 'Gen 4' 'Gen 3'; do \
	  grep -q "$$gen round [0-9]* (ALIGN write, start 0): FAIL" $(RESTART_DIR)/before_mend/signoff/bench/run.test=restart.log \
	    || { echo "restart-bench-before-mend: $$gen, case 1 did not fail"; exit 1; }; \
	  test $$(grep -c "$$gen round [0-9]* (capture, .*): FAIL" $(RESTART_DIR)/before_mend/signoff/bench/run.test=restart.log) -eq 4 \
	    || { echo "restart-bench-before-mend: $$gen, case 2 did not fail in all 4 rounds"; exit 1; }; \
	done
	@echo "restart-bench-before-mend: the restart run failed on both cases in both generations, as it must"

.PHONY: ci-flow-early
ci-flow-early: ci-flow
	$(MAKE) ci-early
