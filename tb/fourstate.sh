#!/usr/bin/env bash
# ============================================================================
# fourstate.sh  Icarus four-state run of the top level
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/.."
work="build/fourstate"
mkdir -p "$work"

# Kit models
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/pfom.json"))["files"]))')

iverilog -g2012 -DFUNCTIONAL -gno-specify -o "$work/pfom_fourstate" -s pfom_fourstate_tb \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  $rtl tb/pfom_fourstate_tb.sv

vvp -n "$work/pfom_fourstate" "$@" | tee "$work/fourstate.log"

# Pass line, and no failed assertion
grep -q "^FOURSTATE PASS" "$work/fourstate.log"
! grep -q "^ERROR:" "$work/fourstate.log"
