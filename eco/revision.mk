# The REVISION register from spare cells, at the value of release 3.0
# The RTL and testbench changes are patches, applied to a copy in
# $(REVISION_DIR)/source, so the frozen RTL and tests stay as they are.

REVISION_DIR    ?= build/revision
REVISION_START  ?= $(SPARES_DIR)/eco.odb
REVISION_CONFIG ?= signoff/rangeley_eia_rev1.toml
REVISION_SIGNOFF_OUT ?= build/signoff/rangeley_eia_rev1
REVISION_PATCHES = eco/revision_rtl.patch eco/revision_tb.patch

.PHONY: revision-source revision-bench revision-bench-frozen-rtl

revision-source: $(REVISION_DIR)/design.json

$(REVISION_DIR)/design.json: $(DESIGN_JSON) $(REVISION_PATCHES) scripts/patched_design.py $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(REVISION_DIR)/source
	mkdir -p $(REVISION_DIR)/source
	cp -r rtl tb $(REVISION_DIR)/source/
	for patch in $(REVISION_PATCHES); do \
	  patch -d $(REVISION_DIR)/source -p0 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	python3 scripts/patched_design.py --design $(DESIGN_JSON) --source $(REVISION_DIR)/source --out $@

# The patched bench on the patched RTL
revision-bench: $(REVISION_DIR)/design.json
	signoff run $(REVISION_CONFIG) -D design_json=$(REVISION_DIR)/design.json --only lock,design,bench \
	  --out $(REVISION_DIR)/bench

# The patched bench on the frozen RTL, which reads 0 at REVISION: the bench
# must fail there, on the REVISION checks alone
revision-bench-frozen-rtl: $(REVISION_DIR)/design.json
	rm -rf $(REVISION_DIR)/frozen_rtl
	mkdir -p $(REVISION_DIR)/frozen_rtl
	cp -r $(REVISION_DIR)/source/* $(REVISION_DIR)/frozen_rtl/
	cp rtl/hclk_registers.sv $(REVISION_DIR)/frozen_rtl/rtl/
	python3 scripts/patched_design.py --design $(DESIGN_JSON) --source $(REVISION_DIR)/frozen_rtl \
	  --out $(REVISION_DIR)/frozen_rtl/design.json
	status=0; signoff run $(REVISION_CONFIG) -D design_json=$(REVISION_DIR)/frozen_rtl/design.json \
	  --only design,bench --out $(REVISION_DIR)/bench_frozen_rtl || status=$$?; \
	test $$status -eq 1 || { echo "revision-bench-frozen-rtl: signoff exited $$status, not 1"; exit 1; }
	! grep -h 'BENCH FAIL at' $(REVISION_DIR)/bench_frozen_rtl/bench/*.log | grep -v REVISION
	grep -h -m 5 'BENCH FAIL at' $(REVISION_DIR)/bench_frozen_rtl/bench/*.log
	@echo "revision-bench-frozen-rtl: the bench failed on REVISION alone, as it must"

# The patched RTL through the frozen flow's synthesis, for equiv
$(REVISION_DIR)/synth/1_synth.v: $(REVISION_DIR)/design.json flow/synth.tcl $(ABC_SCRIPT)
	mkdir -p $(REVISION_DIR)/synth/logs $(REVISION_DIR)/synth/reports
	BUILD_DIR=$(REVISION_DIR)/synth \
	RTL_FILES="$$(python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $<)" \
	  $(YOSYS) -l $(REVISION_DIR)/synth/logs/1_synth.log -c flow/synth.tcl

# The ECO on the spares database: spares found by name, nets by structure,
# only the touched nets routed, on M2 to M4
export REVISION_NUMBER = 2

$(REVISION_DIR)/eco.odb: $(REVISION_START) eco/revision.tcl eco/route.tcl eco/route_held.py eco/wire_shapes.py flow/load.tcl
	@mkdir -p $(REVISION_DIR)/logs
	REVISION_START=$(REVISION_START) REVISION_DIR=$(REVISION_DIR) $(OPENROAD) eco/revision.tcl \
	  > $(REVISION_DIR)/logs/revision.log 2>&1 || { tail -n 20 $(REVISION_DIR)/logs/revision.log; exit 1; }
	@grep '^revision' $(REVISION_DIR)/logs/revision.log

# Masks: routing layers of the spares and revision databases by digest
$(REVISION_DIR)/layers.json: $(REVISION_DIR)/eco.odb $(REVISION_DIR)/eco.def $(SPARES_DIR)/layers.json scripts/layer_digest.py
	$(OPENROAD_PY) scripts/layer_digest.py --db $(REVISION_DIR)/eco.odb --def $(REVISION_DIR)/eco.def \
	  --out $@ --against $(SPARES_DIR)/layers.json | tee $(REVISION_DIR)/layers.txt

$(SPARES_DIR)/layers.json: $(SPARES_DIR)/eco.odb $(SPARES_DIR)/eco.def scripts/layer_digest.py
	$(OPENROAD_PY) scripts/layer_digest.py --db $(SPARES_DIR)/eco.odb --def $(SPARES_DIR)/eco.def --out $@

.PHONY: revision revision-check
revision: $(REVISION_DIR)/eco.odb $(REVISION_DIR)/synth/1_synth.v
	$(MAKE) eco-outputs ECO_KIND=revision ECO_DIR=$(REVISION_DIR) ECO_BEFORE=$(SPARES_DIR)/logs
	$(MAKE) $(REVISION_DIR)/layers.json

# Spare check with the cells that the revision uses, and the base layers of
# the revision's database against the record
revision-check: $(REVISION_DIR)/eco.odb
	$(OPENROAD_PY) scripts/spare_check.py --db $(REVISION_DIR)/eco.odb --used $(REVISION_DIR)/spares_used.txt \
	  --out $(REVISION_DIR)/spare_check.txt
	$(OPENROAD_PY) scripts/base_layers.py --db $(REVISION_DIR)/eco.odb --check $(BASE_LAYERS_RECORD) \
	  2>&1 | tee $(REVISION_DIR)/base_layers.txt

