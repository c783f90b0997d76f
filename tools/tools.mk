# Tool commands

# Synthesis
SYNTH_RUN = gatesyn $(PROJECT_DIR)/tools/synth.tcl

# Place and route
LAYOUT_EXE = /usr/local/bin/laypnr
LAYOUT_THREADS ?= 8
LAYOUT_SHELL = $(LAYOUT_EXE) -no_init -threads $(LAYOUT_THREADS) -exit

# Bound the skew of the clock tree, or the tree builder spends it on timing.
LAYOUT_CTS_ARGS = -max_skew 30

# Keep the post-route repair to the cells it changes and the ends that miss.
# Without these options it also moves cells it did not change, may place a
# crowded die again, and pads ends that already meet the hold margin. At a
# 15 ps margin on the layout of run 11 the last alone took 2,420 buffers
# where 147 served.
LAYOUT_ECO_REPAIR_ARGS = -skip_cell_moves -skip_placing_again -hold_missed_only

# Check the team's tools are installed
check-tools:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool >/dev/null || { echo "ci: $$tool is not installed"; exit 1; }; \
	done
	@echo "ci: synthesis, layout, simulation and equivalence tools found"
