# Spare cell groups on the hold ECO's database
# The groups go into fill beside the routed logic, and only their tie nets are
# routed. The hold ECO's procedure then runs again on the result, in a folder
# and under names of its own, and mends what the new wires pushed under the
# target.

SPARES_DIR   ?= build/spares
SPARES_START ?= build/eco/eco.odb

# Reach from a register to the farthest cell of a group, and what a group's
# cells may spread from its centre (um)
export SPARE_DISTANCE = 20
export SPARE_SPREAD   = 4.5

# Fill that a group clears around its centre, in um either side and rows above
# and below
export SPARE_BOX_X    = 4
export SPARE_BOX_ROWS = 2

# Registers with two macros this close are in a channel, and are served from
# the channel's ends within the longer reach
export SPARE_CHANNEL_WIDTH    = 7
export SPARE_CHANNEL_DISTANCE = 25

# Reach to a second complete group, for a fix that needs more than one
export SPARE_SECOND_DISTANCE  = 35

.PHONY: spares spares-check spares-check-bad
# The spares took fill beside many registers, so the hold pass frees fill
# farther from each delay cell than the first one did.
SPARES_HOLD = ECO_DIR=$(SPARES_DIR) ECO_START=$(SPARES_DIR)/spares.odb \
  ECO_PREFIX=spare_hold_ ECO_FILL_PREFIX=FILLER_SPARE_HOLD_ ECO_FILL_WINDOW=6 \
  ECO_LIST=$(wildcard eco/lists/spares_hold.txt)
.PHONY: spares-database
spares: $(SPARES_DIR)/spares.odb
	$(MAKE) eco $(SPARES_HOLD)
	$(MAKE) spares-power

# The spares database alone, without its netlist, GDS, picture and timing
spares-database: $(SPARES_DIR)/spares.odb
	$(MAKE) $(SPARES_DIR)/eco.odb $(SPARES_HOLD)

$(SPARES_DIR)/spares.odb: $(SPARES_START) eco/spares.tcl eco/route.tcl eco/route_held.py eco/wire_shapes.py scripts/spare_crossings.py flow/load.tcl
	@mkdir -p $(SPARES_DIR)/logs
	SPARES_START=$(SPARES_START) SPARES_DIR=$(SPARES_DIR) $(OPENROAD) eco/spares.tcl > $(SPARES_DIR)/logs/spares.log 2>&1 \
	  || { tail -n 20 $(SPARES_DIR)/logs/spares.log; exit 1; }
	@grep '^spares:' $(SPARES_DIR)/logs/spares.log

# Leakage and flop clock power of the spares at TT and SS
.PHONY: spares-power
spares-power: $(SPARES_DIR)/power_TT.txt $(SPARES_DIR)/power_SS.txt

$(SPARES_DIR)/power_%.txt: $(SPARES_DIR)/eco.odb eco/spares_power.tcl eco/timing.tcl
	ECO_MODE=gen4 ECO_CORNER=$* ECO_DIR=$(SPARES_DIR) ECO_ODB=$(SPARES_DIR)/eco.odb ECO_SPEF=$(SPARES_DIR)/eco.spef \
	  SPARES_POWER_OUT=$@ $(OPENROAD) eco/spares_power.tcl > $(SPARES_DIR)/logs/power_$*.log 2>&1 \
	  || { tail -n 20 $(SPARES_DIR)/logs/power_$*.log; exit 1; }
	@cat $@

# Groups, ties and reach on the final spares database
spares-check:
	$(OPENROAD_PY) scripts/spare_check.py --db $(SPARES_DIR)/eco.odb --out $(SPARES_DIR)/spare_check.txt

# The same check with the group that serves most registers alone left out,
# which must fail
spares-check-bad: spares-check
	group=$$(awk '$$1 ~ /^spare_g/ { print $$5, $$1 }' $(SPARES_DIR)/spare_check.txt | sort -n | tail -n 1 | cut -d' ' -f2); \
	if $(OPENROAD_PY) scripts/spare_check.py --db $(SPARES_DIR)/eco.odb --out $(SPARES_DIR)/spare_check_bad.txt \
	  --remove-group $$group; then \
	  echo "spares-check-bad: the check passed with $$group left out"; exit 1; \
	else \
	  echo "spares-check-bad: the check failed with $$group left out, as it must"; \
	fi

# A metal-only change on a copy of the spares database, and sign-off's frozen
# check of it against that database
SPARES_TRIAL_DIR ?= build/spares_trial
export TRIAL_SETUP_FLOOR = 200

.PHONY: spares-trial
$(SPARES_TRIAL_DIR)/trial.odb: $(SPARES_DIR)/eco.odb $(SPARES_DIR)/eco.spef eco/spares_trial.tcl eco/timing.tcl eco/route.tcl
	@mkdir -p $(SPARES_TRIAL_DIR)/logs
	ECO_MODE=gen4 ECO_CORNER=SS ECO_DIR=$(SPARES_TRIAL_DIR) ECO_ODB=$(SPARES_DIR)/eco.odb ECO_SPEF=$(SPARES_DIR)/eco.spef \
	  TRIAL_DIR=$(SPARES_TRIAL_DIR) $(OPENROAD) eco/spares_trial.tcl > $(SPARES_TRIAL_DIR)/logs/trial.log 2>&1 \
	  || { tail -n 20 $(SPARES_TRIAL_DIR)/logs/trial.log; exit 1; }
	@grep '^trial:' $(SPARES_TRIAL_DIR)/logs/trial.log

spares-trial: $(SPARES_TRIAL_DIR)/trial.odb
	signoff run signoff/rangeley_eia_spares_trial.toml --only frozen --out build/signoff/rangeley_eia_spares_trial
