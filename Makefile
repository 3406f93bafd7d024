# lce build

FLOW_HOME ?= /opt/orfs/flow
NUM_THREADS ?= 8
BUILD_DIR ?= build/lce
RUN_NAME ?= lce
RUN_RECORD ?= build/flow/runs.txt
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FUNC ?= constraints/lce.func.sdc
SDC_SHIFT ?= constraints/lce.shift.sdc

# Yosys's ABC hangs with a long TMPDIR
export TMPDIR = /tmp

# Draw pictures without a display
export QT_QPA_PLATFORM = offscreen
export FLOW_HOME NUM_THREADS BUILD_DIR RUN_NAME RUN_RECORD RTL_FILES SDC_FUNC SDC_SHIFT

OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
LOG_DIR = $(BUILD_DIR)/logs
REPORT_DIR = $(BUILD_DIR)/reports
SETUP = flow/lce/setup.tcl flow/lib/flow.tcl
CONSTRAINTS = $(SDC_FUNC) $(SDC_SHIFT)

SYNTH = $(BUILD_DIR)/synth/1_synth.v
FLOORPLAN = $(BUILD_DIR)/floorplan/2_floorplan.odb
PLACE = $(BUILD_DIR)/place/3_place.odb
CTS = $(BUILD_DIR)/cts/4_cts.odb
ROUTE = $(BUILD_DIR)/route/5_route.odb
ECO = $(BUILD_DIR)/eco/5_eco.odb
FINAL = $(BUILD_DIR)/final/6_final.odb

# Run a stage script and keep its log
define run_stage
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@echo "Running $(1)"
	@$(3) $(OPENROAD) $(2) > $(LOG_DIR)/$(1).log 2>&1 || { tail -30 $(LOG_DIR)/$(1).log; exit 1; }
	@grep -h "^stage=" $(LOG_DIR)/$(1).log || true
endef

.PHONY: synth floorplan place cts route eco final ci-flow clean-flow

synth: $(SYNTH)
floorplan: $(FLOORPLAN)
place: $(PLACE)
cts: $(CTS)
route: $(ROUTE)
eco: $(ECO)
final: $(FINAL)

$(SYNTH): $(RTL_FILES) flow/lce/synth.tcl flow/lce/setup.tcl
	@mkdir -p $(@D) $(LOG_DIR) $(REPORT_DIR)
	@echo "Running synth"
	@NETLIST=$@ REPORT_DIR=$(REPORT_DIR) yosys -c flow/lce/synth.tcl > $(LOG_DIR)/1_synth.log 2>&1 || \
	  { tail -30 $(LOG_DIR)/1_synth.log; exit 1; }
	@grep -A1 "Chip area" $(REPORT_DIR)/synth_stat.txt

$(FLOORPLAN): $(SYNTH) flow/lce/floorplan.tcl flow/lce/pdn.tcl flow/lce/scan.tcl $(SETUP) $(CONSTRAINTS)
	$(call run_stage,2_floorplan,flow/lce/floorplan.tcl)

$(PLACE): $(FLOORPLAN) flow/lce/place.tcl flow/lce/scan.tcl scripts/report_stages.tcl $(SETUP) $(CONSTRAINTS)
	$(call run_stage,3_place,flow/lce/place.tcl)

$(CTS): $(PLACE) flow/lce/clock.tcl flow/lce/clock_repair.tcl $(SETUP) $(CONSTRAINTS)
	$(call run_stage,4_1_tree,flow/lce/clock.tcl)
	$(call run_stage,4_2_shift,flow/lce/clock_repair.tcl,REPAIR_MODE=shift)
	$(call run_stage,4_3_func,flow/lce/clock_repair.tcl,REPAIR_MODE=func)

$(ROUTE): $(CTS) flow/lce/route.tcl $(SETUP) $(CONSTRAINTS)
	$(call run_stage,5_route,flow/lce/route.tcl)

# Repair timing on the extracted routed database, rerouting only the nets that change while
# every other wire is held
# ECO_SPEF names other parasitics to repair against, such as sign-off's, and ECO_HOLD_MARGIN
# another hold margin in ps.
# The check after routing releases any held net that a rerouted wire violates, and the next of
# up to ECO_ATTEMPTS attempts reroutes it as well.
ECO_ATTEMPTS ?= 3
$(ECO): $(ROUTE) flow/lce/eco.tcl flow/lce/eco_extract.tcl flow/lce/eco_route.tcl \
    flow/lce/eco_lib.tcl flow/lce/eco_check.tcl $(SETUP) $(CONSTRAINTS)
	$(call run_stage,5_2_extract,flow/lce/eco_extract.tcl)
	$(call run_stage,5_3_eco,flow/lce/eco.tcl)
	@for attempt in $$(seq $(ECO_ATTEMPTS)); do \
	  echo "Running 5_4_eco_route, attempt $$attempt"; \
	  $(OPENROAD) flow/lce/eco_route.tcl > $(LOG_DIR)/5_4_eco_route_$$attempt.log 2>&1 || \
	    { tail -30 $(LOG_DIR)/5_4_eco_route_$$attempt.log; exit 1; }; \
	  if $(OPENROAD) flow/lce/eco_check.tcl > $(LOG_DIR)/5_5_eco_check_$$attempt.log 2>&1; then \
	    grep -h "^stage=" $(LOG_DIR)/5_5_eco_check_$$attempt.log || true; \
	    exit 0; \
	  fi; \
	  tail -30 $(LOG_DIR)/5_5_eco_check_$$attempt.log; \
	done; \
	echo "The ECO check failed after $(ECO_ATTEMPTS) attempts"; exit 1

# Show that the ECO routing session's guards fail on bad inputs taken from a routed database
ECO_DEMO_ODB ?= $(ROUTE)
.PHONY: demo-eco-guards
demo-eco-guards:
	ECO_DEMO_ODB=$(ECO_DEMO_ODB) $(OPENROAD) tests/eco/demo_guards.tcl

$(FINAL): $(ECO) flow/lce/finish.tcl flow/lce/gds.py scripts/report_fanout.tcl $(SETUP) $(CONSTRAINTS)
	$(call run_stage,6_final,flow/lce/finish.tcl)

# Synthesis through global placement, with the checks that CI holds the flow to
ci-flow: $(PLACE) flow/lce/check.tcl
	$(call run_stage,check_func,flow/lce/check.tcl,CHECK_MODE=func)
	$(call run_stage,check_shift,flow/lce/check.tcl,CHECK_MODE=shift)

clean-flow:
	rm -rf $(BUILD_DIR)

# Continuous integration and sign-off
include checks.mk
include formal.mk
include handoff.mk

.PHONY: ci ci-model ci-function ci-formal ci-early ci-floorplan signoff

ci: ci-model ci-function ci-formal ci-flow ci-early ci-floorplan

ci-model:
	python3 -m pytest -q tests

# Leave out the goals, which need the die area of a routed database, so only whole runs judge them
ci-function:
	signoff run signoff/lce.toml --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) --out build/signoff/ci-function

ci-formal: prove-mutants check-random-start

ci-early:
	signoff run signoff/lce.toml --early $(PLACE) -j $(NUM_THREADS) --out build/signoff/ci-early

ci-floorplan:
	$(OPENROAD) scripts/check_floorplan.tcl

# Rebuild to GDS, run the whole sign-off, then the project's own checks and the hand-off
# views; SIGNOFF_FLAGS takes --record or --release
# Sign-off refuses the two flags in one run, so a release records its figures first.
SIGNOFF_FLAGS ?=
signoff: $(FINAL)
	signoff run signoff/lce.toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory checks report-clock-tree
	$(MAKE) --no-print-directory handoff
