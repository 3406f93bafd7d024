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
check_views_in = python3 scripts/check_views.py --handoff $(1) --final $(FINAL_DIR) \
  --flat-ss $(HANDOFF_WORK)/flat_ss.txt --flat-ff $(HANDOFF_WORK)/flat_ff.txt

.PHONY: handoff check-views check-views-demo picture

handoff: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/README.txt $(FLAT_TABLES)
	$(call run_check,check_views,views,1800,$(call check_views_in,$(HANDOFF_DIR)))

check-views: $(FLAT_TABLES)
	$(call run_check,check_views,views,1800,$(call check_views_in,$(HANDOFF_DIR)))

# Copy the files that sign-off and extraction wrote
$(HANDOFF_DIR)/lce.gds: $(FINAL)
	@mkdir -p $(@D)
	cp $(FINAL_DIR)/6_final.gds $@

$(HANDOFF_DIR)/lce.v: $(FINAL)
	@mkdir -p $(@D)
	cp $(FINAL_DIR)/6_final.v $@

$(HANDOFF_DIR)/lce.spef: $(FINAL)
	@mkdir -p $(@D)
	cp $(FINAL_DIR)/6_final.spef $@

# Abstract, timing models and constraints
$(HANDOFF_DIR)/lce.lef: $(FINAL) flow/lce/handoff_lef.tcl
	$(call run_handoff,handoff_lef,$(HANDOFF_OPENROAD) flow/lce/handoff_lef.tcl)

$(HANDOFF_DIR)/lce_ss.lib: $(FINAL) flow/lce/views.tcl $(SETUP) $(SDC_FUNC)
	$(call run_handoff,views_slow,$(HANDOFF_OPENROAD) flow/lce/views.tcl,VIEW_CORNER=slow)

$(HANDOFF_DIR)/lce_ff.lib: $(FINAL) flow/lce/views.tcl $(SETUP) $(SDC_FUNC)
	$(call run_handoff,views_fast,$(HANDOFF_OPENROAD) flow/lce/views.tcl,VIEW_CORNER=fast)

$(HANDOFF_DIR)/lce_%.sdc: $(FINAL) flow/lce/handoff_sdc.tcl $(SETUP) $(CONSTRAINTS)
	$(call run_handoff,sdc_$*,$(HANDOFF_OPENROAD) flow/lce/handoff_sdc.tcl,HANDOFF_MODE=$(firstword $(subst _, ,$*)) \
	  VIEW_CORNER=$(if $(findstring _ff,$*),fast,slow))

$(HANDOFF_DIR)/README.txt: $(HANDOFF_VIEWS) flow/lce/handoff_readme.py
	python3 flow/lce/handoff_readme.py --handoff $(HANDOFF_DIR) --final $(FINAL_DIR)

# Flat port timing of the final database at each corner
$(HANDOFF_WORK)/flat_ss.txt $(HANDOFF_WORK)/flat_ff.txt: $(HANDOFF_WORK)/flat_%.txt: $(FINAL) \
  scripts/check_views_flat.tcl $(SETUP) $(SDC_FUNC)
	$(call run_handoff,flat_$*,$(HANDOFF_OPENROAD) scripts/check_views_flat.tcl,FINAL_DIR=$(FINAL_DIR) \
	  SDC=$(SDC_FUNC) CORNER=$(if $(filter ff,$*),fast,slow) OUT=$@)

# Show the check failing on a LEF without one pin, a moved setup figure and swapped pin sides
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

# Picture of the final layout, each unit in its own colour
picture: $(HANDOFF_DIR)/lce_layout.png

$(HANDOFF_DIR)/lce_layout.png: $(FINAL) scripts/draw_layout.py
	@mkdir -p $(@D)
	timeout 1800 klayout -zz -r scripts/draw_layout.py -rd def_file=$(FINAL_DIR)/6_final.def \
	  -rd lefs=$(FLOW_HOME)/platforms/asap7/lef -rd out=$@
