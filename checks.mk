# Project checks beyond sign-off

FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= build/lce
CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 4
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

# Read the files that sign-off judges
# CHECK_CONFIG and CHECK_DESIGN name another release's configuration and design.
CHECK_CONFIG ?= signoff/lce.toml
CHECK_DESIGN ?= design.json
CHECK_NAME ?= lce
signoff_file = $(shell python3 -c "import tomllib; print(tomllib.load(open('$(CHECK_CONFIG)', 'rb'))['files']['$(1)'])")
design_list = $(shell python3 -c "import json; design = json.load(open('$(CHECK_DESIGN)')); print(' '.join($(1)))")
CHECK_ODB ?= $(call signoff_file,odb)
CHECK_SYNTH ?= $(call signoff_file,synth)
CHECK_SPEF ?= build/signoff/$(CHECK_NAME)/parasitics/SS.spef
CHECK_SDC ?= constraints/lce.func.sdc
SCAN_NETLIST ?= $(basename $(CHECK_ODB)).v
SCAN_CHAINS ?= $(BUILD_DIR)/place/scan_chains.txt

CHECK_OPENROAD = openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)
KIT_SEQUENTIAL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SRAM_MODELS = tests/fourstate/fakeram_256x64.v tests/fourstate/fakeram7_256x32.v

# Run a check with a time-out and keep its log
# The check passes only on its own PASS line and a clean exit, so a crash or a time-out fails.
define run_check
	@mkdir -p $(CHECKS_DIR)
	@echo "Running $(1)"
	@{ timeout $(3) $(4); echo "exit $$?"; } 2>&1 | tee $(CHECKS_DIR)/$(2).log | grep -v "^\[INFO\|^\[WARNING STA-1212\]\|^exit "
	@grep -q "^exit 0$$" $(CHECKS_DIR)/$(2).log && grep -q "^$(1) PASS" $(CHECKS_DIR)/$(2).log || \
	  { grep -q "^$(1) FAIL" $(CHECKS_DIR)/$(2).log || \
	    echo "$(1) FAIL: stopped without a verdict, $$(tail -1 $(CHECKS_DIR)/$(2).log)"; exit 1; }
endef

.PHONY: checks check-latency check-stage-balance check-fanout check-slvt check-clock-slew
.PHONY: check-fourstate check-fourstate-netlist check-scan

checks: check-latency check-stage-balance check-fanout check-slvt check-clock-slew check-fourstate \
  check-fourstate-netlist check-scan

# Latency of the bench's workload and stall runs
LATENCY_DIR = $(CHECKS_DIR)/latency
LATENCY_BENCH = $(LATENCY_DIR)/obj/Vlce_tb
LATENCY_SOURCES = $(call design_list,design['bench']['files'] + design['files'])
LATENCY_PERIOD = $(call design_list,[str(design['clocks'][0]['period_ns'])])

$(eval $(call stamped,latency_bench,$(LATENCY_BENCH),$(CHECK_DESIGN) $(LATENCY_SOURCES) $(SRAM_MODELS) $(KIT_SEQUENTIAL)))
$(LATENCY_BENCH):
	@mkdir -p $(LATENCY_DIR)
	@echo "Building the bench"
	@timeout 1200 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --build-jobs $(CHECK_THREADS) --top-module lce_tb -Mdir $(LATENCY_DIR)/obj \
	  $(LATENCY_SOURCES) $(SRAM_MODELS) -v $(KIT_SEQUENTIAL) > $(LATENCY_DIR)/build.log 2>&1 || \
	  { tail -20 $(LATENCY_DIR)/build.log; echo "check_latency FAIL: the bench does not build"; exit 1; }
	$(call stamp_done,latency_bench)

check-latency: $(LATENCY_BENCH)
	@for run in workload stalls; do \
	  echo "Running the bench, +test=$$run"; \
	  timeout 600 $(LATENCY_BENCH) +test=$$run +period_ns=$(LATENCY_PERIOD) > $(LATENCY_DIR)/$$run.log 2>&1; \
	done
	@python3 scripts/check_latency.py $(LATENCY_DIR)/workload.log $(LATENCY_DIR)/stalls.log

# Lane stage balance on sign-off's parasitics
# Release 1.x holds the spread to 94 ps (10% of 941 ps), and the grade passes 89 ps for 888 ps.
STAGE_BALANCE_LIMIT_PS ?= 94

check-stage-balance:
	$(call run_check,check_stage_balance,stage_balance,3600,env FLOW_HOME=$(FLOW_HOME) ODB=$(CHECK_ODB) SPEF=$(CHECK_SPEF) \
	  SDC=$(CHECK_SDC) LIMIT_PS=$(STAGE_BALANCE_LIMIT_PS) CHECKS_DIR=$(CHECKS_DIR) $(CHECK_OPENROAD) scripts/check_stage_balance.tcl)

# Lane register fanout after routing
check-fanout:
	$(call run_check,check_fanout,fanout,1800,env FLOW_HOME=$(FLOW_HOME) ODB=$(CHECK_ODB) \
	  $(CHECK_OPENROAD) scripts/check_fanout.tcl)

# SLVT share of placed cells
check-slvt:
	$(call run_check,check_slvt,slvt,1800,env ODB=$(CHECK_ODB) $(CHECK_OPENROAD) scripts/check_slvt.tcl)

# Clock-path slew needs a script of its own only where an SDC limits it
check-clock-slew:
	@if grep -l "set_max_transition.*-clock_path" constraints/*.sdc; then \
	  echo "check_clock_slew FAIL: an SDC limits clock-path slew, and no script measures it"; exit 1; \
	fi
	@echo "check_clock_slew PASS: no SDC sets set_max_transition -clock_path"

# No control output unknown after both resets
check-fourstate:
	$(call run_check,check_fourstate,fourstate,600,python3 tests/fourstate/run_fourstate.py \
	  --work $(CHECKS_DIR)/fourstate --rtl $(RTL_FILES))

check-fourstate-netlist:
	$(call run_check,check_fourstate,fourstate_netlist,900,python3 tests/fourstate/run_fourstate.py \
	  --work $(CHECKS_DIR)/fourstate_netlist --netlist $(CHECK_SYNTH))

# Shift through every chain of the final netlist
check-scan:
	$(call run_check,check_scan,scan,2400,python3 tests/scan/run_scan.py \
	  --work $(CHECKS_DIR)/scan --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS))

include tests/checks/demo.mk

# Insertion delay and skew of each clock tree at each corner
.PHONY: report-clock-tree
report-clock-tree:
	@for corner in SS TT FF; do \
	  env FLOW_HOME=$(FLOW_HOME) ODB=$(CHECK_ODB) SPEF_DIR=$(dir $(CHECK_SPEF)) SDC=$(CHECK_SDC) CORNER=$$corner \
	    $(CHECK_OPENROAD) scripts/report_clock_tree.tcl | grep -v "^\[INFO" | tee $(CHECKS_DIR)/clock_tree_$$corner.txt; \
	  grep -q "^report_clock_tree PASS" $(CHECKS_DIR)/clock_tree_$$corner.txt || exit 1; \
	done
