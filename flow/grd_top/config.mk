export DESIGN_NAME = grd_top
export DESIGN_NICKNAME = grd_top
export PLATFORM = ihp-sg13g2

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_SCRIPTS = $(TOP_ROOT)/flow/scripts
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_1024x32_c2_bm_bist

# the partition's views from its own flow, one Liberty per corner
PARTITION_ABSTRACT ?= $(TOP_ROOT)/build/grd_partition/views/final
PARTITION_GDS ?= $(TOP_ROOT)/build/grd_partition/results/ihp-sg13g2/grd_partition/base/6_final.gds

# synthesis
# The partition is a macro here, so its own module stays out of the sources and its Liberty view
# stands in for it. Read by slang, its RTL would come in as a black box with the generate index as
# a parameter, which the Liberty cell does not have.
export VERILOG_FILES ?= $(filter-out %/grd_partition.sv,$(sort $(wildcard $(TOP_ROOT)/rtl/*.sv)))
export SDC_FILE = $(TOP_ROOT)/constraints/grd_top.func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = grd_partition
export SYNTH_HIER_SEPARATOR = /
# ABC's area script maps for delay here, and gave faster logic than its default script
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 10000
export REMOVE_ABC_BUFFERS = 1
export SCAN_ENABLE_FREE = 1

# corners and macro views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib \
                        $(PARTITION_ABSTRACT)/grd_partition_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib \
                        $(PARTITION_ABSTRACT)/grd_partition_fast.lib
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib \
                         $(PARTITION_ABSTRACT)/grd_partition_slow.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef \
                         $(PARTITION_ABSTRACT)/grd_partition.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds \
                        $(PARTITION_GDS)

# floorplan
# four partitions of 1,311 um, three channels of 30 um and a 25 um ring margin; height is half the width
export DIE_AREA = 0 0 5384 2692
export CORE_AREA = 24.96 26.46 5359.68 2664.9
export POST_FLOORPLAN_TCL = $(TOP_SCRIPTS)/top_scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/top_floorplan.tcl
export POST_MACRO_PLACE_TCL = $(TOP_SCRIPTS)/top_pin_cells.tcl
export MACRO_PLACE_HALO = 10 10
export PDN_TCL = $(TOP_SCRIPTS)/top_pdn.tcl
export MAKE_TRACKS = $(TOP_SCRIPTS)/top_make_tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_SCRIPTS)/top_scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/spare_cells.tcl
# spare cell groups, one in each cell of a 140 um grid clear of the keep-outs, so that a
# register lies within 99 um of one
export SPARE_PITCH = 140
export SPARE_GROUPS = 130
export PRE_IO_PLACEMENT_TCL = $(TOP_SCRIPTS)/top_pins.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_SCRIPTS)/top_place_repair.tcl
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.1

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
# The partitions' clock gates are the macro tree's sinks, and the tree builder padded them with
# 35 delay buffers to match the register tree, not knowing the partition's own insertion behind
# the gate. That put the partitions' flops about 1 ns after the top's and broke hold at every
# partition input. Without the padding, the gate's early tap and the partition's insertion add up
# to about the top's register latency.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
                  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
                  -no_insertion_delay
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_SCRIPTS)/top_pre_cts.tcl
export POST_CTS_TCL = $(TOP_SCRIPTS)/top_post_cts.tcl
export FLOW_SDC_SOURCE = $(SDC_FILE)
export CAP_MARGIN = 40
export SLEW_MARGIN = 30

# routing and finish
export FASTROUTE_TCL = $(TOP_SCRIPTS)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/top_antenna.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# run
export OR_SEED = 7
export NUM_CORES = 4
