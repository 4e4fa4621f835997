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
# M9 strap pairs every 14 to 16 um between the pipes' pin middles, which
# gives 16 steps of 14.938 um with every store SRAM's middle within 1.19 um
# of a pair. Steps of 10.864 um left the SRAMs 2.88 um from a pair and read
# 9.2 mV (1.32%) on VDD at sign-off.
export FIE_M9_PITCH_MIN ?= 14.0
export FIE_M9_PITCH_MAX ?= 16.0

# A lane free of cells in front of each store SRAM's pin edge
export FIE_SRAM_LANE ?= 2.16

# Rows of the store 5.4 um apart. Over an SRAM only M6 runs east to west,
# and with 2.16 um between the rows the crossings over the pairs overflowed
# at the SRAMs' edges; each wider gap adds about 110 M4 tracks across the
# column.
export FIE_SRAM_GAP = 5.4
export FIE_CORE_CLOCK = core_clk
export PRE_FLOORPLAN_TCL = $(FIE_FLOW)/starling_fie/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FIE_FLOW)/starling_fie/macros.tcl
export IO_CONSTRAINTS = $(FIE_FLOW)/starling_fie/pins.tcl
export PDN_TCL = $(FIE_FLOW)/starling_fie/pdn.tcl
export POST_PDN_TCL = $(FIE_FLOW)/starling_fie/pdn_rails.tcl

# Port registers of the links kept at their edges
export POST_TAPCELL_TCL = $(FIE_FLOW)/starling_fie/regions.tcl
export FIE_PORT_REGIONS = grid_* north part_* west force_* east
export FIE_PORT_DEPTH ?= 20
export FIE_PORT_LEVELS ?= 2
# and the gates on an input's way to a clock gate's enable, up to this many
export FIE_PORT_GATE_LEVELS ?= 4

# Clock the registers on the links' port paths near the mean arrival, the
# grid link's capture registers 30 ps before it, and other capture registers
# 15 ps after it. The clock tree stage stops when the grid link's capture
# registers lie outside the plan's window around the mean at SS or FF (plan,
# Sizes and margins, Port budgets).
export FIE_PORT_SKEW_PORTS = grid_* part_* force_*
export FIE_PORT_CAPTURE_LATE_PS = grid_* -30 * 15
export FIE_PORT_CAPTURE_WINDOW_PS = grid_* -45 20
export FIE_CLOCK_BRANCH_EARLY_PS = u_grid_rx.u_link.u_edge_gate.u_icg 30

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

# Port budgets from flat timing's reference once the tree is built, with
# the pipes' mean clock latency at each corner from their view sessions
export FIE_FLAT_CLOCK_DIR = $(FIE_PIPE_VIEWS)

# Link figures of the final report
export FIE_PORT_FIGURES = grid_inputs {grid_valid grid_last grid_data[*]} grid_ready grid_ready \
  part_inputs {part_valid part_last part_data[*]} part_ready part_ready \
  force_ready force_ready force_outputs {force_valid force_data[*]} scan_outputs {scan_out[*]}

# Repeat the top's clock hops at 65 um, not 80. The 80 um of the plan allow
# 5% for the route's corners, but a hop that runs along a channel between
# macros was routed a third longer: a gate's 71 um hop between the store and
# a pipe read 52.5 ps of slew, over the 50 ps limit.
export FIE_CLOCK_REPEAT_UM = 65

# Give a clock driver at most 160 um of hops to all its loads together, not
# the plan's 240. The trunk node's four hops of 47 to 59 um (210 um planned,
# 183 um routed) read 51.7 ps at the far load at SS, where four hops of 201
# um planned and 144 um routed had read 46.7 ps at release 1.2.1.
export FIE_CLOCK_LOAD_UM = 160

# Pad a short branch above its clock gate, not below it. Padded below, a gate
# over few registers was clocked 300 ps before the registers that compute its
# enable, and its enable check failed.
export FIE_CLOCK_PAD_SIDE = input

# Final report: give M8 and M9 the extraction rules' resistance, which the
# platform leaves out and without which the drop analysis stops
export PRE_FINAL_REPORT_TCL = $(FIE_FLOW)/starling_fie/layer_rc.tcl

# Timing ECO: a wider hold margin on the scan inputs, while the setup margin
# keeps that repair off paths near the limit
export FIE_ECO_SCAN_HOLD_MARGIN ?= 15
export FIE_ECO_SCAN_SETUP_MARGIN ?= 20

# Timing ECO: hold to 8 ps, and on the link inputs to 16 ps. The flow reads
# the link inputs' hold above flat timing on sign-off's extraction (run 41:
# grid inputs 9.1 against 7.2 ps, particle inputs 14.8 against 11.3 ps at FF
# aged), and the ECO's estimate of the nets that it changes reads them above
# the routed wires: at 10 ps, the layout of the fabric reset fix routed to
# 4.8 and 4.0 ps in the flow and 2.2 and 1.5 ps in flat timing.
export FIE_ECO_HOLD_MARGIN = 8
export FIE_ECO_PORT_HOLD_MARGIN = 16

# Timing ECO: setup to 12 ps on the flow's extraction, which read the long
# reset paths to the ready outputs 8 ps better than sign-off on the compact
# top (part_ready -1.7 ps against -10.1 ps)
export FIE_ECO_SETUP_MARGIN = 12

# Timing ECO: port paths count as short of setup at the same margin as the
# rest, since the flow now times them on flat timing's reference
export FIE_ECO_PORT_FLAT_PS = 0

# Timing ECO: the clock tree's BUFx24 cells, balance pads and gates stand
# 3 um or more from a row's end beside a macro. A gate's three pads at the
# end of a channel row beside a pipe read 1.08% of drop on VSS.
export FIE_ECO_CLOCK_ROW_END_UM = 3
export FIE_ECO_CLOCK_ROW_END_CELLS = BUFx24_ASAP7_75t_SL BUFx4_ASAP7_75t_SL ICGx2_ASAP7_75t_SL \
  ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL
