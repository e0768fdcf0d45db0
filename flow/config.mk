export PNC_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(PNC_FLOW_DIR)/..)

export DESIGN_NAME     = kromeriz_pnc
export DESIGN_NICKNAME = kromeriz_pnc
export PLATFORM        = asap7

# sources
RTL_DIR ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES = $(filter-out %/pnc_clock_gate.sv,$(sort $(wildcard $(RTL_DIR)/*.sv))) \
                       $(PNC_FLOW_DIR)/cells/pnc_clock_gate.v
export SDC_FILE      = $(PNC_FLOW_DIR)/constraints/kromeriz_pnc.sdc
export PNC_SDC_FILE  = $(SDC_FILE)

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram7_2048x39.lib \
                         $(LIB_DIR)/fakeram_256x64.lib

# libraries and corners
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns DONT_USE_CELLS after this file is read, so the list is
# forced here. DFFHQx4 has no scan twin and must never come out of synthesis.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# synthesis
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export SYNTH_CANONICALIZE_TCL = $(PNC_FLOW_DIR)/scripts/synth_registers.tcl
# ABC's area script maps for delay (map with timing-driven sizing). Against
# the speed script it turned -31 ps of unplaced slack into +125 ps, with 5%
# fewer cells.
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 889

# floorplan
# The floorplan stage's setup repair works on wire-load estimates and ran for
# many minutes to little effect, so it is held off here. Placement and the
# clock tree stage repair against placed wires.
export SETUP_SLACK_MARGIN    = -10000
export FLOORPLAN_UTILIZATION = 53
export FLOORPLAN_ASPECT      = 1.3
export FLOORPLAN_MARGIN      = 1.08
# core of the outline frozen at RTL freeze (die 302.994 x 233.550 um)
export PNC_CORE_SIZE         = 300.834 231.390
export PIN_ORDER_FILE        = $(PNC_FLOW_DIR)/pin_order.cfg
export PRE_FLOORPLAN_TCL     = $(PNC_FLOW_DIR)/scripts/floorplan_size.tcl
export POST_FLOORPLAN_TCL    = $(PNC_FLOW_DIR)/scripts/floorplan_post.tcl
export MACRO_PLACEMENT_TCL   = $(PNC_FLOW_DIR)/scripts/macro_place.tcl
export MACRO_CHANNEL         = 14
export MACRO_PLACE_HALO      = 2 2
# Rows reach into the pin channels, whose soft blockages keep logic out, so
# repair buffers of the macro nets are legalized beside the pins. The gaps
# between pairs hold no rows.
export MACRO_ROWS_HALO_X     = 2
export MACRO_ROWS_HALO_Y     = 2
export POST_TAPCELL_TCL      = $(PNC_FLOW_DIR)/scripts/tapcell_post.tcl
export PDN_TCL               = $(PNC_FLOW_DIR)/pdn.tcl
export SCAN_EXCLUDE          = *.meta_q* *.sync_q*
export SCAN_CHAINS           = 8
export SCAN_CHAIN_MAX        = 1500

# placement
export PLACE_DENSITY_LB_ADDON = 0.08
export POST_GLOBAL_PLACE_TCL  = $(PNC_FLOW_DIR)/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(PNC_FLOW_DIR)/scripts/place_repair.tcl
export HOLD_SLACK_MARGIN      = 15
# Slew is repaired to 80% of the Liberty limit, so that routed wires stay
# under it (route-3: scan_en at two clock gates, 338 ps against 320).
export SLEW_MARGIN            = 20
export TNS_END_PERCENT        = 100

# clock tree
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PNC_FLOW_DIR)/scripts/cts_pre.tcl
export POST_CTS_TCL           = $(PNC_FLOW_DIR)/scripts/cts_post.tcl

# routing
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export PRE_GLOBAL_ROUTE_TCL  = $(PNC_FLOW_DIR)/scripts/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(PNC_FLOW_DIR)/scripts/grt_post.tcl

# final
export PRE_FINAL_REPORT_TCL = $(PNC_FLOW_DIR)/scripts/final_pre.tcl
