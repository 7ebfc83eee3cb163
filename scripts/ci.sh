#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure, and ends with a count of passed and failed steps.
set -uo pipefail

config=signoff/rtx_base.toml
threads=${THREADS:-8}
checks=${CI_CHECKS:-lock,design,bench,mutants,coverage}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass, $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL, $((SECONDS - start)) s"
  fi
}

# The verdict of a partial run is SIGNOFF PARTIAL with exit 0 when every check that ran passed or is
# listed as pending, and SIGNOFF FAIL or ERROR otherwise.
signoff_step() {
  local log=$1
  shift
  signoff "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)' "$log"
}

mkdir -p build/ci
step "signoff $checks" signoff_step build/ci/signoff.log run $config --only "$checks" -j "$threads" --out build/signoff/ci
step "flow to global placement" make -f flow/flow.mk ci-place
step "signoff early" signoff_step build/ci/early.log run $config --early build/rtx_base/4_1_global_place.odb -j "$threads" --out build/signoff/early
step "placement" make -f flow/flow.mk place
step "floorplan and scan targets" make -f flow/flow.mk check-floorplan
step "floorplan check fails on bad inputs" make -f flow/flow.mk check-floorplan-fault
step "placed netlist: scan flush and reset X" make checks CHECK_STAGE=4_place
step "placed netlist: both checks fail on broken copies" make checks-faults CHECK_STAGE=4_place

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
