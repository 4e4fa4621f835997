# starling_fie top
export DESIGN_NAME = starling_fie
export DESIGN_NICKNAME = starling_fie
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
export WORK_HOME = $(FIE_BUILD)

# Pipe abstract from the partition's own build
export FIE_PIPE = fie_pipe
export FIE_PIPE_VIEWS = $(FIE_ROOT)/build/fie_pipe/views
export ADDITIONAL_LEFS += $(FIE_PIPE_VIEWS)/fie_pipe.lef
export SLOW_LIB_FILES += $(FIE_PIPE_VIEWS)/fie_pipe_slow.lib
export FAST_LIB_FILES += $(FIE_PIPE_VIEWS)/fie_pipe_fast.lib
export ADDITIONAL_GDS += $(FIE_ROOT)/build/fie_pipe/final.gds

# Outline: width over height of the die, and the channel between the pipes of a column
export FIE_DIE_RATIO ?= 1.5
export FIE_CHANNEL ?= 10.8
export FIE_CORE_MARGIN ?= 2.16
export FIE_STRIP_MIN ?= 10.0
export FIE_CORE_CLOCK = core_clk
export PRE_FLOORPLAN_TCL = $(FIE_FLOW)/starling_fie/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FIE_FLOW)/starling_fie/macros.tcl
export IO_CONSTRAINTS = $(FIE_FLOW)/starling_fie/pins.tcl
export PDN_TCL = $(FIE_FLOW)/starling_fie/pdn.tcl

# Port registers of the links kept at their edges
export POST_TAPCELL_TCL = $(FIE_FLOW)/starling_fie/regions.tcl
export FIE_PORT_REGIONS = grid_* north part_* west force_* east
export FIE_PORT_DEPTH ?= 20
export FIE_PORT_LEVELS ?= 2

# Pins: horizontal layers on the west and east edges, vertical ones north and south
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# Signals up to M7; M8 and M9 carry power
export MAX_ROUTING_LAYER = M7

# Clock trunk from the pin through the centre to the pipes and the gates.
# The pipes' registers lie behind their own trees, whose mean latency at the
# slow corner comes from the pipe's final report.
export FIE_TRUNK_BLOCKS = $(FIE_PIPE)
export FIE_TAP_SINKS = 6
export FIE_BLOCK_LATENCY_PS = $(shell awk '$$1 == "clock_arrival_mean_ps" {print $$2}' $(FIE_ROOT)/build/fie_pipe/6_final_report.txt 2>/dev/null)

# Final report: give M8 and M9 the extraction rules' resistance, which the
# platform leaves out and without which the drop analysis stops
export PRE_FINAL_REPORT_TCL = $(FIE_FLOW)/starling_fie/layer_rc.tcl
