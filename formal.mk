# Formal proofs and random-start bench runs

FLOW_HOME ?= /opt/orfs/flow
FORMAL_DIR ?= build/formal
FORMAL_MUTANT ?= request_load
FORMAL_HCLK_PHASE_STEPS ?= 4
FORMAL_RESET_HCLK_CYCLES ?= 0
RANDOM_START_DIR ?= $(FORMAL_DIR)/random_start
RANDOM_START_RTL ?= rtl
RANDOM_START_JOBS ?= 4
RANDOM_START_SEQUENTIAL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RANDOM_START_MODELS = tests/fourstate/fakeram_256x64.v tests/fourstate/fakeram7_256x32.v

.PHONY: prove-mutants check-random-start formal-demo demo-prove-mutants demo-random-start

# Prove the surviving mutant equivalent under the bridge protocol, and the protocol
prove-mutants:
	@mkdir -p $(FORMAL_DIR)
	@python3 tests/formal/run_proofs.py --work $(FORMAL_DIR)/proofs --mutant $(FORMAL_MUTANT) \
	  --hclk-phase-steps $(FORMAL_HCLK_PHASE_STEPS) --reset-hclk-cycles $(FORMAL_RESET_HCLK_CYCLES)

# Run the bench from random start states
check-random-start:
	@python3 tests/random_start/run_random_start.py --work $(RANDOM_START_DIR) --rtl-dir $(RANDOM_START_RTL) \
	  --models $(RANDOM_START_MODELS) --kit-sequential $(RANDOM_START_SEQUENTIAL) --jobs $(RANDOM_START_JOBS)

# Show both checks failing on bad inputs
formal-demo: demo-prove-mutants demo-random-start

# A mutant of the capture enable changes cfg_rdata, so the proof must fail
demo-prove-mutants:
	@echo "Running prove-mutants on the capture_load mutant, which must fail"
	@mkdir -p $(FORMAL_DIR)
	@! $(MAKE) --no-print-directory -f formal.mk prove-mutants FORMAL_MUTANT=capture_load \
	  FORMAL_DIR=$(FORMAL_DIR)/demo > $(FORMAL_DIR)/demo_prove_mutants.log 2>&1 || \
	  { echo "prove-mutants passed on a mutant that changes cfg_rdata"; exit 1; }
	@grep -q "failed assertion param_fetch_equivalence.a_memory" $(FORMAL_DIR)/demo_prove_mutants.log || \
	  { echo "prove-mutants failed without a counterexample on the memory pins"; exit 1; }
	@grep "failed assertion" $(FORMAL_DIR)/demo_prove_mutants.log | head -3
	@grep "^prove_mutants FAIL" $(FORMAL_DIR)/demo_prove_mutants.log
	@echo "prove-mutants failed as it should"

# The checks without their guard fire before the first reset, so the check must fail
demo-random-start:
	@echo "Running check-random-start on the RTL with the guard removed from the checks, which must fail"
	@rm -rf $(FORMAL_DIR)/demo_rtl && mkdir -p $(FORMAL_DIR)/demo_rtl && cp rtl/*.sv $(FORMAL_DIR)/demo_rtl/
	@sed -i 's/checks != "armed" || //' $(FORMAL_DIR)/demo_rtl/*.sv
	@! $(MAKE) --no-print-directory -f formal.mk check-random-start RANDOM_START_RTL=$(FORMAL_DIR)/demo_rtl \
	  RANDOM_START_DIR=$(FORMAL_DIR)/demo_random_start > $(FORMAL_DIR)/demo_random_start.log 2>&1 || \
	  { echo "check-random-start passed without the guard"; exit 1; }
	@grep -m 3 "Assertion failed" $(FORMAL_DIR)/demo_random_start.log
	@grep "^check_random_start FAIL" $(FORMAL_DIR)/demo_random_start.log
	@echo "check-random-start failed as it should"
