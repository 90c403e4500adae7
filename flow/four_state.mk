# no control output unknown after reset, gate netlists in Icarus

FOUR_STATE_DIR ?= $(BUILD)/four_state
FOUR_STATE_SRAM ?= tb

.PHONY: four-state

four-state:
	@test -n "$(TOP_NETLIST)" -a -n "$(PARTITION_NETLIST)" || \
	  { echo "four-state: set TOP_NETLIST and PARTITION_NETLIST"; exit 2; }
	bash scripts/four_state.sh --top $(TOP_NETLIST) --partition $(PARTITION_NETLIST) \
	  --sram $(FOUR_STATE_SRAM) --out $(FOUR_STATE_DIR)
