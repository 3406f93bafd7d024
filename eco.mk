# Release 1.1: the zero pixel count as a functional ECO on release 1.0's routed database

ECO_SOURCE_DIR = build/eco/src
ECO_BUILD_DIR = build/lce_eco
ECO_FUNCTION_DIR = $(ECO_BUILD_DIR)/function
ECO_PATCHES = eco/rtl.patch eco/tb.patch
ECO_DESIGN = eco/design.json
ECO_SIGNOFF = signoff/lce_eco.toml

# Release 1.1 repairs hold to 12 ps, so that 10 ps stands at the fast corner in both modes
ECO_FUNCTION_HOLD_MARGIN ?= 12

# The functional ECO routes some 1,700 nets, and each later attempt reroutes only the nets
# that the check or the router named, with the held nets that they violate
ECO_FUNCTION_ATTEMPTS ?= 6

ECO_SOURCES = $(ECO_SOURCE_DIR)/patched
ECO_SYNTH = $(ECO_BUILD_DIR)/synth/1_synth.v
ECO_FUNCTION = $(ECO_BUILD_DIR)/route/5_route.odb
ECO_TIMING = $(ECO_BUILD_DIR)/eco/5_eco.odb
ECO_FINAL = $(ECO_BUILD_DIR)/final/6_final.odb
ECO_ENV = BUILD_DIR=$(ECO_BUILD_DIR) RUN_NAME=$(RUN_NAME)-eco

.PHONY: eco-src eco-synth eco-function eco-timing eco-final eco-signoff

eco-src: $(ECO_SOURCES)
eco-synth: $(ECO_SYNTH)
eco-function: $(ECO_FUNCTION)
eco-timing: $(ECO_TIMING)
eco-final: $(ECO_FINAL)

# Apply the patches to a copy of the frozen RTL and bench
$(eval $(call stamped,eco_src,$(ECO_SOURCES),$(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv),,))
$(ECO_SOURCES):
	@echo "Patching a copy of rtl/ and tb/"
	@rm -rf $(ECO_SOURCE_DIR) && mkdir -p $(ECO_SOURCE_DIR)
	@cp -r rtl tb $(ECO_SOURCE_DIR)/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE_DIR) < $$patch || exit 1; done
	@cd $(ECO_SOURCE_DIR) && cat rtl/*.sv tb/*.sv | sha256sum > patched
	$(call stamp_done,eco_src)

# Route the nets of an ECO with every other wire held, checking and releasing up to a number of
# times; the arguments are the build folder, the check script and the number of attempts
define eco_route_loop
	@for attempt in $$(seq $(3)); do \
	  echo "Running ECO routing in $(1), attempt $$attempt"; \
	  BUILD_DIR=$(1) flock $(ROUTE_LOCK) $(OPENROAD) flow/lce/eco_route.tcl > $(1)/logs/eco_route_$$attempt.log 2>&1 || \
	    { tail -30 $(1)/logs/eco_route_$$attempt.log; exit 1; }; \
	  if BUILD_DIR=$(1) $(OPENROAD) $(2) > $(1)/logs/eco_check_$$attempt.log 2>&1; then \
	    grep -h "^stage=" $(1)/logs/eco_check_$$attempt.log || true; \
	    exit 0; \
	  fi; \
	  tail -30 $(1)/logs/eco_check_$$attempt.log; \
	done; \
	echo "The ECO check failed after $(3) attempts"; exit 1
endef

# Resynthesize the patched RTL, the reference of equivalence
ECO_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))")
$(ECO_RTL_FILES): $(ECO_SOURCES) ;
$(eval $(call stamped,eco_synth,$(ECO_SYNTH),$(ECO_RTL_FILES) $(ECO_DESIGN) flow/lce/synth.tcl flow/lce/setup.tcl,\
  FLOW_HOME,eco_src))
$(ECO_SYNTH):
	@mkdir -p $(@D) $(ECO_BUILD_DIR)/logs $(ECO_BUILD_DIR)/reports
	@echo "Running synth of the patched RTL"
	@$(ECO_ENV) RTL_FILES="$(ECO_RTL_FILES)" NETLIST=$@ REPORT_DIR=$(ECO_BUILD_DIR)/reports \
	  yosys -c flow/lce/synth.tcl > $(ECO_BUILD_DIR)/logs/1_synth.log 2>&1 || \
	  { tail -30 $(ECO_BUILD_DIR)/logs/1_synth.log; exit 1; }
	@grep -A1 "Chip area" $(ECO_BUILD_DIR)/reports/synth_stat.txt
	$(call stamp_done,eco_synth)

# Implement the patched netlist on release 1.0's routed database by adding cells, then route
# the changed nets
$(eval $(call stamped,eco_function,$(ECO_FUNCTION),flow/lce/eco_patch.py flow/lce/eco_function.tcl \
  flow/lce/eco_route.tcl flow/lce/eco_reroute.tcl flow/lce/eco_lib.tcl flow/lce/eco_check_tiles.tcl \
  flow/lce/eco_guides.tcl flow/lce/scan.tcl \
  $(SETUP) $(CONSTRAINTS) $(basename $(FINAL)).spef,$(STAGE_SETTINGS) ECO_FUNCTION_HOLD_MARGIN ECO_FUNCTION_ATTEMPTS,\
  eco_synth synth eco final))
$(ECO_FUNCTION):
	@mkdir -p $(ECO_FUNCTION_DIR)/logs
	@echo "Running eco_patch"
	@python3 flow/lce/eco_patch.py --old $(SYNTH) --new $(ECO_SYNTH) --out $(ECO_FUNCTION_DIR)/patch.tcl
	@echo "Running eco_function"
	@BUILD_DIR=$(ECO_FUNCTION_DIR) RUN_NAME=$(RUN_NAME)-eco ECO_START_ODB=$(ECO) ECO_GUIDE_ODB=$(ROUTE) \
	  ECO_START_SPEF=$(basename $(FINAL)).spef ECO_PATCH=$(ECO_FUNCTION_DIR)/patch.tcl \
	  ECO_HOLD_MARGIN=$(ECO_FUNCTION_HOLD_MARGIN) \
	  $(OPENROAD) flow/lce/eco_function.tcl > $(ECO_FUNCTION_DIR)/logs/eco_function.log 2>&1 || \
	  { tail -30 $(ECO_FUNCTION_DIR)/logs/eco_function.log; exit 1; }
	@grep -h "^Added\|^Chains\|^Hold repair\|^The ECO" $(ECO_FUNCTION_DIR)/logs/eco_function.log
	@for attempt in $$(seq $(ECO_FUNCTION_ATTEMPTS)); do \
	  script=flow/lce/eco_reroute.tcl; [ $$attempt = 1 ] && script=flow/lce/eco_route.tcl; \
	  echo "Running $$script, attempt $$attempt"; \
	  log=$(ECO_FUNCTION_DIR)/logs/eco_route_$$attempt.log; \
	  if ! BUILD_DIR=$(ECO_FUNCTION_DIR) flock $(ROUTE_LOCK) $(OPENROAD) $$script > $$log 2>&1; then \
	    tail -3 $$log; grep -q "next attempt" $$log && continue; exit 1; \
	  fi; \
	  log=$(ECO_FUNCTION_DIR)/logs/eco_check_$$attempt.log; \
	  if BUILD_DIR=$(ECO_FUNCTION_DIR) $(OPENROAD) flow/lce/eco_check_tiles.tcl > $$log 2>&1; then \
	    grep -h "^Checked" $$log; exit 0; \
	  fi; \
	  grep -h "^Checked\|^Error" $$log; \
	done; \
	echo "The functional ECO's check failed after $(ECO_FUNCTION_ATTEMPTS) attempts"; exit 1
	@echo "Running eco_guides"
	@$(ECO_ENV) ECO_FUNCTION_DIR=$(ECO_FUNCTION_DIR) $(OPENROAD) flow/lce/eco_guides.tcl \
	  > $(ECO_BUILD_DIR)/logs/eco_guides.log 2>&1 || { tail -30 $(ECO_BUILD_DIR)/logs/eco_guides.log; exit 1; }
	$(call stamp_done,eco_function)

# Repair timing on the extracted result, as release 1.0's ECO stage does
$(eval $(call stamped,eco_timing,$(ECO_TIMING),flow/lce/eco.tcl flow/lce/eco_extract.tcl flow/lce/eco_route.tcl \
  flow/lce/eco_lib.tcl flow/lce/eco_check.tcl flow/lce/eco_scan_enable.tcl flow/lce/eco_clock_leaf.tcl \
  scripts/report_stages.tcl $(SETUP) $(CONSTRAINTS) $(ECO_CONFIRM),\
  $(STAGE_SETTINGS) ECO_FUNCTION_HOLD_MARGIN ECO_ATTEMPTS ECO_SCAN_ENABLE ECO_CLOCK_LEAF ECO_CONFIRM,eco_function))
$(ECO_TIMING):
	@mkdir -p $(ECO_BUILD_DIR)/logs
	@echo "Running the timing ECO of release 1.1"
	@$(ECO_ENV) $(OPENROAD) flow/lce/eco_extract.tcl > $(ECO_BUILD_DIR)/logs/5_2_extract.log 2>&1 || \
	  { tail -30 $(ECO_BUILD_DIR)/logs/5_2_extract.log; exit 1; }
	@$(ECO_ENV) ECO_HOLD_MARGIN=$(ECO_FUNCTION_HOLD_MARGIN) $(OPENROAD) flow/lce/eco.tcl \
	  > $(ECO_BUILD_DIR)/logs/5_3_eco.log 2>&1 || { tail -30 $(ECO_BUILD_DIR)/logs/5_3_eco.log; exit 1; }
	$(call eco_route_loop,$(ECO_BUILD_DIR),flow/lce/eco_check.tcl,$(ECO_ATTEMPTS))
	$(call stamp_done,eco_timing)

$(eval $(call stamped,eco_final,$(ECO_FINAL),flow/lce/finish.tcl flow/lce/gds.py scripts/report_stages.tcl \
  scripts/report_fanout.tcl $(SETUP) $(CONSTRAINTS),$(STAGE_SETTINGS),eco_timing))
$(ECO_FINAL):
	@echo "Running the finishing of release 1.1"
	@$(ECO_ENV) $(OPENROAD) flow/lce/finish.tcl > $(ECO_BUILD_DIR)/logs/6_final.log 2>&1 || \
	  { tail -30 $(ECO_BUILD_DIR)/logs/6_final.log; exit 1; }
	@grep -h "^stage=" $(ECO_BUILD_DIR)/logs/6_final.log || true
	$(call stamp_done,eco_final)
ECO_FINAL_VIEWS = $(addprefix $(dir $(ECO_FINAL))6_final.,def v sdc gds spef)
$(ECO_FINAL_VIEWS): $(ECO_FINAL) ;

# Run the project's own checks and write the hand-off views on release 1.1's database
# The build folder's final stage is the ECO's, which make must take as it is, and the patched
# sources are the parent make's.
ECO_CHECK_ARGS = BUILD_DIR=$(ECO_BUILD_DIR) CHECK_CONFIG=$(ECO_SIGNOFF) CHECK_DESIGN=$(ECO_DESIGN) \
  CHECK_NAME=lce-eco CHECKS_DIR=build/checks_eco SCAN_CHAINS=$(ECO_FUNCTION_DIR)/eco/scan_chains.txt \
  -o $(ECO_FINAL) -o $(ECO_BUILD_DIR)/stamps/final -o $(ECO_SOURCES) -o $(ECO_BUILD_DIR)/stamps/eco_src
.PHONY: eco-checks eco-handoff eco-chain-table eco-leaves demo-eco-leaves
eco-checks: $(ECO_FINAL)
	$(MAKE) --no-print-directory $(ECO_CHECK_ARGS) checks report-clock-tree
	$(MAKE) --no-print-directory eco-leaves

# Read the clock leaves that the ECO gave new sinks for slew at each corner, on sign-off's
# parasitics of release 1.1; the cells added are those of release 1.1's DEF that release 1.0's lacks
ECO_CHECKS_DIR = build/checks_eco
ECO_ADDED = $(ECO_CHECKS_DIR)/eco_added_cells.txt
ECO_LEAVES_SPEF_DIR = build/signoff/lce-eco/parasitics
define report_eco_leaves
	@for corner in TT SS FF; do \
	  { timeout 1800 env FLOW_HOME=$(FLOW_HOME) ODB=$(ECO_FINAL) SPEF_DIR=$(ECO_LEAVES_SPEF_DIR) SDC=$(SDC_FUNC) \
	    CORNER=$$corner ADDED=$(1) $(CHECK_OPENROAD) scripts/report_eco_leaves.tcl; echo "exit $$?"; } 2>&1 | \
	    grep -v "^\[INFO\|^\[WARNING STA-1212\]" > $(2)_$$corner.txt; \
	  grep -v "^exit " $(2)_$$corner.txt | grep -A 100 "^corner "; \
	  grep -q "^exit 0$$" $(2)_$$corner.txt && grep -q "^report_eco_leaves PASS" $(2)_$$corner.txt || \
	    { grep "^report_eco_leaves FAIL" $(2)_$$corner.txt || \
	      echo "report_eco_leaves FAIL: stopped without a verdict, $$(tail -1 $(2)_$$corner.txt)"; exit 1; }; \
	done
endef
eco-leaves: $(ECO_FINAL) $(FINAL)
	@mkdir -p $(ECO_CHECKS_DIR)
	@python3 scripts/eco_added_cells.py --old $(basename $(FINAL)).def --new $(basename $(ECO_FINAL)).def \
	  --out $(ECO_ADDED)
	$(call report_eco_leaves,$(ECO_ADDED),$(ECO_CHECKS_DIR)/eco_leaves)

# Show the report failing on a list of added cells that names a flop the database lacks
demo-eco-leaves: $(ECO_FINAL)
	@mkdir -p $(ECO_CHECKS_DIR)/demo
	@echo "Running report_eco_leaves on tests/cases/eco_added_missing.txt, which must fail"
	@! $(MAKE) --no-print-directory eco-leaves-case > $(ECO_CHECKS_DIR)/demo/eco_leaves.log 2>&1 || \
	  { echo "report_eco_leaves passed on a flop that the database lacks"; exit 1; }
	@grep -m 1 "^report_eco_leaves FAIL: added .* is not in the database" $(ECO_CHECKS_DIR)/demo/eco_leaves.log || \
	  { echo "report_eco_leaves failed for another reason, see $(ECO_CHECKS_DIR)/demo/eco_leaves.log"; exit 1; }
	@echo "report_eco_leaves failed as it should"

.PHONY: eco-leaves-case
eco-leaves-case:
	$(call report_eco_leaves,tests/cases/eco_added_missing.txt,$(ECO_CHECKS_DIR)/demo/eco_leaves)

eco-handoff: $(ECO_FINAL)
	$(MAKE) --no-print-directory $(ECO_CHECK_ARGS) handoff

# Count a 4,096-row frame of zero pixels to 2^24, a run of about two minutes that CI leaves out
# The run passes only on a clean exit, the bench's own PASS line and no failure line, since the
# bench ends with $$finish, whose exit status is 0 whether it passed or not.
ECO_BENCH = build/checks_eco/latency/obj/Vlce_tb
ECO_ZERO_FULL_LOG = build/checks_eco/zero_full.log
.PHONY: eco-bench-full eco-zero-full demo-eco-bench-full
eco-bench-full: $(ECO_SOURCES)
	$(MAKE) --no-print-directory $(ECO_CHECK_ARGS) $(ECO_BENCH)
	$(MAKE) --no-print-directory eco-zero-full

eco-zero-full:
	@echo "Running the bench, +test=zero_full"
	@mkdir -p $(dir $(ECO_ZERO_FULL_LOG))
	@{ timeout 1200 $(ECO_BENCH) +test=zero_full +period_ns=0.941; echo "exit $$?"; } > $(ECO_ZERO_FULL_LOG) 2>&1 || true
	@grep -q "^exit 0$$" $(ECO_ZERO_FULL_LOG) && grep -q "^BENCH PASS$$" $(ECO_ZERO_FULL_LOG) && \
	  ! grep -q "BENCH FAIL" $(ECO_ZERO_FULL_LOG) || \
	  { grep -m 3 "BENCH FAIL" $(ECO_ZERO_FULL_LOG); tail -1 $(ECO_ZERO_FULL_LOG); \
	    echo "zero_full FAIL, see $(ECO_ZERO_FULL_LOG)"; exit 1; }
	@grep -h "ZERO_PIXELS [0-9a-f]* after frame\|^BENCH PASS" $(ECO_ZERO_FULL_LOG) | tail -2

# Show the run failing on a bad input: a hold register that drops bit 24 reads right for every
# frame but the full one, so only this run can see it. (Dropping bit 24 of the running count
# instead changes nothing: the count reaches 2^24 only with the frame's last pair, which the hold
# register takes from the adder.)
ECO_DEMO_DIR = build/checks_eco/demo_zero_full
ECO_DEMO_SOURCES = $(subst $(ECO_SOURCE_DIR)/,$(ECO_DEMO_DIR)/,\
  $(shell python3 -c "import json; d = json.load(open('$(ECO_DESIGN)')); print(' '.join(d['bench']['files'] + d['files']))"))
demo-eco-bench-full: $(ECO_SOURCES)
	@rm -rf $(ECO_DEMO_DIR) && mkdir -p $(ECO_DEMO_DIR)
	@cp -r $(ECO_SOURCE_DIR)/rtl $(ECO_SOURCE_DIR)/tb $(ECO_DEMO_DIR)/
	@sed -i "s/zero_hold <= zero_count_next;/zero_hold <= zero_count_next \& 25'h0ffffff;/" \
	  $(ECO_DEMO_DIR)/rtl/lce_output_stage.sv
	@grep -q "zero_hold <= zero_count_next & 25'h0ffffff" $(ECO_DEMO_DIR)/rtl/lce_output_stage.sv || \
	  { echo "the hold register's mutation did not apply"; exit 1; }
	@echo "Building the bench with the hold register's bit 24 dropped"
	@timeout 1200 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --build-jobs 4 --top-module lce_tb -Mdir $(ECO_DEMO_DIR)/obj $(ECO_DEMO_SOURCES) $(SRAM_MODELS) \
	  -v $(KIT_SEQUENTIAL) > $(ECO_DEMO_DIR)/build.log 2>&1 || { tail -20 $(ECO_DEMO_DIR)/build.log; exit 1; }
	@! $(MAKE) --no-print-directory eco-zero-full ECO_BENCH=$(ECO_DEMO_DIR)/obj/Vlce_tb \
	  ECO_ZERO_FULL_LOG=$(ECO_DEMO_DIR)/zero_full.log > $(ECO_DEMO_DIR)/demo.log 2>&1 || \
	  { echo "eco-zero-full passed with the hold register's bit 24 dropped"; exit 1; }
	@grep -m 1 "BENCH FAIL.*ZERO_PIXELS" $(ECO_DEMO_DIR)/zero_full.log || \
	  { echo "eco-zero-full failed without a ZERO_PIXELS mismatch, see $(ECO_DEMO_DIR)/zero_full.log"; exit 1; }
	@grep "^zero_full FAIL" $(ECO_DEMO_DIR)/demo.log
	@echo "eco-zero-full failed as it should"

# Write the chain table of release 1.1 for the integration notes
eco-chain-table: $(ECO_FUNCTION)
	python3 scripts/chain_table.py --before $(BUILD_DIR)/place/scan_chains.txt \
	  --after $(ECO_FUNCTION_DIR)/eco/scan_chains.txt --out doc/scan_chains_1v1.rst

# Sign off release 1.1, then run the own checks and the full count range and write its views
# One after another: the checks and the full-range run build the same bench, and under make -j
# two sub-makes building it at once race for its stamp.
eco-signoff: $(ECO_FINAL)
	$(call signoff_run,$(ECO_SIGNOFF),lce-eco)
	$(MAKE) --no-print-directory eco-checks
	$(MAKE) --no-print-directory eco-bench-full
	$(MAKE) --no-print-directory eco-handoff

# Draw the cells that the ECO added over release 1.0's layout (doc/images/lce_eco_cells.png)
ECO_PICTURE = $(ECO_BUILD_DIR)/handoff/lce_eco_cells.png
.PHONY: eco-picture
eco-picture: $(ECO_FINAL) $(FINAL)
	@mkdir -p $(dir $(ECO_PICTURE))
	timeout 1800 klayout -zz -r scripts/draw_eco.py -rd old_def=$(basename $(FINAL)).def \
	  -rd new_def=$(basename $(ECO_FINAL)).def -rd lefs=$(FLOW_HOME)/platforms/asap7/lef -rd out=$(ECO_PICTURE)
