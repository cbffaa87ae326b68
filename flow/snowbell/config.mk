# ORFS configuration of the top level
SNOWBELL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(SNOWBELL_ROOT)/flow/outline.mk
export OUTLINE_STRIP OUTLINE_CHANNEL OUTLINE_EAST_COLUMN
export OUTLINE_DIE_WIDTH OUTLINE_DIE_HEIGHT OUTLINE_TOP_REGION OUTLINE_TOP_REGION_X
export OUTLINE_CARRIER0_X OUTLINE_CARRIER1_X OUTLINE_CARRIER2_X OUTLINE_CARRIER3_X
export OUTLINE_CARRIER_Y OUTLINE_EAST_COLUMN_X
export CARRIER_WIDTH CARRIER_HEIGHT

export PLATFORM = asap7
export DESIGN_NAME = snowbell
export DESIGN_NICKNAME = snowbell

# Sources
# The carrier's RTL is read too, but its Liberty view wins and the partition
# stays a black box.
export VERILOG_FILES := $(shell python3 $(SNOWBELL_ROOT)/flow/common/rtl_files.py snowbell $(SNOWBELL_ROOT)/rtl)
export SDC_FILE = $(SNOWBELL_ROOT)/sdc/snowbell.sdc

# The stage SDCs that write_sdc gives have no derates, so each stage reads
# the environment again with the wire parasitics.
export LAYER_PARASITICS_FILE = $(SNOWBELL_ROOT)/flow/common/stage_timing.tcl
export TIMING_ENVIRONMENT_SDC = $(SNOWBELL_ROOT)/sdc/snowbell_environment.sdc

# Hardened partition and SRAMs
# CARRIER_ABSTRACT is the folder with carrier.lef and carrier.lib: the
# partition's own abstract once it exists, a provisional one until then.
CARRIER_ABSTRACT ?= $(SNOWBELL_ROOT)/build/snowbell/abstract
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(CARRIER_ABSTRACT)/carrier.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(CARRIER_ABSTRACT)/carrier.lib
export GDS_ALLOW_EMPTY = fake.*

# Corners
# Synthesis maps at the slow corner, and every repair sees both corners.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(CARRIER_ABSTRACT)/carrier_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(CARRIER_ABSTRACT)/carrier_fast.lib

# Synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_SCRIPT = $(SNOWBELL_ROOT)/flow/common/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 1017
export ADDER_MAP_FILE :=

# Floorplan
export DIE_AREA = 0 0 $(OUTLINE_DIE_WIDTH) $(OUTLINE_DIE_HEIGHT)
# The core stops one row short of the north and south die edges, so the
# outermost rails keep their vias.
export CORE_AREA = 0 0.27 $(OUTLINE_DIE_WIDTH) $(shell echo "$(OUTLINE_DIE_HEIGHT) - 0.27" | bc)
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Every macro is placed by script, so the macro placer only finds them fixed.
# Its default halo would make a partition taller than the core.
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0
export POST_FLOORPLAN_TCL = $(SNOWBELL_ROOT)/flow/snowbell/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(SNOWBELL_ROOT)/flow/snowbell/macros.tcl
export TAPCELL_TCL = $(SNOWBELL_ROOT)/flow/common/tapcell.tcl
export PDN_TCL = $(SNOWBELL_ROOT)/flow/snowbell/pdn.tcl
export POST_PDN_TCL = $(SNOWBELL_ROOT)/flow/snowbell/pins.tcl

# Scan swap
# top_clocks stays plain: its reset synchronizers, div_sync pipeline and
# phase bit never join a chain. Nor does the APB side's reset synchronizer,
# whose flops have an asynchronous reset and no scan twin.
export SCAN_EXCLUDE = u_clocks/* u_regs/u_reset_pclk/*
# Only the core root buffer is kept. A dont_touch ICG stops the buffering of
# test_mode and scan_en into its SE pin (RSZ-3006).
export KEEP_INSTANCES = u_clocks/*u_core_root
export SCAN_TIE_FANOUT = 16

# Placement
export PLACE_DENSITY = 0.78
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(SNOWBELL_ROOT)/flow/common/place_repair.tcl
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 10
