# trisoup_recon build

BUILD_DIR ?= build
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(abspath $(BUILD_DIR))
STAMPS := $(BUILD)/stamps

include $(PROJECT_DIR)/tools/tools.mk
include $(PROJECT_DIR)/flow/config.mk

.PHONY: all synth floorplan place check model clean FORCE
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
PLACE_INPUTS = $(FLOW_SETTINGS) $(addprefix $(PROJECT_DIR)/flow/,pins.tcl scan_stitch.tcl place_repair.tcl place_report.tcl save_images.tcl)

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

# Floorplan and scan check
LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64 fakeregfile_32x46,$(PLATFORM_DIR)/lef/$(macro).lef)
CHECK_DEF ?= $(PLACE_DIR)/trisoup_recon.def

check:
	CHECK_DEF=$(CHECK_DEF) LEF_FILES="$(LEF_FILES)" $(LAYOUT_SHELL) $(PROJECT_DIR)/flow/check_floorplan.tcl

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
	rm -rf $(BUILD)/synth $(BUILD)/synth*.log $(ORFS_HOME) $(PLACE_DIR) $(STAMPS)
