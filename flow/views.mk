FLOW_HOME ?= /opt/orfs/flow
VIEW_TIMING_WORK ?= build/view_timing
VIEW_PARTITION_VIEWS ?= build/grd_partition/views/eco
VIEW_TOP_VIEWS ?= build/grd_top/views
VIEW_PARTITION_SIGNOFF ?= build/grd_partition/views_parasitics/eco
VIEW_TOP_SIGNOFF ?= build/grd_top/views_parasitics
VIEW_CORNERS ?= slow typ fast

# arcs compared with flat timing
# A partition pin is timed in the top, once on the partition's view and once flat, and an output
# is also timed from the driver of the partition's clock pin to its first load. A top port is timed
# flat under the conditions of the top's views.
VIEW_PARTITION_ARCS ?= input:u_partition0/acc_addr[0] output:u_partition0/drain_pixel_valid
VIEW_PORT_ARCS ?= input:pix_ready:pixel_clk output:pix_valid:pixel_clk input:sample_valid:sample_clk output:scan_out[0]:core_clk

VIEW_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist
VIEW_LIBERTY_slow = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(VIEW_SRAM_LIB)_slow_1p08V_125C.lib
VIEW_LIBERTY_typ = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                   $(VIEW_SRAM_LIB)_typ_1p20V_25C.lib
VIEW_LIBERTY_fast = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $(VIEW_SRAM_LIB)_fast_1p32V_m55C.lib

# hold arcs of two sets of partition views
VIEW_HOLDS_BEFORE ?= $(VIEW_TIMING_WORK)/views_before
VIEW_HOLDS_AFTER ?= $(VIEW_PARTITION_VIEWS)

.PHONY: view-timing view-timing-case view-holds view-pins view-compare-case abstract-antenna-case

# one session for each corner and role, on the netlists and extraction that sign-off wrote for the
# views; two at a time
view_session = env -u SCAN_ENABLE_FREE -u TIMING_VIEW FLAT_MODE=func FLAT_CORNER=$(1) FLAT_DESIGN=grd_top \
  FLAT_LIBERTY="$(VIEW_LIBERTY_$(1)) $(if $(filter hierarchical,$(2)),$(VIEW_PARTITION_VIEWS)/grd_partition_$(1).lib)" \
  FLAT_NETLISTS="$(VIEW_TOP_SIGNOFF)/layout/final.v $(if $(filter flat,$(2)),$(VIEW_PARTITION_SIGNOFF)/layout/final.v)" \
  FLAT_SPEF=$$(ls $(VIEW_TOP_SIGNOFF)/parasitics/$(1)_*.spef) FLAT_SDC=constraints/grd_top.func.sdc \
  $(if $(filter flat,$(2)),FLAT_BLOCK=grd_partition FLAT_BLOCK_COUNT=4 \
    FLAT_BLOCK_SPEF=$$(ls $(VIEW_PARTITION_SIGNOFF)/parasitics/$(1)_*.spef)) \
  FLAT_OUT=$(VIEW_TIMING_WORK)/$(1)/$(2) VIEW_TIMING_ROLE=$(2) \
  VIEW_TIMING_PARTITION_ARCS="$(foreach arc,$(VIEW_PARTITION_ARCS),{$(subst :, ,$(arc))})" \
  VIEW_TIMING_PORT_ARCS="$(if $(filter flat,$(2)),$(foreach arc,$(VIEW_PORT_ARCS),{$(subst :, ,$(arc))}))" \
  sta -no_init -exit scripts/view_timing.tcl >$(VIEW_TIMING_WORK)/$(1)_$(2).log 2>&1

view_table = python3 scripts/view_compare.py table --sessions $(1) --partition-views $(2) --top-views $(VIEW_TOP_VIEWS) \
  --partition-arcs $(VIEW_PARTITION_ARCS) --port-arcs $(VIEW_PORT_ARCS) --corners $(VIEW_CORNERS)

view-timing:
	@mkdir -p $(VIEW_TIMING_WORK); status=0; \
	for corner in $(VIEW_CORNERS); do mkdir -p $(VIEW_TIMING_WORK)/$$corner; done; \
	$(foreach corner,$(VIEW_CORNERS),\
	  $(call view_session,$(corner),hierarchical) & session=$$!; \
	  $(call view_session,$(corner),flat) || status=1; wait $$session || status=1; \
	  grep -h "TIMING" $(VIEW_TIMING_WORK)/$(corner)_hierarchical.log $(VIEW_TIMING_WORK)/$(corner)_flat.log;) \
	$(call view_table,$(VIEW_TIMING_WORK),$(VIEW_PARTITION_VIEWS)) --out $(VIEW_TIMING_WORK)/table.txt || status=1; \
	exit $$status

# rejected cases
# Each case breaks one input of a finished comparison, and its first line names the message that
# the script must give.
VIEW_CASES = view_compare_hold_arc view_compare_session_line
view-timing-case:
	@status=0; $(foreach case,$(VIEW_CASES),\
	  work=$(VIEW_TIMING_WORK)/case/$(case); rm -rf $$work; mkdir -p $$work/views; \
	  cp -r $(addprefix $(VIEW_TIMING_WORK)/,$(VIEW_CORNERS)) $$work/; \
	  for corner in $(VIEW_CORNERS); do \
	    sed -f tests/cases/$(case).sed $(VIEW_PARTITION_VIEWS)/grd_partition_$$corner.lib >$$work/views/grd_partition_$$corner.lib; \
	    for role in hierarchical flat; do \
	      sed -f tests/cases/$(case).sed $(VIEW_TIMING_WORK)/$$corner/$$role/arcs.txt >$$work/$$corner/$$role/arcs.txt; \
	    done; \
	  done; \
	  expected=$$(sed -n 's/^# view_compare rejects: //p' tests/cases/$(case).sed); \
	  if $(call view_table,$$work,$$work/views) >$$work/compare.log 2>&1; then \
	    echo "FAIL: view_compare accepted tests/cases/$(case).sed"; status=1; \
	  elif [ -z "$$expected" ] || ! grep -qF "VIEW-COMPARE FAIL: " $$work/compare.log || \
	       ! grep "VIEW-COMPARE FAIL: " $$work/compare.log | grep -qF "$$expected"; then \
	    echo "FAIL: view_compare rejected the case without '$$expected' (see $$work/compare.log)"; status=1; \
	  else \
	    echo "rejected as expected: tests/cases/$(case).sed"; grep "VIEW-COMPARE" $$work/compare.log; \
	  fi;) \
	exit $$status

view-holds:
	@mkdir -p $(VIEW_TIMING_WORK)
	python3 scripts/view_compare.py holds --before $(VIEW_HOLDS_BEFORE) --after $(VIEW_HOLDS_AFTER) \
	  --out $(VIEW_TIMING_WORK)/holds.txt

# worst hold at the partitions' pins in a sign-off run of the top
VIEW_PINS_SIGNOFF ?= build/signoff/grd_top
view-pins:
	@mkdir -p $(VIEW_TIMING_WORK)
	python3 scripts/view_compare.py pins --signoff $(VIEW_PINS_SIGNOFF) --out $(VIEW_TIMING_WORK)/pins.txt

# The hold change and the pin holds each refuse one broken input as well: views without a hold arc
# that the earlier views have, and a sign-off table with a row cut short.
view-compare-case:
	@status=0; work=$(VIEW_TIMING_WORK)/case/modes; rm -rf $$work; mkdir -p $$work/views; \
	for corner in $(VIEW_CORNERS); do \
	  sed -f tests/cases/view_compare_hold_arc.sed $(VIEW_PARTITION_VIEWS)/grd_partition_$$corner.lib \
	    >$$work/views/grd_partition_$$corner.lib; \
	  folder=$$(ls -d $(VIEW_PINS_SIGNOFF)/timing/func/$${corner}_*); mkdir -p $$work/signoff/timing/func/$$(basename $$folder); \
	  sed -f tests/cases/view_compare_pin_row.sed $$folder/sta.tsv >$$work/signoff/timing/func/$$(basename $$folder)/sta.tsv; \
	done; \
	for case in "holds --before $(VIEW_PARTITION_VIEWS) --after $$work/views:view_compare_hold_arc" \
	            "pins --signoff $$work/signoff:view_compare_pin_row"; do \
	  expected=$$(sed -n 's/^# view_compare rejects: //p' tests/cases/$${case#*:}.sed); \
	  if python3 scripts/view_compare.py $${case%:*} >$$work/$${case#*:}.log 2>&1; then \
	    echo "FAIL: view_compare $${case%% *} accepted tests/cases/$${case#*:}.sed"; status=1; \
	  elif [ -z "$$expected" ] || ! grep "VIEW-COMPARE FAIL: " $$work/$${case#*:}.log | grep -qF "$$expected"; then \
	    echo "FAIL: view_compare $${case%% *} rejected the case without '$$expected' (see $$work/$${case#*:}.log)"; status=1; \
	  else \
	    echo "rejected as expected: view_compare $${case%% *}, tests/cases/$${case#*:}.sed"; grep "VIEW-COMPARE" $$work/$${case#*:}.log; \
	  fi; \
	done; exit $$status

# an abstract whose antenna figures were taken out, which the check against the layout must refuse
ABSTRACT_ANTENNA_CASE_ODB ?= build/grd_partition/results/ihp-sg13g2/grd_partition/eco/6_final.odb
abstract-antenna-case:
	@mkdir -p $(VIEW_TIMING_WORK)/case
	@expected=$$(sed -n 's/^# abstract_antenna rejects: //p' tests/cases/abstract_antenna_stripped.sed); \
	sed -f tests/cases/abstract_antenna_stripped.sed $(VIEW_PARTITION_VIEWS)/grd_partition.lef \
	  >$(VIEW_TIMING_WORK)/case/grd_partition.lef; \
	if openroad -no_init -exit -threads 1 -python flow/scripts/abstract_antenna.py --check $(ABSTRACT_ANTENNA_CASE_ODB) \
	     $(VIEW_TIMING_WORK)/case/grd_partition.lef >$(VIEW_TIMING_WORK)/case/abstract_antenna.log 2>&1; then \
	  echo "FAIL: the abstract check accepted tests/cases/abstract_antenna_stripped.sed"; exit 1; \
	elif [ -z "$$expected" ] || ! grep "ABSTRACT-ANTENNA FAIL" $(VIEW_TIMING_WORK)/case/abstract_antenna.log | grep -qF "$$expected"; then \
	  echo "FAIL: the abstract check rejected the case without '$$expected'"; exit 1; \
	else \
	  echo "rejected as expected: tests/cases/abstract_antenna_stripped.sed"; \
	  grep "ABSTRACT-ANTENNA" $(VIEW_TIMING_WORK)/case/abstract_antenna.log | head -3; \
	fi
