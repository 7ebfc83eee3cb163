#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

fault=0
reference=""
for argument in "$@"; do
  case "$argument" in
    --fault) fault=1 ;;
    -*) echo "usage: scripts/check_base_equivalence.sh REFERENCE [--fault]" >&2; exit 2 ;;
    *) reference=$argument ;;
  esac
done
[ -n "$reference" ] || { echo "usage: scripts/check_base_equivalence.sh REFERENCE [--fault]" >&2; exit 2; }

fail() {
  echo "check_base_equivalence: FAIL, $*"
  exit 1
}

build=build/check_base_equivalence
stdcell_lib=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# INPUTS
command -v yosys > /dev/null || fail "yosys not found"
command -v patch > /dev/null || fail "patch not found"
[ -s "$stdcell_lib" ] || fail "no Liberty file $stdcell_lib"
git rev-parse --verify -q "$reference^{commit}" > /dev/null || fail "no commit $reference"
repairs=scripts/base_equivalence_repairs.patch
[ -s $repairs ] || fail "no $repairs"
rm -rf $build
mkdir -p $build/reference $build/current
git archive "$reference" rtl design.json | tar -x -C $build/reference || fail "no sources at $reference"
cp -r rtl design.json $build/current/

# REPAIRS SINCE FREEZE
# The reference takes the RTL repairs made after it, which both levels carry. Fuzz is off so that
# a hunk lands only on the text it was written against.
patch -p1 -f -N -s --fuzz=0 --no-backup-if-mismatch -d $build/reference -i "$PWD/$repairs" > $build/patch.log 2>&1 ||
  fail "$repairs does not apply to $reference, see $build/patch.log"

# BROKEN COPY
# The base's global write response takes the strobe error alone.
if [ $fault -eq 1 ]; then
  sed -i 's/    assign write_error = global_write_error;/    assign write_error = strobe_error;/' $build/current/rtl/rtx_csr.sv
  cmp -s rtl/rtx_csr.sv $build/current/rtl/rtx_csr.sv && fail "broken copy not made"
fi

# ELABORATION
# Both trees are read as the base's design file lists them, with no define. Macro and clock-gate
# cells are cut out: their outputs become shared inputs and the nets into them compared outputs.
read_base() {
  local tree=$1
  local files
  files=$(python3 -c "import json, sys; print(' '.join('$tree/' + name for name in json.load(open('$tree/design.json'))['files']))")
  cat <<EOF
read_liberty -lib $stdcell_lib
read_liberty -lib $sram_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_slang --top rtx_sender $files
prep -flatten -top rtx_sender
memory_map
opt -fast
async2sync
select -set outputs t:sg13g2_slgcp_1 t:RM_IHPSG13_* %co w:* %i
select -set inputs t:sg13g2_slgcp_1 t:RM_IHPSG13_* %ci w:* %i
expose -cut @outputs
expose @inputs
delete t:sg13g2_slgcp_1 t:RM_IHPSG13_*
opt_clean
rename rtx_sender $2
design -stash $2
EOF
}

# EQUIVALENCE
{
  read_base $build/reference gold
  read_base $build/current gate
  cat <<EOF
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 1
equiv_induct -seq 1
tee -o $build/status.txt equiv_status
EOF
} > $build/equivalence.ys
start=$SECONDS
yosys -m slang -q -l $build/yosys.log $build/equivalence.ys > /dev/null 2>&1 || fail "yosys stopped, see $build/yosys.log"
seconds=$((SECONDS - start))
grep -q "Equivalence successfully proven" $build/status.txt
proven=$?

# VERDICT
if [ $fault -eq 0 ]; then
  [ $proven -eq 0 ] || fail "rtx_base differs from $reference with its repairs: $(grep -m3 'Unproven' $build/status.txt)"
  echo "check_base_equivalence: PASS, rtx_base is equivalent to $reference with its repairs, $(grep -o -m1 '[0-9]* are proven' $build/status.txt) and none unproven, $seconds s"
else
  [ $proven -eq 0 ] && fail "the check passed on the broken copy"
  grep -q 'Unproven.*u_csr.response_error' $build/status.txt || fail "the broken copy failed elsewhere than u_csr.response_error"
  echo "check_base_equivalence: PASS, the check fails on the broken copy at u_csr.response_error, $seconds s"
fi
