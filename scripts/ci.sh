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

# BOTH LEVELS
# The final's steps run beside the base's, each with half the threads, and their log is printed after.
final_steps() {
  local threads=$1
  step "rtx_final: signoff $final_checks" signoff_step build/ci/final_signoff.log run signoff/rtx_final.toml --only "$final_checks" -j "$threads" --out build/signoff/ci_final
  step "rtx_final: flow to global placement" make -f flow/flow.mk ci-place LEVEL=rtx_final BUILD_DIR=build/rtx_final
  step "rtx_final: signoff early" signoff_step build/ci/final_early.log run signoff/rtx_final.toml --early build/rtx_final/4_1_global_place.odb -j "$threads" --out build/signoff/early_final
  echo "$passed $failed ${failures[*]}" > build/ci/final_result
}

mkdir -p build/ci
final_checks=${CI_FINAL_CHECKS:-lock,design,bench,mutants}
half=$(( threads > 1 ? threads / 2 : 1 ))
( passed=0; failed=0; failures=(); final_steps "$half" ) > build/ci/final.log 2>&1 &
final_pid=$!

step "signoff $checks" signoff_step build/ci/signoff.log run $config --only "$checks" -j "$half" --out build/signoff/ci
step "flow to global placement" make -f flow/flow.mk ci-place
step "signoff early" signoff_step build/ci/early.log run $config --early build/rtx_base/4_1_global_place.odb -j "$half" --out build/signoff/early
step "placement" make -f flow/flow.mk place
step "floorplan and scan targets" make -f flow/flow.mk check-floorplan
step "floorplan check fails on bad inputs" make -f flow/flow.mk check-floorplan-fault
step "placed netlist: scan flush and reset X" make checks CHECK_STAGE=4_place
step "placed netlist: both checks fail on broken copies" make checks-faults CHECK_STAGE=4_place

wait "$final_pid"
cat build/ci/final.log
if [ -f build/ci/final_result ]; then
  read -r final_passed final_failed final_failures < build/ci/final_result
  passed=$((passed + final_passed))
  failed=$((failed + final_failed))
  if [ "$final_failed" -gt 0 ]; then failures+=("rtx_final: $final_failures"); fi
else
  failed=$((failed + 1))
  failures+=("rtx_final steps left no result")
fi

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
