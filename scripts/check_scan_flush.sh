#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "scan flush: FAIL, $*"
  exit 1
}

fault=""
case "${1:-}" in
  "") ;;
  --fault) fault=${2:-tie} ;;
  *) echo "usage: $0 [--fault [tie|skip]]" >&2; exit 2 ;;
esac
case "$fault" in
  "" | tie | skip) ;;
  *) echo "unknown fault '$fault', expected tie or skip" >&2; exit 2 ;;
esac

# Each level keeps its own work folder beside its netlist, so two levels can be checked at once.
netlist=${NETLIST:-build/rtx_base/6_final.v}
build=$(dirname "$netlist")/check_scan
mkdir -p "$build" || fail "cannot create $build"
[ -f "$netlist" ] || fail "no netlist at $netlist"

# BROKEN COPY
# Chain 3 is broken halfway along. A tied SCD must fail chain 3 alone. A skipped flop leaves every
# chain shifting cleanly, so only the flop count can catch it.
if [ -n "$fault" ]; then
  broken=$build/broken_$fault.v
  trace=$(python3 tests/scan/break_chain.py --chain 3 --mode "$fault" "$netlist" "$broken") ||
    fail "cannot break chain 3 of $netlist"
  echo "$trace"
  [[ $trace =~ ^chain\ 3:\ ([0-9]+)\ flops ]] || fail "unparsed line from break_chain.py: $trace"
  traced_length=${BASH_REMATCH[1]}
  netlist=$broken
fi

# SCAN FLOPS AND CLOCKS
flops=$(grep -cE '^\s*sg13g2_sdf\w*\s' "$netlist")
[ "$flops" -gt 0 ] || fail "no sg13g2_sdf* cells in $netlist"
read -ra clocks <<< "$(sed -n 's/^set rtx_scan_chain_clocks {\(.*\)}$/\1/p' constraints/rtx_scan_chains.tcl)"
[ "${#clocks[@]}" -eq 8 ] || fail "constraints/rtx_scan_chains.tcl does not list 8 chain clocks"

# BUILD
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_*P_core_behavioral*.v
)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "missing cell model $model"
done
command -v verilator > /dev/null || fail "verilator not found"

run=$build/${fault:-final}
rm -rf "$run"
start=$SECONDS
# The evaluation code is compiled at -O1 and the rest at -O0. Verilator's default -Os took four
# times as long to compile the flat netlist.
timeout 1500 verilator --binary --timing --top-module flush_tb -GBOUND="$flops" \
  -Wno-SPECIFYIGN -Wno-PINMISSING -Wno-WIDTHTRUNC -j 2 --build-jobs 2 -Mdir "$run" \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "${models[@]}" "$netlist" tests/scan/flush_tb.sv > "$run.build.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -m 20 '^%' "$run.build.log" || tail -20 "$run.build.log"
  fail "Verilator build exited with $status (124 is a time-out), see $run.build.log"
fi
build_time=$((SECONDS - start))

# RUN
# A fixed seed gives every flop the same random start value on every run.
start=$SECONDS
timeout 600 "$run/Vflush_tb" +verilator+seed+1 +verilator+rand+reset+2 > "$run.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "simulation exited with $status (124 is a time-out), see $run.log"
run_time=$((SECONDS - start))

# RESULTS
declare -A lengths results
finished=0
pattern='^flush: chain ([0-7]) clock ([a-z_]+) length ([0-9]+) errors ([0-9]+) (pass|FAIL)( \((.*)\))?$'
while IFS= read -r line; do
  [[ $line == flush:* ]] || continue
  if [[ $line =~ $pattern ]]; then
    index=${BASH_REMATCH[1]}
    [ -z "${results[$index]:-}" ] || fail "chain $index reported twice"
    lengths[$index]=${BASH_REMATCH[3]}
    results[$index]="${BASH_REMATCH[5]}${BASH_REMATCH[6]}"
    if [ "${BASH_REMATCH[2]}" != "${clocks[$index]}" ]; then
      results[$index]="FAIL (shifted on ${BASH_REMATCH[2]}, constraints give ${clocks[$index]})"
    fi
  elif [ "$line" = "flush: done" ]; then
    finished=1
  else
    fail "unparsed line in $run.log: $line"
  fi
done < "$run.log"
[ $finished -eq 1 ] || fail "no end line in $run.log"

total=0
failed=()
for index in 0 1 2 3 4 5 6 7; do
  result=${results[$index]:-FAIL (no result)}
  length=${lengths[$index]:-0}
  total=$((total + length))
  [[ $result == pass ]] || failed+=("$index")
  printf 'chain %d  %-8s  length %5d  %s\n' "$index" "${clocks[$index]}" "$length" "$result"
done
echo "build $build_time s, run $run_time s"

summary="$total of $flops scan flops on the chains, failed chains: ${failed[*]:-none}"
if [ -z "$fault" ]; then
  if [ ${#failed[@]} -eq 0 ] && [ "$total" -eq "$flops" ]; then
    echo "scan flush: PASS, $summary"
    exit 0
  fi
  fail "$summary"
fi

# FAULT VERDICT
echo "flush of the broken copy: $summary"
if [ "$fault" = tie ]; then
  [ "${failed[*]}" = 3 ] || fail "expected chain 3 alone to fail with its SCD tied off"
  echo "scan flush fault tie: PASS, chain 3 fails as it should"
else
  [ ${#failed[@]} -eq 0 ] || fail "expected every chain to shift with one flop skipped"
  [ "${lengths[3]}" -eq $((traced_length - 1)) ] ||
    fail "chain 3 is ${lengths[3]} long, expected $((traced_length - 1))"
  [ "$total" -eq $((flops - 1)) ] || fail "expected $((flops - 1)) flops on the chains"
  echo "scan flush fault skip: PASS, the flop count catches the flop missing from chain 3"
fi
