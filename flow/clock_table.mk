# Clock arrival table
# Time each corner in a session of its own, both at once, with scan_en held
# as in sign-off. The sessions rerun when the stamp of their inputs changes,
# which covers a new layout and a SPEF taken from elsewhere. They never wait
# on the layout stamps, so that the table can't start a layout run.
.PHONY: clock-table clock-table-test
CLOCK_TABLE_THREADS = 4
CLOCK_TABLE_SPEF ?= $(FINAL_DIR)/trisoup_recon.spef
CLOCK_TABLES = $(REPORTS_DIR)/clock_table_slow.tsv $(REPORTS_DIR)/clock_table_fast.tsv
CLOCK_TABLE_INPUTS = $(RESULTS)/6_final.odb $(CLOCK_TABLE_SPEF) $(FUNC_SDC) $(PROJECT_DIR)/flow/clock_table.tcl

clock_table_session = CLOCK_TABLE_CORNER=$(1) CLOCK_TABLE_LIBS="$(call bank_libs,$(2))" \
  CLOCK_TABLE_ODB=$(RESULTS)/6_final.odb CLOCK_TABLE_SPEF=$(CLOCK_TABLE_SPEF) \
  CLOCK_TABLE_TSV=$(REPORTS_DIR)/clock_table_$(1).tsv FUNC_SDC=$(FUNC_SDC) SCAN_EN_FREE=0 \
  $(LAYOUT_SHELL) $(PROJECT_DIR)/flow/clock_table.tcl > $(REPORTS_DIR)/clock_table_$(1).log 2>&1

$(REPORTS_DIR)/clock_table.sha: FORCE
	@mkdir -p $(REPORTS_DIR)
	$(call content_stamp,$(CLOCK_TABLE_INPUTS))

$(CLOCK_TABLES): private LAYOUT_THREADS = $(CLOCK_TABLE_THREADS)

$(CLOCK_TABLES) &: $(REPORTS_DIR)/clock_table.sha
	@rm -f $(CLOCK_TABLES) $(REPORTS_DIR)/clock_table.rst
	@echo "clock_table: measuring the clock arrival at SS and FF"
	@$(call clock_table_session,slow,SLOW) & slow=$$!; \
	  $(call clock_table_session,fast,FAST) & fast=$$!; \
	  status=0; \
	  wait $$slow || { echo "clock_table: slow corner failed, see $(REPORTS_DIR)/clock_table_slow.log"; status=1; }; \
	  wait $$fast || { echo "clock_table: fast corner failed, see $(REPORTS_DIR)/clock_table_fast.log"; status=1; }; \
	  grep -h '^clock_table:' $(REPORTS_DIR)/clock_table_slow.log $(REPORTS_DIR)/clock_table_fast.log; \
	  test $$status -eq 0 || { rm -f $(CLOCK_TABLES); exit 1; }

# Merge both corners
clock-table: $(CLOCK_TABLES)
	python3 $(PROJECT_DIR)/flow/clock_table.py --slow $(REPORTS_DIR)/clock_table_slow.tsv \
	  --fast $(REPORTS_DIR)/clock_table_fast.tsv --layout $(RESULTS)/6_final.odb --spef $(CLOCK_TABLE_SPEF) \
	  --out $(REPORTS_DIR)/clock_table.rst

# Bad tables for the merge
clock-table-test:
	python3 $(PROJECT_DIR)/tests/clock_table_test.py
