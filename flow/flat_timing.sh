#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh  Flat timing runs, one corner a session
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(func slow func fast shift slow shift fast)
fi
if [ $((${#runs[@]} % 2)) -ne 0 ]; then
  echo "give modes and corners in pairs, such as: func slow shift fast"
  exit 1
fi

# Development: a placed top without parasitics, written out from its database
output=build/flat
if [ -n "${FLAT_TOP_ODB:-}" ]; then
  output=build/flat/development
  mkdir -p $output
  echo "read_db $FLAT_TOP_ODB
write_verilog $output/pfom.v" > $output/write_netlist.tcl
  if ! openroad -exit -no_splash -threads 4 $output/write_netlist.tcl > $output/write_netlist.log 2>&1 \
      || [ ! -s $output/pfom.v ]; then
    echo "no netlist from $FLAT_TOP_ODB, see $output/write_netlist.log"
    echo "FLAT FAIL"
    exit 1
  fi
  export FLAT_TOP_NETLIST=$output/pfom.v
  export FLAT_DEVELOPMENT=1
fi

failed=0
for ((index = 0; index < ${#runs[@]}; index += 2)); do
  mode=${runs[index]}
  corner=${runs[index + 1]}
  directory=${FLAT_REPORT_ROOT:-$output}/${mode}_$corner
  mkdir -p $directory
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORT_DIR=$directory \
    sta -no_splash -threads 4 -exit flow/flat_timing.tcl > $directory/flat_timing.log 2>&1
  code=$?
  grep -E '^[a-z0-9_]+ +[^ ]+ +[<>]=[^ ]+ +(PASS|FAIL)$|^FLAT ' $directory/flat_timing.log
  if [ $code -ne 0 ] || ! grep -q '^FLAT PASS$' $directory/flat_timing.log; then
    echo "flat timing $mode $corner failed, see $directory/flat_timing.log"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "FLAT FAIL"
  exit 1
fi
echo "FLAT PASS"
