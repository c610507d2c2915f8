# ORFS design configuration of lytham_tpk
TPK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TPK_BUILD ?= $(TPK_ROOT)/build
TPK_OUT ?= $(TPK_BUILD)/lytham_tpk
TPK_OUTLINE ?= $(TPK_ROOT)/flow/outline.mk

export DESIGN_NAME = lytham_tpk
export DESIGN_NICKNAME = lytham_tpk
export PLATFORM = asap7
export WORK_HOME = $(TPK_OUT)/orfs

# restricted library set from scripts/tech_setup.py
-include $(TPK_BUILD)/tech/tech.mk
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(TECH_SLOW_LIBS)
export FAST_LIB_FILES = $(TECH_FAST_LIBS)
export ADDITIONAL_LEFS = $(TECH_MACRO_LEFS)
export ADDITIONAL_LIBS = $(TECH_MACRO_LIBS_SLOW)

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(TPK_OUT)/synth/lytham_tpk.v
export SDC_FILE = $(TPK_ROOT)/constraints/lytham_tpk.sdc
export TPK_SDC_MODE = layout

# floorplan
include $(TPK_OUTLINE)
export POST_FLOORPLAN_TCL = $(TPK_ROOT)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TPK_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PRE_PDN_TCL = $(TPK_ROOT)/flow/scan_swap.tcl
export PDN_TCL = $(TPK_ROOT)/flow/pdn.tcl

# routing layers, from the first stage on
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# pins
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PRE_IO_PLACEMENT_TCL = $(TPK_ROOT)/flow/pins.tcl
export TPK_ABSTRACT = $(TPK_ROOT)/views/lytham_tpk.lef

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TPK_ROOT)/flow/scan_stitch.tcl
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_RESIZE_TCL = $(TPK_ROOT)/flow/place_repair.tcl

# M8 and M9 need a resistance before the final report, and the ECO stage
# runs ahead of it with the technology set-up's don't-use list
export PRE_FINAL_REPORT_TCL = $(TPK_ROOT)/flow/final_pre.tcl
export TPK_DONT_USE = $(TECH_DONT_USE)

# clock tree: macros off the tree builder's nets and back on the register
# tree after it, then the constraints again and timing repair
export PRE_CTS_TCL = $(TPK_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(TPK_ROOT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TPK_SDC_FILE = $(TPK_ROOT)/constraints/lytham_tpk.sdc
export TPK_MACRO_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
# NEXT_LAYOUT of the top Makefile, as a file that the tree and ECO stages source
export TPK_LAYOUT_OPTIONS = $(TPK_OUT)/layout_options.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# global routing: macro clock taps chosen again on global-route parasitics
export PRE_GLOBAL_ROUTE_TCL = $(TPK_ROOT)/flow/grt_pre.tcl
