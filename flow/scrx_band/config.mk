# Band flow settings

export DESIGN_NAME = scrx_band
include $(dir $(lastword $(MAKEFILE_LIST)))/../common.mk

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/scrx_band/synth.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/scrx_band.sdc

# floorplan derived from the synthesized area
include $(WORK_HOME)/floorplan.mk
export TURN_CHANNEL_WIDTH = 24
export TURN_STACK_GAP = 6.48
export TURN_FOOT_HEIGHT = 4.32
export CONTEXT_STACK_GAP = 2.16
export MACRO_ROWS_HALO_X = 4.32
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 4.32 1.08
export BAND_SPINE_ORDER = $(PROJECT_DIR)/build/flow/pin_order/band_spine.txt

# power grid
export STRAP_PITCH = 5.4
export STRAP_M5_OFFSET = 0.3
export STRAP_M5_WIDTH = 0.12
export STRAP_M5_SPACING = 0.072
# Macros stand with their signal pin edge this far from any M5 strap, and no
# supply via lands nearer a macro's signal pin: a V4 via 37 nm from the
# router's M4 wire at a pin broke M4.S.2 (run r3).
export STRAP_PIN_CLEARANCE = 0.3
export POST_PDN_TCL = $(PROJECT_DIR)/flow/strap_check.tcl

# signals on M2 to M5, clock on M4 and M5
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# placement
export PLACE_DENSITY = 0.70

# scan chains on scan_in[0..7] and scan_out[0..7]
export SCAN_CHAIN_PORTS = 0 1 2 3 4 5 6 7
