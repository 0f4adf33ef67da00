#!/bin/bash
# Four-state reset check of the RTL in Icarus Verilog.
# usage: scripts/check_xprop.sh BUILD_DIR [FAULT_PATCH]
set -u -o pipefail

build=$1
fault=${2:-}

fail() {
  echo "XPROP FAIL $*"
  exit 1
}

# tools and kit models
for tool in iverilog vvp patch python3 timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
kit=${PDK_ROOT:?}/ihp-sg13g2/libs.ref
models=(
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
)
cell_library=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
for model in "${models[@]}" $cell_library; do
  [ -f $model ] || fail "kit model $model not found"
done

# copy of the RTL
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "design.json unreadable"
rm -rf $build
mkdir -p $build
for file in $files; do
  mkdir -p $build/$(dirname $file)
  cp $file $build/$file || fail "$file not found"
done

if [ -n "$fault" ]; then
  patch -d $build -p1 --quiet <$fault || fail "fault $fault does not apply"
fi
patch -d $build -p1 --quiet <tests/xprop/icarus_engine.patch ||
  fail "tests/xprop/icarus_engine.patch no longer applies to rtl/demod_engine.sv"
patch -d $build -p1 --quiet <tests/xprop/icarus_updater.patch ||
  fail "tests/xprop/icarus_updater.patch no longer applies to rtl/demod_updater.sv"
patch -d $build -p1 --quiet <tests/xprop/icarus_carry_save.patch ||
  fail "tests/xprop/icarus_carry_save.patch no longer applies to the carry-save trees"
patch -d $build -p1 --quiet <tests/xprop/icarus_align_read.patch ||
  fail "tests/xprop/icarus_align_read.patch no longer applies to rtl/demod_align_read.sv"

# compile
# The kit's SRAM models need FUNCTIONAL, or their ports pass through timing-check nets that Icarus leaves
# undriven. The cell library is read as a library, so only sg13g2_slgcp_1 is taken from it.
iverilog -g2012 -DFUNCTIONAL -s demod_xprop_tb -o $build/xprop.vvp \
  tests/xprop/demod_xprop_tb.sv $(printf "$build/%s " $files) "${models[@]}" -l $cell_library \
  >$build/compile.log 2>&1 || fail "Icarus cannot compile the RTL: $(grep -m 3 -i error $build/compile.log | tr '\n' ' ')"

# Icarus reports two unsupported details that do not change the result: path delays with ifnone in the
# kit's cells, and whole-vector sensitivity for constant selects in always_comb.
unknown_sorry=$(grep 'sorry' $build/compile.log | grep -v -e 'ifnone with an edge-sensitive path' -e 'constant selects in always_\*' | head -3)
[ -z "$unknown_sorry" ] || fail "Icarus does not support a construct: $unknown_sorry"

# simulate
timeout 120 vvp -n $build/xprop.vvp >$build/xprop.log 2>&1
status=$?
result=$(grep -E '^XPROP (PASS|FAIL)' $build/xprop.log | tail -1)
[ -n "$result" ] || fail "simulation ended without a result (exit $status), see $build/xprop.log"
echo "$result"
[ $status -eq 0 ] && [[ $result == "XPROP PASS"* ]]
