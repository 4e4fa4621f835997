# Starling-FIE power breakdown

ifndef write_placed_netlist
$(error power.mk writes stage netlists with the checks' rules: include it after checks.mk)
endif

POWER_DIR := $(BUILD)/power
POWER_SIGNOFF := $(BUILD)/signoff
POWER_SCRIPT := scripts/power_breakdown.py
POWER_LEF_DIR := $(PLATFORM_DIR)/lef
POWER_LEVELS := fie_pipe starling_fie

# Stage databases, in flow order, whose netlists date each inserted cell.
# The top's last one is its routed database before the timing ECO.
POWER_STAGES := 2_floorplan 3_place 4_cts 5_route
POWER_STAGE_LABELS := 2_floorplan=floorplan 3_place=placement 4_cts=clock_tree 5_route=route

# Write one stage netlist: $(1) level, $(2) stage. These are written afresh
# each time and name no database as a prerequisite, because that would start
# the layout stage's own rule. A missing database fails in the write.
define power_stage_rule
$(POWER_DIR)/stages/$(1)_$(2).v: FORCE
	$$(call write_placed_netlist,$$($(1)_RESULTS)/$(2).odb,$$@)
endef
$(foreach level,$(POWER_LEVELS),$(foreach stage,$(POWER_STAGES),$(eval $(call power_stage_rule,$(level),$(stage)))))

power_stage_args = $(foreach stage,$(POWER_STAGES),--stage $(patsubst $(stage)=%,%,$(filter $(stage)=%,$(POWER_STAGE_LABELS)))=$(POWER_DIR)/stages/$(1)_$(stage).v)

$(POWER_DIR)/fie_pipe.rst: $(POWER_SIGNOFF)/fie_pipe/report.json signoff/fie_pipe.limits.toml $(POWER_SCRIPT) \
  $(foreach stage,$(POWER_STAGES),$(POWER_DIR)/stages/fie_pipe_$(stage).v)
	$(PYTHON) $(POWER_SCRIPT) --signoff $(POWER_SIGNOFF)/fie_pipe --limits signoff/fie_pipe.limits.toml \
	  --lef-dir $(POWER_LEF_DIR) $(call power_stage_args,fie_pipe) --out $@

$(POWER_DIR)/starling_fie.rst: $(POWER_SIGNOFF)/starling_fie/report.json $(POWER_SIGNOFF)/fie_pipe/report.json \
  signoff/starling_fie.limits.toml $(POWER_SCRIPT) $(foreach stage,$(POWER_STAGES),$(POWER_DIR)/stages/starling_fie_$(stage).v)
	$(PYTHON) $(POWER_SCRIPT) --signoff $(POWER_SIGNOFF)/starling_fie --limits signoff/starling_fie.limits.toml \
	  --pipe-report $(POWER_SIGNOFF)/fie_pipe/report.json --lef-dir $(POWER_LEF_DIR) \
	  $(call power_stage_args,starling_fie) --eco --out $@

power-breakdown: $(foreach level,$(POWER_LEVELS),$(POWER_DIR)/$(level).rst)

# Summary for the hand-off folder
$(HANDOFF)/power_summary.txt: $(POWER_SIGNOFF)/fie_pipe/report.json $(POWER_SIGNOFF)/starling_fie/report.json \
  signoff/starling_fie.limits.toml $(POWER_SCRIPT)
	$(PYTHON) $(POWER_SCRIPT) --summary --pipe $(POWER_SIGNOFF)/fie_pipe --top $(POWER_SIGNOFF)/starling_fie \
	  --limits signoff/starling_fie.limits.toml --out $@

handoff-power: $(HANDOFF)/power_summary.txt

test-power-breakdown:
	$(PYTHON) tests/test_power_breakdown.py

.PHONY: power-breakdown handoff-power test-power-breakdown
