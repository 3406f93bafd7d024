# lce build

FLOW_HOME ?= /opt/orfs/flow
NUM_THREADS ?= 8
BUILD_DIR ?= build/lce
RUN_NAME ?= lce
RUN_RECORD ?= build/flow/runs.txt
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FUNC ?= constraints/lce.func.sdc
SDC_SHIFT ?= constraints/lce.shift.sdc

# Stage scripts and the reports that they source
# A grade of its own runs a copy of them whose setup.tcl ends in the grade's settings.
FLOW_DIR ?= flow
FLOW_SCRIPTS ?= scripts
GRADE_SETTINGS ?=

# Detailed routing holds up to 28 GB, so no two routing stages of any build in this checkout run
# at once
ROUTE_LOCK ?= build/route.lock

# Yosys's ABC hangs with a long TMPDIR
export TMPDIR = /tmp

# Draw pictures without a display
export QT_QPA_PLATFORM = offscreen
export FLOW_HOME NUM_THREADS BUILD_DIR RUN_NAME RUN_RECORD RTL_FILES SDC_FUNC SDC_SHIFT FLOW_DIR FLOW_SCRIPTS

OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
YOSYS = yosys
LOG_DIR = $(BUILD_DIR)/logs
REPORT_DIR = $(BUILD_DIR)/reports
SETUP = $(FLOW_DIR)/lce/setup.tcl $(FLOW_DIR)/lib/flow.tcl
CONSTRAINTS = $(SDC_FUNC) $(SDC_SHIFT)

SYNTH = $(BUILD_DIR)/synth/1_synth.v
FLOORPLAN = $(BUILD_DIR)/floorplan/2_floorplan.odb
PLACE = $(BUILD_DIR)/place/3_place.odb
CTS = $(BUILD_DIR)/cts/4_cts.odb
ROUTE = $(BUILD_DIR)/route/5_route.odb
ECO = $(BUILD_DIR)/eco/5_eco.odb
FINAL = $(BUILD_DIR)/final/6_final.odb

# Content stamps
# A target reruns when the content of its inputs or a setting that its recipe reads changes,
# never for a date alone. Its stamp in STAMP_DIR records what it was made from.
STAMP_DIR = $(BUILD_DIR)/stamps
STAMP = python3 -S scripts/stamp.py
STAMPED :=

.PHONY: FORCE adopt-stamps
FORCE:

# Arguments that describe one stamped target
stamp_arguments = $(STAMP_DIR)/$(1) --output $(STAMP_OUTPUT_$(1)) --build-dir $(BUILD_DIR) \
  $(foreach name,$(STAMP_AFTER_$(1)),--after $(STAMP_DIR)/$(name)) \
  $(foreach setting,$(STAMP_SETTINGS_$(1)),--set '$(setting)=$($(setting))') \
  -- $(foreach name,$(STAMP_AFTER_$(1)),$(STAMP_OUTPUT_$(name))) $(STAMP_FILES_$(1))

# Stamp a target: $(call stamped,NAME,TARGET,INPUT FILES,SETTINGS,STAMPED TARGETS BEFORE IT)
# The stamp's rule runs on every make, including make -n, and dates the stamp at the epoch while
# the target is what its inputs make, or now when it is not. The target depends on the stamp
# alone, and its recipe ends in $(call stamp_done,NAME).
define stamped
STAMPED += $(1)
STAMP_OUTPUT_$(1) = $(2)
STAMP_FILES_$(1) = $(3)
STAMP_SETTINGS_$(1) = $(4)
STAMP_AFTER_$(1) = $(5)
$(2): $(STAMP_DIR)/$(1)
$(STAMP_DIR)/$(1): $(foreach name,$(5),$(STAMP_OUTPUT_$(name))) $(3) FORCE
	+$$(shell $(STAMP) status $$(call stamp_arguments,$(1)) || echo false)
endef
stamp_done = @$(STAMP) commit $(STAMP_DIR)/$(1)

# Stamp the targets that a build folder made before stamps already holds
# Run it once, on a build folder made from the sources and settings that you have now.
ADOPT ?= $(STAMPED)
adopt-stamps:
	@$(foreach name,$(ADOPT),$(STAMP) adopt $(call stamp_arguments,$(name)) &&) true

# A grade's copy of the stage scripts, with its settings after release 1.x's setup.tcl
ifneq ($(FLOW_DIR),flow)
GRADE_INSERT = python3 -S scripts/grade_insert.py
FLOW_SOURCES = $(wildcard flow/lce/*.tcl flow/lce/*.py flow/lib/*.tcl)
FLOW_COPIES = $(patsubst flow/%,$(FLOW_DIR)/%,$(FLOW_SOURCES)) $(FLOW_SCRIPTS)/report_stages.tcl \
  $(FLOW_SCRIPTS)/report_fanout.tcl
$(eval $(call stamped,flow_copy,$(FLOW_DIR)/lce/setup.tcl,$(FLOW_SOURCES) scripts/report_stages.tcl \
  scripts/report_fanout.tcl scripts/grade_insert.py $(GRADE_SETTINGS) $(GRADE_REPAIRS) $(GRADE_ECO_CONFIRM),\
  GRADE_SETTINGS GRADE_REPAIRS GRADE_ECO_CONFIRM,))
$(filter-out $(FLOW_DIR)/lce/setup.tcl,$(FLOW_COPIES)): $(FLOW_DIR)/lce/setup.tcl ;
$(FLOW_DIR)/lce/setup.tcl:
	@test -n "$(GRADE_SETTINGS)" || { echo "FLOW_DIR=$(FLOW_DIR) needs GRADE_SETTINGS"; exit 1; }
	@echo "Copying the stage scripts to $(FLOW_DIR) with $(GRADE_SETTINGS)"
	@rm -rf $(FLOW_DIR) $(FLOW_SCRIPTS) && mkdir -p $(FLOW_DIR) $(FLOW_SCRIPTS)
	@cp -r flow/lce flow/lib $(FLOW_DIR)/
	@cp scripts/report_stages.tcl scripts/report_fanout.tcl $(FLOW_SCRIPTS)/
	@{ echo; echo "# Settings of the grade, copied from $(GRADE_SETTINGS)"; cat $(GRADE_SETTINGS); } >> $@
	@if [ -n "$(GRADE_REPAIRS)" ]; then \
	  $(GRADE_INSERT) $(FLOW_DIR)/lce/clock_repair.tcl --anchor '^report_clock_skew .*' --where before \
	    --stage 'cts_$$mode' --repairs $(GRADE_REPAIRS) && \
	  $(GRADE_INSERT) $(FLOW_DIR)/lce/route.tcl --anchor '^repair_timing -hold .*' --where after \
	    --stage route --repairs $(GRADE_REPAIRS) && \
	  $(GRADE_INSERT) $(FLOW_DIR)/lce/eco.tcl --anchor '^repair_timing -setup .*' --where before \
	    --stage eco --repairs $(GRADE_REPAIRS); \
	fi
	@if [ -n "$(GRADE_ECO_CONFIRM)" ]; then \
	  $(GRADE_INSERT) $(FLOW_DIR)/lce/eco_check.tcl --anchor '^set markers \[lsort -unique \$$markers\]' \
	    --where after --stage eco_check --repairs $(GRADE_ECO_CONFIRM); \
	fi
	$(call stamp_done,flow_copy)
endif

# Run a stage script and keep its log
define run_stage
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@echo "Running $(1)"
	@$(3) $(OPENROAD) $(2) > $(LOG_DIR)/$(1).log 2>&1 || { tail -30 $(LOG_DIR)/$(1).log; exit 1; }
	@grep -h "^stage=" $(LOG_DIR)/$(1).log || true
endef

.PHONY: synth floorplan place cts route eco final clean-flow

synth: $(SYNTH)
floorplan: $(FLOORPLAN)
place: $(PLACE)
cts: $(CTS)
route: $(ROUTE)
eco: $(ECO)
final: $(FINAL)

# Settings that the stage scripts read
STAGE_SETTINGS = FLOW_HOME NUM_THREADS

$(eval $(call stamped,synth,$(SYNTH),$(RTL_FILES) $(FLOW_DIR)/lce/synth.tcl $(FLOW_DIR)/lce/setup.tcl,FLOW_HOME))
$(SYNTH):
	@mkdir -p $(@D) $(LOG_DIR) $(REPORT_DIR)
	@echo "Running synth"
	@NETLIST=$@ REPORT_DIR=$(REPORT_DIR) $(YOSYS) -c $(FLOW_DIR)/lce/synth.tcl > $(LOG_DIR)/1_synth.log 2>&1 || \
	  { tail -30 $(LOG_DIR)/1_synth.log; exit 1; }
	@grep -A1 "Chip area" $(REPORT_DIR)/synth_stat.txt
	$(call stamp_done,synth)

$(eval $(call stamped,floorplan,$(FLOORPLAN),$(FLOW_DIR)/lce/floorplan.tcl $(FLOW_DIR)/lce/pdn.tcl $(FLOW_DIR)/lce/scan.tcl $(SETUP) \
  $(CONSTRAINTS),$(STAGE_SETTINGS),synth))
$(FLOORPLAN):
	$(call run_stage,2_floorplan,$(FLOW_DIR)/lce/floorplan.tcl)
	$(call stamp_done,floorplan)

$(eval $(call stamped,place,$(PLACE),$(FLOW_DIR)/lce/place.tcl $(FLOW_DIR)/lce/scan.tcl $(FLOW_SCRIPTS)/report_stages.tcl $(SETUP) \
  $(CONSTRAINTS),$(STAGE_SETTINGS),floorplan))
$(PLACE):
	$(call run_stage,3_place,$(FLOW_DIR)/lce/place.tcl)
	$(call stamp_done,place)

$(eval $(call stamped,cts,$(CTS),$(FLOW_DIR)/lce/clock.tcl $(FLOW_DIR)/lce/clock_repair.tcl $(FLOW_SCRIPTS)/report_stages.tcl $(SETUP) \
  $(CONSTRAINTS),$(STAGE_SETTINGS),place))
$(CTS):
	$(call run_stage,4_1_tree,$(FLOW_DIR)/lce/clock.tcl)
	$(call run_stage,4_2_shift,$(FLOW_DIR)/lce/clock_repair.tcl,REPAIR_MODE=shift)
	$(call run_stage,4_3_func,$(FLOW_DIR)/lce/clock_repair.tcl,REPAIR_MODE=func)
	$(call stamp_done,cts)

$(eval $(call stamped,route,$(ROUTE),$(FLOW_DIR)/lce/route.tcl $(FLOW_SCRIPTS)/report_stages.tcl $(SETUP) $(CONSTRAINTS),\
  $(STAGE_SETTINGS),cts))
$(ROUTE):
	$(call run_stage,5_route,$(FLOW_DIR)/lce/route.tcl,flock $(ROUTE_LOCK))
	$(call stamp_done,route)

# Repair timing on the extracted routed database, rerouting only the nets that change while
# every other wire is held
# ECO_SPEF names other parasitics to repair against, such as sign-off's, and ECO_HOLD_MARGIN
# another hold margin in ps. ECO_SCAN_ENABLE repairs the slew of the scan-enable tree first
# (flow/lce/eco_scan_enable.tcl), and ECO_CLOCK_LEAF moves register clock pins slower than that
# many ps at SS to the nearest clock leaf (flow/lce/eco_clock_leaf.tcl); the grade does both in
# its own repairs instead. ECO_CONFIRM names the script with which the check keeps only markers
# that recur in a window of their own; the grade writes the same script into its copy instead.
# The check after routing releases any held net that a rerouted wire violates, and the next of
# up to ECO_ATTEMPTS attempts reroutes it as well.
# An ECO that changed no cell routes nothing and does not wait for the route lock, which another
# build's detailed route may hold for an hour.
ECO_ATTEMPTS ?= 3
ECO_SPEF ?=
ECO_HOLD_MARGIN ?=
ECO_SCAN_ENABLE ?= 1
ECO_CLOCK_LEAF ?= 50
ECO_CONFIRM ?= grade/eco_confirm.tcl
export ECO_SPEF ECO_HOLD_MARGIN ECO_SCAN_ENABLE ECO_CLOCK_LEAF ECO_CONFIRM
$(eval $(call stamped,eco,$(ECO),$(FLOW_DIR)/lce/eco.tcl $(FLOW_DIR)/lce/eco_extract.tcl $(FLOW_DIR)/lce/eco_route.tcl \
  $(FLOW_DIR)/lce/eco_lib.tcl $(FLOW_DIR)/lce/eco_check.tcl $(FLOW_DIR)/lce/eco_scan_enable.tcl \
  $(FLOW_DIR)/lce/eco_clock_leaf.tcl $(FLOW_SCRIPTS)/report_stages.tcl $(SETUP) $(CONSTRAINTS) $(ECO_SPEF) \
  $(ECO_CONFIRM),$(STAGE_SETTINGS) ECO_SPEF ECO_HOLD_MARGIN ECO_SCAN_ENABLE ECO_CLOCK_LEAF ECO_CONFIRM,route))
$(ECO):
	$(call run_stage,5_2_extract,$(FLOW_DIR)/lce/eco_extract.tcl)
	$(call run_stage,5_3_eco,$(FLOW_DIR)/lce/eco.tcl)
	@lock="flock $(ROUTE_LOCK)"; \
	if [ ! -f $(BUILD_DIR)/eco/5_eco_pa.odb ]; then lock=""; echo "Nothing to route, so the route lock is not taken"; fi; \
	for attempt in $$(seq $(ECO_ATTEMPTS)); do \
	  echo "Running 5_4_eco_route, attempt $$attempt"; \
	  $$lock $(OPENROAD) $(FLOW_DIR)/lce/eco_route.tcl > $(LOG_DIR)/5_4_eco_route_$$attempt.log 2>&1 || \
	    { tail -30 $(LOG_DIR)/5_4_eco_route_$$attempt.log; exit 1; }; \
	  if $(OPENROAD) $(FLOW_DIR)/lce/eco_check.tcl > $(LOG_DIR)/5_5_eco_check_$$attempt.log 2>&1; then \
	    grep -h "^stage=" $(LOG_DIR)/5_5_eco_check_$$attempt.log || true; \
	    exit 0; \
	  fi; \
	  tail -30 $(LOG_DIR)/5_5_eco_check_$$attempt.log; \
	done; \
	echo "The ECO check failed after $(ECO_ATTEMPTS) attempts"; exit 1
	$(call stamp_done,eco)

# Show that the ECO routing session's guards fail on bad inputs taken from a routed database
ECO_DEMO_ODB ?= $(ROUTE)
.PHONY: demo-eco-guards
demo-eco-guards:
	ECO_DEMO_ODB=$(ECO_DEMO_ODB) $(OPENROAD) tests/eco/demo_guards.tcl

# Show that a grade's ECO check, which confirms each marker in a window of its own, still fails
# on a short between a rerouted net and another (tests/eco/demo_confirm.tcl spoils a copy of
# GRADE_DEMO_ODB); run in the grade's sub-make, whose FLOW_DIR holds the check with the insert
GRADE_DEMO_ODB ?= $(BUILD_DIR)/route/5_route.odb
GRADE_DEMO_DIR = build/demo_grade_eco_check
.PHONY: demo-eco-confirm
demo-eco-confirm: $(FLOW_DIR)/lce/setup.tcl
	@grep -q '^set grade_confirm_margin' $(FLOW_DIR)/lce/eco_check.tcl || \
	  { echo "demo-eco-confirm FAIL: $(FLOW_DIR)/lce/eco_check.tcl confirms no markers"; exit 1; }
	@rm -rf $(GRADE_DEMO_DIR) && mkdir -p $(GRADE_DEMO_DIR)
	@GRADE_DEMO_ODB=$(GRADE_DEMO_ODB) GRADE_DEMO_DIR=$(GRADE_DEMO_DIR) $(OPENROAD) tests/eco/demo_confirm.tcl \
	  > $(GRADE_DEMO_DIR)/prepare.log 2>&1 || { tail -20 $(GRADE_DEMO_DIR)/prepare.log; exit 1; }
	@grep -h "^demo_confirm" $(GRADE_DEMO_DIR)/prepare.log
	@if BUILD_DIR=$(GRADE_DEMO_DIR) RUN_RECORD=$(GRADE_DEMO_DIR)/runs.txt $(OPENROAD) $(FLOW_DIR)/lce/eco_check.tcl \
	    > $(GRADE_DEMO_DIR)/check.log 2>&1; then \
	  echo "demo-eco-confirm FAIL: the check passed a short"; exit 1; fi
	@grep -q '^Confirmed [1-9][0-9]* of [1-9][0-9]* markers' $(GRADE_DEMO_DIR)/check.log || \
	  { echo "demo-eco-confirm FAIL: the check failed without a confirmed marker"; tail -20 $(GRADE_DEMO_DIR)/check.log; exit 1; }
	@grep -h "^Checked\|^Confirmed\|^  \|^Error" $(GRADE_DEMO_DIR)/check.log
	@echo "demo-eco-confirm PASS: the check failed on the short, confirmed in its own window"

$(eval $(call stamped,final,$(FINAL),$(FLOW_DIR)/lce/finish.tcl $(FLOW_DIR)/lce/gds.py $(FLOW_SCRIPTS)/report_stages.tcl \
  $(FLOW_SCRIPTS)/report_fanout.tcl $(SETUP) $(CONSTRAINTS),$(STAGE_SETTINGS),eco))
$(FINAL):
	$(call run_stage,6_final,$(FLOW_DIR)/lce/finish.tcl)
	$(call stamp_done,final)

# The finishing stage writes these beside its database
FINAL_VIEWS = $(addprefix $(dir $(FINAL))6_final.,def v sdc gds spef)
$(FINAL_VIEWS): $(FINAL) ;

# Synthesis through global placement, with the checks that CI holds the flow to
# The checks of the two modes are independent, so make -j2 runs them side by side.
FLOW_CHECKS = ci-flow-func ci-flow-shift
.PHONY: ci-flow $(FLOW_CHECKS)
ci-flow: $(FLOW_CHECKS)

$(FLOW_CHECKS): ci-flow-%: $(PLACE) $(FLOW_DIR)/lce/check.tcl
	$(call run_stage,check_$*,$(FLOW_DIR)/lce/check.tcl,CHECK_MODE=$*)

clean-flow:
	rm -rf $(BUILD_DIR)

# Continuous integration and sign-off
include checks.mk
include formal.mk
include handoff.mk
include eco.mk
include grade.mk

.PHONY: ci ci-model ci-function ci-function-eco ci-early ci-floorplan signoff

# .ci/run runs the same steps side by side
ci: ci-model ci-function ci-function-eco ci-flow ci-early ci-floorplan

ci-model:
	python3 -m pytest -q tests

# Leave out the goals, which need the die area of a routed database, so only whole runs judge them
ci-function:
	signoff run signoff/lce.toml --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) --out build/signoff/ci-function

ci-function-eco: eco-src
	signoff run signoff/lce_eco.toml --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) \
	  --out build/signoff/ci-function-eco

# The flow lane of .ci/run runs these after ci-flow
ci-early:
	signoff run signoff/lce.toml --early $(PLACE) -j $(NUM_THREADS) --out build/signoff/ci-early

ci-floorplan:
	$(OPENROAD) scripts/check_floorplan.tcl

# Rebuild the three releases to GDS and sign them off: release 1.0 with its own checks, the
# mutant proof, the random-start bench and its views, release 1.1 with its own checks, the full
# count range and its views, and release 2.0 with its own checks and views
# With SIGNOFF_RELEASE=1 each release records its figures and then runs the release bars in a
# folder of its own, since sign-off refuses --record and --release in one run. Under make -j3 the
# sign-off runs go side by side, so give each a third of the threads in SIGNOFF_JOBS.
SIGNOFF_RELEASE ?=
SIGNOFF_JOBS ?= $(NUM_THREADS)
define signoff_run
	signoff run $(1) -j $(SIGNOFF_JOBS) $(if $(SIGNOFF_RELEASE),--record)
	$(if $(SIGNOFF_RELEASE),signoff run $(1) -j $(SIGNOFF_JOBS) --release --out build/signoff/$(2)-release)
endef

.PHONY: release-signoff
signoff: release-signoff eco-signoff grade-signoff
	$(MAKE) --no-print-directory grade-handoff

release-signoff: $(FINAL)
	$(call signoff_run,signoff/lce.toml,lce)
	$(MAKE) --no-print-directory checks report-clock-tree prove-mutants check-random-start
	$(MAKE) --no-print-directory handoff
