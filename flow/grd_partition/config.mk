export DESIGN_NAME = grd_partition
export DESIGN_NICKNAME = grd_partition
export PLATFORM = ihp-sg13g2

PARTITION_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PARTITION_SCRIPTS = $(PARTITION_ROOT)/flow/scripts
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_1024x32_c2_bm_bist

# synthesis
PARTITION_FILES := $(shell python3 -c 'import json; print(*json.load(open("$(PARTITION_ROOT)/designs/grd_partition.json"))["files"])')
export VERILOG_FILES ?= $(addprefix $(PARTITION_ROOT)/,$(PARTITION_FILES))
export SDC_FILE = $(PARTITION_ROOT)/constraints/grd_partition.func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 10000
export SCAN_ENABLE_FREE = 1

# corners and macro views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds

# floorplan
export DIE_AREA = 0 0 1311 1967
export CORE_AREA = 10.08 11.34 1300.8 1954.26
export MACRO_PLACEMENT_TCL = $(PARTITION_SCRIPTS)/partition_floorplan.tcl
export MACRO_PLACE_HALO = 10 10
export SRAM_ORIENTATIONS = R0 MX R0 MX
export SRAM_HALO = 10
export PLANNED_UTILIZATION = 54
export POST_FLOORPLAN_TCL = $(PARTITION_SCRIPTS)/scan_replace.tcl
export POST_MACRO_PLACE_TCL = $(PARTITION_SCRIPTS)/partition_pins.tcl
export MAKE_TRACKS = $(PARTITION_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL = $(PARTITION_SCRIPTS)/fastroute.tcl
export PDN_TCL = $(PARTITION_SCRIPTS)/partition_pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PARTITION_SCRIPTS)/partition_global_place.tcl
# spare cell groups, one in each cell of a 140 um grid clear of the keep-outs, so that a
# register lies within 99 um of one
export SPARE_PITCH = 140
export SPARE_GROUPS = 56
export POST_DETAIL_PLACE_TCL = $(PARTITION_SCRIPTS)/place_repair.tcl
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.15
# Antenna diodes and extraction add load after repair, and the SRAM pins have
# tight limits (64 fF on A_DOUT, 0.6 ns slew at the inputs).
export CAP_MARGIN = 40
export SLEW_MARGIN = 30

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PARTITION_SCRIPTS)/post_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PARTITION_SCRIPTS)/partition_antenna.tcl
export FLOW_SDC_SOURCE = $(SDC_FILE)

# routing and finish
export OR_SEED = 42
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export NUM_CORES = 4
