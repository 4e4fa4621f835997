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
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/$(FIE_SRAM).lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(FIE_SRAM).lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(FIE_SRAM).lib

# Barred cells. DFFHQx4 and DFFLQx4 have no scan twin, and the platform
# would overwrite a plain assignment of this list.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ*

# Floorplan
export FIE_UTILIZATION ?= 54
# Taps, port buffers, the scan enable tree and placement repair added 18% to
# the cell area of the first placed pipe, so the outline allows 20%.
export FIE_GROWTH ?= 0.20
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
export FIE_INVERTER_PATTERN = INV*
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

# Routing
export MIN_ROUTING_LAYER = M2
