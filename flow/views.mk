# Hand-off views

VIEWS_DIR := $(BUILD)/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_ODB = $(RESULTS)/6_final.odb
VIEWS_SCRIPT := $(PROJECT_DIR)/flow/views.tcl
VIEWS_INPUTS = $(STAMPS)/final.done $(VIEWS_SCRIPT) $(PROJECT_DIR)/flow/views.mk
SHIFT_SDC := $(PROJECT_DIR)/constraints/trisoup_recon_shift.sdc

VIEW_MODES = func shift
VIEW_CORNERS = slow fast
VIEW_MODELS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode)_$(corner).lib))
VIEWS = $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.gds .lef .v _lvs.v .spef _func.sdc _shift.sdc) $(VIEW_MODELS)

# Give the view sessions their own thread count
# It is private, so that a layout stage rebuilt on the way keeps its own.
VIEWS_THREADS = 4
$(VIEWS) $(VIEWS_WORK)/lef_readback.txt views views-test: private LAYOUT_THREADS = $(VIEWS_THREADS)

.PHONY: views views-test views-hold views-hold-test

views: $(VIEWS) $(VIEWS_WORK)/lef_readback.txt
	python3 $(PROJECT_DIR)/flow/check_views.py --design $(PROJECT_DIR)/design.json --views $(VIEWS_DIR)
	@echo "views: hold of the fast models' sessions"
	@$(call check_model_hold,$(VIEWS_WORK))
	@echo "views: boundary timing of the models"
	@$(BOUNDARY_CHECK) --work $(VIEWS_WORK)/boundary
	@echo "views: boundary check on bad models"
	@$(BOUNDARY_TEST)

# Hold the models' sessions at FF to the ECO's hold margin
# Each fast model session times the whole block with the inputs driven
# ideally, as a top that drives the model's pins ideally will time it, and
# prints its worst hold slack. A slack under ECO_HOLD_MARGIN fails unless
# signoff/pending lists the own key model_hold, because a chip's flat timing
# reads a block's hold up to 6 ps worse. A missing or unreadable line fails.
define check_model_hold
for mode in $(VIEW_MODES); do \
  log=$(1)/lib_$${mode}_fast.log; \
  hold=$$(sed -n "s/^views: $$mode fast setup slack .* ps, hold slack \(-\{0,1\}[0-9][0-9.]*\) ps$$/\1/p" $$log 2>/dev/null); \
  test -n "$$hold" || { echo "views: FAIL no hold slack of the $$mode fast model session in $$log"; exit 1; }; \
  if awk "BEGIN {exit !($$hold < $(ECO_HOLD_MARGIN))}"; then \
    if grep -q '^model_hold' $(PENDING) 2>/dev/null; then \
      echo "views: $$mode model hold at FF $$hold ps, under $(ECO_HOLD_MARGIN) ps, listed in signoff/pending as model_hold"; \
    else echo "views: FAIL $$mode model hold at FF $$hold ps, under $(ECO_HOLD_MARGIN) ps, not listed in signoff/pending"; exit 1; fi; \
  else echo "views: $$mode model hold at FF $$hold ps"; fi; \
done
endef

# Run the same check on the sessions' logs in VIEWS_HOLD_DIR alone
VIEWS_HOLD_DIR = $(VIEWS_WORK)
views-hold:
	@$(call check_model_hold,$(VIEWS_HOLD_DIR))

# Show the hold check failing on sessions under the margin, with nothing
# pending, and passing on sessions over it
VIEWS_HOLD_TEST_DIR = $(BUILD)/views_hold_test
views-hold-test:
	@mkdir -p $(VIEWS_HOLD_TEST_DIR)/under $(VIEWS_HOLD_TEST_DIR)/over
	@for mode in $(VIEW_MODES); do \
	  echo "views: $$mode fast setup slack 100.0 ps, hold slack 9.9 ps" > $(VIEWS_HOLD_TEST_DIR)/under/lib_$${mode}_fast.log; \
	  echo "views: $$mode fast setup slack 100.0 ps, hold slack 10.0 ps" > $(VIEWS_HOLD_TEST_DIR)/over/lib_$${mode}_fast.log; \
	done
	@: > $(VIEWS_HOLD_TEST_DIR)/pending
	@if $(MAKE) --no-print-directory views-hold VIEWS_HOLD_DIR=$(VIEWS_HOLD_TEST_DIR)/under PENDING=$(VIEWS_HOLD_TEST_DIR)/pending; then \
	  echo "views-hold-test: FAIL, 9.9 ps passed"; exit 1; fi
	@$(MAKE) --no-print-directory views-hold VIEWS_HOLD_DIR=$(VIEWS_HOLD_TEST_DIR)/over PENDING=$(VIEWS_HOLD_TEST_DIR)/pending \
	  || { echo "views-hold-test: FAIL, 10.0 ps failed"; exit 1; }
	@echo "views-hold-test: PASS"

# Compare every boundary arc of the models with the flat block
# Every mode and corner takes two sessions, the flat block and then a top
# with the model, and up to BOUNDARY_JOBS pairs run side by side. Each input's
# setup and hold and each output's setup and hold must agree within
# BOUNDARY_TOLERANCE ps.
BOUNDARY_JOBS = 3
BOUNDARY_TOLERANCE = 5
# The models fold the capture clock's latency into the reset inputs' setup
# arcs, so a top that bounds rst_n and apb_presetn with the SDC's
# set_max_delay -ignore_clock_latency sees them about one clock latency
# better than the flat block does. The models also drop the functional SDC's
# bound from the scan inputs into the control domain, which has -to, so a
# scan input whose chain starts at a control register (scan_in[10] in run
# 43) shows its setup arc against apb_pclk without the bound. A model's
# input pin carries only a capacitance, so the top's driver sees the pin's
# inner wire as one lumped load: on scan_in[5] hold reads 6.5 ps better on
# the model than on the flat block at SS in both modes (run 43; scan_in[7]
# in run 39). A miss is listed as [SCOPE:]GROUP:CHECK or [SCOPE:]PORT:CHECK,
# with a mode, a corner or both (func_slow) as its scope.
BOUNDARY_MISSES = reset:input_setup func:scan_in[10]:input_setup slow:scan_in[5]:input_hold
BOUNDARY_CHECK = python3 $(PROJECT_DIR)/flow/check_boundary.py --design $(DESIGN_NAME) --views $(VIEWS_DIR) \
  --odb $(VIEWS_ODB) --constraints $(PROJECT_DIR)/constraints --tech-lef $(firstword $(LEF_FILES)) \
  --slow-libraries "$(call view_libraries,SLOW_LIB_FILES)" --fast-libraries "$(call view_libraries,FAST_LIB_FILES)" \
  --layout-shell "$(LAYOUT_SHELL)" --jobs $(BOUNDARY_JOBS) --tolerance $(BOUNDARY_TOLERANCE) \
  $(foreach miss,$(BOUNDARY_MISSES),--listed-miss '$(miss)')

# Show that the comparison fails on bad models
# The record inputs' setup arcs raised by 25 ps, one record input's setup arc
# raised where it is not the group's worst, the slow model timed at the fast
# corner, and a model with one record input left out.
BOUNDARY_TEST = python3 $(PROJECT_DIR)/flow/check_boundary_test.py --design $(DESIGN_NAME) --views $(VIEWS_DIR) \
  --work $(VIEWS_WORK)/boundary_test -- $(BOUNDARY_CHECK) --work $(VIEWS_WORK)/boundary_test

views-test: $(VIEWS) $(VIEWS_WORK)/lef_readback.txt
	@$(BOUNDARY_TEST)

# Run one layout session for a view
# Each writes to a temporary name, so that a failed session leaves no view
# that make would take for finished.
define run_view
	@mkdir -p $(VIEWS_WORK)
	@echo "views: $(3)"
	VIEW=$(1) VIEW_ODB=$(VIEWS_ODB) $(2) $(LAYOUT_SHELL) $(VIEWS_SCRIPT) > $(VIEWS_WORK)/$(3).log 2>&1 \
	  || (tail -20 $(VIEWS_WORK)/$(3).log; exit 1)
endef

# Copy the merged GDS
$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(VIEWS_INPUTS)
	@mkdir -p $(@D)
	cp $(RESULTS)/6_final.gds $@.tmp
	mv $@.tmp $@

# Write the abstract and read it back
$(VIEWS_DIR)/$(DESIGN_NAME).lef: $(VIEWS_INPUTS)
	$(call run_view,lef,VIEW_OUT=$@.tmp,lef)
	mv $@.tmp $@

$(VIEWS_WORK)/lef_readback.txt: $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_SCRIPT)
	$(call run_view,lef_readback,VIEW_OUT=$@.tmp VIEW_LEF=$< TECH_LEF=$(firstword $(LEF_FILES)),lef_readback)
	mv $@.tmp $@

# Write the netlist, and a copy with physical cells for LVS
$(VIEWS_DIR)/$(DESIGN_NAME).v $(VIEWS_DIR)/$(DESIGN_NAME)_lvs.v &: $(VIEWS_INPUTS)
	$(call run_view,netlist,VIEW_OUT=$(VIEWS_DIR)/$(DESIGN_NAME).v.tmp VIEW_LVS_OUT=$(VIEWS_DIR)/$(DESIGN_NAME)_lvs.v.tmp,netlist)
	mv $(VIEWS_DIR)/$(DESIGN_NAME).v.tmp $(VIEWS_DIR)/$(DESIGN_NAME).v
	mv $(VIEWS_DIR)/$(DESIGN_NAME)_lvs.v.tmp $(VIEWS_DIR)/$(DESIGN_NAME)_lvs.v

# Copy the parasitics
# The final stage extracts them as sign-off does. The platform has one set of
# extraction rules, so one SPEF serves both corners.
$(VIEWS_DIR)/$(DESIGN_NAME).spef: $(VIEWS_INPUTS)
	@mkdir -p $(@D)
	cp $(FINAL_DIR)/trisoup_recon.spef $@.tmp
	mv $@.tmp $@

# Copy the signed-off constraints
$(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN_NAME)_shift.sdc: $(SHIFT_SDC)
	@mkdir -p $(@D)
	cp $< $@

# Drop the input drivers for the timing models
# The top brings its own drivers, and OpenROAD's write_timing_model counts an
# input's driving cell into the model's arcs, the clock's included.
$(VIEWS_WORK)/$(DESIGN_NAME)_func_model.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(VIEWS_WORK)/$(DESIGN_NAME)_shift_model.sdc: $(SHIFT_SDC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

# Find the Liberty of each corner as the layout flow lists it
view_libraries = $(shell MAKEFLAGS= make -s --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(ORFS_HOME) print-$(1) | sed 's/^$(1): //')
VIEW_LIBRARIES_slow = SLOW_LIB_FILES
VIEW_LIBRARIES_fast = FAST_LIB_FILES

# Write each mode's timing model at each corner in a session of its own
# SCAN_EN_FREE is 0, so that the functional model holds scan_en at 0 as
# sign-off does. The shift SDC holds scan_en and test_mode at 1 itself.
view_mode = $(firstword $(subst _, ,$(1)))
view_corner = $(lastword $(subst _, ,$(1)))

$(filter %_func_slow.lib %_func_fast.lib,$(VIEW_MODELS)): $(VIEWS_WORK)/$(DESIGN_NAME)_func_model.sdc
$(filter %_shift_slow.lib %_shift_fast.lib,$(VIEW_MODELS)): $(VIEWS_WORK)/$(DESIGN_NAME)_shift_model.sdc

$(VIEW_MODELS): $(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(VIEWS_INPUTS) $(VIEWS_DIR)/$(DESIGN_NAME).spef
	$(call run_view,lib,VIEW_OUT=$@.tmp VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_corner,$*) SCAN_EN_FREE=0 \
	  VIEW_LIBS="$(call view_libraries,$(VIEW_LIBRARIES_$(call view_corner,$*)))" \
	  VIEW_SDC=$(VIEWS_WORK)/$(DESIGN_NAME)_$(call view_mode,$*)_model.sdc VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME).spef,lib_$*)
	@grep '^views: $(call view_mode,$*) $(call view_corner,$*) ' $(VIEWS_WORK)/lib_$*.log
	mv $@.tmp $@
