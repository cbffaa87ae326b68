# ORFS configuration of the carrier partition
CARRIER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(CARRIER_ROOT)/flow/outline.mk

export PLATFORM = asap7
export DESIGN_NAME = carrier
export DESIGN_NICKNAME = carrier

# Sources
export VERILOG_FILES := $(shell python3 $(CARRIER_ROOT)/flow/common/rtl_files.py carrier $(CARRIER_ROOT)/rtl)
export SDC_FILE = $(CARRIER_ROOT)/sdc/carrier.sdc
export LAYER_PARASITICS_FILE = $(CARRIER_ROOT)/flow/common/stage_timing.tcl
export TIMING_ENVIRONMENT_SDC = $(CARRIER_ROOT)/sdc/carrier_environment.sdc

# Sizing parameter, passed to the RTL's top module
# 18 is the accepted value nearest 23,000 cells: 23,097 without buffers and
# ties, against 22,289 at 16 and 23,150 at 17.
CARRIER_LOGICAL_CHANNELS ?= 18
export VERILOG_TOP_PARAMS = LOGICAL_CHANNELS $(CARRIER_LOGICAL_CHANNELS)

# Corners
# Synthesis maps at the slow corner, and every repair sees both corners.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Synthesis
# LVT comes first, so flops and clock buffers are LVT. SLVT is offered to ABC
# and repair, and its share is checked against the 28% limit after each run.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_SCRIPT = $(CARRIER_ROOT)/flow/common/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 1017
export ADDER_MAP_FILE :=

# Floorplan
export DIE_AREA = 0 0 $(CARRIER_WIDTH) $(CARRIER_HEIGHT)
export CORE_AREA = $(CARRIER_MARGIN_X) $(CARRIER_MARGIN_Y) \
  $(CARRIER_CORE_RIGHT) $(CARRIER_CORE_TOP)
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export TAPCELL_TCL = $(CARRIER_ROOT)/flow/common/tapcell.tcl
export PDN_TCL = $(CARRIER_ROOT)/flow/carrier/pdn.tcl
export POST_FLOORPLAN_TCL = $(CARRIER_ROOT)/flow/carrier/floorplan_post.tcl
export POST_PDN_TCL = $(CARRIER_ROOT)/flow/carrier/pins.tcl
export PRE_IO_PLACEMENT_TCL = $(CARRIER_ROOT)/flow/carrier/pins_south.tcl

# Scan swap
# Everything in carrier_clocks stays a plain flop: the reset synchronizers
# and the phase counter with its div_sync register never join a chain.
export SCAN_EXCLUDE = u_clocks/*
export KEEP_INSTANCES = u_clocks/u_core_root
export SCAN_TIE_FANOUT = 16

# Placement
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(CARRIER_ROOT)/flow/common/place_repair.tcl
export POST_GLOBAL_PLACE_TCL = $(CARRIER_ROOT)/flow/common/supply_connect.tcl
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100
