# Starling-FIE build

include tools/tools.mk

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD := build
FLOW_MODE ?= flow
STAGE ?= 3_place
MODE ?= func_aged

.PHONY: all grade synth place abstract-pipe signoff clean FORCE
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
# $(5) views of hardened blocks that synthesis and layout read
define level_rules
$(1)_DIR := $(BUILD)/$(1)
$(1)_RESULTS := $$($(1)_DIR)/results/asap7/$(1)/base
$(1)_SDC ?= constraints/$(1).sdc
$(1)_ORFS = $$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$$(abspath flow/$(1)/config.mk) SDC_FILE=$$(abspath $$($(1)_SDC)) \
  FIE_MODE=$(FLOW_MODE) $(ORFS_TOOL_VARS)
$(1)_CONFIG := flow/common.mk flow/$(1)/config.mk

# Synthesis
$$($(1)_DIR)/stamps/synth.sha: $(5) FORCE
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
$$($(1)_DIR)/stamps/floorplan.sha: FORCE
	$$(call hash_stamp,$$($(1)_CONFIG) $$($(1)_SDC) $$(wildcard flow/$(1)/*.tcl) flow/scripts/scan_swap.tcl $(5),$$(PNR_VERSION) $(FLOW_MODE) $$(LAYOUT_OVERRIDES))

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_DIR)/stamps/synth.out.sha $$($(1)_DIR)/stamps/floorplan.sha
	@mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_DIR)/synth.v $$($(1)_RESULTS)/1_2_yosys.v
	cp $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_ORFS) do-1_synth do-floorplan

$$($(1)_DIR)/stamps/floorplan.out.sha: $$($(1)_RESULTS)/2_floorplan.odb FORCE
	$$(call hash_stamp,$$<)

floorplan-$(2): $$($(1)_RESULTS)/2_floorplan.odb

# Placement: global placement, scan stitching, repair, detailed placement
$$($(1)_DIR)/stamps/place.sha: FORCE
	$$(call hash_stamp,$$($(1)_CONFIG) flow/scripts/scan_stitch.tcl flow/scripts/place_report.tcl,$$(PNR_VERSION) $$(LAYOUT_OVERRIDES))

$$($(1)_RESULTS)/3_place.odb: $$($(1)_DIR)/stamps/floorplan.out.sha $$($(1)_DIR)/stamps/place.sha
	$$($(1)_ORFS) do-place

$$($(1)_DIR)/stamps/place.out.sha: $$($(1)_RESULTS)/3_place.odb FORCE
	$$(call hash_stamp,$$<)

place-$(2): $$($(1)_RESULTS)/3_place.odb
	@cat $$($(1)_DIR)/place_report.txt

# Clock tree
$$($(1)_RESULTS)/4_cts.odb: $$($(1)_DIR)/stamps/place.out.sha
	$$($(1)_ORFS) do-cts

$$($(1)_DIR)/stamps/cts.out.sha: $$($(1)_RESULTS)/4_cts.odb FORCE
	$$(call hash_stamp,$$<)

cts-$(2): $$($(1)_RESULTS)/4_cts.odb

# Routing
$$($(1)_RESULTS)/5_route.odb: $$($(1)_DIR)/stamps/cts.out.sha
	$$($(1)_ORFS) do-route

$$($(1)_DIR)/stamps/route.out.sha: $$($(1)_RESULTS)/5_route.odb FORCE
	$$(call hash_stamp,$$<)

route-$(2): $$($(1)_RESULTS)/5_route.odb

# Final database, GDS and parasitics
$$($(1)_RESULTS)/6_final.odb: $$($(1)_DIR)/stamps/route.out.sha
	$$($(1)_ORFS) do-finish

final-$(2): $$($(1)_RESULTS)/6_final.odb

# Timing of a saved stage in one mode: make timing-$(2) STAGE=3_place MODE=func_aged
timing-$(2):
	$$($(1)_ORFS) FIE_MODE=$$(MODE) run RUN_SCRIPT=$$(abspath flow/scripts/timing_report.tcl) \
	  RUN_LOG_NAME_STEM=timing_$$(STAGE)_$$(MODE) FIE_REPORT_STAGE=$$(STAGE)

# Picture of the placed level
$$($(1)_DIR)/placed.png: $$($(1)_DIR)/stamps/place.out.sha flow/scripts/picture.py
	$$(PYTHON) flow/scripts/picture.py $$($(1)_DIR)/placed.def $$@ $$(TECH_LEF) \
	  $$(wildcard $$(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $$(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	  $$(filter %.lef,$(5))

picture-$(2): $$($(1)_DIR)/placed.png

.PHONY: synth-$(2) floorplan-$(2) place-$(2) cts-$(2) route-$(2) final-$(2) timing-$(2) picture-$(2) clean-$(2)
clean-$(2):
	rm -rf $$($(1)_DIR)
endef

# Partition
PIPE_DESIGN ?= designs/fie_pipe.json
PIPE_RTL ?= $(call rtl_files,$(PIPE_DESIGN))
$(eval $(call level_rules,fie_pipe,pipe,$(PIPE_RTL),,))

# The pipe's abstract for the top, from its placed database; one corner a session
PIPE_VIEWS := $(BUILD)/fie_pipe/views
PIPE_VIEW_SOURCE ?= 3_place
$(PIPE_VIEWS)/fie_pipe.lef: $(BUILD)/fie_pipe/stamps/place.out.sha flow/scripts/abstract.tcl
	$(fie_pipe_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/abstract.tcl) RUN_LOG_NAME_STEM=views_slow \
	  FIE_VIEW_CORNER=slow FIE_VIEW_SOURCE=$(PIPE_VIEW_SOURCE)
	$(fie_pipe_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/abstract.tcl) RUN_LOG_NAME_STEM=views_fast \
	  FIE_VIEW_CORNER=fast FIE_VIEW_SOURCE=$(PIPE_VIEW_SOURCE)

$(PIPE_VIEWS)/fie_pipe_slow.lib $(PIPE_VIEWS)/fie_pipe_fast.lib: $(PIPE_VIEWS)/fie_pipe.lef ;

abstract-pipe: $(PIPE_VIEWS)/fie_pipe.lef

# Top
TOP_DESIGN ?= design.json
TOP_RTL ?= $(call rtl_files,$(TOP_DESIGN))
$(eval $(call level_rules,starling_fie,top,$(TOP_RTL),fie_pipe,$(PIPE_VIEWS)/fie_pipe_slow.lib $(PIPE_VIEWS)/fie_pipe_fast.lib $(PIPE_VIEWS)/fie_pipe.lef))

synth: synth-pipe synth-top
place: place-pipe place-top

# Sign-off
signoff:
	@echo "signoff: the sign-off run is not wired into this Makefile yet"
	@exit 1

clean: clean-pipe clean-top

FORCE:
