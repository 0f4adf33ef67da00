#!/bin/bash
# Testbench runs with the project's two-port SRAM model, which stops a run at a read and a write of one word.
# usage: scripts/check_sram_model.sh BUILD_DIR [FAULT_PATCH]
# FAULT_PATCH is applied to the copy's RTL. SRAM_CASES overrides the bench's cases in design.json.
set -u -o pipefail

build=$1
fault=${2:-}

fail() {
  echo "SRAM FAIL $*"
  exit 1
}

# tools and models
for tool in verilator python3 patch timeout awk; do
  command -v $tool >/dev/null || fail "$tool not found"
done
kit=${PDK_ROOT:?}/ihp-sg13g2/libs.ref
models=(
  $PWD/tb/sram_2p_model.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $PWD/tests/scan/sg13g2_slgcp_1.v
)
for model in "${models[@]}"; do
  [ -f $model ] || fail "model $model not found"
done
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "design.json unreadable"
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') ||
  fail "no clock period in design.json"
cases=${SRAM_CASES:-$(python3 -c '
import json
print(" ".join(entry.split("=", 1)[1] for entry in json.load(open("design.json"))["bench"]["plusargs"]))')} ||
  fail "no bench cases in design.json"

# copy and bench
rm -rf $build
mkdir -p $build
cp -r rtl tb tests design.json $build/ || fail "cannot copy the project into $build"
if [ -n "$fault" ]; then
  patch -d $build -p1 --quiet <$fault || fail "fault $fault does not apply"
fi
if ! (cd $build && timeout 1200 verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL --top-module demod_tb -Mdir obj $files tb/demod_tb.sv "${models[@]}") >$build/build.log 2>&1; then
  fail "Verilator cannot build the bench, see $build/build.log"
fi

runs=0
failed=0
for name in $cases; do
  runs=$((runs + 1))
  begin=$(date +%s.%N)
  (cd $build && timeout 300 obj/Vdemod_tb +case=$name +period_ns=$period) >$build/$name.log 2>&1
  status=$?
  seconds=$(awk -v begin=$begin -v end=$(date +%s.%N) 'BEGIN {print end - begin}')
  # Verilator's own closing lines start with a dash
  last=$(grep -v '^- ' $build/$name.log | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $build/$name.log; then
    printf 'SRAM PASS %s in %.1f s\n' $name $seconds
  else
    failed=$((failed + 1))
    first=$(grep -m 1 -E 'BENCH FAIL .|MISMATCH|cannot|watchdog|error|Error' $build/$name.log)
    echo "SRAM FAIL $name: ${first:-exit $status without BENCH PASS}, see $build/$name.log"
  fi
done

if [ $failed -gt 0 ]; then
  echo "SRAM FAIL $failed of $runs runs"
  exit 1
fi
echo "SRAM PASS $runs runs"
