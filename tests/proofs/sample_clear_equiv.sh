#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

usage() {
  echo "usage: $0 --edit SED_SCRIPT [--top-edit SED_SCRIPT] [--test-mode] [--out DIR] [--expect-different]" >&2
  exit 2
}

fail() {
  echo "sample-clear-equiv: $*"
  echo "EQUIV FAIL"
  exit 1
}

edit=""
top_edit=""
test_mode=0
out=build/proofs/sample_clear
expect_different=0

while [ $# -gt 0 ]; do
  case $1 in
    --edit) edit=${2:-}; shift 2 ;;
    --top-edit) top_edit=${2:-}; shift 2 ;;
    --test-mode) test_mode=1; shift ;;
    --out) out=${2:-}; shift 2 ;;
    --expect-different) expect_different=1; shift ;;
    *) usage ;;
  esac
done
[ -n "$edit" ] || usage

# inputs
command -v yosys >/dev/null || fail "yosys not found"
command -v sby >/dev/null || fail "sby not found"
harness=tests/proofs/sample_clear_equiv.sv
for file in rtl/grd_pulse_sync.sv rtl/grd_reset_sync.sv rtl/grd_top.sv "$harness" "$edit" ${top_edit:+"$top_edit"}; do
  [ -s "$file" ] || fail "missing or empty input: $file"
done
rm -rf "$out"
mkdir -p "$out/rtl" || fail "cannot create $out"

# the changed synchronizer under its own module name
sed -f "$edit" rtl/grd_pulse_sync.sv | sed "s/^module grd_pulse_sync\b/module grd_pulse_sync_changed/" > "$out/changed.sv"
if diff -q <(sed "s/^module grd_pulse_sync_changed\b/module grd_pulse_sync/" "$out/changed.sv") rtl/grd_pulse_sync.sv >/dev/null; then
  fail "$edit changes nothing in rtl/grd_pulse_sync.sv"
fi
diff rtl/grd_pulse_sync.sv "$out/changed.sv" > "$out/edit.diff"

# the top, changed only for a case that the structure step must reject
cp rtl/*.sv "$out/rtl/"
if [ -n "$top_edit" ]; then
  sed -f "$top_edit" rtl/grd_top.sv > "$out/rtl/grd_top.sv"
  if cmp -s rtl/grd_top.sv "$out/rtl/grd_top.sv"; then
    fail "$top_edit changes nothing in rtl/grd_top.sv"
  fi
fi

# Structure of the top: every cell that sample_clear feeds through logic is a register reset low
# by deflect_rst_n or sample_rst_n, and no output port is in its logic cone.
cat > "$out/structure.ys" <<YOSYS
read_verilog -sv -lib tb/RM_IHPSG13_2P_1024x32_c2_bm_bist.sv
read_slang --top grd_top --single-unit --ignore-timing --ignore-assertions $out/rtl/grd_*.sv tb/stubs/lint_cells.sv
proc
flatten
opt_clean
select -set cone w:sample_clear %a %coe*
select -set fed @cone %co1 @cone %d w:* %d
select -set reset w:deflect_rst_n w:sample_rst_n %u %a %co1:+\$aldff[ALOAD] t:\$aldff r:ALOAD_POLARITY=0 %i %i
select -assert-min 40 @fed
select -assert-none @fed @reset %d
select -assert-none @cone o:* %i
YOSYS
yosys -q -l "$out/structure.log" -s "$out/structure.ys" >/dev/null 2>&1
status=$?
structure_ok=0
different=0
if [ $status -eq 0 ] && grep -q "End of script" "$out/structure.log"; then
  structure_ok=1
elif grep -q "ERROR: Assertion failed" "$out/structure.log"; then
  grep "ERROR: Assertion failed" "$out/structure.log"
  echo "sample-clear-equiv: sample_clear reaches logic that deflect_rst_n and sample_rst_n do not reset"
  different=1
else
  tail -n 20 "$out/structure.log"
  fail "yosys stopped with status $status and no verdict on the structure (log $out/structure.log)"
fi

# Both synchronizers from a start of zeros, the changed copy's caught register from any value,
# under every sequence of the clock, rst_n and the soft reset, asynchronous assertion included.
# Functional mode holds scan_mode low, as sign-off's functional comparison does.
if [ $structure_ok -eq 1 ]; then
  define=""
  [ $test_mode -eq 0 ] && define="-D FUNCTIONAL"
  cat > "$out/equiv.sby" <<SBY
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --single-unit $define --top sample_clear_equiv grd_reset_sync.sv grd_pulse_sync.sv changed.sv sample_clear_equiv.sv
prep -top sample_clear_equiv
setundef -zero -init
setattr -unset init w:u_changed.caught

[files]
rtl/grd_reset_sync.sv
rtl/grd_pulse_sync.sv
$out/changed.sv
$harness
SBY
  timeout 600 sby -f "$out/equiv.sby" > "$out/sby.log" 2>&1
  status=$?
  verdict=$(cat "$out/equiv/status" 2>/dev/null | awk '{print $1}')
  case "$verdict" in
    PASS) ;;
    FAIL)
      grep -E "Assert failed" "$out/sby.log" | head -n 4
      echo "sample-clear-equiv: the synchronizers differ while the deflection domain is out of reset"
      different=1 ;;
    *)
      tail -n 20 "$out/sby.log"
      fail "sby stopped with status $status and no verdict (log $out/sby.log)" ;;
  esac
fi

mode="functional mode"
[ $test_mode -eq 1 ] && mode="functional and test mode"
if [ $expect_different -eq 1 ]; then
  if [ $different -eq 1 ]; then
    echo "sample-clear-equiv: $edit${top_edit:+ with $top_edit} rejected in $mode, as expected"
    echo "EQUIV PASS"
    exit 0
  fi
  fail "$edit${top_edit:+ with $top_edit} was expected to be rejected in $mode, but was proved equal"
fi
if [ $different -eq 1 ]; then
  fail "$edit${top_edit:+ with $top_edit} is not proved equal in $mode (logs in $out)"
fi
echo "sample-clear-equiv: grd_top with $edit proved equal at every output in $mode"
echo "EQUIV PASS"
