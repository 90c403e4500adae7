# shift through every scan chain of the gate netlists at 25 MHz
TOP_NETLIST ?= $(BUILD)/grd_top/results/ihp-sg13g2/grd_top/eco/6_final.v
PARTITION_NETLIST ?= $(BUILD)/grd_partition/results/ihp-sg13g2/grd_partition/eco/6_final.v
SCAN_LEVEL ?= top
SCAN_DIR ?= $(BUILD)/scan

.PHONY: scan-shift

scan-shift:
	python3 scripts/scan_shift.py --level $(SCAN_LEVEL) $(if $(filter top,$(SCAN_LEVEL)),--top $(TOP_NETLIST)) \
	  --partition $(PARTITION_NETLIST) --out $(SCAN_DIR)/$(SCAN_LEVEL)
