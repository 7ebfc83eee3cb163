#!/usr/bin/env bash
set -uo pipefail
netlist=$(realpath -m "${NETLIST:-$(dirname "$0")/../build/rtx_base/6_final.v}")
cd "$(dirname "$0")/.."

fault=0
case "${1:-}" in
  "") ;;
  --fault) fault=1 ;;
  *) echo "usage: scripts/check_reset_x.sh [--fault]" >&2; exit 2 ;;
esac

fail() {
  echo "check_reset_x: FAIL, $*"
  exit 1
}

build=$(dirname "$netlist")/check_reset
stdcell=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
fault_output=pkt_valid

# INPUTS
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -s "$netlist" ] || fail "no netlist at $netlist"
models=("$stdcell/sg13g2_udp.v" "$stdcell/sg13g2_stdcell.v"
        "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
        "$sram"/RM_IHPSG13_*P_core_behavioral*.v)
for model in "${models[@]}"; do
  [ -s "$model" ] || fail "no cell model $model"
done
mkdir -p $build

# BROKEN COPY
name=final
if [ $fault -eq 1 ]; then
  name=fault
  python3 tests/reset/break_reset.py "$netlist" $build/broken.v $fault_output || fail "broken copy not made"
  netlist=$build/broken.v
fi

# FLOPS WITH A Q DELAY
# Only sg13g2_sdfrbpq cells get the delayed wrapper, so any other flop or latch type would race.
# The latch of a clock gate closes before its clock rises and needs no delay.
others=$(grep -oE '^ *sg13g2_(s?df|dl[hl])[a-z]*_[0-9]+ ' "$netlist" | sort -u | grep -vE 'sg13g2_sdfrbpq_[12] $')
[ -z "$others" ] || fail "register cells without a wrapper: $(echo $others)"
sed -E 's/^( *)sg13g2_sdfrbpq_([12]) /\1delayed_sdfrbpq_\2 /' "$netlist" > $build/$name.v
flops=$(grep -cE '^ *delayed_sdfrbpq_[12] ' $build/$name.v)
cells=$(grep -oE '\bsg13g2_sdfrbpq_[12]\b' "$netlist" | wc -l)
[ "$flops" -gt 0 ] || fail "no flops in $netlist"
[ "$flops" -eq "$cells" ] || fail "$flops of $cells sg13g2_sdfrbpq cells renamed"
echo "check_reset_x: $netlist, $flops flops"

# BUILD AND RUN
iverilog -g2005 -DFUNCTIONAL -s reset_x_tb -o $build/$name.vvp \
  tests/reset/reset_x_tb.v $build/$name.v "${models[@]}" > $build/$name.build.log 2>&1
status=$?
# Icarus rejects the ifnone edge paths of the kit's flops. Their delays are zero and specify blocks
# are not simulated here, so that message is left out.
grep -v 'sorry: ifnone with an edge-sensitive path is not supported' $build/$name.build.log | head -20
[ $status -eq 0 ] || fail "iverilog exited with $status"

start=$SECONDS
timeout 600 vvp -n $build/$name.vvp > $build/$name.log 2>&1
status=$?
seconds=$((SECONDS - start))
grep -E '^(X on|RESET X|FATAL)' $build/$name.log | head -40

# VERDICT
if [ $fault -eq 0 ]; then
  [ $status -eq 0 ] || fail "vvp exited with $status after $seconds s"
  grep -q '^RESET X PASS' $build/$name.log || fail "no pass line in $build/$name.log"
  echo "check_reset_x: PASS, $seconds s"
else
  [ $status -eq 0 ] && fail "the check passed on the broken copy"
  [ $status -eq 1 ] || fail "vvp exited with $status on the broken copy after $seconds s"
  grep -q "^X on $fault_output:" $build/$name.log || fail "the broken copy failed without X on $fault_output"
  echo "check_reset_x: PASS, the check fails on the broken copy with X on $fault_output, $seconds s"
fi
