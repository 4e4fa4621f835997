# fie_pipe partition
export DESIGN_NAME = fie_pipe
export DESIGN_NICKNAME = fie_pipe
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
export WORK_HOME = $(FIE_BUILD)

# Outline: height over width of the core
export FIE_ASPECT ?= 0.94
export FIE_CORE_MARGIN ?= 1.08
export PRE_FLOORPLAN_TCL = $(FIE_FLOW)/fie_pipe/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FIE_FLOW)/fie_pipe/macros.tcl
export IO_CONSTRAINTS = $(FIE_FLOW)/fie_pipe/pins.tcl
export PDN_TCL = $(FIE_FLOW)/fie_pipe/pdn.tcl

# Pins on the inner edge, M4 and M6 only
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

# Signals stay below M7, which belongs to the top
export MAX_ROUTING_LAYER = M6

# Clock trunk from the pin to the gates
export FIE_TRUNK_BLOCKS =
