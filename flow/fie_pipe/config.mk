# fie_pipe partition
export DESIGN_NAME = fie_pipe
export DESIGN_NICKNAME = fie_pipe
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
export WORK_HOME = $(FIE_BUILD)

# Outline: 437 rows, a core of 117.99 um and a pipe 120.15 um tall, which
# leaves the top's M8 straps a free band of 1.698 um beside a 10.8 um
# channel (plan, Pipe outline); the width follows from the utilization
export FIE_CORE_ROWS ?= 437

# SRAMs: the two plane ring SRAMs stacked upright on the outer (west) edge
# from the north, the particle buffer's SRAM upright in a second column at
# the south, all with their pins facing east, and a lane free of cells in
# front of every pin edge
export FIE_SRAM_COLUMN = 2
export FIE_SRAM_SECOND = *particle*
export FIE_SRAM_LANE ?= 4.32
# The second column's back stands a lane and a 6.48 um logic strip from the
# outer column's pin edge, 10.8 um in all, over the 10 um of room before the
# next macro that the floorplan check asks
export FIE_SRAM_COLUMN_GAP ?= 10.8

# The specification's goal for the pipe's die area
export FIE_DIE_AREA_MAX = 16800

# Release 1.2 keeps the core of 1.1.1, 2549 sites wide (137.65 um). Its
# synthesis adds 30 um2 of cells, which the width from the utilization
# would turn into 11 more sites and a die over the goal.
export FIE_CORE_SITES ?= 2549
export FIE_UTILIZATION_BAND ?= 2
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

# Clock gates whose drivers lie spread over the pipe (the slot parameter
# gates) took two branch levels and a repeater, which set the latest branch
# that the balance pads every other branch to. Each gate is split into
# copies, one for each group of its drivers within this span in um.
export FIE_CLOCK_GATE_SPLIT ?= 40

# Global route: the pipe has no timing ECO, so slew is mended again after
# the timing repair
export FIE_GRT_SLEW_AFTER_TIMING = 1
