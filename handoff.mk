# Hand-off views, their check and the layout picture

HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_WORK ?= $(BUILD_DIR)/handoff_work
HANDOFF_THREADS ?= 4
FINAL_DIR = $(patsubst %/,%,$(dir $(FINAL)))
HANDOFF_OPENROAD = openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_ENV = env NUM_THREADS=$(HANDOFF_THREADS) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK)

HANDOFF_LIBS = $(HANDOFF_DIR)/lce_ss.lib $(HANDOFF_DIR)/lce_ff.lib
HANDOFF_SDCS = $(HANDOFF_DIR)/lce_func.sdc $(HANDOFF_DIR)/lce_shift.sdc \
  $(HANDOFF_DIR)/lce_func_ff.sdc $(HANDOFF_DIR)/lce_shift_ff.sdc
HANDOFF_VIEWS = $(HANDOFF_DIR)/lce.gds $(HANDOFF_DIR)/lce.lef $(HANDOFF_LIBS) $(HANDOFF_DIR)/lce.v \
  $(HANDOFF_DIR)/lce.spef $(HANDOFF_SDCS)
FLAT_TABLES = $(HANDOFF_WORK)/flat_ss.txt $(HANDOFF_WORK)/flat_ff.txt

# Run a hand-off script with a time-out and keep its log
define run_handoff
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@echo "Running $(1)"
	@$(HANDOFF_ENV) $(3) timeout 3600 $(2) > $(HANDOFF_WORK)/$(1).log 2>&1 || \
	  { tail -20 $(HANDOFF_WORK)/$(1).log; echo "$(1) failed, see $(HANDOFF_WORK)/$(1).log"; exit 1; }
	@grep -h "^Wrote" $(HANDOFF_WORK)/$(1).log || true
endef

# Check the views in a folder against flat timing of the same database
# Set VIEWS_SAME_FOOTPRINT to an abstract that lce.lef must equal in outline and pins.
VIEWS_SAME_FOOTPRINT ?=
check_views_in = python3 scripts/check_views.py --handoff $(1) --final $(FINAL_DIR) \
  --flat-ss $(HANDOFF_WORK)/flat_ss.txt --flat-ff $(HANDOFF_WORK)/flat_ff.txt \
  --func-sdc $(SDC_FUNC) --shift-sdc $(SDC_SHIFT) \
  $(if $(VIEWS_SAME_FOOTPRINT),--same-footprint $(VIEWS_SAME_FOOTPRINT))

.PHONY: handoff check-views check-views-demo picture

handoff: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/README.txt $(FLAT_TABLES)
	$(call run_check,check_views,views,1800,$(call check_views_in,$(HANDOFF_DIR)))

check-views: $(FLAT_TABLES)
	$(call run_check,check_views,views,1800,$(call check_views_in,$(HANDOFF_DIR)))

# Copy the files that sign-off and extraction wrote
HANDOFF_COPIES = gds v spef
$(foreach view,$(HANDOFF_COPIES),$(eval $(call stamped,handoff_$(view),$(HANDOFF_DIR)/lce.$(view),\
  $(FINAL_DIR)/6_final.$(view),,final)))

$(addprefix $(HANDOFF_DIR)/lce.,$(HANDOFF_COPIES)): $(HANDOFF_DIR)/lce.%:
	@mkdir -p $(@D)
	cp $(FINAL_DIR)/6_final.$* $@
	$(call stamp_done,handoff_$*)

# Abstract, timing models and constraints
$(eval $(call stamped,handoff_lef,$(HANDOFF_DIR)/lce.lef,$(FLOW_DIR)/lce/handoff_lef.tcl,,final))
$(HANDOFF_DIR)/lce.lef:
	$(call run_handoff,handoff_lef,$(HANDOFF_OPENROAD) $(FLOW_DIR)/lce/handoff_lef.tcl)
	$(call stamp_done,handoff_lef)

HANDOFF_CORNERS = ss ff
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call stamped,handoff_$(corner)_lib,$(HANDOFF_DIR)/lce_$(corner).lib,\
  $(FLOW_DIR)/lce/views.tcl $(SETUP) $(SDC_FUNC) $(FINAL_DIR)/6_final.spef,FLOW_HOME,final)))

$(HANDOFF_LIBS): $(HANDOFF_DIR)/lce_%.lib:
	$(call run_handoff,views_$(if $(filter ff,$*),fast,slow),$(HANDOFF_OPENROAD) $(FLOW_DIR)/lce/views.tcl,\
	  VIEW_CORNER=$(if $(filter ff,$*),fast,slow))
	$(call stamp_done,handoff_$*_lib)

HANDOFF_SDC_VIEWS = func shift func_ff shift_ff
$(foreach view,$(HANDOFF_SDC_VIEWS),$(eval $(call stamped,handoff_$(view)_sdc,$(HANDOFF_DIR)/lce_$(view).sdc,\
  $(FLOW_DIR)/lce/handoff_sdc.tcl $(SETUP) $(CONSTRAINTS) $(FINAL_DIR)/6_final.spef,FLOW_HOME,final)))

$(HANDOFF_SDCS): $(HANDOFF_DIR)/lce_%.sdc:
	$(call run_handoff,sdc_$*,$(HANDOFF_OPENROAD) $(FLOW_DIR)/lce/handoff_sdc.tcl,HANDOFF_MODE=$(firstword $(subst _, ,$*)) \
	  VIEW_CORNER=$(if $(findstring _ff,$*),fast,slow))
	$(call stamp_done,handoff_$*_sdc)

HANDOFF_STAMPS = $(addprefix handoff_,$(HANDOFF_COPIES) lef $(addsuffix _lib,$(HANDOFF_CORNERS)) \
  $(addsuffix _sdc,$(HANDOFF_SDC_VIEWS)))
$(eval $(call stamped,handoff_readme,$(HANDOFF_DIR)/README.txt,$(FLOW_DIR)/lce/handoff_readme.py,,$(HANDOFF_STAMPS)))
$(HANDOFF_DIR)/README.txt:
	python3 $(FLOW_DIR)/lce/handoff_readme.py --handoff $(HANDOFF_DIR) --final $(FINAL_DIR)
	$(call stamp_done,handoff_readme)

# Flat port timing of the final database at each corner
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call stamped,flat_$(corner),$(HANDOFF_WORK)/flat_$(corner).txt,\
  scripts/check_views_flat.tcl $(SETUP) $(SDC_FUNC) $(FINAL_DIR)/6_final.spef,FLOW_HOME,final)))

$(FLAT_TABLES): $(HANDOFF_WORK)/flat_%.txt:
	$(call run_handoff,flat_$*,$(HANDOFF_OPENROAD) scripts/check_views_flat.tcl,FINAL_DIR=$(FINAL_DIR) \
	  SDC=$(SDC_FUNC) CORNER=$(if $(filter ff,$*),fast,slow) OUT=$@)
	$(call stamp_done,flat_$*)

# Show the check failing on a LEF without one pin, a moved setup figure, swapped pin sides and a
# reference abstract with one pin moved
VIEWS_DEMO = $(HANDOFF_WORK)/demo

check-views-demo: $(FLAT_TABLES)
	@rm -rf $(VIEWS_DEMO)
	@for fault in lef lib spec; do \
	  mkdir -p $(VIEWS_DEMO)/$$fault; \
	  for file in $(HANDOFF_DIR)/*; do ln -s $$(realpath $$file) $(VIEWS_DEMO)/$$fault/; done; \
	done
	@rm $(VIEWS_DEMO)/lef/lce.lef $(VIEWS_DEMO)/lib/lce_ss.lib
	@awk '/^  PIN st_out_tready$$/ {skip = 1} !skip {print} /^  END st_out_tready$$/ {skip = 0}' \
	  $(HANDOFF_DIR)/lce.lef > $(VIEWS_DEMO)/lef/lce.lef
	@awk '/pin\("st_out_tready"\)/ {pin = 1} pin && /timing_type : setup_rising;/ {setup = 1} \
	  setup && !done && /values\("/ {match($$0, /[0-9.]+/); value = substr($$0, RSTART, RLENGTH); \
	  sub(value, sprintf("%.5f", value + 20)); done = 1} {print}' \
	  $(HANDOFF_DIR)/lce_ss.lib > $(VIEWS_DEMO)/lib/lce_ss.lib
	$(call expect_failure,check_views_lef,lce.lef ports differ from lce.v.*only in lce.v ..st_out_tready,600,\
	  $(call check_views_in,$(VIEWS_DEMO)/lef))
	$(call expect_failure,check_views_lib,lce_ss.lib setup_rising rise st_out_tready to clk,600,\
	  $(call check_views_in,$(VIEWS_DEMO)/lib))
	$(call expect_failure,check_views_spec,pin pix_out_tdata.* is not in the north half of the east edge,600,\
	  $(call check_views_in,$(VIEWS_DEMO)/spec) --spec tests/cases/check_views_pin_table.rst)
	@awk '/^  PIN st_out_tready$$/ {pin = 1} pin && $$1 == "RECT" {pin = 0; \
	  $$0 = sprintf("        RECT %s %.3f %s %.3f ;", $$2, $$3 + 0.864, $$4, $$5 + 0.864)} {print}' \
	  $(HANDOFF_DIR)/lce.lef > $(VIEWS_DEMO)/lce_moved_pin.lef
	$(call expect_failure,check_views_footprint,footprint: pin st_out_tready PORT .* differs from,600,\
	  $(call check_views_in,$(HANDOFF_DIR)) --same-footprint $(VIEWS_DEMO)/lce_moved_pin.lef)

# Picture of the final layout, each unit in its own colour
picture: $(HANDOFF_DIR)/lce_layout.png

$(eval $(call stamped,picture,$(HANDOFF_DIR)/lce_layout.png,scripts/draw_layout.py $(FINAL_DIR)/6_final.def,\
  FLOW_HOME,final))
$(HANDOFF_DIR)/lce_layout.png:
	@mkdir -p $(@D)
	timeout 1800 klayout -zz -r scripts/draw_layout.py -rd def_file=$(FINAL_DIR)/6_final.def \
	  -rd lefs=$(FLOW_HOME)/platforms/asap7/lef -rd out=$@
	$(call stamp_done,picture)
