#!/usr/bin/env bash
# Merged clock gate simulation

set -u
set -o pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell
BENCH=$ROOT/tests/merged_gates/chapala_mdp_merged_gates_tb.sv
BUILD=$ROOT/build/checks/merged_gates
NETLIST=
ODB=
TIME_LIMIT=900

usage() {
  echo "usage: $0 (--odb FILE | --netlist FILE) [--build DIR]"
  echo "  --odb FILE      simulate the netlist of a flow database from the tree step on"
  echo "  --netlist FILE  simulate a gate netlist of chapala_mdp"
  echo "  --build DIR     work folder (default build/checks/merged_gates)"
}

fail() {
  echo "MERGED GATES FAIL: $*"
  exit 1
}

# Read the options
while [ $# -gt 0 ]; do
  case $1 in
    --odb) ODB=${2:-}; shift 2 || fail "--odb needs a file" ;;
    --netlist) NETLIST=${2:-}; shift 2 || fail "--netlist needs a file" ;;
    --build) BUILD=${2:-}; shift 2 || fail "--build needs a folder" ;;
    -h|--help) usage; exit 0 ;;
    *) usage; fail "unknown option $1" ;;
  esac
done
[ -n "$ODB$NETLIST" ] || { usage; fail "no database or netlist given"; }
[ -z "$ODB" ] || [ -z "$NETLIST" ] || fail "give --odb or --netlist, not both"

# Check the tools and inputs
for tool in iverilog vvp python3 timeout stdbuf; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f "$BENCH" ] || fail "no bench $BENCH"
[ -d "$CELLS" ] || fail "no cell models in $CELLS"
mkdir -p "$BUILD" || fail "cannot make $BUILD"
cd "$ROOT"

# Write the netlist of the database
if [ -n "$ODB" ]; then
  [ -f "$ODB" ] || fail "no database $ODB"
  command -v openroad > /dev/null || fail "openroad is not installed"
  echo "merged gates: writing the netlist of $ODB"
  NETLIST=$BUILD/netlist.v
  rm -f "$NETLIST"
  printf 'read_db {%s}\nwrite_verilog {%s}\n' "$ODB" "$NETLIST" > "$BUILD/write_netlist.tcl"
  timeout 600 openroad -no_init -no_splash -exit "$BUILD/write_netlist.tcl" > "$BUILD/write_netlist.log" 2>&1 ||
    fail "openroad could not write the netlist, see $BUILD/write_netlist.log"
fi
[ -f "$NETLIST" ] || fail "no netlist $NETLIST"
echo "merged gates: netlist $NETLIST"

# List the merged gates and the division gate copies for the bench
rm -f "$BUILD/merged_gates.svh"
python3 scripts/find_merged_gates.py --netlist "$NETLIST" --output "$BUILD/merged_gates.svh" ||
  fail "no list of merged gates"

# Map LVT and SLVT cells to the RVT models, the only ones the kit ships
sed -E 's/\b([A-Za-z0-9_]+_ASAP7_75t_)(SL|L)\b/\1R/g' "$NETLIST" > "$BUILD/netlist_rvt.v" || fail "cannot copy $NETLIST"

# Give every flop and latch output of the kit's models 10 ps
# With zero delay, a flop whose clock passes a clock gate takes its edge some events after its neighbours, and
# can take a value that they launched at that same edge.
[ -f "$CELLS/asap7sc7p5t_SEQ_RVT_TT_220101.v" ] || fail "no sequential cell models in $CELLS"
sed -E 's/^(\s*)buf \((QN?), /\1buf #(0.01) (\2, /' "$CELLS/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$BUILD/sequential_cells.v"
[ "$(grep -c 'buf #(0.01)' "$BUILD/sequential_cells.v")" -gt 0 ] || fail "no flop output found in the sequential cell models"
LIBRARIES=(-l "$BUILD/sequential_cells.v")
for file in asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
            asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v; do
  [ -f "$CELLS/$file" ] || fail "no cell model $CELLS/$file"
  LIBRARIES+=(-l "$CELLS/$file")
done
MODELS=(tb/models/*.sv)
[ -f "${MODELS[0]}" ] || fail "no macro models in tb/models"

# Compile
echo "merged gates: compiling with $(iverilog -V 2>&1 | head -1)"
start=$SECONDS
iverilog -g2012 -I "$BUILD" -o "$BUILD/merged_gates.vvp" -s chapala_mdp_merged_gates_tb "$BENCH" \
  "$BUILD/netlist_rvt.v" "${MODELS[@]}" "${LIBRARIES[@]}" > "$BUILD/compile.log" 2>&1
status=$?
grep -E -e ": (syntax )?error" -e "I give up" "$BUILD/compile.log" | head -20
[ $status -eq 0 ] || fail "compilation failed, see $BUILD/compile.log"
echo "merged gates: compiled in $((SECONDS - start)) s"

# Simulate, showing the bench's progress as it runs
start=$SECONDS
timeout $TIME_LIMIT stdbuf -oL vvp -n "$BUILD/merged_gates.vvp" 2>&1 | tee "$BUILD/simulation.log" | grep --line-buffered "^merged gates:"
status=${PIPESTATUS[0]}
[ $status -ne 124 ] || fail "simulation timed out after $TIME_LIMIT s"
[ $status -eq 0 ] || fail "simulation exited with $status, see $BUILD/simulation.log"
echo "merged gates: simulated in $((SECONDS - start)) s"

# Judge the bench's verdict, and any run-time error
if grep -q -E "^(ERROR|FATAL)" "$BUILD/simulation.log"; then
  fail "the simulation reported errors, see $BUILD/simulation.log"
fi
verdict=$(grep "^MERGED GATES BENCH" "$BUILD/simulation.log" | tail -1)
case $verdict in
  "MERGED GATES BENCH PASS") echo "MERGED GATES PASS" ;;
  "MERGED GATES BENCH FAIL"*) fail "the bench failed${verdict#MERGED GATES BENCH FAIL}" ;;
  *) fail "the bench gave no verdict, see $BUILD/simulation.log" ;;
esac
