# Starling-FIE clock tree settings shared by both levels
#
# Clock tree
# The flow builds the trunk and the leaf levels itself and hands only the
# leaf nets to the tree builder, then balances the gated branches and reads
# the constraints again before repair, so that the builder's own repair is
# skipped and its report of the stage is left out.
export PRE_CTS_TCL = $(FIE_FLOW)/scripts/clock_tree.tcl
export POST_CTS_TCL = $(FIE_FLOW)/scripts/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SKIP_REPORT_METRICS = 1
export FIE_SDC_FILE = $(SDC_FILE)
export FIE_TRUNK_CLOCK = core_clk
export FIE_CLOCK_GATE_PATTERN = ICG*
export FIE_CLOCK_GATE_PIN = CLK
export FIE_TAP_SINKS ?= 12
# Clock drivers: a hop of at most 80 um to each load, and at most 240 um to
# all its loads together, keep the slew from a BUFx24 within the clock limit
# at SS on the clock layers (plan, Sizes and margins, Clock drivers)
export FIE_CLOCK_REPEAT_UM ?= 80
export FIE_CLOCK_LOAD_UM ?= 240
# Every buffer and gate of the clock network is SLVT. The top's registers are
# balanced to the pipes' latency, and the aged derates on that latency took
# 88 ps of setup and 58 ps of hold from the grid link's input registers at
# 540 ps (runs/006_top_closure.rst). The faster flavour shortens every stage
# of the tree; the clock network holds about 3% of the instances.
export FIE_PORT_BUFFER = BUFx24_ASAP7_75t_SL
export FIE_ROOT_BUFFER = BUFx24_ASAP7_75t_SL
export FIE_TRUNK_BUFFER = BUFx24_ASAP7_75t_SL
export FIE_TAP_BUFFER = BUFx24_ASAP7_75t_SL
export FIE_MACRO_CLOCK_BUFFER = BUFx4_ASAP7_75t_SL
export FIE_BLOCK_BUFFER = BUFx12f_ASAP7_75t_SL
export FIE_LEAF_SINKS ?= 20
export FIE_LEAF_SPAN ?= 24
export FIE_CLOCK_GATE_SIZES = 2 ICGx2_ASAP7_75t_SL 6 ICGx4_ASAP7_75t_SL 100 ICGx5_ASAP7_75t_SL
export FIE_GATE_BUFFER = BUFx24_ASAP7_75t_SL
export FIE_DRIVER_LEAVES ?= 6
export FIE_DRIVER_SPAN ?= 30
export FIE_GATE_FANOUT ?= 3
export FIE_BRANCH_FANOUT ?= 6
export FIE_BRANCH_SPAN_MAX ?= 500
export FIE_LEAF_DRIVER_SIZES = 1 BUFx4_ASAP7_75t_SL 3 BUFx8_ASAP7_75t_SL 5 BUFx10_ASAP7_75t_SL 10 BUFx12_ASAP7_75t_SL
export FIE_LEAF_BUFFER_SIZES = 4 BUFx4_ASAP7_75t_SL 10 BUFx8_ASAP7_75t_SL 20 BUFx12_ASAP7_75t_SL
export FIE_CTS_ARGS ?=
export FIE_CLOCK_PAD_BUFFER = BUFx4_ASAP7_75t_SL
export FIE_CLOCK_PAD_PS ?= 30
export FIE_CLOCK_PAD_SIDE ?= output
export FIE_CLOCK_BALANCE_PS ?= 10
export FIE_CLOCK_BALANCE_ROUNDS ?= 3

