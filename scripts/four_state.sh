#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 --top NETLIST --partition NETLIST [--sram tb|kit] [--out DIR]" >&2
  echo "       [--timeout SECONDS] [--edit SED_SCRIPT --expect-unknown OUTPUT]" >&2
  exit 2
}

fail() {
  echo "four-state: $*"
  echo "FOUR_STATE FAIL"
  exit 1
}

top=""
partition=""
sram=tb
out=build/four_state
limit=1200
edit=""
expect=""

while [ $# -gt 0 ]; do
  case $1 in
    --top) top=${2:-}; shift 2 ;;
    --partition) partition=${2:-}; shift 2 ;;
    --sram) sram=${2:-}; shift 2 ;;
    --out) out=${2:-}; shift 2 ;;
    --timeout) limit=${2:-}; shift 2 ;;
    --edit) edit=${2:-}; shift 2 ;;
    --expect-unknown) expect=${2:-}; shift 2 ;;
    *) usage ;;
  esac
done
[ -n "$top" ] && [ -n "$partition" ] || usage
[ -z "$edit" ] && [ -n "$expect" ] && usage
[ -n "$edit" ] && [ -z "$expect" ] && usage

# inputs
command -v iverilog >/dev/null && command -v vvp >/dev/null ||
  fail "iverilog not found (apt-get install iverilog)"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
case $sram in
  tb) sram_files=(tb/RM_IHPSG13_2P_1024x32_c2_bm_bist.sv) ;;
  kit) sram_files=("$sram_kit/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
                   "$sram_kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v") ;;
  *) usage ;;
esac
for file in "$top" "$partition" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
            "${sram_files[@]}" tb/four_state_tb.v $edit; do
  [ -s "$file" ] || fail "missing or empty input: $file"
done
grep -q '^module grd_top\b' "$top" || fail "$top has no module grd_top"
grep -q '^module grd_partition\b' "$partition" || fail "$partition has no module grd_partition"
for index in 0 1 2 3; do
  grep -q "^ *grd_partition u_partition$index " "$top" ||
    fail "$top does not instantiate u_partition$index"
done

mkdir -p "$out" || fail "cannot create $out"
rm -f "$out"/four_state.vvp "$out"/compile.log "$out"/run.log "$out"/grd_top_edited.v \
      "$out"/sg13g2_stdcell_derived.v

# derived cell models
# Every flop and latch of the kit drives Q through a zero-delay buffer, so a
# flop behind a deeper clock buffer chain samples data that a shallower one
# has already updated in the same time step. The derived copy gives Q and Q_N
# a delay of GRD_CLOCK_TO_Q ns; the kit file is never changed.
# Icarus 12 leaves the delayed nets of $setuphold and $recrem undriven, and so
# every flop unknown, where Icarus 13 makes them copies of the pins. The copy
# drives each delayed net from its pin and drops it from the timing check, so
# both versions simulate the same circuit.
models=$out/sg13g2_stdcell_derived.v
awk '
  /^[ \t]*wire delayed_/ {
    print
    list = $0
    sub(/^[ \t]*wire /, "", list)
    sub(/;.*/, "", list)
    count = split(list, names, /, */)
    for (item = 1; item <= count; item++) {
      pin = names[item]
      sub(/^delayed_/, "", pin)
      printf "\tassign %s = %s;\n", names[item], pin
    }
    next
  }
  {
    sub(/, *notifier,,,[^)]*\)/, ", notifier)")
    sub(/buf \(Q, int_fwire_IQ\);/, "buf #(`GRD_CLOCK_TO_Q) (Q, int_fwire_IQ);")
    sub(/buf \(Q_N, int_fwire_IQN\);/, "buf #(`GRD_CLOCK_TO_Q) (Q_N, int_fwire_IQN);")
    print
  }
' "$cells/sg13g2_stdcell.v" > "$models" || fail "cannot derive the cell models"
storage=$(grep -cE 'ihp_(dff|latch)[a-z0-9_]* \(int_fwire_IQ,' "$models")
delayed=$(grep -c 'buf #(`GRD_CLOCK_TO_Q) (Q, int_fwire_IQ);' "$models")
[ "$storage" -gt 0 ] && [ "$storage" -eq "$delayed" ] ||
  fail "clock-to-q delay placed on $delayed of $storage flops and latches in the kit models"
grep -q 'assign delayed_' "$models" && ! grep -q 'notifier,,,' "$models" ||
  fail "delayed timing-check nets of the kit models not replaced"

# netlist edit
netlist=$top
if [ -n "$edit" ]; then
  netlist=$out/grd_top_edited.v
  sed -f "$edit" "$top" > "$netlist" || fail "cannot apply $edit"
  cmp -s "$top" "$netlist" && fail "$edit changed nothing in $top"
  echo "edited top netlist with $edit:"
  diff "$top" "$netlist" | sed 's/^/  /'
fi

# compile
defines=(-DGRD_CLOCK_TO_Q=0.1)
[ "$sram" = kit ] && defines+=(-DFUNCTIONAL)
timeout "$limit" iverilog -g2012 -Wall -Wno-timescale "${defines[@]}" -s four_state_tb \
  -o "$out/four_state.vvp" tb/four_state_tb.v "$netlist" "$partition" "${sram_files[@]}" \
  "$cells/sg13g2_udp.v" "$models" > "$out/compile.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "compile timed out after $limit s ($out/compile.log)"

# Icarus declines the kit's edge-sensitive ifnone paths, which only matter
# with -gspecify, and the kit's unused sighold cell has an implicit net; any
# other message fails.
unexpected=$(grep -v -e "^$models:[0-9]*: sorry: ifnone with an edge-sensitive path is not supported.$" \
                     -e "^$models:[0-9]*: warning: implicit definition of wire 'n1'.$" "$out/compile.log")
if [ $status -ne 0 ] || [ -n "$unexpected" ]; then
  echo "$unexpected" | head -40
  fail "compile failed or warned (status $status, $out/compile.log)"
fi
echo "compiled: $netlist, $partition, sram model $sram"

# run
timeout "$limit" vvp -n "$out/four_state.vvp" > "$out/run.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out after $limit s ($out/run.log)"
grep -E '^(reset|checking|ctrl_phase changed|unknown|group|  [a-z_]+:|FOUR_STATE)' "$out/run.log"
[ $status -eq 0 ] || fail "simulation exited with status $status ($out/run.log)"
grep -q '^checking ended' "$out/run.log" || fail "simulation did not finish its checks ($out/run.log)"

# verdict
if [ -n "$expect" ]; then
  grep -q '^FOUR_STATE FAIL' "$out/run.log" && grep -q "^unknown $expect = " "$out/run.log" ||
    fail "the edited netlist did not leave $expect unknown"
  echo "expected failure seen: $expect unknown"
  echo "FOUR_STATE EXPECTED FAIL SEEN"
  exit 0
fi
grep -q '^FOUR_STATE PASS$' "$out/run.log" && ! grep -q '^FOUR_STATE FAIL' "$out/run.log" || exit 1
