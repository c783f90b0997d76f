# Unit and rate testbenches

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

.PHONY: unit-tests unit-control unit-hit-merge rate-sim rate-sim-e16 throughput-probe

unit-tests: unit-control unit-hit-merge

# Control domain
unit-control:
	@mkdir -p $(UNIT_SIM_DIR)
	@echo "unit_sim: control_tb"
	@cd $(PROJECT_DIR) && if $(call unit_sim_run,$(UNIT_SIM_DIR)/control_tb,--top control_tb -f tests/unit/control_tb.f); \
	  then echo "unit_sim: control_tb PASS"; \
	  else echo "unit_sim: control_tb FAIL, log in $(UNIT_SIM_DIR)/control_tb.log"; exit 1; fi

# Hit merge and bitmap
HIT_MERGE_LANES ?= 6 16

unit-hit-merge:
	@mkdir -p $(UNIT_SIM_DIR)
	@cd $(PROJECT_DIR) && status=0; \
	  for lanes in $(HIT_MERGE_LANES); do \
	    echo "unit_sim: hit_merge_tb at $$lanes lanes"; \
	    if $(call unit_sim_run,$(UNIT_SIM_DIR)/hit_merge_tb_$$lanes,--top hit_merge_tb -G LANES=$$lanes -f tests/unit/hit_merge_tb.f); \
	    then echo "unit_sim: hit_merge_tb at $$lanes lanes PASS"; \
	    else echo "unit_sim: hit_merge_tb at $$lanes lanes FAIL, log in $(UNIT_SIM_DIR)/hit_merge_tb_$$lanes.log"; status=1; fi; \
	  done; \
	  exit $$status

# Ray array rate on dense blocks
# rate-sim-e16 is kept apart because edge-16 blocks still miss the rate.
RATE_SIM_DIR ?= $(BUILD)/rate_sim
RATE_SIM_LANES ?= 6 16
RATE_CELLS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/, \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)
RATE_DESIGN = $(RATE_CELLS) $(wildcard $(PROJECT_DIR)/sim/macros/*.sv) $(RTL_PATHS)

rate-sim: RATE_EDGE = 8
rate-sim-e16: RATE_EDGE = 16

rate-sim rate-sim-e16:
	@mkdir -p $(RATE_SIM_DIR)
	@echo "rate_sim: edge-$(RATE_EDGE) cases from the model"
	python3 $(PROJECT_DIR)/tests/rate/rate_cases.py --edge $(RATE_EDGE) --out $(RATE_SIM_DIR)/cases_e$(RATE_EDGE)
	@status=0; \
	  for lanes in $(RATE_SIM_LANES); do \
	    log=$(RATE_SIM_DIR)/e$(RATE_EDGE)_lanes_$$lanes; \
	    echo "rate_sim: rate_tb at edge $(RATE_EDGE) and $$lanes lanes"; \
	    if $(call unit_sim_run,$$log,--top rate_tb -G LANES=$$lanes -G EDGE=$(RATE_EDGE) $(RATE_DESIGN) $(PROJECT_DIR)/tests/rate/rate_tb.sv +case_dir=$(RATE_SIM_DIR)/cases_e$(RATE_EDGE)); \
	    then echo "rate_sim: edge $(RATE_EDGE), $$lanes lanes PASS"; \
	    else echo "rate_sim: edge $(RATE_EDGE), $$lanes lanes FAIL, log in $$log.log"; status=1; fi; \
	  done; \
	  exit $$status

# Throughput of blocks without triangles
# The probe prints the figures of the specification's sections Throughput and
# Point scan, and fails when one breaks the rule that the section gives for it.
THROUGHPUT_PROBE_LANES ?= 6
THROUGHPUT_PROBE_CASES ?= $(PROJECT_DIR)/tests/cases

throughput-probe:
	@mkdir -p $(RATE_SIM_DIR)
	@status=0; \
	  for lanes in $(THROUGHPUT_PROBE_LANES); do \
	    log=$(RATE_SIM_DIR)/throughput_lanes_$$lanes; \
	    echo "throughput_probe: $$lanes lanes"; \
	    if $(call unit_sim_run,$$log,--top throughput_probe -G LANES=$$lanes $(RATE_DESIGN) $(PROJECT_DIR)/tests/rate/throughput_probe.sv +case_dir=$(THROUGHPUT_PROBE_CASES)); \
	    then echo "throughput_probe: $$lanes lanes PASS"; \
	    else echo "throughput_probe: $$lanes lanes FAIL, log in $$log.log"; status=1; fi; \
	  done; \
	  exit $$status
