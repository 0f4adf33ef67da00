#!/bin/bash
# Testbench runs of the taps and fade cases at every accepted TAPS, each on a copy built for that size.
# usage: scripts/check_taps.sh BUILD_DIR [PACKAGE_SED]
# PACKAGE_SED spoils the copy's rtl/demod_pkg.sv after TAPS is set. TAPS_VALUES overrides "4 8 12".
set -u -o pipefail

build=$1
fault=${2:-}
values=${TAPS_VALUES:-4 8 12}
cases=(taps fade)

fail() {
  echo "TAPS FAIL $*"
  exit 1
}

# tools and models
for tool in verilator python3 timeout awk; do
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

runs=0
failed=0
for taps in $values; do
  copy=$build/$taps
  rm -rf $copy
  mkdir -p $copy
  cp -r rtl model tb design.json $copy/ || fail "cannot copy the project into $copy"

  sed -i "s/localparam int TAPS = [0-9]*;/localparam int TAPS = $taps;/" $copy/rtl/demod_pkg.sv
  grep -q "localparam int TAPS = $taps;" $copy/rtl/demod_pkg.sv || fail "TAPS not set in $copy/rtl/demod_pkg.sv"
  if [ -n "$fault" ]; then
    cp $copy/rtl/demod_pkg.sv $copy/demod_pkg.sv.orig
    sed -i "$fault" $copy/rtl/demod_pkg.sv
    cmp -s $copy/rtl/demod_pkg.sv $copy/demod_pkg.sv.orig && fail "fault '$fault' changes nothing in rtl/demod_pkg.sv"
  fi

  # expected outputs from the copy's model, then the bench
  if ! (cd $copy && timeout 600 python3 model/generate.py ${cases[@]}) >$copy/generate.log 2>&1; then
    for name in ${cases[@]}; do
      echo "TAPS FAIL $taps $name: the model cannot write the case, see $copy/generate.log"
    done
    runs=$((runs + ${#cases[@]}))
    failed=$((failed + ${#cases[@]}))
    continue
  fi
  if ! (cd $copy && timeout 1200 verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
      -DFUNCTIONAL --top-module demod_tb -Mdir obj $files tb/demod_tb.sv "${models[@]}") >$copy/build.log 2>&1; then
    for name in ${cases[@]}; do
      echo "TAPS FAIL $taps $name: Verilator cannot build the bench, see $copy/build.log"
    done
    runs=$((runs + ${#cases[@]}))
    failed=$((failed + ${#cases[@]}))
    continue
  fi

  for name in ${cases[@]}; do
    runs=$((runs + 1))
    begin=$(date +%s.%N)
    (cd $copy && timeout 300 obj/Vdemod_tb +case=$name +period_ns=$period) >$copy/$name.log 2>&1
    status=$?
    seconds=$(awk -v begin=$begin -v end=$(date +%s.%N) 'BEGIN {print end - begin}')
    # Verilator's own closing lines start with a dash
    last=$(grep -v '^- ' $copy/$name.log | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $copy/$name.log; then
      printf 'TAPS PASS %s %s in %.1f s\n' $taps $name $seconds
    else
      failed=$((failed + 1))
      first=$(grep -m 1 -E 'MISMATCH|BENCH FAIL .|cannot|watchdog|error|Error' $copy/$name.log)
      echo "TAPS FAIL $taps $name: ${first:-exit $status without BENCH PASS}, see $copy/$name.log"
    fi
  done
done

if [ $failed -gt 0 ]; then
  echo "TAPS FAIL $failed of $runs runs"
  exit 1
fi
echo "TAPS PASS $runs runs"
