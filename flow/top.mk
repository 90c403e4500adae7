FLOW_HOME ?= /opt/orfs/flow
TOP_CONFIG = $(CURDIR)/flow/grd_top/config.mk
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/grd_top/base
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_RTL = $(filter-out rtl/grd_partition.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC = constraints/grd_top.func.sdc constraints/grd_top.shift.sdc
# the constraints that the flow reads; the shift constraints only enter reports and sign-off
TOP_FLOW_SDC = constraints/grd_top.func.sdc
TOP_SCRIPTS = flow/scripts

# The top is built on the routed partition's views. CI places it on the views from the partition's
# clock tree instead (TOP_VIEWS=cts), in a folder of its own.
TOP_VIEWS ?= final
TOP_WORK ?= build/grd_top$(if $(filter cts,$(TOP_VIEWS)),_cts)
TOP_PARTITION = build/grd_partition/views/$(TOP_VIEWS)
TOP_ABSTRACT = $(TOP_PARTITION)/grd_partition.lef $(TOP_PARTITION)/grd_partition_slow.lib \
               $(TOP_PARTITION)/grd_partition_fast.lib

PARTITION_GDS_FILE = build/grd_partition/results/ihp-sg13g2/grd_partition/eco/6_final.gds
ORFS_TOP = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(abspath $(TOP_WORK)) \
           PARTITION_ABSTRACT=$(abspath $(TOP_PARTITION)) PARTITION_GDS=$(abspath $(PARTITION_GDS_FILE))
TOP_STAGE = $(TOP_SCRIPTS)/stage.sh

.PHONY: gds-structures gds-structures-case top-synth top-floorplan top-place top-place-layout top-picture top-spares-picture top-routed-picture top-cts top-route top-finish top-eco top-gds top-views top-early

# Slack of a stage's database with one corner loaded at a time, in TOP_WORK/reports.
top_corner_reports = for corner in slow fast; do \
	  $(ORFS_TOP) run RUN_SCRIPT=$(abspath $(TOP_SCRIPTS)/top_corner_report.tcl) RUN_LOG_NAME_STEM=$(1)_report_$$corner \
	    CORNERS=$$corner REPORT_ODB=$(abspath $(2)) REPORT_SDC=$(CURDIR)/constraints/grd_top.func.sdc \
	    REPORT_OUT=$(abspath $(TOP_WORK))/$(1)_$$corner.txt $(3) || exit 1; \
	done

# stages
# A stage reruns when the content of its inputs or of the stage before it changes.
top-synth: partition-views$(if $(filter cts,$(TOP_VIEWS)),-cts)
	$(TOP_STAGE) $(TOP_STAMPS)/synth $(TOP_RESULTS)/1_synth.odb $(TOP_WORK)/synth.v \
	  -- $(TOP_RTL) $(TOP_FLOW_SDC) $(TOP_CONFIG) $(TOP_ABSTRACT) $(TOP_SCRIPTS)/top_netlist.tcl \
	  -- bash -c '$(ORFS_TOP) do-yosys-canonicalize do-yosys do-1_synth && \
	     $(ORFS_TOP) run RUN_SCRIPT=$(abspath $(TOP_SCRIPTS)/top_netlist.tcl) RUN_LOG_NAME_STEM=top_netlist \
	       NETLIST_OUT=$(abspath $(TOP_WORK)/synth.v)'

top-floorplan: top-synth
	$(TOP_STAGE) $(TOP_STAMPS)/floorplan $(TOP_RESULTS)/2_floorplan.odb \
	  -- $(TOP_STAMPS)/synth $(TOP_CONFIG) $(TOP_SCRIPTS)/top_scan_replace.tcl \
	     $(TOP_SCRIPTS)/top_floorplan.tcl $(TOP_SCRIPTS)/top_pin_cells.tcl $(TOP_SCRIPTS)/top_pdn.tcl \
	     $(TOP_SCRIPTS)/top_make_tracks.tcl $(TOP_SCRIPTS)/fastroute.tcl \
	  -- $(ORFS_TOP) do-floorplan

# placement, and its reports in both modes
top-place: top-place-layout
	$(TOP_STAGE) $(TOP_STAMPS)/place_reports $(TOP_WORK)/placed_func.txt $(TOP_WORK)/placed_shift.txt \
	  -- $(TOP_STAMPS)/place $(TOP_SDC) $(TOP_SCRIPTS)/top_report.tcl $(TOP_SCRIPTS)/check_spares.tcl \
	  -- bash -c 'for sdc in $(TOP_SDC); do \
	       $(ORFS_TOP) run RUN_SCRIPT=$(abspath $(TOP_SCRIPTS)/top_report.tcl) \
	         RUN_LOG_NAME_STEM=top_report_$$(basename $$sdc .sdc) REPORT_ODB=$(abspath $(TOP_WORK)/placed.odb) \
	         REPORT_SDC=$(CURDIR)/$$sdc REPORT_DIR=$(abspath $(TOP_WORK)) || exit 1; \
	     done'

top-place-layout: top-floorplan
	$(TOP_STAGE) $(TOP_STAMPS)/place $(TOP_WORK)/placed.odb \
	  -- $(TOP_STAMPS)/floorplan $(TOP_CONFIG) $(TOP_FLOW_SDC) $(TOP_SCRIPTS)/top_scan_stitch.tcl \
	     $(TOP_SCRIPTS)/top_pins.tcl $(TOP_SCRIPTS)/top_place_repair.tcl $(TOP_SCRIPTS)/top_legal.tcl \
	     $(TOP_SCRIPTS)/spare_cells.tcl \
	  -- bash -c '$(ORFS_TOP) do-place && cp $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/placed.odb'

top-cts: top-place-layout
	$(TOP_STAGE) $(TOP_STAMPS)/cts $(TOP_RESULTS)/4_cts.odb \
	  -- $(TOP_STAMPS)/place $(TOP_CONFIG) $(TOP_FLOW_SDC) $(TOP_SCRIPTS)/post_cts.tcl \
	     $(TOP_SCRIPTS)/top_pre_cts.tcl $(TOP_SCRIPTS)/top_sample_trunk.tcl $(TOP_SCRIPTS)/top_ctrl_trunk.tcl \
	     $(TOP_SCRIPTS)/top_post_cts.tcl \
	     $(TOP_SCRIPTS)/top_hold.tcl \
	     $(TOP_SCRIPTS)/top_corner_report.tcl \
	  -- bash -c '$(ORFS_TOP) do-cts && \
	     $(ORFS_TOP) run RUN_SCRIPT=$(abspath $(TOP_SCRIPTS)/top_hold.tcl) RUN_LOG_NAME_STEM=4_2_hold CORNERS=fast && \
	     $(call top_corner_reports,4_cts,$(TOP_RESULTS)/4_cts.odb)'

# Repair at global routing is left out: its repeaters on the long scan control nets along the
# south edge fell over the partitions, where no row lies within the legalizer's reach, and the
# stage stopped (DPL-0036, record top-4). What is left is mended on the routed layout.
top-route: top-cts
	$(TOP_STAGE) $(TOP_STAMPS)/route $(TOP_RESULTS)/5_route.odb \
	  -- $(TOP_STAMPS)/cts $(TOP_CONFIG) $(TOP_SCRIPTS)/top_antenna.tcl $(TOP_SCRIPTS)/sram_diodes.tcl \
	     $(TOP_SCRIPTS)/top_channels.tcl \
	     $(TOP_SCRIPTS)/top_route_layers.tcl $(TOP_SCRIPTS)/top_legal.tcl \
	  -- $(ORFS_TOP) do-route NUM_CORES=8 SKIP_INCREMENTAL_REPAIR=1


top-finish: top-route
	$(TOP_STAGE) $(TOP_STAMPS)/finish $(TOP_RESULTS)/6_final.odb \
	  -- $(TOP_STAMPS)/route $(TOP_CONFIG) $(TOP_SCRIPTS)/top_corner_report.tcl \
	  -- bash -c '$(ORFS_TOP) do-finish NUM_CORES=8 && \
	     $(call top_corner_reports,6_final,$(TOP_RESULTS)/6_final.odb,REPORT_SPEF=$(abspath $(TOP_RESULTS)/6_final.spef))'

# ECO on the routed top, in a flow variant of its own, on the sign-off command's extraction of the
# routed layout: setup is sized in place, overloaded drivers are swapped for larger ones, hold
# endpoints short of the margin get a delay cell, SRAM pins and partition outputs over their slew
# or load limits a buffer, the divider's clock pin buffers of its own (ECO_DIVIDER_BUFFER, for its
# port skew in shift mode), the named partitions' clock feeds more stages (ECO_PARTITION_CLOCK_DELAY,
# for the core clock's skew), and only the nets of touched cells are rerouted. Its result is the top's final layout.
# The setup margin is 0.3 ns: top-10's ECO reached +0.100 ns in its own read, with sizing alone,
# and sign-off then found -0.055 ns on the rerouted nets (record top-10).
TOP_ECO = $(TOP_WORK)/results/ihp-sg13g2/grd_top/eco
ORFS_TOP_ECO = $(ORFS_TOP) FLOW_VARIANT=eco
top-eco: top-finish
	$(TOP_STAGE) $(TOP_STAMPS)/eco $(TOP_ECO)/6_final.odb $(TOP_ECO)/6_final.spef $(TOP_ECO)/6_final.v \
	  -- $(TOP_STAMPS)/finish $(TOP_CONFIG) $(TOP_SCRIPTS)/top_eco.tcl constraints/grd_top.func.sdc \
	     $(TOP_SCRIPTS)/top_corner_report.tcl $(TOP_SCRIPTS)/top_legal.tcl \
	  -- bash -c 'rm -rf $(TOP_ECO) && mkdir -p $(TOP_ECO) && \
	     cp $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/6_final.sdc $(TOP_ECO)/ && \
	     $(SIGNOFF) run signoff/grd_top.toml -D top_work=$(TOP_WORK) -D top_variant=base --only parasitics \
	       --out $(TOP_WORK)/eco_parasitics && \
	     $(ORFS_TOP_ECO) run RUN_SCRIPT=$(abspath $(TOP_SCRIPTS)/top_eco.tcl) RUN_LOG_NAME_STEM=6_0_eco NUM_CORES=8 \
	       ECO_SPEF_DIR=$(abspath $(TOP_WORK))/eco_parasitics/parasitics ECO_SDC=$(CURDIR)/constraints/grd_top.func.sdc \
	       ECO_HOLD_MARGIN=0.05 ECO_SLEW_LIMIT=0.54 ECO_LOAD_LIMIT=0.058 ECO_SETUP_MARGIN=0.3 ECO_BRANCH_SPAN=500 \
	       ECO_DIVIDER_BUFFER="sg13g2_buf_1 sg13g2_buf_1" ECO_PARTITION_CLOCK_DELAY="u_partition1 u_partition1 u_partition2" && \
	     $(ORFS_TOP_ECO) do-6_report NUM_CORES=8 && \
	     $(call top_corner_reports,6_eco,$(TOP_ECO)/6_final.odb,REPORT_SPEF=$(abspath $(TOP_ECO)/6_final.spef))'

# The partition's GDS enters the merge with its kit cells emptied, so that the top's GDS defines
# every standard cell and SRAM once, from the kit, and the partitions refer to those cells.
KIT_GDS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
          $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_1024x32_c2_bm_bist.gds
TOP_PARTITION_GDS = $(TOP_WORK)/grd_partition_for_top.gds
top-gds: top-eco partition-eco
	$(TOP_STAGE) $(TOP_STAMPS)/gds $(TOP_ECO)/6_final.gds \
	  -- $(TOP_STAMPS)/eco $(TOP_CONFIG) $(PARTITION_GDS_FILE) $(TOP_SCRIPTS)/strip_gds.py \
	  -- bash -c 'QT_QPA_PLATFORM=offscreen klayout -zz -r $(TOP_SCRIPTS)/strip_gds.py -rd source=$(PARTITION_GDS_FILE) \
	       -rd kit="$(KIT_GDS)" -rd out=$(TOP_PARTITION_GDS) && \
	     $(ORFS_TOP_ECO) do-gds PARTITION_GDS=$(abspath $(TOP_PARTITION_GDS))'

# structures of both levels' GDS, with their placements; a kit cell with other shapes than the
# kit's own fails
GDS_STRUCTURES = $(BUILD)/gds_structures
gds-structures: top-gds
	mkdir -p $(GDS_STRUCTURES)
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/gds_structures.py -rd gds=$(PARTITION_GDS_FILE) \
	  -rd kit="$(KIT_GDS)" -rd out=$(GDS_STRUCTURES)/grd_partition.rst
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/gds_structures.py -rd gds=$(TOP_ECO)/6_final.gds \
	  -rd kit="$(KIT_GDS)" -rd blocks=$(PARTITION_GDS_FILE) -rd out=$(GDS_STRUCTURES)/grd_top.rst

# the check must reject a standard cell that holds a second copy of its shapes
gds-structures-case:
	mkdir -p $(GDS_STRUCTURES)
	QT_QPA_PLATFORM=offscreen klayout -zz -r tests/cases/gds_doubled_cell.py -rd kit="$(KIT_GDS)" \
	  -rd out=$(GDS_STRUCTURES)/doubled.gds
	@if QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/gds_structures.py -rd gds=$(GDS_STRUCTURES)/doubled.gds \
	     -rd kit="$(KIT_GDS)" -rd out=$(GDS_STRUCTURES)/doubled.rst >$(GDS_STRUCTURES)/doubled.log 2>&1; then \
	  echo "FAIL: gds_structures accepted a doubled cell"; exit 1; \
	elif ! grep -q "GDS-STRUCTURES FAIL" $(GDS_STRUCTURES)/doubled.log; then \
	  echo "FAIL: gds_structures stopped without its verdict (see $(GDS_STRUCTURES)/doubled.log)"; exit 1; \
	else \
	  echo "rejected as expected:"; grep -m 3 "sg13g2_inv_1\|GDS-STRUCTURES" $(GDS_STRUCTURES)/doubled.log; \
	fi

# hand-off views
# The top's views are written on the partition's hand-off views (after its ECO), one session a
# corner, each with the sign-off command's extraction of the routed layout at that corner; with
# the GDS, the SPEF and the SDC of both modes they make the top's hand-off set. The abstract
# carries its pins' antenna figures from the layout.
TOP_HANDOFF = $(TOP_WORK)/views
TOP_ECO_PARTITION = build/grd_partition/views/eco
TOP_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist
ORFS_TOP_VIEWS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(abspath $(TOP_WORK)) \
           PARTITION_ABSTRACT=$(abspath $(TOP_ECO_PARTITION)) PARTITION_GDS=$(abspath $(PARTITION_GDS_FILE)) \
           TYP_LIB_FILES="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
             $(TOP_SRAM_LIB)_typ_1p20V_25C.lib $(abspath $(TOP_ECO_PARTITION))/grd_partition_typ.lib"
TOP_VIEW_FILES = grd_top_fast.lib grd_top_typ.lib grd_top_slow.lib grd_top.lef grd_top.v grd_top.gds grd_top.spef \
                 grd_top.func.sdc grd_top.shift.sdc

top-views: top-gds partition-views-eco
	mkdir -p $(TOP_HANDOFF)
	$(TOP_STAGE) $(TOP_STAMPS)/views $(addprefix $(TOP_HANDOFF)/,$(TOP_VIEW_FILES)) \
	  -- $(TOP_STAMPS)/gds $(TOP_SDC) $(TOP_SCRIPTS)/top_views.tcl $(addprefix $(TOP_ECO_PARTITION)/,$(VIEW_FILES)) \
	     $(TOP_SCRIPTS)/abstract_antenna.py \
	  -- bash -c '$(SIGNOFF) run signoff/grd_top.toml -D top_work=$(TOP_WORK) --only parasitics \
	       --out $(TOP_WORK)/views_parasitics && \
	     for corner in fast typ slow; do \
	       $(ORFS_TOP_VIEWS) run RUN_SCRIPT=$(abspath $(TOP_SCRIPTS)/top_views.tcl) RUN_LOG_NAME_STEM=views_$$corner \
	         CORNERS=$$corner VIEW_ODB=$(abspath $(TOP_ECO)/6_final.odb) \
	         VIEW_SPEF_DIR=$(abspath $(TOP_WORK))/views_parasitics/parasitics \
	         VIEW_SDC=$(CURDIR)/constraints/grd_top.func.sdc VIEW_DIR=$(abspath $(TOP_HANDOFF)) \
	         $$([ $$corner = slow ] && echo VIEW_LEF=1) || exit 1; \
	     done && \
	     openroad -no_init -exit -threads 1 -python $(TOP_SCRIPTS)/abstract_antenna.py $(TOP_ECO)/6_final.odb \
	       $(TOP_HANDOFF)/grd_top.lef && \
	     cp $(TOP_ECO)/6_final.gds $(TOP_HANDOFF)/grd_top.gds && \
	     cp $(TOP_ECO)/6_final.spef $(TOP_HANDOFF)/grd_top.spef && cp $(TOP_SDC) $(TOP_HANDOFF)/'

# placed layout picture
top-picture: top-place
	$(TOP_STAGE) $(TOP_STAMPS)/picture $(TOP_WORK)/grd_top_placed.png \
	  -- $(TOP_STAMPS)/place $(TOP_SCRIPTS)/layout_picture.py \
	  -- $(TOP_SCRIPTS)/layout_picture.sh $(TOP_WORK)/placed.odb $(TOP_WORK)/grd_top_placed.png $(TOP_PARTITION)/grd_partition.lef

# spare cells marked on the placed layout
top-spares-picture: top-place
	$(TOP_STAGE) $(TOP_STAMPS)/spares_picture $(TOP_WORK)/grd_top_spares.png \
	  -- $(TOP_STAMPS)/place $(TOP_SCRIPTS)/layout_picture.py $(TOP_SCRIPTS)/layout_picture.sh \
	  -- env HIGHLIGHT='^spare_' $(TOP_SCRIPTS)/layout_picture.sh $(TOP_WORK)/placed.odb $(TOP_WORK)/grd_top_spares.png \
	     $(TOP_PARTITION)/grd_partition.lef

# routed layout picture, after the ECO
top-routed-picture: top-eco
	$(TOP_STAGE) $(TOP_STAMPS)/routed_picture $(TOP_WORK)/grd_top_routed.png \
	  -- $(TOP_STAMPS)/eco $(TOP_SCRIPTS)/layout_picture.py \
	  -- $(TOP_SCRIPTS)/layout_picture.sh $(TOP_ECO)/6_final.odb $(TOP_WORK)/grd_top_routed.png \
	     $(TOP_ECO_PARTITION)/grd_partition.lef

# constraints and taps on the placed layout
top-early: top-place
	signoff run signoff/grd_top.toml --early $(TOP_WORK)/placed.odb --out $(TOP_WORK)/early
