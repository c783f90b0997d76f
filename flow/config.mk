# trisoup_recon layout settings

export DESIGN_NAME = trisoup_recon
export DESIGN_NICKNAME = trisoup_recon
export PLATFORM = asap7
export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Inputs
export SDC_FILE = $(PROJECT_DIR)/constraints/trisoup_recon_func.sdc
export SCAN_EN_FREE = 1
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
export DIE_AREA = 0 0 309.42 154.71
export CORE_AREA = 1.08 1.08 308.34 153.63
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export FLOOR_PIN_CHANNEL = 4.32
export FLOOR_TAP_GAP = 18.36
export FLOOR_STACK_GAP = 1.08
export FLOOR_MAX_UTILIZATION = 0.62
export FLOOR_MAX_SLVT_SHARE = 0.35
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# Pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
# Largest gap between neighbouring pins of one port group
export FLOOR_PORT_GROUP_GAP = 2.0
# Least distance from a pin's edge to a macro that stands in front of it
export FLOOR_PIN_MACRO_CLEARANCE = 10.0

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Aim the placer's routing estimate at 90% of the tracks. At its default of
# 100% the hottest spots left the global route one track over on M6.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 16
export SCAN_END_EXCLUDE = *stage_first* *stage_second* u_apb_regs.* u_apb_reset_sync.*
export TNS_END_PERCENT = 100
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
# Constant macro inputs within this span along the macro edge, in um, share
# one tie cell, up to this many a cell.
export MACRO_TIE_SPAN = 1.5
export MACRO_TIE_FANOUT = 8
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_report.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Corners
# Every stage times and repairs at SS and FF. The macros have one view, which
# serves both corners under the SDC's macro derates.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export CTS_SDC_FILE = $(PROJECT_DIR)/constraints/trisoup_recon_func.sdc
export SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/trisoup_recon_shift.sdc
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
                  $(LAYOUT_CTS_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
# Macro clock gates join the tree net, within this reach in um, that brings
# their pins to the register mean, with 0.1 ps a um charged for the new
# wire. They move one at a time in each pass, and only for a gain of the
# step, in ps.
export CTS_GATE_REACH = 80
export CTS_GATE_WIRE_DELAY = 0.1
export CTS_GATE_PASSES = 3
export CTS_GATE_STEP = 2
# A cell named here delays the point port registers' clock (BUFx4f_ASAP7_75t_L
# in run 30). The ready is one select deep at those registers, so none is named.
export CTS_POINT_PORT_DELAY_CELL =
export HOLD_SLACK_MARGIN = 5
export SHIFT_HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# Post-route ECO
# The ECO repairs every scene of both modes, and of the views' model
# constraints, towards these margins on the sign-off extraction, and
# reports each scene left short. Its hold repair keeps the setup margin, so
# an end that has no setup room to spare stays short of the hold margin:
# the point port's ready, in the model scenes (see the integration notes,
# section Hold at the ports). The flow reads setup no better than sign-off,
# and hold up to 3.9 ps better on port paths (run 22). Hold keeps 6 ps at
# sign-off on top of that, because a block's hold reads 4 to 6 ps worse in
# a chip's flat timing than alone. The ECO loads both corners and counts the
# port budgets from a register near the mean at both, and sign-off from one
# at each corner's mean. The two read the point port's ready up to 1.2 ps
# apart in run 34, so setup keeps 3 ps.
export ECO_SETUP_MARGIN = 3
export ECO_HOLD_MARGIN = 10
export ECO_ROUNDS = 3

# Routed parasitics
# Routed timing reads the sign-off extraction, run by the open tool on a DEF
# with the platform's cut resistances, at the ECO and the final stage.
export EXTRACT_RC_SETTINGS = $(PLATFORM_DIR)/setRC.tcl
export EXTRACT_SHELL = openroad -no_init -no_splash -threads 1 -exit

# Global route
# Repair setup and hold again on global-route parasitics. It was left out
# while the clock was missed by far, because its incremental reroute then
# stopped the detailed router (DRT-9419); within 60 ps it routes cleanly.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_report.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
export SKIP_INCREMENTAL_REPAIR = 0

# Detailed route
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_report.tcl
export OR_SEED = 1
export DETAILED_ROUTE_END_ITERATION = 64

# Final
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
