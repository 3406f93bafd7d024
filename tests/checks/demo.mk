# Project checks on bad inputs

DEMO_DIR = $(CHECKS_DIR)/demo
CASE_ODB = $(DEMO_DIR)/checks_lane.odb
CASE_SPEF = $(DEMO_DIR)/checks_lane.spef
BALANCE_ODB = $(DEMO_DIR)/checks_balance.odb
BALANCE_SPEF = $(DEMO_DIR)/checks_balance.spef

# Run a check that must fail, and match the reason that it gives
define expect_failure
	@mkdir -p $(DEMO_DIR)
	@echo "Running $(1) on a bad input"
	@{ timeout $(3) $(4); echo "exit $$?"; } > $(DEMO_DIR)/$(1).log 2>&1 || true
	@grep "FAIL" $(DEMO_DIR)/$(1).log | tail -1
	@! grep -q "^exit 0$$" $(DEMO_DIR)/$(1).log && grep -q "$(2)" $(DEMO_DIR)/$(1).log || \
	  { echo "$(1) did not fail with '$(2)', see $(DEMO_DIR)/$(1).log"; exit 1; }
	@echo "$(1) failed as it should"
endef

# Run a check that must pass on the same kind of input
define expect_pass
	@mkdir -p $(DEMO_DIR)
	@echo "Running $(1) on a good input"
	@{ timeout $(2) $(3); echo "exit $$?"; } > $(DEMO_DIR)/$(1).log 2>&1 || true
	@grep -q "^exit 0$$" $(DEMO_DIR)/$(1).log && grep "PASS" $(DEMO_DIR)/$(1).log | tail -1 || \
	  { echo "$(1) did not pass, see $(DEMO_DIR)/$(1).log"; exit 1; }
endef

.PHONY: checks-demo demo-latency demo-stage-balance demo-stage-balance-grade demo-fanout demo-slvt
.PHONY: demo-fourstate demo-scan demo-views-shift

checks-demo: demo-latency demo-stage-balance demo-stage-balance-grade demo-fanout demo-slvt demo-fourstate \
  demo-scan demo-views-shift

# Placed lane case with its parasitics
$(CASE_ODB) $(CASE_SPEF) &: tests/cases/checks_lane.v tests/checks/build_case.tcl
	@mkdir -p $(DEMO_DIR)
	@env FLOW_HOME=$(FLOW_HOME) CASE_NETLIST=tests/cases/checks_lane.v CASE_TOP=lane_case CASE_ODB=$(CASE_ODB) \
	  CASE_SPEF=$(CASE_SPEF) $(CHECK_OPENROAD) tests/checks/build_case.tcl > $(DEMO_DIR)/build_case.log 2>&1 || \
	  { tail -20 $(DEMO_DIR)/build_case.log; exit 1; }

# Placed balance case with its parasitics
$(BALANCE_ODB) $(BALANCE_SPEF) &: tests/cases/checks_balance.v tests/checks/build_case.tcl
	@mkdir -p $(DEMO_DIR)
	@env FLOW_HOME=$(FLOW_HOME) CASE_NETLIST=tests/cases/checks_balance.v CASE_TOP=balance_case \
	  CASE_ODB=$(BALANCE_ODB) CASE_SPEF=$(BALANCE_SPEF) $(CHECK_OPENROAD) tests/checks/build_case.tcl \
	  > $(DEMO_DIR)/build_balance_case.log 2>&1 || { tail -20 $(DEMO_DIR)/build_balance_case.log; exit 1; }

# A pair that leaves one cycle late with st_out_tready high
demo-latency:
	$(call expect_failure,check_latency,pair 4 admitted at cycle 104,60,\
	  python3 scripts/check_latency.py tests/cases/latency_late_pair.txt)
	$(call expect_pass,check_latency_on_time,60,python3 scripts/check_latency.py tests/cases/latency_on_time.txt)

# Stage 2 behind twelve buffers
demo-stage-balance: $(CASE_ODB) $(CASE_SPEF)
	$(call expect_failure,check_stage_balance,check_stage_balance FAIL: stage slack spread,600,\
	  env FLOW_HOME=$(FLOW_HOME) ODB=$(CASE_ODB) SPEF=$(CASE_SPEF) SDC=tests/cases/checks_lane.sdc \
	  LIMIT_PS=$(STAGE_BALANCE_LIMIT_PS) CHECKS_DIR=$(DEMO_DIR)/stage_balance $(CHECK_OPENROAD) scripts/check_stage_balance.tcl)

# Stage 2 about 92 ps behind stage 1, which fails the grade's 89 ps and passes release 1.x's 94 ps
# The check runs through make, as the grade runs it, with the limit appended to the command.
BALANCE_CHECK = $(MAKE) --no-print-directory check-stage-balance CHECK_ODB=$(BALANCE_ODB) \
  CHECK_SPEF=$(BALANCE_SPEF) CHECK_SDC=tests/cases/checks_balance.sdc CHECKS_DIR=$(DEMO_DIR)/stage_balance_grade \
  STAGE_BALANCE_LIMIT_PS=

demo-stage-balance-grade: $(BALANCE_ODB) $(BALANCE_SPEF)
	$(call expect_failure,check_stage_balance_89,check_stage_balance FAIL: stage slack spread .* limit 89 ps,600,\
	  $(BALANCE_CHECK)89)
	$(call expect_pass,check_stage_balance_94,600,$(BALANCE_CHECK)94)
	$(call expect_failure,check_stage_balance_no_limit,check_stage_balance FAIL: LIMIT_PS is not set,600,\
	  $(BALANCE_CHECK))
	$(call expect_failure,check_stage_balance_bad_limit,check_stage_balance FAIL: LIMIT_PS is not a positive,600,\
	  $(BALANCE_CHECK)89ps)

# A stage 3 register driving thirty loads
demo-fanout: $(CASE_ODB)
	$(call expect_failure,check_fanout,check_fanout FAIL: .*worst 30 loads,600,\
	  env FLOW_HOME=$(FLOW_HOME) ODB=$(CASE_ODB) $(CHECK_OPENROAD) scripts/check_fanout.tcl)

# Thirty SLVT inverters among 47 cells
demo-slvt: $(CASE_ODB)
	$(call expect_failure,check_slvt,check_slvt FAIL: SLVT 63.83%,600,\
	  env ODB=$(CASE_ODB) $(CHECK_OPENROAD) scripts/check_slvt.tcl)

# The design with pix_out_tuser and pix_out_tlast held without a reset
FAULT_RTL = $(DEMO_DIR)/fourstate_rtl

demo-fourstate:
	@rm -rf $(FAULT_RTL)
	@mkdir -p $(FAULT_RTL)
	@cp -r rtl $(FAULT_RTL)/
	@patch -s -p1 -d $(FAULT_RTL) < tests/cases/fourstate_held_markers.patch
	$(call expect_failure,check_fourstate,pix_out_tuser *unknown,600,\
	  python3 tests/fourstate/run_fourstate.py --work $(DEMO_DIR)/fourstate \
	  --rtl $(addprefix $(FAULT_RTL)/,$(RTL_FILES)))

# Two chains, the second skipping a flop
demo-scan:
	$(call expect_failure,check_scan,1 of 2 chains broken or miscounted,600,\
	  python3 tests/scan/run_scan.py --work $(DEMO_DIR)/scan --netlist tests/cases/scan_chains.v \
	  --chains tests/cases/scan_chains.txt --count 2)

# A clock gate in front of two of three scan flops, with scan_en held high, free with the clock
# left ideal, free and too late for its flops, and free
# The shift part of the view check reads lce.v and lce_shift.sdc of a hand-off folder, so each
# case gets a folder of its own.
VIEWS_SHIFT_DIR = $(DEMO_DIR)/views_shift
views_shift_check = env FLOW_HOME=$(FLOW_HOME) HANDOFF_DIR=$(VIEWS_SHIFT_DIR)/$(1) MODE=shift \
  $(CHECK_OPENROAD) scripts/check_views_sdc.tcl

demo-views-shift:
	@rm -rf $(VIEWS_SHIFT_DIR)
	@for case in held ideal late free; do \
	  mkdir -p $(VIEWS_SHIFT_DIR)/$$case; \
	  cp tests/cases/views_shift_gated.v $(VIEWS_SHIFT_DIR)/$$case/lce.v; \
	  cp tests/cases/views_shift_$$case.sdc $(VIEWS_SHIFT_DIR)/$$case/lce_shift.sdc; \
	done
	$(call expect_failure,check_views_shift_held,check_views_sdc FAIL: .*leaves 7 of 8 chain pins on lce.v untimed,600,\
	  $(call views_shift_check,held))
	$(call expect_failure,check_views_shift_ideal,check_views_sdc FAIL: .*leaves scan_clk ideal,600,\
	  $(call views_shift_check,ideal))
	$(call expect_failure,check_views_shift_late,check_views_sdc FAIL: .*misses setup by .* ps at .*/SE. worst from scan_en,600,\
	  $(call views_shift_check,late))
	$(call expect_pass,check_views_shift_free,600,$(call views_shift_check,free))
