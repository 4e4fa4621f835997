# Data toggles of the block's buses while their valid is low

BUILD ?= build
PYTHON ?= python3

IDLE_MAKEFILE := $(lastword $(MAKEFILE_LIST))
include $(dir $(IDLE_MAKEFILE))tools/idle_tools.mk

IDLE_DIR ?= $(BUILD)/idle
IDLE_OUT ?= $(IDLE_DIR)
IDLE_CONFIG ?= scripts/idle_buses.toml
IDLE_PLUSARGS ?= +test=workload +seed=1
IDLE_FILES = $(shell $(PYTHON) -c "import json; d = json.load(open('design.json')); \
  print(' '.join(d['files'] + ['sim/kit_cells.v', 'sim/fakeram_256x64.v'] + d['bench']['files']))")

# Cycles counted: the testbench's own throughput window unless IDLE_WINDOW gives
# a first cycle and the cycle after the last
IDLE_WINDOW ?=
IDLE_WINDOW_LINE := ^bench: last records of the first and last bricks at cycles \([0-9]*\) and \([0-9]*\),.*

.PHONY: idle-toggles test-idle-toggles

idle-toggles:
	@mkdir -p $(IDLE_DIR) $(IDLE_OUT)
	$(PYTHON) scripts/idle_toggles.py dump --config $(IDLE_CONFIG) --out $(IDLE_DIR)/idle_dump.sv
	@echo "Idle toggles: workload run with the dump into $(IDLE_DIR)/workload.vcd"
	@$(call idle_simulate,$(IDLE_FILES) $(IDLE_DIR)/idle_dump.sv,fie_tb idle_dump,$(IDLE_PLUSARGS) \
	  +idle_vcd=$(IDLE_DIR)/workload.vcd,$(IDLE_DIR)/workload.log) || { tail -20 $(IDLE_DIR)/workload.log; exit 1; }
	@grep -h "^FIGURE\|^BENCH" $(IDLE_DIR)/workload.log
	@grep -q "^BENCH PASS" $(IDLE_DIR)/workload.log || { echo "Idle toggles: the workload run failed"; exit 1; }
	@window="$(IDLE_WINDOW)"; \
	if [ -z "$$window" ]; then window=$$(sed -n 's/$(IDLE_WINDOW_LINE)/\1 \2/p' $(IDLE_DIR)/workload.log); fi; \
	[ -n "$$window" ] || { echo "Idle toggles: $(IDLE_DIR)/workload.log gives no window"; exit 1; }; \
	set -- $$window; \
	$(PYTHON) scripts/idle_toggles.py count --config $(IDLE_CONFIG) --vcd $(IDLE_DIR)/workload.vcd \
	  --from-cycle $$1 --to-cycle $$2 --out $(IDLE_OUT)/idle_toggles.rst
	@[ "$(abspath $(IDLE_OUT))" = "$(abspath $(IDLE_DIR))" ] || cp $(IDLE_DIR)/workload.log $(IDLE_OUT)/workload.log

test-idle-toggles:
	$(PYTHON) tests/test_idle_toggles.py
