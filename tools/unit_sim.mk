# Unit testbenches

UNIT_SIM_DIR ?= $(BUILD)/unit_sim
UNIT_SIM_THREADS ?= 2
UNIT_SIM_FLAGS ?=

# Run a bench in four states and keep its log. A run passes only when the
# simulator exits 0 and the bench prints BENCH PASS, because the watchdog
# ends a run with $finish, which exits 0. The unit file lists name the kit's
# cells under $FLOW_HOME.
UNIT_SIM = FLOW_HOME=$(FLOW_HOME) poppy sim --seed 1 --threads $(UNIT_SIM_THREADS) --build-threads $(UNIT_SIM_THREADS) \
  --timescale 1ns/1ps -nospecify $(UNIT_SIM_FLAGS)

define unit_sim_run
{ $(UNIT_SIM) $(2) 2>&1; echo $$? > $(1).rc; } | tee $(1).log | grep -v ': warning: '; \
  test "$$(cat $(1).rc)" = 0 && grep -q '^BENCH PASS' $(1).log
endef

.PHONY: unit-tests unit-control

unit-tests: unit-control

# Control domain
unit-control:
	@mkdir -p $(UNIT_SIM_DIR)
	@echo "unit_sim: control_tb"
	@cd $(PROJECT_DIR) && if $(call unit_sim_run,$(UNIT_SIM_DIR)/control_tb,--top control_tb -f tests/unit/control_tb.f); \
	  then echo "unit_sim: control_tb PASS"; \
	  else echo "unit_sim: control_tb FAIL, log in $(UNIT_SIM_DIR)/control_tb.log"; exit 1; fi

