# Starling-FIE build

include tools/tools.mk

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD := build
FLOW_MODE ?= flow
STAGE ?= 3_place
MODE ?= func_aged

.PHONY: all grade synth place abstract-pipe pipe-cts-latency handoff signoff clean FORCE
.DELETE_ON_ERROR:

all: place

# Kit views for synthesis: every Vt at the slow corner
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SRAM_LIB := $(LIB_DIR)/fakeram_256x64.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Flops only where a scan twin exists; scan and gate cells only as instantiated
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*

# Scripts of the stages after placement
CTS_SCRIPTS := constraints/flat_reference.tcl flow/clock.mk flow/scripts/clock_tree.tcl flow/scripts/clock_balance.tcl flow/scripts/cts_repair.tcl \
  flow/scripts/stage_report.tcl $(wildcard tools/hooks/*.tcl)
GRT_SCRIPTS := flow/scripts/grt_settings.tcl flow/scripts/grt_report.tcl flow/scripts/stage_report.tcl
FINAL_SCRIPTS := flow/scripts/final_report.tcl flow/scripts/stage_report.tcl

# Settings given on the command line that change a layout
LAYOUT_OVERRIDES = $(filter FIE_% SDC_% %_SDC,$(MAKEOVERRIDES))

# Folders that the constraints may read from
SDC_READ_DIRS := /opt/signoff $(abspath $(BUILD)/grade)

# Rewrite a stamp with the hash of its inputs only when that changes, so
# that make redoes a stage on new content and not on a new time stamp.
define hash_stamp
	@mkdir -p $(dir $@)
	@{ echo "$(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Changed: $@"; fi
endef

# Grade: derates, design rules and trunk layers from the kit
GRADE_INPUTS := scripts/grade.py constraints/grade.toml $(wildcard signoff/*.limits.toml)

$(BUILD)/stamps/grade.sha: FORCE
	$(call hash_stamp,$(GRADE_INPUTS),$(PLATFORM_DIR))

$(BUILD)/grade/aged.sdc: $(BUILD)/stamps/grade.sha
	$(PYTHON) scripts/grade.py
	@touch $@

grade: $(BUILD)/grade/aged.sdc

# Source files in the order that the design description lists them
rtl_files = $(if $(wildcard $(1)),$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))

# One level's stages: $(1) level, $(2) short name, $(3) RTL files, $(4) black boxes,
# $(5) views of hardened blocks that synthesis and layout read, $(6) the stamp of those views
define level_rules
$(1)_DIR := $(BUILD)/$(1)
$(1)_RESULTS := $$($(1)_DIR)/results/asap7/$(1)/base
$(1)_SDC ?= constraints/$(1).sdc
$(1)_ORFS = $$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$$(abspath flow/$(1)/config.mk) SDC_FILE=$$(abspath $$($(1)_SDC)) \
  FIE_MODE=$(FLOW_MODE) $(ORFS_TOOL_VARS)
$(1)_CONFIG := flow/common.mk flow/$(1)/config.mk

# Synthesis
$$($(1)_DIR)/stamps/synth.sha: $(6) FORCE
	$$(call hash_stamp,$(3) $$($(1)_SDC) $$(SYNTH_SCRIPT) tools/tools.mk $$(wildcard $(BUILD)/grade/*.sdc $(BUILD)/grade/*.tcl) $(5),$$(SYNTH_VERSION) $(FLOW_MODE) $(4))

$$($(1)_DIR)/synth.v: $$($(1)_DIR)/stamps/synth.sha $(BUILD)/grade/aged.sdc
	@test -f $$($(1)_SDC) || { echo "synth-$(2): $$($(1)_SDC) is missing"; exit 1; }
	@test -n "$(strip $(3))" || { echo "synth-$(2): no source files from the design description"; exit 1; }
	$$(call synthesize,$(1),$(3),$$($(1)_SDC),$$($(1)_DIR)/synth,$(4),$(filter %.lib,$(5)))
	cp $$($(1)_DIR)/synth/$(1).v $$@

$$($(1)_DIR)/stamps/synth.out.sha: $$($(1)_DIR)/synth.v FORCE
	$$(call hash_stamp,$$<)

synth-$(2): $$($(1)_DIR)/synth.v

# Floorplan: outline, macros, pins, scan swap, taps and power grid
$$($(1)_DIR)/stamps/floorplan.sha: $(6) FORCE
	$$(call hash_stamp,$$($(1)_CONFIG) $$($(1)_SDC) $$(wildcard flow/$(1)/*.tcl) flow/scripts/scan_swap.tcl flow/scripts/sram_lanes.tcl $(5),$$(PNR_VERSION) $(FLOW_MODE) $$(LAYOUT_OVERRIDES))

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_DIR)/stamps/synth.out.sha $$($(1)_DIR)/stamps/floorplan.sha
	@mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_DIR)/synth.v $$($(1)_RESULTS)/1_2_yosys.v
	cp $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_ORFS) do-1_synth do-floorplan

# The constraints enter at the floorplan and pass on in its SDC, so a change
# there alone redoes the later stages too
$$($(1)_DIR)/stamps/floorplan.out.sha: $$($(1)_RESULTS)/2_floorplan.odb FORCE
	$$(call hash_stamp,$$< $$($(1)_RESULTS)/2_floorplan.sdc)

floorplan-$(2): $$($(1)_RESULTS)/2_floorplan.odb

# Placement: global placement, scan stitching, pins, repair, detailed placement.
# The pins' constraints act at placement, so they count here too.
$$($(1)_DIR)/stamps/place.sha: FORCE
	$$(call hash_stamp,$$($(1)_CONFIG) $$(wildcard flow/$(1)/pins.tcl) flow/scripts/scan_stitch.tcl flow/scripts/place_report.tcl,$$(PNR_VERSION) $$(LAYOUT_OVERRIDES))

$$($(1)_RESULTS)/3_place.odb: $$($(1)_DIR)/stamps/floorplan.out.sha $$($(1)_DIR)/stamps/place.sha
	$$($(1)_ORFS) do-place

$$($(1)_DIR)/stamps/place.out.sha: $$($(1)_RESULTS)/3_place.odb FORCE
	$$(call hash_stamp,$$<)

place-$(2): $$($(1)_RESULTS)/3_place.odb
	@cat $$($(1)_DIR)/place_report.txt

# Clock tree: trunk, leaf levels, balance and repair
$$($(1)_DIR)/stamps/cts.sha: FORCE
	$$(call hash_stamp,$$($(1)_CONFIG) $$(CTS_SCRIPTS) $$(wildcard $(BUILD)/grade/*.tcl) $(5),$$(PNR_VERSION) $$(LAYOUT_OVERRIDES))

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_DIR)/stamps/place.out.sha $$($(1)_DIR)/stamps/cts.sha
	$$($(1)_ORFS) do-cts

$$($(1)_DIR)/stamps/cts.out.sha: $$($(1)_RESULTS)/4_cts.odb FORCE
	$$(call hash_stamp,$$<)

cts-$(2): $$($(1)_RESULTS)/4_cts.odb
	@cat $$($(1)_DIR)/4_cts_report.txt

# Global route with repair, then detailed route and fill cells
$$($(1)_DIR)/stamps/grt.sha: FORCE
	$$(call hash_stamp,$$($(1)_CONFIG) $$(GRT_SCRIPTS),$$(PNR_VERSION) $$(LAYOUT_OVERRIDES))

$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_DIR)/stamps/cts.out.sha $$($(1)_DIR)/stamps/grt.sha
	$$($(1)_ORFS) do-5_1_grt

$$($(1)_DIR)/stamps/grt.out.sha: $$($(1)_RESULTS)/5_1_grt.odb FORCE
	$$(call hash_stamp,$$<)

grt-$(2): $$($(1)_RESULTS)/5_1_grt.odb
	@cat $$($(1)_DIR)/5_1_grt_report.txt

$$($(1)_RESULTS)/5_route.odb: $$($(1)_DIR)/stamps/grt.out.sha
	$$($(1)_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$$($(1)_DIR)/stamps/route.out.sha: $$($(1)_RESULTS)/5_route.odb FORCE
	$$(call hash_stamp,$$<)

route-$(2): $$($(1)_RESULTS)/5_route.odb

# Final database, report, GDS and the files that sign-off reads, from the
# routed database or, where the level has one, from its timing ECO
$(1)_FINAL_INPUT ?= $$($(1)_DIR)/stamps/route.out.sha
$(1)_FINAL_RESULTS ?= $$($(1)_RESULTS)

$$($(1)_DIR)/stamps/final.sha: $(6) FORCE
	$$(call hash_stamp,$$($(1)_CONFIG) $$(FINAL_SCRIPTS) $(filter %.gds,$(5)),$$(PNR_VERSION) $$(LAYOUT_OVERRIDES))

$$($(1)_DIR)/final.gds: $$($(1)_FINAL_INPUT) $$($(1)_DIR)/stamps/final.sha
	$$($(1)_ORFS) $$($(1)_FINAL_FLAGS) do-finish
	$$($(1)_ORFS) $$($(1)_FINAL_FLAGS) do-gds
	cp $$($(1)_FINAL_RESULTS)/6_final.def $$($(1)_DIR)/final.def
	cp $$($(1)_FINAL_RESULTS)/6_final.v $$($(1)_DIR)/final.v
	cp $$($(1)_FINAL_RESULTS)/6_final.gds $$@

$$($(1)_DIR)/final.def $$($(1)_DIR)/final.v: $$($(1)_DIR)/final.gds ;

$$($(1)_DIR)/stamps/final.out.sha: $$($(1)_DIR)/final.gds FORCE
	$$(call hash_stamp,$$< $$($(1)_DIR)/final.def)

final-$(2): $$($(1)_DIR)/final.gds
	@cat $$($(1)_DIR)/6_final_report.txt

# Clock wire length by layer on the routed database
$$($(1)_DIR)/clock_wires.txt: $$($(1)_DIR)/stamps/final.out.sha flow/scripts/clock_wires.tcl
	$$($(1)_ORFS) $$($(1)_FINAL_FLAGS) run RUN_SCRIPT=$$(abspath flow/scripts/clock_wires.tcl) RUN_LOG_NAME_STEM=clock_wires

clock-wires-$(2): $$($(1)_DIR)/clock_wires.txt
	@cat $$<

# Timing of a saved stage in one mode: make timing-$(2) STAGE=3_place MODE=func_aged
timing-$(2):
	$$($(1)_ORFS) FIE_MODE=$$(MODE) run RUN_SCRIPT=$$(abspath flow/scripts/timing_report.tcl) \
	  RUN_LOG_NAME_STEM=timing_$$(STAGE)_$$(MODE) FIE_REPORT_STAGE=$$(STAGE)

# Pictures of the placed and the routed level
$$($(1)_DIR)/placed.png: $$($(1)_DIR)/stamps/place.out.sha flow/scripts/picture.py
	$$(PYTHON) flow/scripts/picture.py $$($(1)_DIR)/placed.def $$@ $$(TECH_LEF) \
	  $$(wildcard $$(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $$(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	  $$(filter %.lef,$(5))

$$($(1)_DIR)/routed.png: $$($(1)_DIR)/stamps/final.out.sha flow/scripts/picture.py
	$$(PYTHON) flow/scripts/picture.py $$($(1)_DIR)/final.def $$@ $$(TECH_LEF) \
	  $$(wildcard $$(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $$(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	  $$(filter %.lef,$(5))

picture-$(2): $$($(1)_DIR)/placed.png $$(if $$(wildcard $$($(1)_DIR)/final.def),$$($(1)_DIR)/routed.png)

.PHONY: synth-$(2) floorplan-$(2) place-$(2) cts-$(2) grt-$(2) route-$(2) final-$(2) clock-wires-$(2) timing-$(2) picture-$(2) clean-$(2)
clean-$(2):
	rm -rf $$($(1)_DIR)
endef

# Partition
PIPE_DESIGN ?= designs/fie_pipe.json
PIPE_RTL ?= $(call rtl_files,$(PIPE_DESIGN))
$(eval $(call level_rules,fie_pipe,pipe,$(PIPE_RTL),,))

# The pipe's abstract for the top, from its routed database: LEF once, and
# Liberty for each corner and age, each written in a session of its own
PIPE_VIEWS := $(BUILD)/fie_pipe/views
VIEW_CORNERS := slow typical fast
VIEW_AGES := fresh aged
PIPE_VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(foreach age,$(VIEW_AGES),$(PIPE_VIEWS)/fie_pipe_$(corner)_$(age).lib))

$(PIPE_VIEWS)/fie_pipe.lef: $(BUILD)/fie_pipe/stamps/final.out.sha flow/scripts/abstract.tcl
	rm -f $(PIPE_VIEWS)/*.lib $(PIPE_VIEWS)/*_clock.txt
	$(foreach corner,$(VIEW_CORNERS),$(foreach age,$(VIEW_AGES),\
	  $(fie_pipe_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/abstract.tcl) RUN_LOG_NAME_STEM=views_$(corner)_$(age) \
	    FIE_VIEW_CORNER=$(corner) FIE_VIEW_AGE=$(age) > /dev/null && \
	  test -s $(PIPE_VIEWS)/fie_pipe_$(corner)_$(age).lib && test -s $(PIPE_VIEWS)/fie_pipe_$(corner)_$(age)_clock.txt && \
	  echo "Views: fie_pipe_$(corner)_$(age).lib" &&)) true

# The top and sign-off read one view a corner: the aged one, which bounds the
# fresh one because aging only slows the late side
$(foreach corner,$(VIEW_CORNERS),$(PIPE_VIEWS)/fie_pipe_$(corner).lib): $(PIPE_VIEWS)/fie_pipe_%.lib: $(PIPE_VIEWS)/fie_pipe.lef
	cp $(PIPE_VIEWS)/fie_pipe_$*_aged.lib $@

abstract-pipe: $(PIPE_VIEWS)/fie_pipe.lef $(foreach corner,$(VIEW_CORNERS),$(PIPE_VIEWS)/fie_pipe_$(corner).lib)

# The pipe's clock latency at the clock tree stage, at each corner, aged:
# view sessions on the stage's database with placement estimates, into
# build/fie_pipe/views_4_cts, each corner's figures in its _clock.txt
PIPE_CTS_VIEWS := $(BUILD)/fie_pipe/views_4_cts
pipe-cts-latency: $(BUILD)/fie_pipe/stamps/final.out.sha flow/scripts/abstract.tcl
	rm -rf $(PIPE_CTS_VIEWS)
	$(foreach corner,$(VIEW_CORNERS),\
	  $(fie_pipe_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/abstract.tcl) RUN_LOG_NAME_STEM=cts_views_$(corner) \
	    FIE_VIEW_CORNER=$(corner) FIE_VIEW_AGE=aged FIE_VIEW_STAGE=4_cts FIE_VIEW_DIR=$(abspath $(PIPE_CTS_VIEWS)) > /dev/null && \
	  test -s $(PIPE_CTS_VIEWS)/fie_pipe_$(corner)_aged_clock.txt && \
	  echo "Clock latency at the clock tree stage, $(corner) aged:" $$(cat $(PIPE_CTS_VIEWS)/fie_pipe_$(corner)_aged_clock.txt) &&) true

# The pipe as the top reads it: views, GDS and the clock latency of its final report
PIPE_RELEASE := $(PIPE_VIEWS)/fie_pipe_slow.lib $(PIPE_VIEWS)/fie_pipe_fast.lib $(PIPE_VIEWS)/fie_pipe.lef \
  $(PIPE_VIEWS)/fie_pipe_slow_aged_clock.txt $(PIPE_VIEWS)/fie_pipe_fast_aged_clock.txt \
  $(BUILD)/fie_pipe/final.gds $(BUILD)/fie_pipe/6_final_report.txt

# Stamp the pipe's release by content. The top follows a new release, but
# builds the pipe itself only where a file of it is missing, because a script
# that both levels share would otherwise rebuild a signed-off pipe when it
# changes for the top. Run make abstract-pipe to release a new pipe.
$(BUILD)/starling_fie/stamps/pipe_release.sha: FORCE
	@$(if $(filter-out $(wildcard $(PIPE_RELEASE)),$(PIPE_RELEASE)),$(MAKE) --no-print-directory abstract-pipe)
	$(call hash_stamp,$(PIPE_RELEASE))

# Top, finished from its timing ECO
TOP_DESIGN ?= design.json
TOP_RTL ?= $(call rtl_files,$(TOP_DESIGN))
TOP_ECO_RESULTS := $(BUILD)/starling_fie/results/asap7/starling_fie/eco
starling_fie_FINAL_INPUT := $(BUILD)/starling_fie/stamps/eco.out.sha
starling_fie_FINAL_RESULTS := $(TOP_ECO_RESULTS)
starling_fie_FINAL_FLAGS := FLOW_VARIANT=eco
$(eval $(call level_rules,starling_fie,top,$(TOP_RTL),fie_pipe,$(PIPE_RELEASE),$(BUILD)/starling_fie/stamps/pipe_release.sha))

# The tool layer's own repair settings for the ECO, where it has them
ECO_REPAIR_TCL := $(wildcard $(TOOLS_DIR)eco/repair.tcl)

# Timing ECO on the routed top: repair on extracted wires, legalize the
# changed cells alone and route their nets again, as a flow variant of its
# own that the final stage then finishes
$(BUILD)/starling_fie/stamps/eco.sha: FORCE
	$(call hash_stamp,$(starling_fie_CONFIG) flow/scripts/eco.tcl constraints/flat_reference.tcl $(ECO_REPAIR_TCL) $(PIPE_RELEASE),$(PNR_VERSION) $(LAYOUT_OVERRIDES))

$(TOP_ECO_RESULTS)/5_route.odb: $(BUILD)/starling_fie/stamps/route.out.sha $(BUILD)/starling_fie/stamps/eco.sha
	@mkdir -p $(TOP_ECO_RESULTS)
	cp $(starling_fie_RESULTS)/5_route.odb $(TOP_ECO_RESULTS)/5_0_routed.odb
	cp $(starling_fie_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/5_0_routed.sdc
	$(starling_fie_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/scripts/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	  $(if $(ECO_REPAIR_TCL),FIE_ECO_REPAIR_TCL=$(abspath $(ECO_REPAIR_TCL)))
	@grep "^ECO:" $(BUILD)/starling_fie/logs/asap7/starling_fie/eco/5_4_eco.log

$(BUILD)/starling_fie/stamps/eco.out.sha: $(TOP_ECO_RESULTS)/5_route.odb FORCE
	$(call hash_stamp,$<)

eco-top: $(TOP_ECO_RESULTS)/5_route.odb
.PHONY: eco-top

# Hand-off views of the routed top for chip integration: GDS with the pipes
# merged, netlist, parasitics, abstract, a timing view for each corner and
# age and the constraints of each mode, each written in a session of its
# own, with the pipe's own views beside them
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func_fresh func_aged shift_fresh shift_aged

$(HANDOFF)/starling_fie.lef: $(BUILD)/starling_fie/stamps/final.out.sha flow/scripts/handoff.tcl
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/fie_pipe
	$(foreach corner,$(VIEW_CORNERS),$(foreach age,$(VIEW_AGES),\
	  $(starling_fie_ORFS) $(starling_fie_FINAL_FLAGS) run RUN_SCRIPT=$(abspath flow/scripts/handoff.tcl) \
	    RUN_LOG_NAME_STEM=handoff_$(corner)_$(age) FIE_HANDOFF_KIND=views FIE_HANDOFF_DIR=$(abspath $(HANDOFF)) \
	    FIE_VIEW_CORNER=$(corner) FIE_VIEW_AGE=$(age) > /dev/null && \
	  test -s $(HANDOFF)/starling_fie_$(corner)_$(age).lib &&)) true
	$(foreach mode,$(HANDOFF_MODES),\
	  $(starling_fie_ORFS) $(starling_fie_FINAL_FLAGS) run RUN_SCRIPT=$(abspath flow/scripts/handoff.tcl) \
	    RUN_LOG_NAME_STEM=handoff_$(mode) FIE_HANDOFF_KIND=sdc FIE_HANDOFF_MODE=$(mode) FIE_HANDOFF_DIR=$(abspath $(HANDOFF)) > /dev/null && \
	  test -s $(HANDOFF)/starling_fie_$(mode).sdc &&) true
	cp $(BUILD)/starling_fie/final.gds $(HANDOFF)/starling_fie.gds
	cp $(BUILD)/starling_fie/final.v $(HANDOFF)/starling_fie.v
	cp $(starling_fie_FINAL_RESULTS)/6_final.spef $(HANDOFF)/starling_fie.spef
	cp $(PIPE_VIEWS)/fie_pipe.lef $(PIPE_VIEW_LIBS) $(HANDOFF)/fie_pipe/
	cp $(BUILD)/fie_pipe/final.gds $(HANDOFF)/fie_pipe/fie_pipe.gds
	cp $(BUILD)/fie_pipe/final.v $(HANDOFF)/fie_pipe/fie_pipe.v
	cp $(fie_pipe_FINAL_RESULTS)/6_final.spef $(HANDOFF)/fie_pipe/fie_pipe.spef
	test -s $@
	@ls $(HANDOFF) $(HANDOFF)/fie_pipe

# Timing summaries of each routed level in every mode at SS, TT and FF, one
# session a mode and corner, with the worst paths of each session beside them.
# These read the final databases as they are, so that they never start a
# layout stage.
HANDOFF_TIMING := $(HANDOFF)/timing
HANDOFF_CORNERS := slow typical fast
HANDOFF_THREADS ?= 4
HANDOFF_TIMING_SCRIPTS := flow/scripts/timing_summary.tcl flow/scripts/timing_figures.tcl

# One level's sessions: $(1) level
define handoff_timing_rules
$(HANDOFF_TIMING)/$(1)/sessions.txt: $$($(1)_FINAL_RESULTS)/6_final.odb $$($(1)_FINAL_RESULTS)/6_final.spef \
  $$($(1)_SDC) $(HANDOFF_TIMING_SCRIPTS) $(if $(filter starling_fie,$(1)),$(PIPE_VIEW_LIBS))
	rm -rf $(HANDOFF_TIMING)/$(1)
	mkdir -p $(HANDOFF_TIMING)/$(1)
	$$(foreach mode,$(HANDOFF_MODES),$$(foreach corner,$(HANDOFF_CORNERS),\
	  $$($(1)_ORFS) $$($(1)_FINAL_FLAGS) NUM_CORES=$(HANDOFF_THREADS) LOG_DIR=$$(abspath $(HANDOFF_TIMING)/$(1)) \
	    run RUN_SCRIPT=$$(abspath flow/scripts/timing_summary.tcl) RUN_LOG_NAME_STEM=$$(mode)_$$(corner) \
	    FIE_SUMMARY_MODE=$$(mode) FIE_SUMMARY_CORNER=$$(corner) FIE_SUMMARY_DIR=$$(abspath $(HANDOFF_TIMING)/$(1)) > /dev/null \
	  || { tail -20 $(HANDOFF_TIMING)/$(1)/$$(mode)_$$(corner).log; exit 1; }; \
	  grep "^Timing summary: $(1) " $(HANDOFF_TIMING)/$(1)/$$(mode)_$$(corner).log >> $$@.new || exit 1;))
	mv $$@.new $$@
	@cat $$@
endef
$(eval $(call handoff_timing_rules,fie_pipe))
$(eval $(call handoff_timing_rules,starling_fie))

# The final stage leaves these beside its database. A missing one fails in
# the session that reads it.
$(foreach level,fie_pipe starling_fie,$(addprefix $($(level)_FINAL_RESULTS)/6_final.,odb spef v)): ;

# Flat timing of the routed top with every pipe's netlist and parasitics. It
# exits with 1 on a violation as well, and its table then still records the
# figures, which the summary checks.
HANDOFF_FLAT_INPUTS := $(fie_pipe_FINAL_RESULTS)/6_final.v $(fie_pipe_FINAL_RESULTS)/6_final.spef \
  $(starling_fie_FINAL_RESULTS)/6_final.v $(starling_fie_FINAL_RESULTS)/6_final.spef

$(HANDOFF_TIMING)/flat/flat_timing.txt: $(HANDOFF_FLAT_INPUTS) $(starling_fie_SDC) \
  scripts/flat_timing.py scripts/flat_timing.tcl flow/scripts/timing_figures.tcl
	rm -rf $(HANDOFF_TIMING)/flat
	$(FLAT_TIMING) --sdc $(starling_fie_SDC) --modes $(HANDOFF_MODES) --out $(HANDOFF_TIMING)/flat \
	  --top-netlist $(word 3,$(HANDOFF_FLAT_INPUTS)) --top-spef $(word 4,$(HANDOFF_FLAT_INPUTS)) \
	  --partition-netlist $(word 1,$(HANDOFF_FLAT_INPUTS)) --partition-spef $(word 2,$(HANDOFF_FLAT_INPUTS)) \
	  || test -s $@

# Tables of every level and the worst paths on record
HANDOFF_TIMING_TABLES := $(HANDOFF)/timing_summary.rst
$(HANDOFF_TIMING_TABLES): $(HANDOFF_TIMING)/fie_pipe/sessions.txt $(HANDOFF_TIMING)/starling_fie/sessions.txt \
  $(HANDOFF_TIMING)/flat/flat_timing.txt scripts/timing_summary.py
	$(PYTHON) scripts/timing_summary.py --out $(HANDOFF) --modes $(HANDOFF_MODES) \
	  --level fie_pipe=$(HANDOFF_TIMING)/fie_pipe --level starling_fie=$(HANDOFF_TIMING)/starling_fie \
	  --level flat=$(HANDOFF_TIMING)/flat --paths fie_pipe starling_fie

handoff-timing: $(HANDOFF_TIMING_TABLES)

# Clock wire length by layer of each routed level, written straight into the
# hand-off folder
HANDOFF_CLOCK_WIRES := $(HANDOFF)/clock_wires_fie_pipe.txt $(HANDOFF)/clock_wires_starling_fie.txt

define handoff_clock_wires_rule
$(HANDOFF)/clock_wires_$(1).txt: $$($(1)_FINAL_RESULTS)/6_final.odb flow/scripts/clock_wires.tcl
	mkdir -p $(HANDOFF)/logs
	$$($(1)_ORFS) $$($(1)_FINAL_FLAGS) NUM_CORES=$(HANDOFF_THREADS) LOG_DIR=$$(abspath $(HANDOFF)/logs) \
	  run RUN_SCRIPT=$$(abspath flow/scripts/clock_wires.tcl) RUN_LOG_NAME_STEM=clock_wires_$(1) \
	  FIE_CLOCK_WIRES_OUT=$$(abspath $$@) > /dev/null || { tail -20 $(HANDOFF)/logs/clock_wires_$(1).log; exit 1; }
	@cat $$@
endef
$(eval $(call handoff_clock_wires_rule,fie_pipe))
$(eval $(call handoff_clock_wires_rule,starling_fie))

handoff-clock-wires: $(HANDOFF_CLOCK_WIRES)

handoff-views: $(HANDOFF)/starling_fie.lef

# The views first, since their rule empties the folder
handoff: handoff-views handoff-timing handoff-clock-wires handoff-power
.NOTPARALLEL: handoff
.PHONY: handoff handoff-views handoff-timing handoff-clock-wires test-timing-summary

# The summary on damaged session outputs
TEST_TIMING_SUMMARY_DIR ?= $(BUILD)/checks/test_timing_summary
test-timing-summary: $(HANDOFF_TIMING)/fie_pipe/sessions.txt
	@$(PYTHON) tests/test_timing_summary.py --sessions $(HANDOFF_TIMING)/fie_pipe --out $(TEST_TIMING_SUMMARY_DIR)

synth: synth-pipe synth-top
place: place-pipe place-top

# Sign-off

clean: clean-pipe clean-top

FORCE:

# Own checks and CI
include checks.mk
include flat.mk

# Power: breakdown, leakage by corner and idle bus toggles
include power.mk
include leakage.mk
include idle.mk
include port_window.mk
