# Equivalence check

EQUIV_DIR := $(BUILD)/equiv
EQUIV_NETLIST ?= $(RESULTS)/6_final.odb
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 1200

.PHONY: equiv

# Prove the routed netlist, with scan swapped and stitched, against the RTL
equiv: $(STAMPS)/final.done
	@echo "equiv: $(EQUIV_NETLIST) against the RTL"
	LAYOUT_SHELL="$(LAYOUT_SHELL)" LIB_DIR=$(PLATFORM_DIR)/lib/NLDM EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL=$(EQUIV_WALL) \
	  $(PROJECT_DIR)/tools/equiv_job.sh $(EQUIV_DIR) $(EQUIV_NETLIST) $(SYNTH_DIR)/stages $(RTL_PATHS)
