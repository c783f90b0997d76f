# Layout reports

.PHONY: bank-table

# Edge bank table
# Time each corner in a session of its own, both at once. Reset SCAN_EN_FREE,
# which the layout settings export, so that the constraints hold scan_en low
# as in sign-off.
REPORTS_DIR = $(BUILD)/reports
BANK_THREADS = 4
BANK_TABLES = $(REPORTS_DIR)/bank_table_slow.tsv $(REPORTS_DIR)/bank_table_fast.tsv

# Take a corner's libraries from the flow's own settings
# Call make by name, not through MAKE, so that make -n does not run it.
bank_libs = $$(MAKEFLAGS= make -s --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(ORFS_HOME) print-$(1)_LIB_FILES | sed 's/^[^:]*: //')

bank_session = BANK_CORNER=$(1) BANK_LIBS="$(call bank_libs,$(2))" \
  BANK_ODB=$(RESULTS)/6_final.odb BANK_SPEF=$(FINAL_DIR)/trisoup_recon.spef \
  BANK_TSV=$(REPORTS_DIR)/bank_table_$(1).tsv FUNC_SDC=$(FUNC_SDC) SCAN_EN_FREE=0 \
  $(LAYOUT_SHELL) $(PROJECT_DIR)/flow/bank_table.tcl > $(REPORTS_DIR)/bank_table_$(1).log 2>&1

$(BANK_TABLES): LAYOUT_THREADS = $(BANK_THREADS)

$(BANK_TABLES) &: $(STAMPS)/final.done $(PROJECT_DIR)/flow/bank_table.tcl $(FUNC_SDC)
	@mkdir -p $(REPORTS_DIR)
	@rm -f $(BANK_TABLES) $(REPORTS_DIR)/bank_table.rst
	@echo "bank_table: timing the edge banks at SS and FF"
	@$(call bank_session,slow,SLOW) & slow=$$!; \
	  $(call bank_session,fast,FAST) & fast=$$!; \
	  status=0; \
	  wait $$slow || { echo "bank_table: slow corner failed, see $(REPORTS_DIR)/bank_table_slow.log"; status=1; }; \
	  wait $$fast || { echo "bank_table: fast corner failed, see $(REPORTS_DIR)/bank_table_fast.log"; status=1; }; \
	  grep -h '^bank_table:' $(REPORTS_DIR)/bank_table_slow.log $(REPORTS_DIR)/bank_table_fast.log; \
	  exit $$status

# Merge both corners and check the gather bound
bank-table: $(BANK_TABLES)
	python3 $(PROJECT_DIR)/flow/bank_table.py --slow $(REPORTS_DIR)/bank_table_slow.tsv \
	  --fast $(REPORTS_DIR)/bank_table_fast.tsv --out $(REPORTS_DIR)/bank_table.rst

# Port report
# Time both corners side by side, in func and then in shift, with scan_en
# held as in sign-off. The pin groups come from the final DEF.
.PHONY: port-report
PORT_THREADS = 2
PORT_SPEF = $(FINAL_DIR)/trisoup_recon.spef
PORT_SESSIONS = $(foreach mode,func shift,$(foreach corner,slow fast,$(REPORTS_DIR)/port_$(corner)_$(mode).txt))
PORT_REPORTS = $(REPORTS_DIR)/port_pins.txt $(PORT_SESSIONS)

port_session = PORT_CORNER=$(1) PORT_MODE=$(3) PORT_LIBS="$(call bank_libs,$(2))" \
  PORT_ODB=$(RESULTS)/6_final.odb PORT_SPEF=$(PORT_SPEF) \
  PORT_SDC=$(PROJECT_DIR)/constraints/trisoup_recon_$(3).sdc PORT_OUT=$(REPORTS_DIR)/port_$(1)_$(3).txt \
  SCAN_EN_FREE=0 $(LAYOUT_SHELL) $(PROJECT_DIR)/flow/port_report.tcl > $(REPORTS_DIR)/port_$(1)_$(3).log 2>&1

# Run one mode at both corners
define port_mode
	@echo "port_report: timing the ports in $(1) at SS and FF"
	@$(call port_session,slow,SLOW,$(1)) & slow=$$!; \
	  $(call port_session,fast,FAST,$(1)) & fast=$$!; \
	  status=0; \
	  wait $$slow || { echo "port_report: slow $(1) failed, see $(REPORTS_DIR)/port_slow_$(1).log"; status=1; }; \
	  wait $$fast || { echo "port_report: fast $(1) failed, see $(REPORTS_DIR)/port_fast_$(1).log"; status=1; }; \
	  grep -h '^port_report:' $(REPORTS_DIR)/port_slow_$(1).log $(REPORTS_DIR)/port_fast_$(1).log; \
	  test $$status -eq 0 || { rm -f $(PORT_REPORTS); exit 1; }
endef

# Read back every line of the reports
# A line of unknown form fails the target and removes the reports, so that
# make does not take them for finished.
PORT_NUMBER = ^-?[0-9]+([.][0-9]+)?$$
define port_check
	@awk -F'\t' -v number='$(PORT_NUMBER)' ' \
	  $$1 == "die" && NF == 4 && $$2 ~ number && $$3 ~ number && $$4 ~ number { next } \
	  $$1 == "pins" && NF == 9 && $$4 ~ number && $$6 ~ number && $$7 ~ number { next } \
	  $$1 == "clock" && NF == 7 && $$4 ~ number && $$5 ~ number && $$6 ~ number && $$7 ~ number { next } \
	  $$1 == "group" && NF == 7 && $$4 ~ number && $$5 ~ number && $$6 ~ number && $$7 ~ number { next } \
	  $$1 == "slack" && NF == 5 && ($$3 == "setup" || $$3 == "hold") && $$4 ~ number { next } \
	  $$1 == "chain" && NF == 6 && $$2 ~ number && $$3 ~ number && ($$4 == 0 || $$4 == 1) { next } \
	  $$1 == "scan_en" && NF == 4 && $$2 ~ number && $$3 ~ number { next } \
	  { printf "port_report: FAIL %s line %d can not be read: %s\n", FILENAME, FNR, $$0; bad = 1 } \
	  END { if (NR == 0) { print "port_report: FAIL the reports are empty"; bad = 1 }; exit bad }' $(PORT_REPORTS) \
	  || { rm -f $(PORT_REPORTS); exit 1; }
endef

$(PORT_REPORTS): private LAYOUT_THREADS = $(PORT_THREADS)

$(PORT_REPORTS) &: $(STAMPS)/final.done $(PROJECT_DIR)/flow/port_report.tcl $(PROJECT_DIR)/flow/pin_table.py \
  $(FUNC_SDC) $(PROJECT_DIR)/constraints/trisoup_recon_shift.sdc
	@mkdir -p $(REPORTS_DIR)
	@rm -f $(PORT_REPORTS)
	@python3 $(PROJECT_DIR)/flow/pin_table.py $(RESULTS)/6_final.def --out $(REPORTS_DIR)/port_pins.txt \
	  || { rm -f $(PORT_REPORTS); exit 1; }
	$(call port_mode,func)
	$(call port_mode,shift)
	$(port_check)
	@echo "port_report: wrote $(PORT_REPORTS)"

port-report: $(PORT_REPORTS)

# Picture for the documents
# Scale the placement picture of the build to 800 pixels wide for the
# README. It needs ImageMagick, and CI does not run it.
.PHONY: doc-picture

doc-picture: $(STAMPS)/place.done
	convert $(PLACE_DIR)/placed.png -resize 800x $(PROJECT_DIR)/doc/images/placed.png
	@echo "doc-picture: wrote doc/images/placed.png from $(PLACE_DIR)/placed.png"

# Power by clock group
# Reads the activity and the instance power that the last sign-off run left.
.PHONY: power-table

power-table:
	@mkdir -p $(REPORTS_DIR)
	python3 $(PROJECT_DIR)/flow/power_table.py $(BUILD)/signoff/trisoup_recon > $(REPORTS_DIR)/power_table.rst
	@echo "power_table: wrote $(REPORTS_DIR)/power_table.rst"


# Flow against sign-off
# Times the worst paths of the last sign-off run in the post-route ECO's own
# session, on the final layout, and compares them term by term.
.PHONY: correlate
CORRELATE_DIR = $(REPORTS_DIR)/correlate
CORRELATE_SPEF ?= $(FINAL_DIR)/trisoup_recon.spef
CORRELATE_SIGNOFF ?= $(BUILD)/signoff/trisoup_recon

correlate:
	@rm -rf $(CORRELATE_DIR)
	@mkdir -p $(CORRELATE_DIR)
	python3 $(PROJECT_DIR)/flow/correlate.py paths --signoff $(CORRELATE_SIGNOFF) --out $(CORRELATE_DIR)/paths.tsv
	$(ORFS) CORRELATE_OUT=$(CORRELATE_DIR) CORRELATE_PATHS=$(CORRELATE_DIR)/paths.tsv CORRELATE_SPEF=$(CORRELATE_SPEF) \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/correlate.tcl RUN_LOG_NAME_STEM=correlate run > $(CORRELATE_DIR)/session.log 2>&1 \
	  || (tail -20 $(CORRELATE_DIR)/session.log; exit 1)
	python3 $(PROJECT_DIR)/flow/correlate.py compare --signoff $(CORRELATE_SIGNOFF) --paths $(CORRELATE_DIR)/paths.tsv \
	  --work $(CORRELATE_DIR) --out $(REPORTS_DIR)/correlate.rst

# Setup slack profile
# Counts the setup endpoints of the functional mode at SS by unit and lists
# the worst paths, as planning figures for a faster speed grade.
.PHONY: slack-profile
SLACK_TSV = $(BUILD)/signoff/trisoup_recon/timing/func/SS/sta.tsv

$(REPORTS_DIR)/slack_profile.rst: $(SLACK_TSV) $(PROJECT_DIR)/flow/slack_profile.py
	@mkdir -p $(REPORTS_DIR)
	python3 $(PROJECT_DIR)/flow/slack_profile.py $(SLACK_TSV) --out $@

slack-profile: $(REPORTS_DIR)/slack_profile.rst

# Clock arrival by sink group
include $(PROJECT_DIR)/flow/clock_table.mk

# Report script tests
# Each report script must fail on a bad input.
.PHONY: report-tests
report-tests:
	python3 $(PROJECT_DIR)/tests/slack_profile_test.py
	@$(MAKE) --no-print-directory clock-table-test
	@$(MAKE) --no-print-directory views-hold-test
