# trisoup_recon build

BUILD_DIR ?= build
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(abspath $(BUILD_DIR))
STAMPS := $(BUILD)/stamps

include $(PROJECT_DIR)/tools/tools.mk
include $(PROJECT_DIR)/flow/config.mk

.DEFAULT_GOAL := all
.PHONY: all synth floorplan place cts route eco final check check-flow ci equiv model signoff signoff-1g41 release own-checks views clean FORCE
all: place

# RTL from design.json, unless RTL_FILES is given
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))' 2>/dev/null)
RTL_PATHS := $(foreach file,$(RTL_FILES),$(abspath $(if $(filter /%,$(file)),$(file),$(PROJECT_DIR)/$(file))))
FUNC_SDC := $(PROJECT_DIR)/constraints/trisoup_recon_func.sdc

# Content stamps
# A stamp is rewritten only when the hashes of its inputs change, so a stage
# reruns on new content and never on a new date alone.
define content_stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

# Synthesis
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/trisoup_recon.v
SYNTH_INPUTS = $(RTL_PATHS) $(FUNC_SDC) $(PROJECT_DIR)/tools/synth.tcl $(PROJECT_DIR)/tools/tools.mk $(PROJECT_DIR)/Makefile

$(STAMPS)/synth.sha: FORCE
	$(call content_stamp,$(SYNTH_INPUTS))

$(NETLIST): $(STAMPS)/synth.sha
	@test -n "$(RTL_FILES)" || (echo "synth: no RTL files (design.json missing?)"; exit 1)
	@echo "synth: flat netlist"
	cd $(PROJECT_DIR) && SCAN_EN_FREE=0 $(SYNTH_RUN) flat $(SYNTH_DIR) $(FUNC_SDC) $(RTL_PATHS) > $(SYNTH_DIR).log 2>&1 || (tail -20 $(SYNTH_DIR).log; exit 1)
	@echo "synth: count by unit"
	cd $(PROJECT_DIR) && SCAN_EN_FREE=0 $(SYNTH_RUN) units $(SYNTH_DIR) $(FUNC_SDC) $(RTL_PATHS) > $(SYNTH_DIR)_units.log 2>&1 || (tail -20 $(SYNTH_DIR)_units.log; exit 1)
	@cat $(SYNTH_DIR)/threshold_share.txt

synth: $(NETLIST)

# Layout flow
ORFS_HOME := $(BUILD)/orfs
RESULTS := $(ORFS_HOME)/results/asap7/trisoup_recon/base
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
# Give the barred cells on the command line, because the platform settings
# overwrite DONT_USE_CELLS. DFFHQx4 and the other flops here have no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*
ORFS = mkdir -p $(ORFS_HOME) && cd $(ORFS_HOME) && $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(ORFS_HOME) NUM_CORES=$(LAYOUT_THREADS) \
  OPENROAD_EXE=$(LAYOUT_EXE) SYNTH_NETLIST_FILES=$(NETLIST) DONT_USE_CELLS="$(DONT_USE)"
FLOW_SETTINGS = $(PROJECT_DIR)/flow/config.mk $(PROJECT_DIR)/tools/tools.mk $(PROJECT_DIR)/Makefile

# Floorplan
FLOORPLAN_INPUTS = $(NETLIST) $(FUNC_SDC) $(FLOW_SETTINGS) \
  $(addprefix $(PROJECT_DIR)/flow/,floorplan_util.tcl macro_place.tcl pdn.tcl scan_swap.tcl)

$(STAMPS)/floorplan.sha: $(NETLIST) FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS))

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sha
	@echo "floorplan: synthesis netlist to $(RESULTS)/2_floorplan.odb"
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	touch $@

floorplan: $(STAMPS)/floorplan.done

# Placement
PLACE_DIR := $(BUILD)/place
PLACE_INPUTS = $(FLOW_SETTINGS) $(addprefix $(PROJECT_DIR)/flow/,pins.tcl scan_stitch.tcl place_repair.tcl macro_ties.tcl place_report.tcl stage_timing.tcl save_images.tcl)

$(STAMPS)/place.sha: $(STAMPS)/floorplan.done FORCE
	$(call content_stamp,$(PLACE_INPUTS) $(RESULTS)/2_floorplan.odb)

$(STAMPS)/place.done: $(STAMPS)/place.sha
	@echo "place: global placement, repair and detailed placement"
	$(ORFS) PLACE_OUT=$(PLACE_DIR) do-place
	@echo "place: pictures"
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(PLACE_DIR)/trisoup_recon.def IMAGE_DIR=$(PLACE_DIR) \
	  LEF_FILES="$(LEF_FILES)" openroad -no_init -exit $(PROJECT_DIR)/flow/save_images.tcl > $(PLACE_DIR)/images.log 2>&1
	touch $@

place: $(STAMPS)/place.done
	@$(MAKE) --no-print-directory check

# Clock tree
CTS_DIR := $(BUILD)/cts
CTS_INPUTS = $(FLOW_SETTINGS) $(addprefix $(PROJECT_DIR)/flow/,cts.tcl post_cts.tcl balance_gates.tcl stage_timing.tcl) \
  $(PROJECT_DIR)/constraints/trisoup_recon_shift.sdc

$(STAMPS)/cts.sha: $(STAMPS)/place.done FORCE
	$(call content_stamp,$(CTS_INPUTS) $(FUNC_SDC) $(RESULTS)/3_place.odb)

$(STAMPS)/cts.done: $(STAMPS)/cts.sha
	@echo "cts: clock tree, macro clocks, repair at both corners"
	$(ORFS) CTS_OUT=$(CTS_DIR) LAYOUT_CTS_ARGS="$(LAYOUT_CTS_ARGS)" do-cts
	touch $@

cts: $(STAMPS)/cts.done

# Routing
ROUTE_DIR := $(BUILD)/route
ROUTE_INPUTS = $(FLOW_SETTINGS) $(addprefix $(PROJECT_DIR)/flow/,global_route.tcl global_route_report.tcl route_report.tcl stage_timing.tcl)

$(STAMPS)/route.sha: $(STAMPS)/cts.done FORCE
	$(call content_stamp,$(ROUTE_INPUTS) $(RESULTS)/4_cts.odb)

# Stop on overflow after global route
# Detailed routing starts only from a global route without overflow, unless
# the own key global_route_overflow stands in signoff/pending.
define check_overflow
@edges=$$(awk '/^overflow_edges/ {sum += $$3; count++} END {if (count == 4) print sum}' $(ROUTE_DIR)/global_route.rpt); \
  test -n "$$edges" || { echo "check_flow: FAIL no overflow count for each global route in $(ROUTE_DIR)/global_route.rpt"; exit 1; }; \
  if [ "$$edges" -gt 0 ] && ! grep -q '^global_route_overflow' $(PENDING) 2>/dev/null; then \
    echo "check_flow: FAIL $$edges overflowing gcell edges after global route, not listed in signoff/pending"; exit 1; fi; \
  echo "check_flow: global route overflow $$edges gcell edges"
endef

$(STAMPS)/route.done: $(STAMPS)/route.sha
	@echo "route: global route"
	$(ORFS) ROUTE_OUT=$(ROUTE_DIR) do-5_1_grt
	@cat $(ROUTE_DIR)/global_route.rpt
	$(check_overflow)
	@echo "route: detailed route"
	$(ORFS) ROUTE_OUT=$(ROUTE_DIR) do-5_2_route
	@cat $(ROUTE_DIR)/route.rpt
	cp $(RESULTS)/5_2_route.odb $(PRE_ECO_ODB)
	touch $@

route: $(STAMPS)/route.done

# Post-route ECO
# The ECO reads the router's database from 5_2_route_pre_eco.odb, which the
# route stage keeps, and writes its result as 5_2_route.odb, which the fill
# step reads.
ECO_DIR := $(BUILD)/eco
PRE_ECO_ODB := $(RESULTS)/5_2_route_pre_eco.odb
ECO_SETTINGS = setup_margin=$(ECO_SETUP_MARGIN) hold_margin=$(ECO_HOLD_MARGIN) repair_args=$(LAYOUT_ECO_REPAIR_ARGS)
ECO_INPUTS = $(FLOW_SETTINGS) $(FUNC_SDC) $(PROJECT_DIR)/constraints/trisoup_recon_shift.sdc \
  $(addprefix $(PROJECT_DIR)/flow/,eco.tcl balance_ready.tcl routed_timing.tcl extract_rc.tcl global_route.tcl)

$(STAMPS)/eco.sha: $(STAMPS)/route.done FORCE
	@mkdir -p $(ECO_DIR)
	@echo "$(ECO_SETTINGS)" > $(ECO_DIR)/settings.txt
	$(call content_stamp,$(ECO_INPUTS) $(ECO_DIR)/settings.txt $(PRE_ECO_ODB))

$(STAMPS)/eco.done: $(STAMPS)/eco.sha
	@echo "eco: extracted timing in both modes, repair where a margin is missed"
	$(ORFS) ECO_OUT=$(ECO_DIR) ECO_INPUT=$(notdir $(PRE_ECO_ODB)) ECO_OUTPUT=5_2_route.odb \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_REPAIR_ARGS="$(LAYOUT_ECO_REPAIR_ARGS)" \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco run > $(ECO_DIR)/eco.log 2>&1 \
	  || (tail -20 $(ECO_DIR)/eco.log; exit 1)
	@sed -n '1,/^$$/p' $(ECO_DIR)/eco.rpt
	touch $@

eco: $(STAMPS)/eco.done

# Fill, final database, DEF and GDS
FINAL_DIR := $(BUILD)/final
FINAL_INPUTS = $(FLOW_SETTINGS) $(addprefix $(PROJECT_DIR)/flow/,final.tcl final_report.tcl routed_timing.tcl extract_rc.tcl stage_timing.tcl)

$(STAMPS)/final.sha: $(STAMPS)/eco.done FORCE
	$(call content_stamp,$(FINAL_INPUTS) $(RESULTS)/5_2_route.odb)

$(STAMPS)/final.done: $(STAMPS)/final.sha
	@echo "final: filler cells"
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	@echo "final: final database, extraction and timing at both corners"
	$(ORFS) FINAL_OUT=$(FINAL_DIR) do-finish
	@echo "final: GDS merge"
	$(ORFS) do-gds
	cp $(RESULTS)/6_final.def $(FINAL_DIR)/trisoup_recon.def
	cp $(RESULTS)/6_final.gds $(FINAL_DIR)/trisoup_recon.gds
	@echo "final: wrote $(FINAL_DIR)/trisoup_recon.def and trisoup_recon.gds"
	touch $@

final: $(STAMPS)/final.done

# Floorplan and scan check
LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64 fakeregfile_32x46,$(PLATFORM_DIR)/lef/$(macro).lef)
CHECK_DEF ?= $(PLACE_DIR)/trisoup_recon.def

check:
	CHECK_DEF=$(CHECK_DEF) LEF_FILES="$(LEF_FILES)" $(LAYOUT_SHELL) $(PROJECT_DIR)/flow/check_floorplan.tcl

# Routed design check
# The router's markers and negative slack fail unless signoff/pending lists
# them, under the keys that the sign-off run gives those items. Overflow
# after global route fails unless the own key global_route_overflow is listed.
PENDING := $(PROJECT_DIR)/signoff/pending

check-flow: $(STAMPS)/final.done
	CHECK_DEF=$(FINAL_DIR)/trisoup_recon.def LEF_FILES="$(LEF_FILES)" $(LAYOUT_SHELL) $(PROJECT_DIR)/flow/check_flow.tcl
	$(check_overflow)
	@markers=$$(awk '/^router_markers/ {print $$2}' $(ROUTE_DIR)/route.rpt); \
	  test -n "$$markers" || { echo "check_flow: FAIL no router marker count in $(ROUTE_DIR)/route.rpt"; exit 1; }; \
	  if [ "$$markers" -gt 0 ] && ! grep -q '^trisoup_recon:routing' $(PENDING) 2>/dev/null; then \
	    echo "check_flow: FAIL $$markers router markers, not listed in signoff/pending"; exit 1; fi; \
	  echo "check_flow: router markers $$markers"
	@status=$$(sed -n 's/^status: //p' $(ECO_DIR)/eco.rpt); \
	  test -n "$$status" || { echo "check_flow: FAIL no status in $(ECO_DIR)/eco.rpt"; exit 1; }; \
	  case "$$status" in \
	    "no change"*) echo "check_flow: ECO $$status";; \
	    repaired*) markers=$$(sed -n 's/^router markers: //p' $(ECO_DIR)/eco.rpt); \
	      test -n "$$markers" || { echo "check_flow: FAIL no router marker count in $(ECO_DIR)/eco.rpt"; exit 1; }; \
	      if [ "$$markers" -gt 0 ] && ! grep -q '^trisoup_recon:routing' $(PENDING) 2>/dev/null; then \
	        echo "check_flow: FAIL $$markers router markers after the ECO, not listed in signoff/pending"; exit 1; fi; \
	      echo "check_flow: ECO $$status, router markers $$markers";; \
	    *) echo "check_flow: FAIL unknown ECO status: $$status"; exit 1;; \
	  esac
	@awk '{print $$1, $$3, $$7}' $(FINAL_DIR)/timing.rpt | while read corner setup hold; do \
	  test -n "$$hold" || { echo "check_flow: FAIL unreadable line in $(FINAL_DIR)/timing.rpt"; exit 1; }; \
	  for kind in setup hold; do \
	    value=$$( [ $$kind = setup ] && echo $$setup || echo $$hold ); \
	    if awk "BEGIN {exit !($$value < 0)}" && ! grep -q '^trisoup_recon:slack' $(PENDING) 2>/dev/null; then \
	      echo "check_flow: FAIL $$kind slack $$value ps at the $$corner corner, not listed in signoff/pending"; exit 1; fi; \
	    echo "check_flow: $$kind slack $$value ps at the $$corner corner"; \
	  done; \
	done

# Continuous integration
# The function checks with coverage, the layout to the final database with its checks,
# the equivalence of the last netlist, the own checks, the hand-off views and
# the early sign-off of the placed design. The whole sign-off run is left to
# make signoff. The sign-off command exits non-zero on any failure that
# signoff/pending does not list. It runs without the flow's SCAN_EN_FREE, so
# that it reads the constraints as sign-off does.
SIGNOFF_CONFIG := signoff/trisoup_recon.toml
SIGNOFF_THREADS ?= 8
SIGNOFF_ARGS ?=

ci:
	@echo "ci: lock"
	cd $(PROJECT_DIR) && signoff lock
	@echo "ci: design, testbench, coverage and mutants"
	cd $(PROJECT_DIR) && env -u SCAN_EN_FREE signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) -D build=$(BUILD) \
	  --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function
	@echo "ci: unit and rate testbenches"
	@$(MAKE) --no-print-directory unit-tests
	@$(OWN_CHECK) --key ray_rate -- $(MAKE) --no-print-directory rate-sim
	@$(OWN_CHECK) --key ray_rate_e16 -- $(MAKE) --no-print-directory rate-sim-e16
	@$(MAKE) --no-print-directory throughput-probe
	@echo "ci: report scripts on bad inputs"
	@$(MAKE) --no-print-directory report-tests
	@echo "ci: layout to the final database"
	@$(MAKE) --no-print-directory final
	@$(MAKE) --no-print-directory check
	@$(MAKE) --no-print-directory check-flow
	@echo "ci: equivalence of the routed netlist"
	@$(MAKE) --no-print-directory equiv
	@echo "ci: own checks of the routed layout"
	@$(MAKE) --no-print-directory own-checks
	@echo "ci: hand-off views"
	@$(MAKE) --no-print-directory views
	@echo "ci: early sign-off of the placed design"
	cd $(PROJECT_DIR) && env -u SCAN_EN_FREE signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --early $(PLACE_DIR)/trisoup_recon.def --out $(BUILD)/signoff/early
	@echo "ci: done"

# Equivalence of the last netlist
include $(PROJECT_DIR)/tools/equiv.mk

# Scan shift and reset simulations, layout reports and hand-off views
include $(PROJECT_DIR)/tools/scan_sim.mk
include $(PROJECT_DIR)/tools/reset_sim.mk
include $(PROJECT_DIR)/tools/probe_sim.mk
include $(PROJECT_DIR)/tools/unit_sim.mk
include $(PROJECT_DIR)/flow/reports.mk
include $(PROJECT_DIR)/flow/views.mk

# Sign-off
# The project's own checks cover what the sign-off command does not measure.
# A check that misses passes only while signoff/pending lists its key.
OWN_CHECK = python3 $(PROJECT_DIR)/tests/own_check.py --pending $(PENDING)

own-checks: $(STAMPS)/final.done
	@status=0; \
	  $(OWN_CHECK) --keys-from-output -- $(MAKE) --no-print-directory check CHECK_DEF=$(FINAL_DIR)/trisoup_recon.def || status=1; \
	  $(OWN_CHECK) --key scan_shift -- $(MAKE) --no-print-directory scan-sim || status=1; \
	  $(OWN_CHECK) --key reset_x -- $(MAKE) --no-print-directory reset-sim || status=1; \
	  $(OWN_CHECK) --key gather_bound -- $(MAKE) --no-print-directory bank-table || status=1; \
	  if [ $$status -eq 0 ]; then echo "own-checks: done"; else echo "own-checks: FAIL"; fi; \
	  exit $$status

signoff: $(STAMPS)/final.done
	@status=0; \
	  $(MAKE) --no-print-directory own-checks || status=1; \
	  cd $(PROJECT_DIR) && env -u SCAN_EN_FREE signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) \
	    -D build=$(BUILD) --out $(BUILD)/signoff/trisoup_recon || status=1; \
	  exit $$status

# The 1.41 GHz grade
# The 1.41 GHz part is the same layout, timed at 709 ps through the
# functional mode's CLK_PERIOD. Its own configuration runs the testbench,
# the timing and the power at that period, with the placement for the
# outline, and judges the goals, the power job's 120 mW among them.
SIGNOFF_1G41_CONFIG := signoff/trisoup_recon_1g41.toml

signoff-1g41: $(STAMPS)/final.done
	cd $(PROJECT_DIR) && env -u SCAN_EN_FREE signoff run $(SIGNOFF_1G41_CONFIG) -j $(SIGNOFF_THREADS) \
	  -D build=$(BUILD) --only bench,placement,slack,power,goals --out $(BUILD)/signoff/trisoup_recon_1g41

# Release
# The release runs from a clean checkout: the whole build to GDS with the ECO
# stage, the equivalence proof of the routed netlist and its rehung-pin check,
# the own checks, the hand-off views with their check, and the sign-off under
# its release bars, where nothing may stand open.
# Start only where the locked folder is found beside the checkout, because
# the sign-off's lock check is otherwise not applicable and the release
# would carry no lock comparison.
release:
	@test -z "$$(git -C $(PROJECT_DIR) status --porcelain)" || \
	  { echo "release: FAIL the checkout has uncommitted changes"; git -C $(PROJECT_DIR) status --short; exit 1; }
	@mkdir -p $(BUILD) && cd $(PROJECT_DIR) && signoff lock > $(BUILD)/release_lock.txt 2>&1; \
	  tail -1 $(BUILD)/release_lock.txt | grep -q '^LOCK PASS' || \
	  { echo "release: FAIL the lock was not found or does not match"; cat $(BUILD)/release_lock.txt; exit 1; }
	@echo "release: commit $$(git -C $(PROJECT_DIR) rev-parse --short HEAD), lock found"
	@$(MAKE) --no-print-directory final
	@status=0; \
	  $(MAKE) --no-print-directory equiv || status=1; \
	  $(MAKE) --no-print-directory equiv-rehung || status=1; \
	  $(MAKE) --no-print-directory own-checks || status=1; \
	  $(MAKE) --no-print-directory views || status=1; \
	  $(MAKE) --no-print-directory signoff-1g41 || status=1; \
	  cd $(PROJECT_DIR) && env -u SCAN_EN_FREE signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --release $(SIGNOFF_ARGS) \
	    -D build=$(BUILD) --out $(BUILD)/signoff/trisoup_recon || status=1; \
	  if [ $$status -eq 0 ]; then echo "release: done"; else echo "release: FAIL"; fi; \
	  exit $$status

# Formal model
# The model's rules are read only for its own goals, because its
# .SECONDARY line would stop missing stamps of the layout from being rebuilt.
ifneq ($(filter model model-%,$(MAKECMDGOALS)),)
ifneq ($(wildcard $(PROJECT_DIR)/formal/model.mk),)
include $(PROJECT_DIR)/formal/model.mk
else
model:
	@echo "model: formal/model.mk is not present"
	@exit 1
endif
endif

clean:
	rm -rf $(BUILD)/synth $(BUILD)/synth*.log $(ORFS_HOME) $(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(ECO_DIR) $(FINAL_DIR) $(STAMPS) \
	  $(BUILD)/views $(BUILD)/reports $(BUILD)/scan_sim $(BUILD)/reset_sim
