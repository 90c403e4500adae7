#!/bin/bash
# every check of a landing, each counted, then one summary line
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

run() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name (last lines of $out/$name.log)"
    tail -n 25 "$out/$name.log"
  fi
}

# generated cases
run cases python3 model/make_cases.py --check

# the summed IR drop script rejects a case over the limit
run ir_sum_case bash -c '! python3 scripts/ir_sum.py tests/cases/ir_sum_over_limit.json tests/cases/ir_sum_partition.json | tee /dev/stderr | grep -q "IR-SUM PASS" && python3 scripts/ir_sum.py tests/cases/ir_sum_over_limit.json tests/cases/ir_sum_partition.json | grep -q "^VDD .*FAIL"'

# the strict antenna check rejects a generated layout and a truncated report
run antenna_strict_case make antenna-strict-case

# the GDS structure check rejects a cell with a second copy of its shapes
run gds_structures_case make gds-structures-case

# function at both levels
run top_function signoff run signoff/grd_top.toml --only lock,design,bench,coverage,mutants --out "build/signoff/ci_top_function"
run partition_function signoff run signoff/grd_partition.toml --only lock,design,bench,coverage,mutants --out "build/signoff/ci_partition_function"
run mutant_proofs make proofs

# partition through global placement, with its own checks
run partition_place make partition-place
run partition_placed make partition-check-placed
run partition_floorplan make partition-check-floorplan
run partition_floorplan_cases make partition-check-floorplan-cases
run partition_placed_cases make partition-check-placed-cases

# constraints of both levels before routing
run partition_early signoff run signoff/grd_partition.toml --early build/grd_partition/results/ihp-sg13g2/grd_partition/base/3_place.odb --out "build/signoff/ci_partition_early"
run top_place make top-place TOP_VIEWS=cts
run top_early signoff run signoff/grd_top.toml -D partition_views=cts --early build/grd_top_cts/placed.odb --out "build/signoff/ci_top_early"

# scan shift and four-state simulation of the placed netlists
run placed_netlists make placed-netlists
run scan_shift make scan-shift TOP_NETLIST=build/netlists/grd_top.v PARTITION_NETLIST=build/netlists/grd_partition.v
run four_state make four-state TOP_NETLIST=build/netlists/grd_top.v PARTITION_NETLIST=build/netlists/grd_partition.v
run four_state_case bash scripts/four_state.sh --top build/netlists/grd_top.v --partition build/netlists/grd_partition.v \
  --sram tb --out build/four_state_case --edit tests/cases/grd_top_unreset_rresp.sed --expect-unknown axi_rresp

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
