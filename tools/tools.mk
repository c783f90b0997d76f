# Tool commands

# Synthesis
SYNTH_RUN = gatesyn $(PROJECT_DIR)/tools/synth.tcl

# Place and route
LAYOUT_EXE = /usr/local/bin/laypnr
LAYOUT_THREADS ?= 4
LAYOUT_SHELL = $(LAYOUT_EXE) -no_init -threads $(LAYOUT_THREADS) -exit
