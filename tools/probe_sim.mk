# Pipeline probe
# Builds the testbench under tests/probe/pipeline_probe.sv, which watches the
# triangle words and the hit merge inside the design, and runs every run of
# design.json with it. It measures the figures of the specification's
# throughput and hit-merge sections and checks nothing itself.

PROBE_DIR ?= $(BUILD)/probe
PROBE_THREADS ?= 4
PROBE_FILES = $(shell cd $(PROJECT_DIR) && python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")

.PHONY: probe gate-probe

probe:
	@mkdir -p $(PROBE_DIR)
	cd $(PROJECT_DIR) && poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir $(PROBE_DIR)/obj --top-module pipeline_probe -o probe -j $(PROBE_THREADS) -Irtl \
	  $(RESET_MACROS) $(RESET_CELLS) $(PROBE_FILES) tests/probe/pipeline_probe.sv > $(PROBE_DIR)/build.log 2>&1 || \
	  { tail -20 $(PROBE_DIR)/build.log; exit 1; }
	cd $(PROJECT_DIR) && python3 tests/probe/probe_runs.py --probe $(PROBE_DIR)/obj/probe --out $(PROBE_DIR)

# Activity probe
# Builds the testbench under tests/probe/activity_probe.sv, which counts the
# macro accesses and the cycles in which each register group changes, and runs
# the testbench run workload with it.

ACTIVITY_PROBE_DIR ?= $(BUILD)/activity_probe

.PHONY: activity-probe

activity-probe:
	@mkdir -p $(ACTIVITY_PROBE_DIR)
	cd $(PROJECT_DIR) && poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir $(ACTIVITY_PROBE_DIR)/obj --top-module activity_probe -o probe -j $(PROBE_THREADS) -Irtl \
	  $(RESET_MACROS) $(RESET_CELLS) $(PROBE_FILES) tests/probe/activity_probe.sv > $(ACTIVITY_PROBE_DIR)/build.log 2>&1 || \
	  { tail -20 $(ACTIVITY_PROBE_DIR)/build.log; exit 1; }
	cd $(PROJECT_DIR) && python3 tests/probe/activity_runs.py --probe $(ACTIVITY_PROBE_DIR)/obj/probe --out $(ACTIVITY_PROBE_DIR)

# Clock gate probe
# Binds a counter to every clock gate and runs one testbench run, workload
# unless GATE_PROBE_TEST names another, to report the share of cycles in
# which each gate is open.

GATE_PROBE_DIR ?= $(BUILD)/gate_probe
GATE_PROBE_TEST ?= workload

.PHONY: gate-probe

gate-probe:
	@mkdir -p $(GATE_PROBE_DIR)
	cd $(PROJECT_DIR) && poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir $(GATE_PROBE_DIR)/obj --top-module gate_probe -o probe -j $(PROBE_THREADS) -Irtl \
	  $(RESET_MACROS) $(RESET_CELLS) $(PROBE_FILES) tests/probe/gate_probe.sv > $(GATE_PROBE_DIR)/build.log 2>&1 || \
	  { tail -20 $(GATE_PROBE_DIR)/build.log; exit 1; }
	cd $(PROJECT_DIR) && python3 tests/probe/gate_runs.py --probe $(GATE_PROBE_DIR)/obj/probe \
	  --out $(GATE_PROBE_DIR) --test $(GATE_PROBE_TEST)
