#!/usr/bin/env bash
# Front pipeline unit bench
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${FRONT_BUILD:-$root/build/front/unit}
seeds=${FRONT_SEEDS:-3}
tests=${*:-basic straddle errors programs room random kill host reset late}

command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 1; }
cell_model=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[[ -f $cell_model ]] || { echo "FAIL: missing $cell_model"; exit 1; }

sources=("$root"/rtl/mdp_pkg.sv "$root"/tests/unit/front/front_tb.sv
         "$root"/rtl/mdp_ram_256x32.sv "$root"/rtl/mdp_ram_256x64.sv
         "$root"/tb/models/fakeram7_256x32.sv "$root"/tb/models/fakeram_256x64.sv
         "$root"/rtl/mdp_ingress.sv "$root"/rtl/mdp_aligner_shifter.sv "$root"/rtl/mdp_aligner.sv
         "$root"/rtl/mdp_dispatcher.sv "$root"/rtl/mdp_sequencer.sv "$root"/rtl/mdp_clock_gate.sv)
for file in "${sources[@]}"; do
  [[ -f $file ]] || { echo "FAIL: missing $file"; exit 1; }
done
mkdir -p "$build"

# Build once per slot count
# Loop unrolling is limited because the bench's 512-bit loops otherwise take minutes to compile.
build_bench() {
  local slots=$1
  echo "verilator: front_tb, SLOTS=$slots"
  verilator --binary --timing --assert -j 2 --unroll-count 4 --timescale 1ns/1ps \
    -Wno-fatal -Wno-WIDTH -Wno-SPECIFYIGN -GSLOTS="$slots" --top-module front_tb \
    -Mdir "$build/slots$slots" -o front_tb "${sources[@]}" -v "$cell_model" \
    > "$build/slots$slots.build.log" 2>&1 \
    || { echo "FAIL: build (see $build/slots$slots.build.log)"; exit 1; }
}

failed=0

# Pass on the PASS line; the late test passes only when the first-field assertion fires
run_test() {
  local slots=$1 test=$2 seed=$3
  local log=$build/slots$slots.$test.$seed.log
  timeout 120 "$build/slots$slots/front_tb" +test="$test" +seed="$seed" > "$log" 2>&1 || true
  if [[ $test == late ]]; then
    if grep -q "first field of message .* late" "$log"; then
      echo "  $test: pass (assertion fired)"
    else
      echo "  $test: FAIL, the assertion did not fire (see $log)"
      failed=1
    fi
  elif grep -q "^PASS $test" "$log" && ! grep -q "%Error" "$log"; then
    echo "  $test seed $seed: pass $(grep -h '^FIGURE' "$log" || true)"
  else
    echo "  $test seed $seed: FAIL (see $log)"
    failed=1
  fi
}

for slots in 8 6 9; do
  build_bench "$slots"
  for test in $tests; do
    if [[ $test == late ]]; then
      run_test "$slots" late 1
      continue
    fi
    for seed in $(seq 1 "$seeds"); do
      run_test "$slots" "$test" "$seed"
    done
  done
done

if (( failed )); then
  echo "FAIL"
  exit 1
fi
echo "PASS"
