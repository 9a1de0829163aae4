#!/usr/bin/env bash
# Back pipeline unit benches
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BACK_BUILD:-$root/build/back/unit}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
benches=${*:-multiplier slot reset back}

# Check the tools and the kit cell models
for tool in verilator iverilog vvp; do
  command -v "$tool" >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
cell_models=("$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
             "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v")
for model in "${cell_models[@]}"; do
  [[ -f $model ]] || { echo "FAIL: missing $model"; exit 1; }
done

sources=("$root"/rtl/mdp_pkg.sv "$root"/rtl/mdp_clock_mux.sv "$root"/rtl/mdp_clock_gate.sv "$root"/rtl/mdp_sync.sv
         "$root"/rtl/mdp_clocking.sv "$root"/rtl/mdp_ram_128x64.sv "$root"/rtl/mdp_ram_256x128.sv
         "$root"/rtl/mdp_regfile_64x64.sv "$root"/rtl/mdp_multiplier.sv "$root"/rtl/mdp_slot.sv
         "$root"/rtl/mdp_remap.sv "$root"/rtl/mdp_assembler.sv "$root"/rtl/mdp_egress_fifo.sv "$root"/rtl/mdp_egress.sv
         "$root"/tb/models/fakeram7_128x64.sv "$root"/tb/models/fakeram_256x128.sv
         "$root"/tb/models/fakeregfile_64x64.sv)
mkdir -p "$build"
failed=0

# Pass only when the bench prints its PASS line
judge() {
  local name=$1 log=$2
  if grep -q "^PASS $name" "$log"; then
    echo "  pass"
  else
    echo "  FAIL (see $log)"
    failed=1
  fi
}

for bench in $benches; do
  top=${bench}_tb
  bench_file=$root/tests/unit/back/$top.sv
  [[ -f $bench_file ]] || { echo "FAIL: no bench $bench_file"; exit 1; }

  # Build and run with Verilator, assertions on
  echo "verilator: $top"
  library_args=()
  for model in "${cell_models[@]}"; do
    library_args+=(-v "$model")
  done
  if verilator --binary --timing --assert -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       -Wno-SPECIFYIGN --top-module "$top" -Mdir "$build/$top.verilator" -o "$top" \
       "${sources[@]}" "$bench_file" "${library_args[@]}" > "$build/$top.verilator.build.log" 2>&1; then
    timeout 600 "$build/$top.verilator/$top" > "$build/$top.verilator.log" 2>&1 || true
    judge "$top" "$build/$top.verilator.log"
  else
    echo "  FAIL: build (see $build/$top.verilator.build.log)"
    failed=1
  fi

  # The integration bench uses classes, so only the smaller benches also run in Icarus
  [[ $bench == back ]] && continue
  echo "icarus: $top"
  if iverilog -g2012 -s "$top" -o "$build/$top.vvp" \
       "${sources[@]}" "$bench_file" "${cell_models[@]}" > "$build/$top.icarus.build.log" 2>&1; then
    timeout 600 vvp -n "$build/$top.vvp" > "$build/$top.icarus.log" 2>&1 || true
    judge "$top" "$build/$top.icarus.log"
  else
    echo "  FAIL: build (see $build/$top.icarus.build.log)"
    failed=1
  fi
done

if (( failed )); then
  echo "FAIL"
  exit 1
fi
echo "PASS"
