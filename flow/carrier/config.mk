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
# Synthesis maps at the slow corner, and the flow's repairs see the slow
# corner alone. With both corners in one session, OpenSTA gives d2 and d4 at
# the fast corner the slow corner's latency up to their dividers, about
# 150 ps too late, and the flow would repair thousands of hold misses that
# do not exist (-123 ps on scan inputs of d2 registers, 5,274 buffers).
# Hold at the fast corner is repaired afterwards in a session of its own.
export CORNER = WC
export CORNERS = slow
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

# Scan chains
# Four chains on scan_in[3:0], stitched by location after global placement
# (flow/common/scan_stitch.tcl): one each for d4 and d2, two for core.
export SCAN_CHAIN_BITS = 0 1 2 3

# Placement
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(CARRIER_ROOT)/flow/common/place_repair.tcl
export POST_GLOBAL_PLACE_TCL = $(CARRIER_ROOT)/flow/common/global_place_post.tcl
export SETUP_SLACK_MARGIN = 0
# The flow repairs hold at the slow corner only (see Corners), where the
# clock tree run met it at +2.7 ps and the fast corner was still at -19 ps.
# The margin at the slow corner stands in for the fast corner's.
export HOLD_SLACK_MARGIN = 35
export TNS_END_PERCENT = 100

# Clock tree
# The three trees start at the core root buffer and the two divider ICGs.
# BUFx12 throughout with clock wires estimated on M5 keeps the insertion
# near the partition's 220 ps share of the budget. The flow's repair after
# the tree is skipped, and flow/common/cts_post.tcl repairs once the SDC has
# been read again with the tree built.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC = $(CARRIER_ROOT)/sdc/carrier.sdc
# flow/common/clock_balance.tcl then brings the three roots to one mean
# arrival with BUFx12 stages of 21 ps.
export CLOCK_PORT = clk_core
export CLOCK_ROOTS = core:u_clocks/u_core_root d2:u_clocks/u_gate_d2/u_icg d4:u_clocks/u_gate_d4/u_icg
export CLOCK_BALANCE_CELL = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(CARRIER_ROOT)/flow/common/cts_pre.tcl
export POST_CTS_TCL = $(CARRIER_ROOT)/flow/common/cts_post.tcl

# Fast-corner ECO
# flow/common/fast_eco.tcl repairs hold and slew at the fast corner on the
# routed database. The 10 ps of hold margin covers the 4 to 6 ps by which
# flat timing of the whole block reads hold inside a partition worse than
# the partition alone.
export ECO_HOLD_MARGIN = 10
export ECO_SLEW_MARGIN = 10
export ECO_HOLD_CELL = BUFx2_ASAP7_75t_R
# Rounds of repair on global-route parasitics after the first (grt stage)
export ECO_GRT_ROUNDS = 2
# Hold margin of the last round on the routed block, and the buffer that
# splits a net whose loads miss slew there
export ECO_ROUTE_HOLD_MARGIN = 5
export ECO_SPLIT_CELL = BUFx4_ASAP7_75t_R

# Threshold-voltage ECO on the routed partition (flow/common/vt_eco.tcl):
# setup at SS to VT_ECO_SETUP_MARGIN (ps), then hold at FF to
# VT_ECO_HOLD_MARGIN (ps), which flat timing reads inside a partition worse
# than alone, with the SLVT share under VT_ECO_SLVT_LIMIT percent (the
# specification's limit is 28%). The partition has no clock pads to trim.
export VT_ECO_SETUP_MARGIN = 3
export VT_ECO_HOLD_MARGIN = 5
export VT_ECO_SLVT_LIMIT = 27.5
export ECO_SETUP_GUARD_RANGE = 300
export ECO_SETUP_GUARD_RATIO = 2.4
