#!/usr/bin/env bash
# ============================================================================
# ci.sh  Checks run on every landing
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
  else
    echo "=== $name FAILED"
    failed=$((failed + 1))
  fi
}

# Top function checks, beside the partition's
signoff run signoff/pfom.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_pfom -j 6 \
  > build/ci/pfom_function.log 2>&1 &
top=$!

# Function checks of the ECO, on the patched copy of the sources
eco_function() {
  make eco-src &&
    signoff run signoff/pfom_corr_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_pfom_corr_eco -j 3 &&
    signoff run signoff/pfom_eco.toml --only lock,design,bench,coverage --out build/signoff/ci_pfom_eco -j 3
}
eco_function > build/ci/eco_function.log 2>&1 &
eco=$!

# Partition function checks, flow, plan and early checks
step "pfom_corr function" signoff run signoff/pfom_corr.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_pfom_corr -j 4
step "pfom_corr flow and plan check" make LEVEL=pfom_corr check-plan
step "pfom_corr early" signoff run signoff/pfom_corr.toml --early build/pfom_corr/6_detail_place.odb --out build/signoff/ci_pfom_corr_early -j 4
step "pfom synthesis" make LEVEL=pfom synth
step "pfom early" signoff run signoff/pfom.toml --early build/pfom/1_synth.v --out build/signoff/ci_pfom_early -j 4
fourstate() {
  tb/fourstate.sh +test=flat > build/ci/fourstate.log 2>&1
  local code=$?
  grep "^FOURSTATE" build/ci/fourstate.log
  return $code
}
step "four-state simulation" fourstate

# Background results
background() {
  local name=$1 job=$2 log=$3
  step "$name" wait "$job"
  grep -E "^(PASS|FAIL|OPEN|SIGNOFF|changed)" "$log"
}
background "pfom function" "$top" build/ci/pfom_function.log
background "ECO function" "$eco" build/ci/eco_function.log
step "template writes cut by a reset" make tmem-reset

echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
