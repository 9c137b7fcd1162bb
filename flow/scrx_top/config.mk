# Top flow settings

export DESIGN_NAME = scrx_top
include $(dir $(lastword $(MAKEFILE_LIST)))/../common.mk

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/scrx_top/synth.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/scrx_top.sdc

# band views from the routed band, or its early abstract after the tree
BAND_ABSTRACT ?= $(PROJECT_DIR)/build/views/scrx_band
export ADDITIONAL_LEFS += $(BAND_ABSTRACT)/scrx_band.lef
export ADDITIONAL_LIBS += $(BAND_ABSTRACT)/scrx_band_SS.lib
export SLOW_BLOCK_LIBS = $(BAND_ABSTRACT)/scrx_band_SS.lib
export FAST_BLOCK_LIBS = $(BAND_ABSTRACT)/scrx_band_FF.lib
export ADDITIONAL_GDS += $(wildcard $(BAND_ABSTRACT)/scrx_band.gds)

# floorplan derived from the band's outline
include $(WORK_HOME)/floorplan.mk
export BANK_CHANNEL_WIDTH = 10.8
export MACRO_ROWS_HALO_X = 4.32
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 4.32 1.08
export TOP_SOUTH_ORDER = $(PROJECT_DIR)/build/flow/pin_order/top_south.txt

# power grid
export STRAP_M5_PITCH = 5.4
export STRAP_M5_OFFSET = 0.3
export STRAP_M7_PITCH = 10.8
export STRAP_M7_OFFSET = 2.0
export STRAP_MESH_PITCH = 7.2
# the package's supply bumps: a centred array of 16 um pads at 21.6 um, VDD and
# VSS alternating as on a chess board (scripts/bump_sources.py reads these too)
export BUMP_PITCH = 21.6
export BUMP_PAD = 16
export POST_PDN_TCL = $(PROJECT_DIR)/flow/scrx_top/pdn_end.tcl
# no supply via nearer a macro's signal pin than this (flow/strap_check.tcl)
export STRAP_PIN_CLEARANCE = 0.3
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_rc.tcl

# signals on M2 to M7, clock on M4 to M7
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60

# Repair setup to 10 ps beyond the flow's estimate. Sign-off read a band report
# path 1.7 ps short where the flow had it met.
export SETUP_SLACK_MARGIN = 10

# the top's own chains on scan_in[32..35] and scan_out[32..35]
export SCAN_CHAIN_PORTS = 32 33 34 35
