FLOW_HOME ?= /opt/orfs/flow
PARTITION_CONFIG = $(CURDIR)/flow/grd_partition/config.mk
PARTITION_WORK ?= build/grd_partition
PARTITION_RTL ?= $(shell python3 -c 'import json; print(*json.load(open("designs/grd_partition.json"))["files"])')
PARTITION_SDC = constraints/grd_partition.func.sdc constraints/grd_partition.shift.sdc
PARTITION_RESULTS = $(PARTITION_WORK)/results/ihp-sg13g2/grd_partition/base
PARTITION_STAMPS = $(PARTITION_WORK)/stamps
SCRIPTS = flow/scripts

ORFS_PARTITION = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(PARTITION_CONFIG) \
                 WORK_HOME=$(abspath $(PARTITION_WORK)) VERILOG_FILES="$(abspath $(PARTITION_RTL))"
STAGE = $(SCRIPTS)/stage.sh
OPENROAD = openroad -no_init -exit -threads 4

.PHONY: partition-synth partition-floorplan partition-place partition-cts partition-route partition-finish \
        partition-eco partition-views-cts partition-views partition-views-eco partition-picture partition-spares-picture partition-check-floorplan partition-check-floorplan-cases \
        partition-check-placed partition-check-placed-cases partition-early

# stages
# A stage reruns when the content of its inputs or of the stage before it changes.
partition-synth:
	$(STAGE) $(PARTITION_STAMPS)/synth $(PARTITION_RESULTS)/1_synth.odb \
	  -- $(PARTITION_RTL) $(PARTITION_SDC) $(PARTITION_CONFIG) \
	  -- $(ORFS_PARTITION) do-yosys-canonicalize do-yosys do-1_synth

partition-floorplan: partition-synth
	$(STAGE) $(PARTITION_STAMPS)/floorplan $(PARTITION_RESULTS)/2_floorplan.odb \
	  -- $(PARTITION_STAMPS)/synth $(PARTITION_CONFIG) $(SCRIPTS)/partition_floorplan.tcl \
	     $(SCRIPTS)/partition_pins.tcl $(SCRIPTS)/partition_pdn.tcl $(SCRIPTS)/scan_replace.tcl \
	     $(SCRIPTS)/make_tracks.tcl $(SCRIPTS)/fastroute.tcl \
	  -- $(ORFS_PARTITION) do-floorplan

partition-place: partition-floorplan
	$(STAGE) $(PARTITION_STAMPS)/place $(PARTITION_RESULTS)/3_place.odb \
	  -- $(PARTITION_STAMPS)/floorplan $(PARTITION_CONFIG) $(SCRIPTS)/scan_stitch.tcl $(SCRIPTS)/place_repair.tcl \
	     $(SCRIPTS)/partition_global_place.tcl $(SCRIPTS)/spare_cells.tcl \
	  -- $(ORFS_PARTITION) do-place

partition-cts: partition-place
	$(STAGE) $(PARTITION_STAMPS)/cts $(PARTITION_RESULTS)/4_cts.odb \
	  -- $(PARTITION_STAMPS)/place $(PARTITION_CONFIG) $(PARTITION_SDC) $(SCRIPTS)/post_cts.tcl \
	  -- $(ORFS_PARTITION) do-cts

partition-route: partition-cts
	$(STAGE) $(PARTITION_STAMPS)/route $(PARTITION_RESULTS)/5_route.odb \
	  -- $(PARTITION_STAMPS)/cts $(PARTITION_CONFIG) $(SCRIPTS)/partition_antenna.tcl $(SCRIPTS)/sram_diodes.tcl \
	  -- $(ORFS_PARTITION) do-route

partition-finish: partition-route
	$(STAGE) $(PARTITION_STAMPS)/finish $(PARTITION_RESULTS)/6_final.odb \
	  -- $(PARTITION_STAMPS)/route $(PARTITION_CONFIG) \
	  -- $(ORFS_PARTITION) do-finish

partition-gds: partition-finish
	$(STAGE) $(PARTITION_STAMPS)/gds $(PARTITION_RESULTS)/6_final.gds \
	  -- $(PARTITION_STAMPS)/finish $(PARTITION_CONFIG) \
	  -- $(ORFS_PARTITION) do-gds

# ECO on the routed partition, in a flow variant of its own: SRAM inputs short of hold or near
# their slew limit get a delay cell or a buffer beside the pin, and only their nets are rerouted.
# Its result is the partition's final layout.
PARTITION_ECO = $(PARTITION_WORK)/results/ihp-sg13g2/grd_partition/eco
ORFS_ECO = $(ORFS_PARTITION) FLOW_VARIANT=eco
partition-eco: partition-gds
	$(STAGE) $(PARTITION_STAMPS)/eco $(PARTITION_ECO)/6_final.odb $(PARTITION_ECO)/6_final.gds \
	  $(PARTITION_ECO)/6_final.spef $(PARTITION_ECO)/6_final.v \
	  -- $(PARTITION_STAMPS)/gds $(PARTITION_CONFIG) $(SCRIPTS)/partition_eco.tcl \
	  -- bash -c 'rm -rf $(PARTITION_ECO) && mkdir -p $(PARTITION_ECO) && \
	     cp $(PARTITION_RESULTS)/6_1_fill.odb $(PARTITION_RESULTS)/6_1_fill.sdc $(PARTITION_RESULTS)/6_final.sdc $(PARTITION_ECO)/ && \
	     $(ORFS_ECO) run RUN_SCRIPT=$(abspath $(SCRIPTS)/partition_eco.tcl) RUN_LOG_NAME_STEM=6_0_eco \
	       ECO_SPEF=$(abspath $(PARTITION_RESULTS)/6_final.spef) ECO_HOLD_MARGIN=0.05 ECO_SLEW_LIMIT=0.54 && \
	     $(ORFS_ECO) do-6_report do-gds'

# timing views and abstract
# One session per corner: with several corners loaded, the fast view takes the slow clock-to-output.
# The views of a routed layout read the sign-off command's extraction of that layout at their own
# corner. The views from the clock tree let the top be placed before the partition is routed.
# The abstract carries its pins' antenna figures from the layout.
PARTITION_VIEWS = $(PARTITION_WORK)/views
VIEW_FILES = $(foreach corner,fast typ slow,grd_partition_$(corner).lib) grd_partition.lef
# transition at the clock pin in ns, early and late: the top's partition clock buffers (sg13g2_buf_8)
# at its clock tree stage, alike at all four partitions
VIEW_CLOCK_SLEW_fast = 0.056 0.063
VIEW_CLOCK_SLEW_typ = 0.079 0.095
VIEW_CLOCK_SLEW_slow = 0.126 0.143
partition_views = $(foreach corner,fast typ slow,$(ORFS_PARTITION) run RUN_SCRIPT=$(abspath $(SCRIPTS)/partition_views.tcl) \
	  RUN_LOG_NAME_STEM=views_$(1)_$(corner) CORNERS=$(corner) TIMING_VIEW=1 VIEW_CLOCK_SLEW="$(VIEW_CLOCK_SLEW_$(corner))" \
	  VIEW_ODB=$(abspath $(2)) VIEW_SDC=$(CURDIR)/constraints/grd_partition.func.sdc \
	  VIEW_DIR=$(abspath $(PARTITION_VIEWS)/$(1)) $(3) &&) \
	openroad -no_init -exit -threads 1 -python $(SCRIPTS)/abstract_antenna.py $(2) $(PARTITION_VIEWS)/$(1)/grd_partition.lef
PARTITION_VIEW_PARASITICS = $(PARTITION_WORK)/views_parasitics
partition_parasitics = $(SIGNOFF) run signoff/grd_partition.toml -D partition_variant=$(1) --only parasitics \
	  --out $(PARTITION_VIEW_PARASITICS)/$(1)

partition-views-cts: partition-cts
	mkdir -p $(PARTITION_VIEWS)/cts
	$(STAGE) $(PARTITION_STAMPS)/views_cts $(addprefix $(PARTITION_VIEWS)/cts/,$(VIEW_FILES)) \
	  -- $(PARTITION_STAMPS)/cts constraints/grd_partition.func.sdc $(SCRIPTS)/partition_views.tcl \
	     $(SCRIPTS)/abstract_antenna.py \
	  -- bash -c '$(call partition_views,cts,$(PARTITION_RESULTS)/4_cts.odb,)'

partition-views: partition-gds
	mkdir -p $(PARTITION_VIEWS)/final
	$(STAGE) $(PARTITION_STAMPS)/views_final $(addprefix $(PARTITION_VIEWS)/final/,$(VIEW_FILES)) \
	  -- $(PARTITION_STAMPS)/finish constraints/grd_partition.func.sdc $(SCRIPTS)/partition_views.tcl \
	     $(SCRIPTS)/abstract_antenna.py signoff/grd_partition.toml \
	  -- bash -c '$(call partition_parasitics,base) && \
	     $(call partition_views,final,$(PARTITION_RESULTS)/6_final.odb,VIEW_SPEF_DIR=$(abspath $(PARTITION_VIEW_PARASITICS))/base/parasitics)'

# The views after the ECO are the partition's hand-off views, and sign-off reads them. The top is
# built on the views before it (final): the ECO moved no figure of the views by more than 3 ps,
# the largest being the partition's clock insertion (record partition-3).
partition-views-eco: partition-eco
	mkdir -p $(PARTITION_VIEWS)/eco
	$(STAGE) $(PARTITION_STAMPS)/views_eco $(addprefix $(PARTITION_VIEWS)/eco/,$(VIEW_FILES) $(HANDOFF_FILES)) \
	  -- $(PARTITION_STAMPS)/eco $(PARTITION_SDC) $(SCRIPTS)/partition_views.tcl $(SCRIPTS)/write_netlist.tcl \
	     $(SCRIPTS)/abstract_antenna.py signoff/grd_partition.toml \
	  -- bash -c '$(call partition_parasitics,eco) && \
	     $(call partition_views,eco,$(PARTITION_ECO)/6_final.odb,VIEW_SPEF_DIR=$(abspath $(PARTITION_VIEW_PARASITICS))/eco/parasitics FLOW_VARIANT=eco) && \
	     NETLIST_ODB=$(PARTITION_ECO)/6_final.odb NETLIST_OUT=$(PARTITION_VIEWS)/eco/grd_partition.v \
	       openroad -no_init -exit -threads 1 $(SCRIPTS)/write_netlist.tcl && \
	     for kind in gds spef; do cp $(PARTITION_ECO)/6_final.$$kind $(PARTITION_VIEWS)/eco/grd_partition.$$kind || exit 1; done && \
	     cp $(PARTITION_SDC) $(PARTITION_VIEWS)/eco/'

HANDOFF_FILES = grd_partition.v grd_partition.gds grd_partition.spef grd_partition.func.sdc grd_partition.shift.sdc

# placed layout picture
partition-picture: partition-place
	$(STAGE) $(PARTITION_STAMPS)/picture $(PARTITION_WORK)/grd_partition_placed.png \
	  -- $(PARTITION_STAMPS)/place $(SCRIPTS)/layout_picture.py \
	  -- $(SCRIPTS)/layout_picture.sh $(PARTITION_RESULTS)/3_place.odb $(PARTITION_WORK)/grd_partition_placed.png

# spare cells marked on the placed layout
partition-spares-picture: partition-place
	$(STAGE) $(PARTITION_STAMPS)/spares_picture $(PARTITION_WORK)/grd_partition_spares.png \
	  -- $(PARTITION_STAMPS)/place $(SCRIPTS)/layout_picture.py $(SCRIPTS)/layout_picture.sh \
	  -- env HIGHLIGHT='^spare_' $(SCRIPTS)/layout_picture.sh $(PARTITION_RESULTS)/3_place.odb \
	     $(PARTITION_WORK)/grd_partition_spares.png

# checks
partition-check-floorplan: partition-place
	CHECK_ODB=$(PARTITION_RESULTS)/3_place.odb CHECK_SETTINGS=$(PARTITION_CONFIG) \
	  $(OPENROAD) $(SCRIPTS)/check_floorplan.tcl

# Each case is a copy of the settings with one planned value broken, and its first line names the
# message that the check must give.
partition-check-floorplan-cases: partition-place
	@for case in tests/cases/grd_partition_wrong_*.mk; do \
	  log=$(PARTITION_WORK)/$$(basename $$case .mk).log; \
	  expected=$$(sed -n 's/^# check_floorplan rejects: //p' $$case); \
	  if CHECK_ODB=$(PARTITION_RESULTS)/3_place.odb CHECK_SETTINGS=$$case $(OPENROAD) $(SCRIPTS)/check_floorplan.tcl >$$log 2>&1; then \
	    echo "FAIL: check_floorplan accepted $$case"; exit 1; \
	  elif [ -z "$$expected" ] || ! grep -qF "FLOORPLAN-CHECK: $$expected" $$log; then \
	    echo "FAIL: check_floorplan rejected $$case without the message '$$expected' (see $$log)"; exit 1; \
	  else \
	    echo "rejected as expected: $$case"; grep "FLOORPLAN-CHECK" $$log; \
	  fi; \
	done

# once for each mode's SDC, with the flow's corners and libraries
partition-check-placed: partition-place
	@for sdc in $(PARTITION_SDC); do \
	  $(ORFS_PARTITION) run RUN_SCRIPT=$(abspath $(SCRIPTS)/check_placed.tcl) \
	    RUN_LOG_NAME_STEM=check_placed_$$(basename $$sdc .sdc) \
	    CHECK_ODB=$(abspath $(PARTITION_RESULTS)/3_place.odb) CHECK_SDC=$(CURDIR)/$$sdc || exit 1; \
	done

# Each case breaks the constraints or the loaded design in one way, and its first line names the
# message that the check must give.
partition-check-placed-cases: partition-place
	@for case in tests/cases/grd_partition_unmatched.sdc tests/cases/grd_partition_unconstrained.sdc \
	             tests/cases/grd_partition_broken_macro.tcl tests/cases/grd_partition_unconnected_supply.tcl \
	             tests/cases/grd_partition_missing_spare.tcl; do \
	  name=$$(basename $$case); name=$${name%.*}; \
	  log=$(PARTITION_WORK)/logs/ihp-sg13g2/grd_partition/base/check_placed_case_$$name.log; \
	  expected=$$(sed -n 's/^# check_placed rejects: //p' $$case); \
	  case $$case in \
	    *.sdc) inputs="CHECK_SDC=$(CURDIR)/$$case";; \
	    *) inputs="CHECK_SDC=$(CURDIR)/constraints/grd_partition.func.sdc CHECK_BREAK=$(CURDIR)/$$case";; \
	  esac; \
	  if $(ORFS_PARTITION) run RUN_SCRIPT=$(abspath $(SCRIPTS)/check_placed.tcl) \
	       RUN_LOG_NAME_STEM=check_placed_case_$$name PROJECT_ROOT=$(CURDIR) \
	       CHECK_ODB=$(abspath $(PARTITION_RESULTS)/3_place.odb) $$inputs >/dev/null 2>&1; then \
	    echo "FAIL: check_placed accepted $$case"; exit 1; \
	  elif [ -z "$$expected" ] || ! grep "PLACED-CHECK" $$log | grep -qF "$$expected"; then \
	    echo "FAIL: check_placed rejected $$case without the message '$$expected' (see $$log)"; exit 1; \
	  else \
	    echo "rejected as expected: $$case"; grep "PLACED-CHECK" $$log | head -3; \
	  fi; \
	done

partition-early: partition-place
	signoff run signoff/grd_partition.toml --early $(PARTITION_RESULTS)/3_place.odb --out $(PARTITION_WORK)/early
