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

# Equivalence on a layout with a macro clock pin on the ungated tree
# The check must fail there: it shows that the comparison covers the macro
# clock gates. A pass or a check without an answer fails this target.
EQUIV_REHUNG_DIR := $(BUILD)/equiv_rehung
REHUNG_MACRO ?= u_edge_store.g_bank[0].u_bank.u_macro
REHUNG_PIN ?= clk

.PHONY: equiv-rehung

equiv-rehung: $(STAMPS)/final.done
	@mkdir -p $(EQUIV_REHUNG_DIR)
	REHANG_INPUT=$(EQUIV_NETLIST) REHANG_OUTPUT=$(EQUIV_REHUNG_DIR)/rehung.odb REHANG_MACRO='$(REHUNG_MACRO)' REHANG_PIN=$(REHUNG_PIN) \
	  $(LAYOUT_SHELL) $(PROJECT_DIR)/flow/rehang_macro_clock.tcl > $(EQUIV_REHUNG_DIR)/rehang.log 2>&1 || { tail -5 $(EQUIV_REHUNG_DIR)/rehang.log; exit 1; }
	@grep '^rehang:' $(EQUIV_REHUNG_DIR)/rehang.log
	@status=0; \
	  LAYOUT_SHELL="$(LAYOUT_SHELL)" LIB_DIR=$(PLATFORM_DIR)/lib/NLDM EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL=$(EQUIV_WALL) \
	    $(PROJECT_DIR)/tools/equiv_job.sh $(EQUIV_REHUNG_DIR)/job $(EQUIV_REHUNG_DIR)/rehung.odb $(SYNTH_DIR)/stages $(RTL_PATHS) || status=$$?; \
	  if [ $$status -eq 1 ]; then echo "equiv-rehung: PASS, the check finds the rehung macro clock"; \
	  else echo "equiv-rehung: FAIL, the check gave exit $$status on a rehung macro clock"; exit 1; fi
