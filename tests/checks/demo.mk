# Project checks on bad inputs

DEMO_DIR = $(CHECKS_DIR)/demo
CASE_ODB = $(DEMO_DIR)/checks_lane.odb
CASE_SPEF = $(DEMO_DIR)/checks_lane.spef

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

.PHONY: checks-demo demo-latency demo-stage-balance demo-fanout demo-slvt demo-fourstate demo-scan

checks-demo: demo-latency demo-stage-balance demo-fanout demo-slvt demo-fourstate demo-scan

# Placed lane case with its parasitics
$(CASE_ODB) $(CASE_SPEF) &: tests/cases/checks_lane.v tests/checks/build_case.tcl
	@mkdir -p $(DEMO_DIR)
	@env FLOW_HOME=$(FLOW_HOME) CASE_NETLIST=tests/cases/checks_lane.v CASE_TOP=lane_case CASE_ODB=$(CASE_ODB) \
	  CASE_SPEF=$(CASE_SPEF) $(CHECK_OPENROAD) tests/checks/build_case.tcl > $(DEMO_DIR)/build_case.log 2>&1 || \
	  { tail -20 $(DEMO_DIR)/build_case.log; exit 1; }

# A pair that leaves one cycle late with st_out_tready high
demo-latency:
	$(call expect_failure,check_latency,pair 4 admitted at cycle 104,60,\
	  python3 scripts/check_latency.py tests/cases/latency_late_pair.txt)
	$(call expect_pass,check_latency_on_time,60,python3 scripts/check_latency.py tests/cases/latency_on_time.txt)

# Stage 2 behind twelve buffers
demo-stage-balance: $(CASE_ODB) $(CASE_SPEF)
	$(call expect_failure,check_stage_balance,check_stage_balance FAIL: stage slack spread,600,\
	  env FLOW_HOME=$(FLOW_HOME) ODB=$(CASE_ODB) SPEF=$(CASE_SPEF) SDC=tests/cases/checks_lane.sdc \
	  $(CHECK_OPENROAD) scripts/check_stage_balance.tcl)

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
