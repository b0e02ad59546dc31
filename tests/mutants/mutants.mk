# Proofs and lockstep runs of the surviving control mutants (outside CI)

# injector_pair.sby names its generated inputs under build/mutants.
MUTANT_DIR = build/mutants
MUTANT_SBY = tests/mutants/injector_pair.sby
SURVIVORS  = m100 m106
MUTANT_JOBS = 4

# Each survivor is proved with yices and again with z3.
MUTANT_PROOFS = m100 m106 m100_z3 m106_z3

.PHONY: mutant-proofs mutant-lockstep mutant-bad-inputs
.PRECIOUS: $(MUTANT_DIR)/%/injector.sv $(MUTANT_DIR)/%/injector_pair.sv

$(MUTANT_DIR)/%/injector.sv: tests/mutants/%.patch rtl/injector.sv
	mkdir -p $(dir $@)
	patch -s -o - rtl/injector.sv $< > $@

$(MUTANT_DIR)/%/injector_pair.sv: $(MUTANT_DIR)/%/injector.sv tests/mutants/injector_pair.py
	python3 tests/mutants/injector_pair.py rtl/injector.sv $< --out $@

# Proofs
# A task passes only with the status PASS. A counterexample, an undecided
# induction and sby's time-out (timeout in the .sby) leave another status.
prove = sby -f -d $(MUTANT_DIR)/proof_$(1) $(MUTANT_SBY) $(1) > $(MUTANT_DIR)/proof_$(1).log 2>&1; \
  echo "$(1): $$(cat $(MUTANT_DIR)/proof_$(1)/status 2>/dev/null || echo no status)," \
    "$$(grep -o 'Elapsed clock time.*' $(MUTANT_DIR)/proof_$(1).log)"; \
  grep -q '^PASS ' $(MUTANT_DIR)/proof_$(1)/status

mutant-proofs: $(foreach m,$(SURVIVORS),$(MUTANT_DIR)/$(m)/injector_pair.sv)
	status=0; \
	for task in $(MUTANT_PROOFS); do \
	  $(call prove,$$task) || status=1; \
	done; \
	exit $$status

# Lockstep runs
# The bench runs on the design and on each mutant from the same start. The
# mutant passes when every port hash printed by port_trace matches.
LOCKSTEP_BENCH = $(MACRO_MODELS) $(CELL_MODELS) tb/rangeley_tb_pkg.sv tb/rangeley_eia_tb.sv \
  tests/mutants/port_trace.sv tests/mutants/injector_environment.sv
LOCKSTEP_STARTS = 0 1 2

lockstep_build = verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir $(MUTANT_DIR)/$(1)/obj --cc --main --exe --build -j $(MUTANT_JOBS) \
  --prefix Vbench --top-module rangeley_eia_tb -o bench --x-initial unique --x-assign unique \
  $(2) $(LOCKSTEP_BENCH) > $(MUTANT_DIR)/$(1)/build.log 2>&1

$(MUTANT_DIR)/reference/obj/bench: $(wildcard rtl/*.sv) $(LOCKSTEP_BENCH)
	mkdir -p $(MUTANT_DIR)/reference
	$(call lockstep_build,reference,$(RTL_FILES))

$(MUTANT_DIR)/%/obj/bench: $(MUTANT_DIR)/%/injector.sv $(wildcard rtl/*.sv) $(LOCKSTEP_BENCH)
	$(call lockstep_build,$*,$(patsubst rtl/injector.sv,$<,$(RTL_FILES)))

lockstep = python3 tests/mutants/lockstep.py --reference $(MUTANT_DIR)/reference/obj/bench \
  $(foreach m,$(1),--mutant $(m)=$(MUTANT_DIR)/$(m)/obj/bench) --jobs $(MUTANT_JOBS)

mutant-lockstep: $(MUTANT_DIR)/reference/obj/bench $(foreach m,$(SURVIVORS),$(MUTANT_DIR)/$(m)/obj/bench)
	$(call lockstep,$(SURVIVORS)) --starts $(LOCKSTEP_STARTS) --out $(MUTANT_DIR)/lockstep \
	  | tee $(MUTANT_DIR)/lockstep.txt

# Bad inputs
# Each must fail. Without its lemmas a bmc task asserts only the goal, so its
# failed assertion is a head read that differs. At depth 2 the induction of
# mutant 106 is undecided. Mutant 109, which the bench catches, must fail the
# proof and change ports in lockstep. With a bound of 48 cycles, above the
# shortest Gen 4 codeword, the environment check must see crossings too close.
mutant-bad-inputs: $(foreach m,$(SURVIVORS) m109,$(MUTANT_DIR)/$(m)/injector_pair.sv) \
    $(MUTANT_DIR)/reference/obj/bench $(MUTANT_DIR)/m109/obj/bench
	! { $(call prove,m100_without_lock); }
	grep 'summary: *failed assertion' $(MUTANT_DIR)/proof_m100_without_lock.log
	! { $(call prove,m106_without_spacing); }
	grep 'summary: *failed assertion' $(MUTANT_DIR)/proof_m106_without_spacing.log
	! { $(call prove,m106_shallow); }
	grep '^UNKNOWN ' $(MUTANT_DIR)/proof_m106_shallow/status
	! { $(call prove,m109); }
	grep 'summary: *failed assertion' $(MUTANT_DIR)/proof_m109.log
	! $(call lockstep,m109) --starts 0 --out $(MUTANT_DIR)/lockstep_m109 > $(MUTANT_DIR)/lockstep_m109.txt
	grep '^m109: ports differ in [1-9]' $(MUTANT_DIR)/lockstep_m109.txt
	! $(call lockstep,) --plusarg +environment_spacing=48 --starts 0 --out $(MUTANT_DIR)/environment_48 \
	  > $(MUTANT_DIR)/environment_48.txt
	grep -m 4 'ENVIRONMENT .*: crossing [0-9]* cycles after a boundary' $(MUTANT_DIR)/environment_48.txt
