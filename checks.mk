# Starling-FIE checks and CI

ifndef fie_pipe_RESULTS
$(error checks.mk needs the level rules of the Makefile: include it at the end)
endif

include tools/checks_tools.mk

CHECKS_DIR := $(BUILD)/checks
PIPE_PLACED := $(fie_pipe_RESULTS)/3_place.odb
TOP_PLACED := $(starling_fie_RESULTS)/3_place.odb
PIPE_NETLIST := $(CHECKS_DIR)/fie_pipe/placed.v
TOP_NETLIST := $(CHECKS_DIR)/starling_fie/placed.v
KIT_LEFS := $(TECH_LEF) $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x64.lef
KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell
SRAM_MODEL := sim/fakeram_256x64.v

.PHONY: ci bench-lanes signoff signoff-pipe signoff-top flat-timing-signed signoff-ci equiv-pipe early-pipe early-top synth-top-placed-pipe early-top-placed-pipe floorplan-pipe floorplan-top floorplan-pipe-routed \
  floorplan-top-routed scan-pipe scan-top scan-pipe-routed scan-top-routed xcheck \
  test-grade test-floorplan test-scan test-xcheck netlist-pipe netlist-top

# Placed netlists
$(PIPE_NETLIST): $(PIPE_PLACED) scripts/write_netlist.tcl
	$(call write_placed_netlist,$<,$@)

$(TOP_NETLIST): $(TOP_PLACED) scripts/write_netlist.tcl
	$(call write_placed_netlist,$<,$@)

netlist-pipe: $(PIPE_NETLIST)
netlist-top: $(TOP_NETLIST)

# Routed netlists, from the final databases: the placed netlists with the
# clock trees, the hold and repair buffers and the top's ECO
PIPE_ROUTED_NETLIST := $(CHECKS_DIR)/fie_pipe/routed.v
TOP_ROUTED_NETLIST := $(CHECKS_DIR)/starling_fie/routed.v

$(PIPE_ROUTED_NETLIST): $(BUILD)/fie_pipe/stamps/final.out.sha scripts/write_netlist.tcl
	$(call write_placed_netlist,$(fie_pipe_FINAL_RESULTS)/6_final.odb,$@)

$(TOP_ROUTED_NETLIST): $(BUILD)/starling_fie/stamps/final.out.sha scripts/write_netlist.tcl
	$(call write_placed_netlist,$(starling_fie_FINAL_RESULTS)/6_final.odb,$@)

# Sign-off groups that need only the sources
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
signoff-ci:
	signoff run signoff/starling_fie.toml --only $(CI_SIGNOFF_CHECKS) -j $(CHECK_THREADS) --out $(CHECKS_DIR)/signoff_ci

# Equivalence of the placed pipe, scan held off
equiv-pipe: $(PIPE_NETLIST)
	$(call check_equivalence,fie_pipe,$(PIPE_RTL),$(PIPE_NETLIST),$(BUILD)/fie_pipe/synth/stages,$(CHECKS_DIR)/equiv_pipe,$(EQUIV_PIPE_JOB),scan_out)

# Constraints and taps before routing
early-pipe: $(PIPE_PLACED)
	signoff run signoff/fie_pipe.toml --early $(BUILD)/fie_pipe/placed.def -j $(CHECK_THREADS) --out $(CHECKS_DIR)/early_pipe

early-top: $(BUILD)/starling_fie/synth.v
	signoff run signoff/starling_fie.toml --early $< -j $(CHECK_THREADS) --out $(CHECKS_DIR)/early_top

# The top before the pipe is routed: pipe views from its placed database,
# with wires estimated from the placement, and the top synthesized on them
CI_PIPE_VIEWS := $(CHECKS_DIR)/pipe_views
CI_TOP_DIR := $(CHECKS_DIR)/starling_fie

$(CI_PIPE_VIEWS)/fie_pipe.lef: $(PIPE_PLACED) flow/scripts/abstract.tcl
	@mkdir -p $(CI_PIPE_VIEWS)
	$(foreach corner,$(VIEW_CORNERS),\
	  $(fie_pipe_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/abstract.tcl) RUN_LOG_NAME_STEM=placed_views_$(corner) \
	    FIE_VIEW_CORNER=$(corner) FIE_VIEW_AGE=aged FIE_VIEW_STAGE=3_place FIE_VIEW_DIR=$(abspath $(CI_PIPE_VIEWS)) > /dev/null && \
	  cp $(CI_PIPE_VIEWS)/fie_pipe_$(corner)_aged.lib $(CI_PIPE_VIEWS)/fie_pipe_$(corner).lib && \
	  echo "Placed views: fie_pipe_$(corner).lib" &&) test -s $@

$(CI_TOP_DIR)/synth.v: $(CI_PIPE_VIEWS)/fie_pipe.lef $(BUILD)/grade/aged.sdc
	$(call synthesize,starling_fie,$(TOP_RTL),constraints/starling_fie.sdc,$(CI_TOP_DIR)/synth,fie_pipe,$(CI_PIPE_VIEWS)/fie_pipe_slow.lib $(CI_PIPE_VIEWS)/fie_pipe_fast.lib)
	cp $(CI_TOP_DIR)/synth/starling_fie.v $@

synth-top-placed-pipe: $(CI_TOP_DIR)/synth.v

early-top-placed-pipe: $(CI_TOP_DIR)/synth.v
	signoff run signoff/starling_fie.toml --early $< -D pipe_views=$(CI_PIPE_VIEWS) -j $(CHECK_THREADS) \
	  --out $(CHECKS_DIR)/early_top_placed_pipe

# Floorplan and scan targets of the placed and routed levels
FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --level $(1) --stage $(2) --def $(3) \
  --chains $(BUILD)/$(1)/scan_chains.txt --settings flow/common.mk flow/$(1)/config.mk \
  --limits signoff/$(1).limits.toml --package rtl/common/fie_pkg.sv --lef $(KIT_LEFS) $(4)

floorplan-pipe: $(PIPE_PLACED)
	$(call FLOORPLAN_CHECK,fie_pipe,placed,$(BUILD)/fie_pipe/placed.def)

floorplan-top: $(TOP_PLACED)
	$(call FLOORPLAN_CHECK,starling_fie,placed,$(BUILD)/starling_fie/placed.def,$(PIPE_VIEWS)/fie_pipe.lef)

floorplan-pipe-routed: $(BUILD)/fie_pipe/final.def
	$(call FLOORPLAN_CHECK,fie_pipe,routed,$<)

floorplan-top-routed: $(BUILD)/starling_fie/final.def
	$(call FLOORPLAN_CHECK,starling_fie,routed,$<,$(PIPE_VIEWS)/fie_pipe.lef)

# Scan shift through every chain of the placed netlists
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --kit-models $(KIT_MODELS) --model $(SRAM_MODEL) \
  --simulate "$(SCAN_SIMULATE)" --hold scan_en=1

scan-pipe: $(PIPE_NETLIST)
	$(SCAN_SHIFT) --top fie_pipe --netlist $(PIPE_NETLIST) --chains $(BUILD)/fie_pipe/scan_chains.txt \
	  --hold core_rst_n=1 --out $(CHECKS_DIR)/scan_pipe

scan-top: $(TOP_NETLIST) $(PIPE_NETLIST)
	$(SCAN_SHIFT) --top starling_fie --netlist $(TOP_NETLIST) --netlist $(PIPE_NETLIST) \
	  --chains $(BUILD)/starling_fie/scan_chains.txt --partition-chains $(BUILD)/fie_pipe/scan_chains.txt --partitions 4 \
	  --hold test_mode=1 --hold core_rst_n=1 --hold fabric_rst_n=1 --out $(CHECKS_DIR)/scan_top

# Scan shift through every chain of the routed netlists
scan-pipe-routed: $(PIPE_ROUTED_NETLIST)
	$(SCAN_SHIFT) --top fie_pipe --netlist $(PIPE_ROUTED_NETLIST) --chains $(BUILD)/fie_pipe/scan_chains.txt \
	  --hold core_rst_n=1 --out $(CHECKS_DIR)/scan_pipe_routed

scan-top-routed: $(TOP_ROUTED_NETLIST) $(PIPE_ROUTED_NETLIST)
	$(SCAN_SHIFT) --top starling_fie --netlist $(TOP_ROUTED_NETLIST) --netlist $(PIPE_ROUTED_NETLIST) \
	  --chains $(BUILD)/starling_fie/scan_chains.txt --partition-chains $(BUILD)/fie_pipe/scan_chains.txt --partitions 4 \
	  --hold test_mode=1 --hold core_rst_n=1 --hold fabric_rst_n=1 --out $(CHECKS_DIR)/scan_top_routed

# Control outputs after each reset, on RTL
xcheck:
	$(PYTHON) scripts/four_state.py --config tests/cases/four_state_pipe.toml --simulate "$(XCHECK_SIMULATE)" \
	  --out $(CHECKS_DIR)/xcheck_pipe
	$(PYTHON) scripts/four_state.py --config tests/cases/four_state_top.toml --simulate "$(XCHECK_SIMULATE)" \
	  --out $(CHECKS_DIR)/xcheck_top

# Testbench runs at another LANES, on a copy of the package with cases written
# for it, since the plan admits one to three lanes and the build uses one
BENCH_LANES ?= 2
BENCH_LANES_TESTS ?= bins workload
BENCH_LANES_DIR = $(CHECKS_DIR)/lanes$(BENCH_LANES)
BENCH_FILES = $(shell $(PYTHON) -c "import json; d = json.load(open('design.json')); \
  assert d['files'][0] == 'rtl/common/fie_pkg.sv'; print(' '.join(d['files'][1:] + ['sim/kit_cells.v', '$(SRAM_MODEL)'] + d['bench']['files']))")

bench-lanes:
	@mkdir -p $(BENCH_LANES_DIR)
	sed 's/localparam int LANES = [0-9]*;/localparam int LANES = $(BENCH_LANES);/' rtl/common/fie_pkg.sv > $(BENCH_LANES_DIR)/fie_pkg.sv
	grep -q 'localparam int LANES = $(BENCH_LANES);' $(BENCH_LANES_DIR)/fie_pkg.sv
	$(PYTHON) model/gen_cases.py --package $(BENCH_LANES_DIR)/fie_pkg.sv --out $(BENCH_LANES_DIR)/cases > $(BENCH_LANES_DIR)/cases.log
	@failed=""; for test in $(BENCH_LANES_TESTS); do \
	  echo "Testbench run $$test at LANES $(BENCH_LANES)"; \
	  $(BENCH_SIMULATE) $(BENCH_LANES_DIR)/fie_pkg.sv $(BENCH_FILES) --top fie_tb +test=$$test +seed=5 \
	    +cases=$(BENCH_LANES_DIR)/cases > $(BENCH_LANES_DIR)/$$test.log 2>&1; status=$$?; \
	  grep -h "^FIGURE\|^BENCH\|ERROR\|rror:" $(BENCH_LANES_DIR)/$$test.log | head -20; \
	  if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $(BENCH_LANES_DIR)/$$test.log; then failed="$$failed $$test"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-lanes: LANES $(BENCH_LANES) failed:$$failed"; exit 1; fi; \
	echo "bench-lanes: LANES $(BENCH_LANES) passed"

# Tests of the project's own scripts
test-grade:
	$(PYTHON) tests/test_grade.py

test-floorplan: $(PIPE_PLACED)
	$(PYTHON) tests/test_check_floorplan.py --pipe-def $(BUILD)/fie_pipe/placed.def \
	  --pipe-chains $(BUILD)/fie_pipe/scan_chains.txt --lef $(KIT_LEFS) \
	  $(if $(wildcard $(BUILD)/starling_fie/placed.def),--top-def $(BUILD)/starling_fie/placed.def \
	    --top-chains $(BUILD)/starling_fie/scan_chains.txt --partition-lef $(PIPE_VIEWS)/fie_pipe.lef)

test-scan: $(PIPE_NETLIST)
	$(PYTHON) tests/test_scan_shift.py --netlist $(PIPE_NETLIST) --chains $(BUILD)/fie_pipe/scan_chains.txt \
	  -- --top fie_pipe --kit-models $(KIT_MODELS) --model $(SRAM_MODEL) --simulate "$(SCAN_SIMULATE)" \
	  --hold scan_en=1 --hold core_rst_n=1

test-xcheck:
	$(PYTHON) tests/test_four_state.py --simulate "$(XCHECK_SIMULATE)" \
	  tests/cases/four_state_pipe.toml tests/cases/four_state_top.toml

# CI: every step runs, and a step whose prerequisite step failed counts as
# failed without running. Each entry is STEP or STEP:PREREQUISITE. The grade
# runs on its own first, because the synthesis stamps list the grade files
# as the Makefile is read, and would change on the next call otherwise.
CI_STEPS ?= signoff-ci grade place-pipe:grade equiv-pipe:place-pipe early-pipe:place-pipe \
  synth-top-placed-pipe:place-pipe early-top-placed-pipe:synth-top-placed-pipe floorplan-pipe:place-pipe \
  scan-pipe:place-pipe xcheck \
  test-grade test-floorplan:place-pipe test-scan:place-pipe test-xcheck \
  test-power-breakdown test-leakage test-idle-toggles test-port-window
CI_OVERRIDES := TOOL_THREADS=$(CHECK_THREADS) NUM_CORES=$(CHECK_THREADS) CHECK_THREADS=$(CHECK_THREADS)

ci:
	@mkdir -p $(CHECKS_DIR)
	@$(call run_steps,ci,$(CI_STEPS),$(CI_OVERRIDES))

# Sign-off: every level from its sources to GDS, the sign-off command on the
# pipe and then the top, and the project's own scripts on the results. The
# release bars compare the figures with runs/signoff.csv, which a run with
# SIGNOFF_FLAGS=--record writes after a change that moves them.
SIGNOFF_THREADS ?= 8
SIGNOFF_FLAGS ?= --release
SIGNOFF_OVERRIDES := TOOL_THREADS=$(SIGNOFF_THREADS) NUM_CORES=$(SIGNOFF_THREADS) CHECK_THREADS=$(SIGNOFF_THREADS)
SIGNOFF_STEPS ?= grade final-pipe:grade abstract-pipe:final-pipe final-top:abstract-pipe \
  signoff-pipe:final-pipe signoff-top:final-top scan-pipe-routed:final-pipe scan-top-routed:final-top xcheck \
  flat-timing-signed:signoff-top clock-slew:signoff-top check-targets:signoff-top \
  power-breakdown:signoff-top leakage:signoff-top port-window:signoff-top

signoff-pipe:
	signoff run signoff/fie_pipe.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

signoff-top:
	signoff run signoff/starling_fie.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

flat-timing-signed:
	$(MAKE) --no-print-directory flat-timing FLAT_SPEF_FROM=signoff

signoff:
	@$(call run_steps,signoff,$(SIGNOFF_STEPS),$(SIGNOFF_OVERRIDES))

# Run make steps in order: each entry is STEP or STEP:PREREQUISITE, and a step
# whose prerequisite failed counts as failed without running
define run_steps
	passed=0; failed=0; failures=""; summary=""; start_all=$$(date +%s); \
	for entry in $(2); do \
	  step=$${entry%%:*}; needs=$${entry#$$step}; needs=$${needs#:}; \
	  if [ -n "$$needs" ] && echo " $$failures " | grep -q " $$needs "; then \
	    echo "$(1): $$step not run, because $$needs failed"; \
	    failed=$$((failed + 1)); failures="$$failures $$step"; summary="$$summary\n  $$step: not run"; \
	    continue; \
	  fi; \
	  echo "$(1): $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $(3) $$step; then result=passed; passed=$$((passed + 1)); \
	  else result=failed; failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "$(1): $$step $$result in $$seconds s"; summary="$$summary\n  $$step: $$result, $$seconds s"; \
	done; \
	printf "$(1): steps after %s s:$$summary\n" $$(( $$(date +%s) - start_all )); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef
