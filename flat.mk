# Starling-FIE flat timing and the targets that sign-off does not measure

BUILD ?= build
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow

include $(dir $(lastword $(MAKEFILE_LIST)))tools/flat_tools.mk

FLAT_DIR := $(BUILD)/flat
FLAT_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLAT_JOBS ?= 3
FLAT_MODES ?= func_fresh func_aged shift_fresh shift_aged
FLAT_CORNERS ?= SS TT FF

# Kit views of one corner: every Vt, and the SRAM's typical view
FLAT_LIB_DIR := $(FLAT_PLATFORM)/lib/NLDM
flat_liberty = $(foreach vt,LVT RVT SLVT,\
  $(FLAT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(FLAT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(FLAT_LIB_DIR)/fakeram_256x64.lib

# Netlists and parasitics of the routed levels. FLAT_SPEF_FROM=signoff takes
# sign-off's own extraction of each corner and the netlist it was made from.
FLAT_SPEF_FROM ?= flow
ifeq ($(FLAT_SPEF_FROM),signoff)
FLAT_PIPE_SIGNOFF ?= $(BUILD)/signoff/fie_pipe
FLAT_TOP_SIGNOFF ?= $(BUILD)/signoff/starling_fie
FLAT_PIPE_NETLIST ?= $(FLAT_PIPE_SIGNOFF)/layout/final.v
FLAT_TOP_NETLIST ?= $(FLAT_TOP_SIGNOFF)/layout/final.v
FLAT_PIPE_SPEF ?= $(foreach corner,$(FLAT_CORNERS),$(corner)=$(FLAT_PIPE_SIGNOFF)/parasitics/$(corner).spef)
FLAT_TOP_SPEF ?= $(foreach corner,$(FLAT_CORNERS),$(corner)=$(FLAT_TOP_SIGNOFF)/parasitics/$(corner).spef)
else
FLAT_PIPE_NETLIST ?= $(BUILD)/fie_pipe/final.v
FLAT_TOP_NETLIST ?= $(BUILD)/starling_fie/final.v
FLAT_PIPE_SPEF ?= $(BUILD)/fie_pipe/results/asap7/fie_pipe/base/6_final.spef
FLAT_TOP_SPEF ?= $(BUILD)/starling_fie/results/asap7/starling_fie/eco/6_final.spef
endif
FLAT_SDC ?= constraints/starling_fie.sdc

FLAT_KIT_LEFS := $(FLAT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(wildcard $(FLAT_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(FLAT_PLATFORM)/lef/fakeram_256x64.lef

FLAT_TIMING = $(PYTHON) scripts/flat_timing.py --timer "$(FLAT_TIMER)" --lef $(FLAT_KIT_LEFS) \
  --top-netlist $(FLAT_TOP_NETLIST) --partition-netlist $(FLAT_PIPE_NETLIST) \
  --top-spef $(FLAT_TOP_SPEF) --partition-spef $(FLAT_PIPE_SPEF) --grade-dir $(BUILD)/grade \
  $(foreach corner,$(FLAT_CORNERS),--liberty $(corner) $(call flat_liberty,$(corner))) \
  --corners $(FLAT_CORNERS) --jobs $(FLAT_JOBS)

.PHONY: flat-timing check-targets test-flat-timing test-check-targets

# Setup and hold of the whole block in every mode and corner
flat-timing:
	@$(FLAT_TIMING) --sdc $(FLAT_SDC) --modes $(FLAT_MODES) --out $(FLAT_DIR)/timing

# Targets of the routed levels
FLAT_LEFS := $(FLAT_KIT_LEFS) $(BUILD)/fie_pipe/views/fie_pipe.lef
FLAT_PIPE_REPORT ?= $(BUILD)/signoff/fie_pipe/report.json
FLAT_TOP_REPORT ?= $(BUILD)/signoff/starling_fie/report.json
CHECK_TARGETS_ARGUMENTS = --lef $(FLAT_LEFS) --grade constraints/grade.toml \
  --pipe-limits signoff/fie_pipe.limits.toml --top-limits signoff/starling_fie.limits.toml

FLAT_CLOCK_WIRES = $(if $(wildcard $(BUILD)/fie_pipe/clock_wires.txt),--pipe-clock-wires $(BUILD)/fie_pipe/clock_wires.txt) \
  $(if $(wildcard $(BUILD)/starling_fie/clock_wires.txt),--top-clock-wires $(BUILD)/starling_fie/clock_wires.txt)

check-targets:
	@$(PYTHON) scripts/check_targets.py --pipe-def $(BUILD)/fie_pipe/final.def --top-def $(BUILD)/starling_fie/final.def \
	  --pipe-report $(FLAT_PIPE_REPORT) --top-report $(FLAT_TOP_REPORT) $(CHECK_TARGETS_ARGUMENTS) $(FLAT_CLOCK_WIRES)

# Tests of both scripts on damaged inputs
test-flat-timing:
	@$(PYTHON) tests/test_flat_timing.py --sdc $(FLAT_SDC) --out $(FLAT_DIR)/test_timing -- $(FLAT_TIMING)

test-check-targets:
	@$(PYTHON) tests/test_check_targets.py --pipe-def $(BUILD)/fie_pipe/final.def --top-def $(BUILD)/starling_fie/final.def \
	  -- $(CHECK_TARGETS_ARGUMENTS)
