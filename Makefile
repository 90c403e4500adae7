# Peppermint-GRD build, test and sign-off
#
# build/ holds every result; it may be a link to a cache folder.

SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF ?= signoff
BUILD := build

-include flow/flow.mk
-include flow/top.mk
-include tb/bench.mk
-include flow/scan.mk
-include flow/four_state.mk
-include flow/flat.mk
-include flow/handoff.mk
-include flow/stop_restart.mk
-include flow/antenna.mk
-include flow/views.mk
-include tests/proofs/proofs.mk

.PHONY: ci lint bench mutants early signoff model clean placed-netlists

# checks run on every landing
ci:
	bash scripts/ci_checks.sh

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP -Wno-TIMESCALEMOD --top-module grd_top rtl/*.sv \
	  tb/stubs/lint.vlt tb/RM_IHPSG13_2P_1024x32_c2_bm_bist.sv $(wildcard tb/stubs/*.sv)

bench:
	$(SIGNOFF) run signoff/grd_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	$(SIGNOFF) run signoff/grd_top.toml --only mutants --out $(BUILD)/signoff/mutants

# gate netlists of both placed levels, with their scan chains, for the scan and four-state checks
PLACED_NETLISTS = $(BUILD)/netlists
placed-netlists:
	mkdir -p $(PLACED_NETLISTS)
	NETLIST_ODB=build/grd_partition/results/ihp-sg13g2/grd_partition/base/3_place.odb \
	  NETLIST_OUT=$(PLACED_NETLISTS)/grd_partition.v openroad -no_init -exit flow/scripts/write_netlist.tcl
	NETLIST_ODB=build/grd_top_cts/placed.odb NETLIST_OUT=$(PLACED_NETLISTS)/grd_top.v \
	  openroad -no_init -exit flow/scripts/write_netlist.tcl

# sign-off of both levels from the committed files
# Every level is built to GDS and its hand-off views, the sign-off command runs whole on each, and
# the project's own scripts run on the final layouts and netlists. The top's sign-off run reads the
# partition's report (its LVS, levels and power checks take the partition from there), so it
# follows the partition's run: run beside it in signoff-8, LVS gave ERROR. Beside both run, one
# after another, the scripts that read only the layouts and netlists, and beside those the strict
# antenna deck on one core a level. The IR sum and the hand-off check read both sign-off reports,
# so they run last. Every step runs; the target fails after the summary if any failed.
SIGNOFF_DIR = $(BUILD)/signoff
SIGNOFF_FLAGS ?= --record
FINAL_TOP_NETLIST = $(BUILD)/grd_top/results/ihp-sg13g2/grd_top/eco/6_final.v
FINAL_PARTITION_NETLIST = $(BUILD)/grd_partition/results/ihp-sg13g2/grd_partition/eco/6_final.v
signoff: partition-views-eco top-views
	@mkdir -p $(SIGNOFF_DIR); : >$(SIGNOFF_DIR)/summary.txt; status=0; \
	step() { name=$$1; shift; echo "=== $$name, started $$(date -u +%FT%TZ)"; start=$$(date +%s); \
	  if "$$@" >$(SIGNOFF_DIR)/$$name.log 2>&1; then result=pass; else result=FAIL; status=1; fi; \
	  tail -n 3 $(SIGNOFF_DIR)/$$name.log; \
	  echo "$$result $$name, $$(($$(date +%s) - start)) s" | tee -a $(SIGNOFF_DIR)/summary.txt; }; \
	echo "=== antenna_strict, started $$(date -u +%FT%TZ)"; antenna_start=$$(date +%s); \
	( $(MAKE) -j2 antenna-strict >$(SIGNOFF_DIR)/antenna_strict.log 2>&1; result=$$?; \
	  echo "$$(($$(date +%s) - antenna_start))" >$(SIGNOFF_DIR)/antenna_strict.seconds; exit $$result ) & antenna=$$!; \
	( status=0; \
	  step flat_timing $(MAKE) flat-timing; \
	  step clock_report $(MAKE) clock-report; \
	  step scan_shift $(MAKE) scan-shift TOP_NETLIST=$(FINAL_TOP_NETLIST) PARTITION_NETLIST=$(FINAL_PARTITION_NETLIST) \
	    SCAN_DIR=$(BUILD)/scan_final; \
	  step four_state $(MAKE) four-state TOP_NETLIST=$(FINAL_TOP_NETLIST) PARTITION_NETLIST=$(FINAL_PARTITION_NETLIST) \
	    FOUR_STATE_DIR=$(BUILD)/four_state_final; \
	  step stop_restart $(MAKE) stop-restart-final; \
	  step gds_structures $(MAKE) gds-structures; \
	  exit $$status ) & beside=$$!; \
	step signoff_partition $(SIGNOFF) run signoff/grd_partition.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/grd_partition; \
	step signoff_top $(SIGNOFF) run signoff/grd_top.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/grd_top; \
	wait $$beside || status=1; \
	step ir_sum python3 scripts/ir_sum.py $(SIGNOFF_DIR)/grd_top/report.json $(SIGNOFF_DIR)/grd_partition/report.json; \
	step handoff $(MAKE) handoff; \
	echo "=== antenna_strict"; if wait $$antenna; then result=pass; else result=FAIL; status=1; fi; \
	tail -n 3 $(SIGNOFF_DIR)/antenna_strict.log; \
	echo "$$result antenna_strict, $$(cat $(SIGNOFF_DIR)/antenna_strict.seconds 2>/dev/null || echo unknown) s (beside the steps above)" \
	  | tee -a $(SIGNOFF_DIR)/summary.txt; \
	echo; cat $(SIGNOFF_DIR)/summary.txt; exit $$status

clean:
	rm -rf $(BUILD)/*
