# Starling-FIE flow settings shared by both levels

export PLATFORM = asap7
export FIE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FIE_FLOW := $(FIE_ROOT)/flow
export FIE_BUILD := $(FIE_ROOT)/build/$(DESIGN_NAME)

# Threads
export NUM_CORES ?= 6

# Netlist and constraints
export SDC_FILE ?= $(FIE_ROOT)/constraints/$(DESIGN_NAME).sdc
export FIE_MODE ?= flow
export FIE_GRADE_DIR := $(FIE_ROOT)/build/grade

# Libraries: every Vt, slow and fast corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export FIE_SRAM = fakeram_256x64
export FIE_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/$(FIE_SRAM).lib
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/$(FIE_SRAM).lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(FIE_SRAM).lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(FIE_SRAM).lib

# Barred cells. DFFHQx4 and DFFLQx4 have no scan twin, and the platform
# would overwrite a plain assignment of this list.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ*

# Floorplan
export FIE_UTILIZATION ?= 54
# Taps, port buffers, the scan enable tree, placement repair, the clock tree
# with its balance pads and the hold buffers took the cell area of the pipe
# from 5,287 um2 after synthesis and scan to 6,655 um2 routed (26%), so the
# outline allows 26%.
export FIE_GROWTH ?= 0.26
export FIE_SRAM_GAP ?= 2.16
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Scan
export POST_FLOORPLAN_TCL = $(FIE_FLOW)/scripts/scan_swap.tcl
export FIE_SCAN_MAP = DFFHQN SDFH
export FIE_SCAN_ENABLE = scan_en
export FIE_SCAN_IN = scan_in
export FIE_SCAN_OUT = scan_out
export FIE_SCAN_BAND ?= 5.4
export FIE_CHAIN_LIMIT ?= 1500
export FIE_SCAN_FANOUT ?= 16
export FIE_SCAN_BUFFER ?= BUFx4_ASAP7_75t_L
export FIE_BUFFER_PATTERN = BUF* HB*
# Placement's repair may drive the scan enable through the clock inverters
# (CKINVDC) as well
export FIE_INVERTER_PATTERN = INV* CKINVDC*
export FIE_SYNC_FIRST_STAGE ?= *stage1*

# Placement
export PLACE_DENSITY_LB_ADDON ?= 0.20
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FIE_FLOW)/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FIE_FLOW)/scripts/place_report.tcl
export FIE_PLACE_REPAIR ?= 1
export FIE_SLVT_PATTERN = *_SL
export FIE_SLVT_MAX_PCT ?= 25

# Clock tree: in a file of its own, which only the clock tree stage hashes
include $(FIE_FLOW)/clock.mk

# Repair after the tree
export HOLD_SLACK_MARGIN ?= 12

# Timing ECO on the routed database, which repairs on extracted wires
export FIE_ECO_SETUP_MARGIN ?= 5
export FIE_ECO_HOLD_MARGIN ?= 5
export FIE_ECO_PORT_HOLD_MARGIN ?= 0
# The most that one hold buffer (BUFx2 to BUFx4) gives at FF
export FIE_ECO_HOLD_BUFFER_PS ?= 20

# Routing
# Repair slew with a margin at global route alone, since a weak full-adder
# output read 101 ps against the 90 ps limit once the wires were extracted,
# and the margin at placement also moved the scan enable's loads
export PRE_GLOBAL_ROUTE_TCL = $(FIE_FLOW)/scripts/grt_settings.tcl
export FIE_GRT_SLEW_MARGIN = 10
export MIN_ROUTING_LAYER = M2
export FIE_TRUNK_SHARE_PCT = 95
export POST_GLOBAL_ROUTE_TCL = $(FIE_FLOW)/scripts/grt_report.tcl
export FIE_GRT_SLEW_AFTER_TIMING ?= 0

# Final report
export POST_FINAL_REPORT_TCL = $(FIE_FLOW)/scripts/final_report.tcl
