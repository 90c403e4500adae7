#!/bin/bash
# usage: layout_picture.sh DATABASE PICTURE [LEF...]
# With HIGHLIGHT set to a pattern of instance names, those instances are marked in red.
set -euo pipefail

database=$(realpath "$1")
picture=$(realpath -m "$2")
shift 2
extra_lefs=$(for lef in "$@"; do realpath "$lef"; done | tr '\n' ' ')
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

echo "read_db $database
write_def $work/layout.def
set out [open $work/highlight.txt w]
if {[info exists ::env(HIGHLIGHT)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp -- \$::env(HIGHLIGHT) [\$inst getName]]} {
      set box [\$inst getBBox]
      puts \$out \"[\$box xMin] [\$box yMin] [\$box xMax] [\$box yMax]\"
    }
  }
}
close \$out" >"$work/write_def.tcl"
openroad -no_init -exit "$work/write_def.tcl" >"$work/write_def.log"

QT_QPA_PLATFORM=offscreen klayout -zz -r "$(dirname "$0")/layout_picture.py" \
  -rd tech="$platform/sg13g2.lyt" -rd layers="$platform/sg13g2.lyp" \
  -rd lefs="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $sram $extra_lefs" \
  -rd def_file="$work/layout.def" -rd highlight="$work/highlight.txt" -rd out="$picture"
echo "wrote $picture"
