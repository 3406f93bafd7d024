# Release 2.0: the 1.125 GHz grade, implemented afresh from synthesis of release 1.1's patched RTL
# in a build folder of its own, with the stage scripts of release 1.x and the grade's settings

GRADE_BUILD_DIR = build/lce_1125
GRADE_SETTINGS_FILE = grade/settings.tcl
GRADE_DESIGN = grade/design.json
GRADE_SIGNOFF = signoff/lce_1125.toml
GRADE_SDC_FUNC = constraints/lce_1125.func.sdc
GRADE_SDC_SHIFT = constraints/lce.shift.sdc
GRADE_CHECKS_DIR = build/checks_1125
GRADE_FINAL = $(GRADE_BUILD_DIR)/final/6_final.odb
GRADE_PLACE = $(GRADE_BUILD_DIR)/place/3_place.odb

# Stage balance limit of the grade: 10% of 888 ps
GRADE_BALANCE_LIMIT_PS = 89

# A sub-make builds the grade's stages in its own folder; the patched sources are the parent's
# The stages record their thread count, and a result repeats exactly only at the same count, so
# the grade's count is pinned apart from NUM_THREADS.
GRADE_THREADS ?= 8

# The grade's clock, route and ECO stages take in grade/repairs.tcl, which repairs the clock pins,
# the scan-enable tree and the port hold that sign-off found short on run rel2
GRADE_REPAIRS_SCRIPT = grade/repairs.tcl
# and its ECO check confirms each marker in a window of its own (grade/eco_confirm.tcl)
GRADE_ECO_CONFIRM_SCRIPT = grade/eco_confirm.tcl
GRADE_ARGS = BUILD_DIR=$(GRADE_BUILD_DIR) NUM_THREADS=$(GRADE_THREADS) FLOW_DIR=$(GRADE_BUILD_DIR)/src/flow \
  GRADE_REPAIRS=$(GRADE_REPAIRS_SCRIPT) GRADE_ECO_CONFIRM=$(GRADE_ECO_CONFIRM_SCRIPT) \
  FLOW_SCRIPTS=$(GRADE_BUILD_DIR)/src/scripts GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) RUN_NAME=$(RUN_NAME)-1125 \
  RTL_FILES="$(ECO_RTL_FILES)" SDC_FUNC=$(GRADE_SDC_FUNC) SDC_SHIFT=$(GRADE_SDC_SHIFT) ECO_SCAN_ENABLE= \
  ECO_CLOCK_LEAF= ECO_CONFIRM= \
  -o $(ECO_SOURCES) -o $(BUILD_DIR)/stamps/eco_src

GRADE_STAGES = synth floorplan place cts route eco final ci-flow demo-eco-confirm
.PHONY: $(addprefix grade-,$(GRADE_STAGES))
$(addprefix grade-,$(GRADE_STAGES)): grade-%: $(ECO_SOURCES)
	$(MAKE) --no-print-directory $(GRADE_ARGS) $*

# Early sign-off on the grade's placed database, its floorplan check and the lock, as CI runs them
.PHONY: grade-early grade-floorplan-check grade-lock
grade-early:
	signoff run $(GRADE_SIGNOFF) --early $(GRADE_PLACE) -j $(GRADE_THREADS) --out build/signoff/ci-early-1125

grade-floorplan-check:
	BUILD_DIR=$(GRADE_BUILD_DIR) $(OPENROAD) scripts/check_floorplan.tcl

grade-lock:
	signoff run $(GRADE_SIGNOFF) --only lock --out build/signoff/ci-lock-1125

# Worst setup path of each group of the closure plan on one stage's database at the slow corner,
# then the flavour shares and the power at the typical corner
# GRADE_PATH_STAGE is place, cts, grt (global routing estimates) or final (sign-off's parasitics).
GRADE_PATH_STAGE ?= place
GRADE_PATH_DB_place = place/3_place.odb
GRADE_PATH_DB_cts = cts/4_cts.odb
GRADE_PATH_DB_grt = route/5_1_global.odb
GRADE_PATH_DB_final = final/6_final.odb
GRADE_PATH_ENV_place =
GRADE_PATH_ENV_cts = GROUP_BUILT=1
GRADE_PATH_ENV_grt = GROUP_BUILT=1 GROUP_GLOBAL=1
GRADE_PATH_ENV_final = GROUP_BUILT=1 GROUP_SPEF=build/signoff/lce-1125/parasitics/SS.spef
.PHONY: grade-paths
grade-paths:
	@mkdir -p $(GRADE_BUILD_DIR)/reports
	BUILD_DIR=$(GRADE_BUILD_DIR) FLOW_DIR=$(GRADE_BUILD_DIR)/src/flow SDC_FUNC=$(GRADE_SDC_FUNC) SDC_SHIFT=$(GRADE_SDC_SHIFT) \
	  GROUP_DB=$(GRADE_BUILD_DIR)/$(GRADE_PATH_DB_$(GRADE_PATH_STAGE)) $(GRADE_PATH_ENV_$(GRADE_PATH_STAGE)) \
	  GROUP_OUT=$(GRADE_BUILD_DIR)/reports/paths_$(GRADE_PATH_STAGE).txt $(OPENROAD) scripts/report_path_groups.tcl
	BUILD_DIR=$(GRADE_BUILD_DIR) FLOW_DIR=$(GRADE_BUILD_DIR)/src/flow SDC_FUNC=$(GRADE_SDC_FUNC) SDC_SHIFT=$(GRADE_SDC_SHIFT) \
	  GROUP_DB=$(GRADE_BUILD_DIR)/$(GRADE_PATH_DB_$(GRADE_PATH_STAGE)) $(GRADE_PATH_ENV_$(GRADE_PATH_STAGE)) \
	  $(if $(filter final,$(GRADE_PATH_STAGE)),POWER_SPEF=build/signoff/lce-1125/parasitics/TT.spef) \
	  GROUP_OUT=$(GRADE_BUILD_DIR)/reports/paths_$(GRADE_PATH_STAGE).txt $(OPENROAD) scripts/report_power_share.tcl
	@cat $(GRADE_BUILD_DIR)/reports/paths_$(GRADE_PATH_STAGE).txt

# Run the project's own checks and write the hand-off views on the grade's final database
# The stage-balance limit is 10% of the grade's period, and the view check compares the grade's
# abstract with release 1.1's, which must agree in footprint and pins.
GRADE_LEF_REFERENCE ?= $(ECO_BUILD_DIR)/handoff/lce.lef
GRADE_CHECK_ARGS = $(GRADE_ARGS) CHECK_CONFIG=$(GRADE_SIGNOFF) CHECK_DESIGN=$(GRADE_DESIGN) CHECK_NAME=lce-1125 \
  CHECKS_DIR=$(GRADE_CHECKS_DIR) CHECK_SDC=$(GRADE_SDC_FUNC) STAGE_BALANCE_LIMIT_PS=$(GRADE_BALANCE_LIMIT_PS) \
  VIEWS_SAME_FOOTPRINT=$(GRADE_LEF_REFERENCE)
.PHONY: grade-checks grade-handoff grade-picture grade-signoff
grade-checks: $(ECO_SOURCES)
	$(MAKE) --no-print-directory $(GRADE_CHECK_ARGS) checks report-clock-tree

grade-handoff: $(ECO_SOURCES)
	$(MAKE) --no-print-directory $(GRADE_CHECK_ARGS) handoff

grade-picture: $(ECO_SOURCES)
	$(MAKE) --no-print-directory $(GRADE_CHECK_ARGS) picture

# Sign off the grade, then run its own checks and write its views
# The view check needs release 1.1's abstract, so the grade's views come after release 1.1's.
grade-signoff: grade-final
	$(call signoff_run,$(GRADE_SIGNOFF),lce-1125)
	$(MAKE) --no-print-directory grade-checks
	$(MAKE) --no-print-directory grade-paths GRADE_PATH_STAGE=final
