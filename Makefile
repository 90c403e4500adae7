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

clean:
	rm -rf $(BUILD)/*
