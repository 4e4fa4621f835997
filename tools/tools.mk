# Tool commands of the Starling-FIE build

TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
TOOL_THREADS ?= 6

# Synthesis
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := $(TOOLS_DIR)synth.tcl
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null)

# Run synthesis of one level: $(call synthesize,top,files,sdc,out_dir,black_boxes,extra_libs)
# The SDC may source the sign-off helper and the grade output, so both folders are readable.
# A constraint that fails or matches nothing is only a warning (SDC-002) there, so the
# recipe fails on it after the run.
define synthesize
	@mkdir -p $(4)
	@echo "Synthesis of $(1) into $(4)"
	@SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(abspath $(3))' SYNTH_OUT_DIR='$(abspath $(4))' \
	SYNTH_BLACKBOXES='$(5)' SYNTH_LIBS='$(SLOW_LIBS)' SYNTH_MACRO_LIBS='$(SRAM_LIB) $(6)' \
	SYNTH_TECH_LEF='$(TECH_LEF)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS='$(TOOL_THREADS)' \
	SYNTH_SDC_DIRS='$(SDC_READ_DIRS)' FIE_MODE='$(FLOW_MODE)' FIE_GRADE_DIR='$(abspath $(BUILD)/grade)' \
	$(SYNTH_TOOL) --run-record $(abspath $(4))/run.json $(SYNTH_SCRIPT) > $(4)/synth.log 2>&1 \
	  || { tail -20 $(4)/synth.log; exit 1; }
	@! grep "SDC-002" $(4)/synth.log || { echo "Synthesis of $(1): a constraint did not apply"; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(4)/synth.log
endef

# Place and route: the flow's scripts run on this in place of OpenROAD, and
# its own per-net layer setting holds the clock trunk to the grade's layers
PNR_TOOL := laypnr
PNR_EXE := $(shell command -v $(PNR_TOOL))
PNR_VERSION := $(shell $(PNR_TOOL) -version 2>/dev/null)
ORFS_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE) PNR_TOOL=$(PNR_TOOL) FIE_NET_LAYERS_TCL=$(abspath $(TOOLS_DIR)hooks/net_layers.tcl)

# Simulation: $(SIMULATE) -f FILES.f --top TB --seed N
SIM_TOOL := poppy
SIMULATE := $(SIM_TOOL) sim
VERILATE := $(SIM_TOOL) verilate

# Equivalence: $(EQUIVALENCE) JOB.yaml
EQUIV_TOOL := eqcheck
EQUIVALENCE := $(EQUIV_TOOL) --config
