#!/usr/bin/env bash
# Four-state reset simulation

set -u
set -o pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell
BENCH=$ROOT/tests/fourstate/chapala_mdp_fourstate_tb.sv
BUILD=$ROOT/build/checks/fourstate
NETLIST=
ODB=
REPLACEMENTS=()
TIME_LIMIT=900

usage() {
  echo "usage: $0 [--netlist FILE | --odb FILE] [--replace FILE]... [--build DIR]"
  echo "  --netlist FILE  simulate a gate netlist of chapala_mdp in place of the RTL"
  echo "  --odb FILE      simulate the netlist of a flow database"
  echo "  --replace FILE  use FILE in place of the RTL file of the same name"
  echo "  --build DIR     work folder (default build/checks/fourstate)"
}

fail() {
  echo "fourstate: $*"
  echo "FOURSTATE FAIL"
  exit 1
}

# Read the options
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) NETLIST=${2:-}; shift 2 || fail "--netlist needs a file" ;;
    --odb) ODB=${2:-}; shift 2 || fail "--odb needs a file" ;;
    --replace) REPLACEMENTS+=("${2:-}"); shift 2 || fail "--replace needs a file" ;;
    --build) BUILD=${2:-}; shift 2 || fail "--build needs a folder" ;;
    -h|--help) usage; exit 0 ;;
    *) usage; fail "unknown option $1" ;;
  esac
done

# Check the tools and inputs
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f "$BENCH" ] || fail "no bench $BENCH"
[ -d "$CELLS" ] || fail "no cell models in $CELLS"
mkdir -p "$BUILD" || fail "cannot make $BUILD"
cd "$ROOT"

# Find the macro models, which the RTL wrappers and netlists both use
MODELS=(tb/models/*.sv)
[ -f "${MODELS[0]}" ] || fail "no macro models in tb/models"

# Give every flop and latch output of the kit's models 10 ps
# With zero delay, a flop whose clock passes a clock gate or a mux takes its edge some events after its
# neighbours, and can take a value that they launched at that same edge.
[ -f "$CELLS/asap7sc7p5t_SEQ_RVT_TT_220101.v" ] || fail "no sequential cell models in $CELLS"
sed -E 's/^(\s*)buf \((QN?), /\1buf #(0.01) (\2, /' "$CELLS/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$BUILD/sequential_cells.v"
[ "$(grep -c 'buf #(0.01)' "$BUILD/sequential_cells.v")" -gt 0 ] || fail "no flop output found in the sequential cell models"

# Read the cell models as libraries, so that only instantiated cells are elaborated
LIBRARIES=(-l "$BUILD/sequential_cells.v")
for file in asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
            asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v; do
  [ -f "$CELLS/$file" ] || fail "no cell model $CELLS/$file"
  LIBRARIES+=(-l "$CELLS/$file")
done

# Write the netlist of a database
if [ -n "$ODB" ]; then
  [ -z "$NETLIST" ] || fail "give --netlist or --odb, not both"
  [ -f "$ODB" ] || fail "no database $ODB"
  command -v openroad > /dev/null || fail "openroad is not installed"
  echo "fourstate: writing the netlist of $ODB"
  NETLIST=$BUILD/netlist.v
  rm -f "$NETLIST"
  printf 'read_db {%s}\nwrite_verilog {%s}\n' "$ODB" "$NETLIST" > "$BUILD/write_netlist.tcl"
  timeout 600 openroad -no_init -no_splash -exit "$BUILD/write_netlist.tcl" > "$BUILD/write_netlist.log" 2>&1 ||
    fail "openroad could not write the netlist, see $BUILD/write_netlist.log"
fi

# Collect the design
if [ -n "$NETLIST" ]; then
  [ ${#REPLACEMENTS[@]} -eq 0 ] || fail "--replace applies to the RTL only"
  [ -f "$NETLIST" ] || fail "no netlist $NETLIST"

  # Map LVT and SLVT cells to the RVT models, the only ones the kit ships
  # Every flavour of a cell has the same function, so only the name changes.
  echo "fourstate: netlist $NETLIST"
  sed -E 's/\b([A-Za-z0-9_]+_ASAP7_75t_)(SL|L)\b/\1R/g' "$NETLIST" > "$BUILD/netlist_rvt.v" || fail "cannot copy $NETLIST"
  SOURCES=("$BUILD/netlist_rvt.v")
else
  mapfile -t SOURCES < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') ||
    fail "cannot read the file list of design.json"
  [ ${#SOURCES[@]} -gt 0 ] || fail "design.json lists no files"
  for replacement in "${REPLACEMENTS[@]}"; do
    [ -f "$replacement" ] || fail "no replacement file $replacement"
    found=0
    for index in "${!SOURCES[@]}"; do
      if [ "$(basename "${SOURCES[$index]}")" = "$(basename "$replacement")" ]; then
        echo "fourstate: ${SOURCES[$index]} replaced by $replacement"
        SOURCES[$index]=$replacement
        found=1
      fi
    done
    [ $found -eq 1 ] || fail "$replacement replaces no design file"
  done
  echo "fourstate: RTL, ${#SOURCES[@]} files"
fi
for file in "${SOURCES[@]}"; do
  [ -f "$file" ] || fail "missing design file $file"
done

# Compile
# Icarus reports every constant select in an always_* block and every ifnone path of the cell models, so those
# lines go to the log only.
echo "fourstate: compiling with $(iverilog -V 2>&1 | head -1)"
start=$SECONDS
iverilog -g2012 -o "$BUILD/fourstate.vvp" -s chapala_mdp_fourstate_tb "$BENCH" "${SOURCES[@]}" "${MODELS[@]}" \
  "${LIBRARIES[@]}" > "$BUILD/compile.log" 2>&1
status=$?
grep -E -e ": (syntax )?error" -e "I give up" "$BUILD/compile.log" | head -20
[ $status -eq 0 ] || fail "compilation failed, see $BUILD/compile.log"
echo "fourstate: compiled in $((SECONDS - start)) s"

# Simulate
start=$SECONDS
timeout $TIME_LIMIT vvp -n "$BUILD/fourstate.vvp" > "$BUILD/simulation.log" 2>&1
status=$?
grep "^fourstate:" "$BUILD/simulation.log"
[ $status -ne 124 ] || fail "simulation timed out after $TIME_LIMIT s"
[ $status -eq 0 ] || fail "simulation exited with $status, see $BUILD/simulation.log"
echo "fourstate: simulated in $((SECONDS - start)) s"

# Judge the bench's verdict, and any assertion or run-time error
if grep -q -E "^(ERROR|FATAL)" "$BUILD/simulation.log"; then
  fail "the simulation reported errors, see $BUILD/simulation.log"
fi
if grep -q "FOURSTATE BENCH FAIL" "$BUILD/simulation.log"; then
  fail "the bench failed"
fi
grep -q "^FOURSTATE BENCH PASS" "$BUILD/simulation.log" || fail "the bench gave no verdict, see $BUILD/simulation.log"
echo "FOURSTATE PASS"
