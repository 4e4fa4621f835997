# Starling-FIE flat timing and the targets that sign-off does not measure

BUILD ?= build
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow

FLAT_MAKEFILE := $(lastword $(MAKEFILE_LIST))
include $(dir $(FLAT_MAKEFILE))tools/flat_tools.mk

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

# Links whose worst setup and hold each flat session writes beside its figures
export FIE_FLAT_LINKS := grid_inputs {grid_valid grid_last grid_data[*]} grid_ready grid_ready \
  part_inputs {part_valid part_last part_data[*]} part_ready part_ready \
  force_ready force_ready force_outputs {force_valid force_data[*]} scan_outputs {scan_out[*]}

FLAT_KIT_LEFS := $(FLAT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(wildcard $(FLAT_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(FLAT_PLATFORM)/lef/fakeram_256x64.lef

FLAT_TIMING = $(PYTHON) scripts/flat_timing.py --timer "$(FLAT_TIMER)" --lef $(FLAT_KIT_LEFS) \
  --top-netlist $(FLAT_TOP_NETLIST) --partition-netlist $(FLAT_PIPE_NETLIST) \
  --top-spef $(FLAT_TOP_SPEF) --partition-spef $(FLAT_PIPE_SPEF) --grade-dir $(BUILD)/grade \
  $(foreach corner,$(FLAT_CORNERS),--liberty $(corner) $(call flat_liberty,$(corner))) \
  --corners $(FLAT_CORNERS) --jobs $(FLAT_JOBS)

.PHONY: flat-timing clock-slew clock-slew-sessions check-targets test-flat-timing test-check-targets

# Setup and hold of the whole block in every mode and corner
flat-timing:
	@$(FLAT_TIMING) --sdc $(FLAT_SDC) --modes $(FLAT_MODES) --out $(FLAT_DIR)/timing

# Clock slew at every pin of every clock net, each level alone and flat, on
# sign-off's own netlists and extraction. The pipe's views stand for the
# pipes at the top. One session for each scope, mode and corner.
CLOCK_SLEW_DIR ?= $(FLAT_DIR)/clock_slew
CLOCK_SLEW_JOBS ?= 3
CLOCK_SLEW_TIMEOUT ?= 1200
CLOCK_SLEW_MODES ?= func_fresh func_aged
CLOCK_SLEW_SCOPES := fie_pipe starling_fie flat
CLOCK_SLEW_SIGNOFF ?= $(BUILD)/signoff
CLOCK_SLEW_VIEWS ?= $(BUILD)/fie_pipe/views
CLOCK_SLEW_SESSIONS := $(foreach scope,$(CLOCK_SLEW_SCOPES),$(foreach mode,$(CLOCK_SLEW_MODES),\
  $(foreach corner,$(FLAT_CORNERS),$(scope)_$(mode)_$(corner))))

clock_slew_netlist = $(CLOCK_SLEW_SIGNOFF)/$(1)/layout/final.v
clock_slew_spef = $(CLOCK_SLEW_SIGNOFF)/$(1)/parasitics/$(2).spef
clock_slew_view = $(CLOCK_SLEW_VIEWS)/fie_pipe_$(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))_$(2).lib

# The specification's limit, the lower one of the levels read
clock_slew_limit = $(shell $(PYTHON) -c 'import sys, tomllib; \
  print(min(tomllib.load(open(name, "rb"))["limits"]["clock_slew_ps"] for name in sys.argv[1:]))' $(1))

# Settings of each scope: $(1) corner, $(2) age
clock_slew_fie_pipe = FIE_SLEW_DESIGN=fie_pipe FIE_SLEW_SDC=constraints/fie_pipe.sdc \
  FIE_SLEW_NETLISTS="$(call clock_slew_netlist,fie_pipe)" FIE_SLEW_SPEF=$(call clock_slew_spef,fie_pipe,$(1)) \
  FIE_SLEW_LEF="$(FLAT_KIT_LEFS)" FIE_SLEW_LIBERTY="$(call flat_liberty,$(1))" \
  FIE_SLEW_LIMIT_PS="$(call clock_slew_limit,signoff/fie_pipe.limits.toml)"
clock_slew_starling_fie = FIE_SLEW_DESIGN=starling_fie FIE_SLEW_SDC=constraints/starling_fie.sdc \
  FIE_SLEW_NETLISTS="$(call clock_slew_netlist,starling_fie)" FIE_SLEW_SPEF=$(call clock_slew_spef,starling_fie,$(1)) \
  FIE_SLEW_LEF="$(FLAT_KIT_LEFS) $(CLOCK_SLEW_VIEWS)/fie_pipe.lef" \
  FIE_SLEW_LIBERTY="$(call flat_liberty,$(1)) $(call clock_slew_view,$(1),$(2))" \
  FIE_SLEW_LIMIT_PS="$(call clock_slew_limit,signoff/starling_fie.limits.toml)"
clock_slew_flat = FIE_SLEW_DESIGN=starling_fie FIE_SLEW_SDC=constraints/starling_fie.sdc \
  FIE_SLEW_NETLISTS="$(call clock_slew_netlist,fie_pipe) $(call clock_slew_netlist,starling_fie)" \
  FIE_SLEW_SPEF=$(call clock_slew_spef,starling_fie,$(1)) FIE_SLEW_PARTITION_SPEF=$(call clock_slew_spef,fie_pipe,$(1)) \
  FIE_SLEW_PARTITION=fie_pipe FIE_SLEW_INSTANCES="u_pipe0 u_pipe1 u_pipe2 u_pipe3" FIE_SLEW_LEF="$(FLAT_KIT_LEFS)" \
  FIE_SLEW_LIBERTY="$(call flat_liberty,$(1))" \
  FIE_SLEW_LIMIT_PS="$(call clock_slew_limit,signoff/fie_pipe.limits.toml signoff/starling_fie.limits.toml)"

# One session: $(1) scope, $(2) mode, $(3) corner
define clock_slew_session
$(CLOCK_SLEW_DIR)/$(1)_$(2)_$(3).txt:
	@mkdir -p $$(@D)
	@echo "clock slew: $(1) $(2) $(3) started"
	@start=$$$$(date +%s); \
	if env FIE_SLEW_SCOPE=$(1) FIE_SLEW_MODE=$(2) FIE_SLEW_CORNER=$(3) FIE_GRADE_DIR=$(BUILD)/grade FIE_SLEW_OUT=$$@ \
	  $$(call clock_slew_$(1),$(3),$(lastword $(subst _, ,$(2)))) \
	  timeout $(CLOCK_SLEW_TIMEOUT) $(FLAT_TIMER) scripts/clock_slew.tcl > $$(@:.txt=.log) 2>&1 && test -s $$@; then \
	  echo "clock slew: $(1) $(2) $(3) done in $$$$(( $$$$(date +%s) - start )) s"; \
	else \
	  status=$$$$?; \
	  echo "clock slew: $(1) $(2) $(3) FAIL (exit $$$$status): $$$$(grep -h "Error\|ERROR" $$(@:.txt=.log) | tail -1)"; exit 1; \
	fi
endef
$(foreach scope,$(CLOCK_SLEW_SCOPES),$(foreach mode,$(CLOCK_SLEW_MODES),$(foreach corner,$(FLAT_CORNERS),\
  $(eval $(call clock_slew_session,$(scope),$(mode),$(corner))))))

clock-slew-sessions: $(foreach session,$(CLOCK_SLEW_SESSIONS),$(CLOCK_SLEW_DIR)/$(session).txt)

# Run every session afresh, then list the worst pin of each. A missing
# result or a pin over the limit fails.
clock-slew:
	@rm -rf $(CLOCK_SLEW_DIR)
	@mkdir -p $(CLOCK_SLEW_DIR)
	@echo "clock slew: $(words $(CLOCK_SLEW_SESSIONS)) sessions, $(CLOCK_SLEW_JOBS) at a time, into $(CLOCK_SLEW_DIR)"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(FLAT_MAKEFILE) -k -j $(CLOCK_SLEW_JOBS) BUILD=$(BUILD) \
	  CLOCK_SLEW_DIR=$(CLOCK_SLEW_DIR) clock-slew-sessions || true; \
	echo "clock slew: sessions ended after $$(( $$(date +%s) - start )) s"
	@failed=0; \
	for session in $(CLOCK_SLEW_SESSIONS); do \
	  file=$(CLOCK_SLEW_DIR)/$$session.txt; \
	  if [ ! -s $$file ]; then echo "clock slew: $$session FAIL: no result"; failed=$$((failed + 1)); continue; fi; \
	  awk -v session=$$session '$$1 == "worst_ps" { worst = $$2 } $$1 == "worst_pin" { pin = $$2 } \
	    $$1 == "limit_ps" { limit = $$2 } $$1 == "clock_pins" { pins = $$2 } $$1 == "over_limit" { over = $$2 } \
	    $$1 == "latency_late_mean_ps" { mean = $$2 } $$1 == "latency_latest_ps" { latest = $$2 } \
	    $$1 == "balance_pads" { pads = $$2 } \
	    END { failed = over > 0 || pins == 0; \
	      printf "clock slew: %-28s %s %6.1f ps at %s, %d of %d pins over %g ps; latency mean %.1f ps, latest %.1f ps, %d pads\n", \
	        session, failed ? "FAIL" : "PASS", worst, pin, over, pins, limit, mean, latest, pads; exit failed }' $$file || failed=$$((failed + 1)); \
	done; \
	echo "clock slew: $$(( $(words $(CLOCK_SLEW_SESSIONS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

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
	  --pipe-report $(FLAT_PIPE_REPORT) --top-report $(FLAT_TOP_REPORT) $(CHECK_TARGETS_ARGUMENTS) $(FLAT_CLOCK_WIRES) \
	  --clock-slew $(CLOCK_SLEW_DIR)

# Tests of both scripts on damaged inputs
test-flat-timing:
	@$(PYTHON) tests/test_flat_timing.py --sdc $(FLAT_SDC) --out $(FLAT_DIR)/test_timing -- $(FLAT_TIMING)

test-check-targets:
	@$(PYTHON) tests/test_check_targets.py --pipe-def $(BUILD)/fie_pipe/final.def --top-def $(BUILD)/starling_fie/final.def \
	  -- $(CHECK_TARGETS_ARGUMENTS)
