# Final timing

source $::env(FLOW_DIR)/stage_timing.tcl

# Annotate each corner with the sign-off extraction
# The SPEF is kept for the layout reports and the views.
source $::env(FLOW_DIR)/routed_timing.tcl
read_routed_parasitics $::env(FINAL_OUT)/trisoup_recon.spef
write_stage_timing $::env(FINAL_OUT)
