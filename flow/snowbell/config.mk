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
# PARTITION_VIEWS is the folder with carrier.lef, carrier_slow.lib and
# carrier_fast.lib: the partition's hand-off views once they exist, a
# provisional abstract until then. The partition's GDS comes with its views.
# Without it the GDS merge also lets the partition's cell stay empty, so a
# GDS written on the provisional abstract is no hand-off.
PARTITION_VIEWS ?= $(SNOWBELL_ROOT)/build/snowbell/abstract
CARRIER_GDS ?=
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(PARTITION_VIEWS)/carrier.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(PARTITION_VIEWS)/carrier_slow.lib
export ADDITIONAL_GDS = $(CARRIER_GDS)
ifneq ($(CARRIER_GDS),)
export GDS_ALLOW_EMPTY = fake.*
else
export GDS_ALLOW_EMPTY = fake.*|carrier
endif

# Corners
# Synthesis maps at the slow corner, and the flow's repairs see the slow
# corner alone, as at the partition (flow/carrier/config.mk): with both
# corners loaded, d2 at the fast corner takes the slow latency up to its
# divider and the flow repairs hold misses that do not exist.
export CORNER = WC
export CORNERS = slow
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PARTITION_VIEWS)/carrier_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PARTITION_VIEWS)/carrier_fast.lib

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
# The partitions' and the SRAMs' north and south edges lie on row
# boundaries, so the rows that touch them would draw their followpin rails
# half over the blocks' M1 and M2 obstructions (top run 18: 12 shorts of the
# VDD rail at y 95.04 um). One row is cut off each such edge, and the
# blocks' grids in flow/snowbell/pdn.tcl take the rails there away.
export MACRO_ROWS_HALO_Y = 0.27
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

# Scan chains
# The top's own four chains on scan_in[19:16], stitched by location after
# global placement (flow/common/scan_stitch.tcl): two for d2, one each for
# core and pclk.
export SCAN_CHAIN_BITS = 16 17 18 19
# Once the tree is built, each chain is ordered again along it
# (flow/common/scan_tree_order.tcl, from flow/snowbell/cts_post.tcl), so
# that neighbours in a chain share leaf nets and their shift links keep the
# clock pessimism credit. After top run 16's tree, four in five links
# crossed leaf nets, and 90% of its 11,153 hold buffers sat on scan inputs.
# On run 16's placement (trial runs 17 and 17b, runs/snowbell/trial-r17.rst)
# the order cut the slow-corner hold buffers after the tree from 3,198 to
# 569 (depth) or 1,026 (leaf), but global routing then did not converge in
# the allocator's disc at a placement density of 0.62. At 0.55 (top run 18,
# runs/snowbell/grt-r18.rst) it converged with the order on, and the tree
# stage took 851 hold buffers. Values: depth, leaf, or empty for off.
export SCAN_ORDER_BY_TREE = depth
export POST_GLOBAL_PLACE_TCL = $(SNOWBELL_ROOT)/flow/common/global_place_post.tcl

# Placement
# At 0.78 the allocator's link table was packed along the south edge and
# global routing overflowed there (top run 14). At 0.62 the logic spreads
# over the region; its repair buffers then reached the channels (run 13)
# until the channels' rows were cut (flow/snowbell/macros.tcl, run 15). At
# 0.62 the allocator still packed to a mean cell density of 0.55 and a peak
# of 0.76 (4 um bins where its cells are half the area or more) against the
# south edge, where top run 16's detailed routing left 1,040 of its 1,048
# violations after six passes. At 0.55 that fell to 0.50 and 0.68, and
# global routing converged with the tree order on (top run 18); at 0.50
# (0.45 and 0.64) the top's cells spread into the strips beside carrier 2
# and global routing overflowed there (trials 18a and 18b,
# runs/snowbell/grt-r18.rst).
export PLACE_DENSITY = 0.55
# Repair buffers on long nets can land over a partition, more than the
# legalizer's default 100 rows from the nearest free row (DPL-0036 in top
# run 14 while its channels were hard blockages), so the legalizer may move
# a cell across half the partition height.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 200}
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(SNOWBELL_ROOT)/flow/common/place_repair.tcl
export SETUP_SLACK_MARGIN = 0
# Hold is repaired at the slow corner only, with margin for the fast one.
# At 35 ps the margin put a hold buffer on nearly every scan input of the
# top's 13,900 flops, and the repair stopped at the resizer's buffer limit
# (RSZ-0060, 11,058 buffers) before the tree stage was written.
export HOLD_SLACK_MARGIN = 15
export TNS_END_PERCENT = 10

# Clock tree
# flow/snowbell/cts_trunk.tcl builds the core trunk in the north strip from
# clk_core to the four partition pins, with padded taps for the near ones,
# and a branch to the top's own roots. It takes the SRAM clock pins off
# their nets and declares the clocks at the top's roots, so that the tree
# builder leaves the trunk alone. flow/snowbell/cts_post.tcl gives each SRAM
# clock pin a leaf buffer on the register tree, brings the core and d2 means
# together at the roots, and hands over to the common repair with the
# level's SDC read again.
export PRE_CTS_TCL = $(SNOWBELL_ROOT)/flow/snowbell/cts_trunk.tcl
# Registers of these clocks that stand farther than CTS_GATHER_SPAN um from
# the rest of their clock's sinks are moved to them before the tree is built
# (flow/snowbell/cts_trunk.tcl, Outlying sinks).
export CTS_GATHER_CLOCKS = pclk
export CTS_GATHER_SPAN = 40
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC = $(SNOWBELL_ROOT)/sdc/snowbell.sdc
export POST_CTS_TCL = $(SNOWBELL_ROOT)/flow/snowbell/cts_post.tcl
# Mean core insertion behind the partition's clock pin at SS with derates,
# in place at the top. The top's roots are padded to the partition flops'
# arrival, so that each domain stays within its skew limit across both
# levels. Flat timing reads it, not the partition alone: carrier run 7's
# own report gave 394 ps, flat timing of top run 20 read 360 ps behind the
# pins. With 360, top run 22 on carrier run 9 left the top's core registers
# 27 ps before the partition flops (flat clock report, release run), so the
# partition's tree sits about 387 ps behind its pin there. Carrier run 10's
# d4 insertion is 3.4 ps later than run 9's by their views (361.7 and
# 358.3 ps at the slow corner), hence 390 for top run 23, which brought the
# top's registers to the partition flops. Carrier run 11's core mean is 7.8
# ps later than run 10's by its own clock report (403.0 against 395.2 ps),
# hence 398. The partition's views give 330 ps for core at the slow corner
# without derates or the trunk's slew at the pin, too early to stand in for
# the flat figure.
export CARRIER_CLOCK_INSERTION = 398
# Clock gates whose tree holds at most CTS_DIRECT_MAX_SINKS registers
# drive them directly, as CTS_DIRECT_GATE_CELL (flow/common/gate_direct.tcl,
# from flow/snowbell/cts_post.tcl). On top run 19 the 256 link-table gates
# (8 registers each, spread over about 23 x 18 um) had three BUFx12 each,
# and the patch went from 0.55 of its area after placement to 0.76-0.98
# after the tree. On run 19's tree database at SS (placement parasitics) the
# registers' worst clock slew was 26.9 ps with the buffers, and driven by
# the gate 167 ps as ICGx2 (R), 77 as ICGx5 (R), 64 as ICGx5 (L), 52 as
# ICGx8DC (R) and 44 as ICGx8DC (L), their mean arrival 44 ps earlier
# (562.7 against 606.7 ps). Sign-off holds clock pins to 60 ps at TT. The
# DC gates' enable setup is larger, though (about 60 ps at SS for ICGx8DC
# in LVT against 38 for ICGx5), and the enables bind: on run 20's tree
# database with ICGx8DC (L), the worst enable's setup at SS was +0.2 ps,
# with ICGx5 (L) +18.6, ICGx5 (SL) +25.2 and ICGx8DC (SL) +9.5 ps, and the
# registers' worst clock slew at TT 33.3, 47.1, 43.0 and 31.0 ps.
export CTS_DIRECT_MAX_SINKS = 8
export CTS_DIRECT_GATE_CELL = ICGx5_ASAP7_75t_SL
# The direct gates' CLK pins stay on the builder's subtree for them, which
# it balanced for the tree below each gate and which comes about 130 ps
# before the d2 registers once that tree is gone; the branches that lead to
# direct gates only get BUFx12 in series at their head until the gates'
# registers come with the clock's others (flow/snowbell/cts_post.tcl).
# Clock nets whose pins span less than this (um) lose the tree builder's
# non-default rule after the tree (flow/snowbell/cts_post.tcl).
export CLOCK_NDR_MIN_SPAN = 10

# Global routing
# Larger layer adjustments on M2 to M4 than the platform's 0.25, set at
# global routing only (flow/snowbell/grt_layers.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(SNOWBELL_ROOT)/flow/snowbell/grt_layers.tcl
export GRT_LAYERS_TCL = $(SNOWBELL_ROOT)/flow/snowbell/grt_layers.tcl

# Final report
# M8 and M9 get their resistance before the report's drop analysis.
export PRE_FINAL_REPORT_TCL = $(SNOWBELL_ROOT)/flow/snowbell/final_pre.tcl

# Fast-corner ECO
# flow/common/fast_eco.tcl repairs hold and slew at the fast corner on the
# routed database, with the partition's fast view, as at the partition.
export ECO_HOLD_MARGIN = 10
# The same margin for the endpoints that repair_timing leaves, which the
# stage's own hold cells take (flow/common/fast_eco.tcl)
export ECO_LEFT_HOLD_MARGIN = 10
# Slew and capacitance margin (percent) of repair_design in the slow and
# fast stages at global routing. At 10, top run 19 read 72 slew misses at
# SS once routed (up to 395 ps against the 320 ps limit, 23% over), so the
# global-route estimate fell short of the routed slew by more than 10%.
export ECO_SLEW_MARGIN = 25
export ECO_HOLD_CELL = BUFx2_ASAP7_75t_R
# Delay cells for the fast corner's hold repair. Top run 15 took 11,524
# BUFx2 there, mostly on the SRAMs' input pins, which need about 50 ps of
# hold at every corner: 2,086 of them landed in the 57 x 32 um disc of the
# allocator's cells, where detailed routing failed. HB4xp67 gives about
# 2.6 times the delay of BUFx2 at FF for 1.4 times its area. RVT only, so
# the SLVT share does not grow.
export ECO_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# Rounds of repair on global-route parasitics after the first (grt stage)
export ECO_GRT_ROUNDS = 2
# Capture clock pins whose hold the grt stage repairs with a hold
# uncertainty of its own (ps, in place of the clock's 8), for what they lose
# between global and detailed routing. On top run 23 at FF, from the grt
# stage's database to the routed one, the crossbar entry registers of
# source 2 lost 14 to 17 ps (their gated clock came 10 ps later, the data 5
# ps sooner), and an SRAM data pin 15.4 ps (its launch flop and inverter 16
# ps faster); they ended at -5.5 and -11.5 ps.
export ECO_GRT_HOLD_PINS = u_crossbar/g_source*.g_entry*.word*/CLK=28 g_bank*.u_bank/u_*/u_ram/clk=23
# Hold margin of the last round on the routed block, and the buffer that
# splits a net whose loads miss slew there
export ECO_ROUTE_HOLD_MARGIN = 5
export ECO_SPLIT_CELL = BUFx4_ASAP7_75t_R
# Nets on a partition's or SRAM's pins within this reach (um) of a
# violation that the flow's detailed route leaves are routed again with the
# violating net (flow/common/fast_eco.tcl, routed stage)
export ECO_DRC_PIN_REACH = 2
# Passes of the router on a routed patch, after which a patch that is not
# clean is dropped (flow/common/eco_common.tcl)
export ECO_DRT_END_ITER = 12

# Slow-corner ECO on the routed block
# flow/common/slow_eco.tcl repairs setup at SS on the routed block's
# extracted parasitics, before the fast-corner round there. Top run 18's
# fast-corner stage at global routing had put HB4xp67 cells (45 ps at FF,
# 106 ps at SS) in front of register-file flops that missed hold at FF by
# 2 ps, and their setup at SS fell from +93 to -49 ps (placement
# parasitics; runs/snowbell/route-r18.rst). The stage first makes such
# hold cells faster, one of ECO_RELIEF_CELLS at a time, then repairs the
# rest with repair_timing to ECO_SETUP_MARGIN (ps).
export ECO_RELIEF_CELLS = HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R
export ECO_SETUP_MARGIN = 0
# It writes the slow setup slack of every endpoint with less than
# ECO_SETUP_GUARD_RANGE (ps) to spare; the fast-corner round after it
# tightens those endpoints' setup to that slack over ECO_SETUP_GUARD_RATIO,
# the ratio of SS to FF delay of the hold cells (2.1 for BUFx2, 2.4 for
# HB4xp67), so that its hold cells cannot take the setup back
# (flow/common/eco_common.tcl).
export ECO_SETUP_GUARD_RANGE = 300
export ECO_SETUP_GUARD_RATIO = 2.4
# The SDC part that turns the partitions' clock-pin arrivals into the
# virtual d4's latency, read again by the ECO stages after each change of
# parasitics (flow/common/eco_common.tcl, eco_update_arrivals)
export ECO_ARRIVAL_SDC = $(SNOWBELL_ROOT)/sdc/snowbell_ingress_clock.sdc
# The fast-corner stage's own hold cells at pins that repair_timing leaves
# go in only while the pin keeps this much setup (ps) at FF, about the
# delay of ECO_HOLD_CELL there.
export ECO_HOLD_CELL_SETUP = 20

# Threshold-voltage ECO on the routed top (flow/common/vt_eco.tcl): setup
# at SS to VT_ECO_SETUP_MARGIN (ps), then hold at FF to VT_ECO_HOLD_MARGIN
# (ps; what flat timing reads worse than the block alone, as for
# ECO_ROUTE_HOLD_MARGIN), with the SLVT share kept under VT_ECO_SLVT_LIMIT
# percent (the specification's limit is 28%).
export VT_ECO_SETUP_MARGIN = 3
export VT_ECO_HOLD_MARGIN = 5
export VT_ECO_SLVT_LIMIT = 27.5
# The root pad buffers that flow/snowbell/cts_post.tcl put in front of the
# core and d2 roots to bring their mean arrivals together on placement
# parasitics; the setup pass trims them on the routed parasitics first (on
# top run 18's routed block, all nine core pads in SLVT took the core tree
# 32 ps earlier at SS and 8 ps at FF, setup TNS from -463 to -27 ps, hold
# unchanged at both corners).
export VT_ECO_CLOCK_PADS = u_clocks/clock_root_pad_core* u_clocks/u_gate_d2/clock_root_pad_d2*
# A trim whose hold at SS falls at most this much (ps) under the margin is
# tried with a hold repair at SS (slower cells on those paths, setup kept);
# on top run 19 all nine core pads in SLVT took setup TNS from -3,544 to
# -46 ps and worst hold at SS from +8.9 to -8.6 ps.
export VT_ECO_TRIM_HOLD_REPAIR = 15
# The trim keeps worst hold at SS at this margin (ps). Top run 19: the core
# pads half in SLVT took setup TNS from -3,544 to -265 ps and worst hold at
# SS from +8.9 to +2.1 ps (one scan input), all of them in SLVT to -8.6 ps,
# which no slower cell on that path mends.
export VT_ECO_TRIM_HOLD_MARGIN = 1
# Partition clock branches that the setup pass delays by swaps, PIN=PS at
# SS. Top run 24's flat clock report (runs/snowbell/route-r24.rst): the
# earliest core flops were carrier 2's at 525.8 ps and carrier 3's at
# 537.5 ps, against 547.9 and 548.3 ps in carriers 0 and 1, and the top's
# latest register stood at 627.8 ps, so the core skew of 102.1 ps came from
# carrier 2. Its branch (two pad buffers and its tap) and carrier 3's (the
# trunk's last repeater) are exclusive to them; on that block's routed
# parasitics at SS, 20 and 8 ps bring both partitions' earliest flops to
# about 545 ps and the skew to about 83 ps, while the latest partition flop
# stays carrier 1's at 580.2 ps (the specification's insertion limit is
# 595 ps). At FF the same swaps delay them by 6.6 and 3.0 ps, where the
# paths into carriers 2 and 3 had 40 and 36 ps of hold.
export VT_ECO_BRANCH_DELAYS = u_carrier2/clk_core=20 u_carrier3/clk_core=8
# Cells above a register's clock pin that the hold pass may make faster for
# an endpoint that it leaves under VT_ECO_TRIM_HOLD_MARGIN: the leaf buffer,
# a clock gate, the buffer before it.
export VT_ECO_CLOCK_LEVELS = 3
