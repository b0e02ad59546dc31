# Power by group from a sign-off power run

ACTIVITY_DIR ?= build/activity
POWER_DIR    ?= build/signoff/rev1_power
POWER_ODB    ?= build/revision/eco.odb
POWER_SAIF   ?= $(ACTIVITY_DIR)/design.saif
POWER_OUT    ?= $(POWER_DIR)/breakdown

.PHONY: power-breakdown

# The workload's SAIF is written by the same recipe as its register rates.
$(ACTIVITY_DIR)/design.saif: $(ACTIVITY_DIR)/workload.tcl

# The passthrough run's activity, from the same bench
$(ACTIVITY_DIR)/passthrough.saif: $(ACTIVITY_DIR)/obj/bench
	$(ACTIVITY_DIR)/obj/bench +verilator+seed+1 +test=passthrough +period_ns=0.888889 \
	  +saif=$(ACTIVITY_DIR)/passthrough_all.saif > $(ACTIVITY_DIR)/passthrough.log
	grep -q 'BENCH PASS' $(ACTIVITY_DIR)/passthrough.log
	awk 'BEGIN { keep = 1 } /^ \(INSTANCE / { keep = ($$2 == "rangeley_eia_tb") } /^\)/ { keep = 1 } keep' \
	  $(ACTIVITY_DIR)/passthrough_all.saif > $@

power-breakdown: $(POWER_SAIF)
	openroad -python -no_splash -threads 4 -exit scripts/power_breakdown.py --power $(POWER_DIR) \
	  --db $(POWER_ODB) --saif $(POWER_SAIF) --out $(POWER_OUT)
