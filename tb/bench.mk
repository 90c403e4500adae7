# expected results and a local run of the top-level testbench

BENCH_DIR := $(BUILD)/bench
BENCH_RUNS := workload stop_restart reset_rst_n reset_sample reset_pixel reset_partition collision \
              backpressure pairing registers test_mode

# models of the two kit cells used in the RTL; the sign-off tool brings its own
BENCH_CELLS ?= tb/stubs/lint_cells.sv

.PHONY: cases bench-local

cases:
	python3 model/grd_model.py
	python3 model/make_cases.py

$(BENCH_DIR)/obj/Vgrd_top_tb: $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(BENCH_CELLS)
	@mkdir -p $(BENCH_DIR)/obj
	verilator --binary --timing -j 4 -Wno-fatal --output-groups 4 --output-split-cfuncs 1000 \
	  --top-module grd_top_tb -Mdir $(BENCH_DIR)/obj $(BENCH_CELLS) rtl/*.sv tb/*.sv

bench-local: $(BENCH_DIR)/obj/Vgrd_top_tb
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/Vgrd_top_tb +test=$$run +period_ns=10 > $(BENCH_DIR)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$run.log | tail -1); \
	  printf '%-16s %6.2f s  %s\n' $$run $$(echo "$$end - $$start" | bc) "$$result"; \
	  grep -q '^BENCH PASS' $(BENCH_DIR)/$$run.log || status=1; \
	done; \
	exit $$status
