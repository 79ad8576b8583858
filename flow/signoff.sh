#!/usr/bin/env bash
# ============================================================================
# signoff.sh  Both levels to GDS, sign-off and own checks
# ============================================================================
# The partition is built first. The top and the ECO on the partition then
# build side by side (8 threads each), and the sign-off runs of the frozen
# levels, those of the ECO levels and the own checks follow in three lanes.
# The levels' make calls never run at the same time within one level's
# build folder: the top's make reads the partition's stamps, the ECO's make
# only its own, and the third lane holds every make call after the builds.
set -uo pipefail

cd "$(dirname "$0")/.."
steps=build/signoff/steps
rm -rf "$steps"
mkdir -p "$steps"
results=$steps/results
: > "$results"

# One step: its output goes to its own log, its verdict to the results
step() {
  local name=$1
  shift
  local log=$steps/$(echo "$name" | tr ' /' '__').log
  local start=$SECONDS
  echo "=== $name (log $log)"
  if "$@" > "$log" 2>&1; then
    echo "pass $name" >> "$results"
    echo "=== $name passed, $((SECONDS - start)) s"
  else
    echo "fail $name" >> "$results"
    echo "=== $name FAILED, $((SECONDS - start)) s; last lines of $log:"
    tail -5 "$log"
  fi
}

# The sign-off command on one configuration. A verdict of SIGNOFF OPEN
# exits 0 but is not signed off, so the step passes on SIGNOFF PASS alone.
signoff_pass() {
  local config=$1 out=$2
  signoff run "$config" --out "$out" -j 6 | tee "$out.verdict"
  grep -q '^SIGNOFF PASS ' "$out.verdict"
}

# Layout of the partition
step "pfom_corr GDS and views" make LEVEL=pfom_corr THREADS=8 gds views

# The top and the ECO on the frozen partition, side by side
step "pfom GDS" make LEVEL=pfom THREADS=8 gds &
step "pfom_corr ECO and views" make LEVEL=pfom_corr THREADS=8 eco-route eco-views &
wait

# The top's GDS with the ECO partition, before any other make call
step "pfom ECO GDS" make LEVEL=pfom eco-top

# Lane 1: the sign-off command on the frozen levels, partition first, since
# the top's levels check reads the partition's report
{
  step "pfom_corr sign-off" signoff_pass signoff/pfom_corr.toml build/signoff/pfom_corr
  step "pfom sign-off" signoff_pass signoff/pfom.toml build/signoff/pfom
} &

# Lane 2: the sign-off command on the ECO levels
{
  step "pfom_corr_eco sign-off" signoff_pass signoff/pfom_corr_eco.toml build/signoff/pfom_corr_eco
  step "pfom_eco sign-off" signoff_pass signoff/pfom_eco.toml build/signoff/pfom_eco
} &

# Lane 3: own checks of what the command does not measure
{
  step "pfom_corr plan check" make LEVEL=pfom_corr check-plan
  step "template writes cut by a reset" make tmem-reset
  step "pfom plan check" make LEVEL=pfom check-plan
  step "scan shift" make LEVEL=pfom scan-shift
  step "flat timing" make flat-timing
  step "scan shift after the ECO" make LEVEL=pfom scan-shift-eco
  step "flat timing after the ECO" make flat-timing-eco
} &
wait

passed=$(grep -c '^pass ' "$results")
failed=$(grep -c '^fail ' "$results")
expected=15
echo "signoff: $passed passed, $failed failed"
grep '^fail ' "$results" | sed 's/^fail /failed: /'
if [ $((passed + failed)) -ne $expected ]; then
  echo "signoff: $((passed + failed)) steps reported, $expected expected"
  exit 1
fi
test "$failed" -eq 0
