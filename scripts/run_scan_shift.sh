#!/usr/bin/env bash
# Scan shift simulation

set -u
set -o pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell
BENCH=$ROOT/tests/scan/chapala_mdp_scan_tb.sv
BUILD=$ROOT/build/checks/scan
VARIANT=base
ODB=
NETLIST=
CHAINS=
TIME_LIMIT=1800

usage() {
  echo "usage: $0 [--variant NAME] [--odb FILE | --netlist FILE] [--chains FILE] [--build DIR]"
  echo "  --variant NAME  flow variant whose placed database and chain report are read (default base)"
  echo "  --odb FILE      database with stitched chains (default: the variant's 3_place.odb)"
  echo "  --netlist FILE  Verilog netlist with stitched chains, in place of a database"
  echo "  --chains FILE   chain report of the flow (default: the variant's scan_chains.txt)"
  echo "  --build DIR     work folder (default build/checks/scan)"
}

fail() {
  echo "scan: $*"
  echo "SCAN FAIL"
  exit 1
}

# Read the options
while [ $# -gt 0 ]; do
  case $1 in
    --variant) VARIANT=${2:-}; shift 2 || fail "--variant needs a name" ;;
    --odb) ODB=${2:-}; shift 2 || fail "--odb needs a file" ;;
    --netlist) NETLIST=${2:-}; shift 2 || fail "--netlist needs a file" ;;
    --chains) CHAINS=${2:-}; shift 2 || fail "--chains needs a file" ;;
    --build) BUILD=${2:-}; shift 2 || fail "--build needs a folder" ;;
    -h|--help) usage; exit 0 ;;
    *) usage; fail "unknown option $1" ;;
  esac
done
[ -z "$ODB" ] || [ -z "$NETLIST" ] || fail "give --odb or --netlist, not both"
ODB=${ODB:-$ROOT/build/flow/results/asap7/chapala_mdp/$VARIANT/3_place.odb}
CHAINS=${CHAINS:-$ROOT/build/flow/reports/asap7/chapala_mdp/$VARIANT/scan_chains.txt}

# Check the tools and inputs
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f "$BENCH" ] || fail "no bench $BENCH"
[ -d "$CELLS" ] || fail "no cell models in $CELLS"
[ -f "$CHAINS" ] || fail "no chain report $CHAINS"
mkdir -p "$BUILD" || fail "cannot make $BUILD"
cd "$ROOT"

# Write the netlist from the database
if [ -z "$NETLIST" ]; then
  command -v openroad > /dev/null || fail "openroad is not installed"
  [ -f "$ODB" ] || fail "no database $ODB"
  echo "scan: writing the netlist of $ODB"
  NETLIST=$BUILD/netlist.v
  rm -f "$NETLIST"
  printf 'read_db {%s}\nwrite_verilog {%s}\n' "$ODB" "$NETLIST" > "$BUILD/write_netlist.tcl"
  timeout 600 openroad -no_init -no_splash -exit "$BUILD/write_netlist.tcl" > "$BUILD/write_netlist.log" 2>&1 ||
    fail "openroad could not write the netlist, see $BUILD/write_netlist.log"
fi
[ -f "$NETLIST" ] || fail "no netlist $NETLIST"
echo "scan: netlist $NETLIST"
echo "scan: chains $CHAINS"

# Read the chain lengths, and count the scan flops of the netlist
python3 - "$CHAINS" "$NETLIST" "$BUILD/plusargs.txt" <<'EOF' || fail "cannot use the chain report"
import re
import sys


def stop(message):
    print(f"scan: {message}")
    sys.exit(1)


plusargs = open(sys.argv[3], "w")
chains = {}
current = None
for number, line in enumerate(open(sys.argv[1]), 1):
    header = re.fullmatch(r"chain (\d+) (\S+) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]", line.rstrip())
    if header:
        index = int(header.group(1))
        if index in chains or header.group(4) != header.group(1) or header.group(5) != header.group(1):
            stop(f"{sys.argv[1]}:{number}: bad chain header")
        current = chains[index] = {"clock": header.group(2), "length": int(header.group(3)), "flops": 0}
    elif current is not None and re.fullmatch(r"  \S+", line.rstrip("\n")):
        current["flops"] += 1
    elif line.strip():
        stop(f"{sys.argv[1]}:{number}: unparsed line")

if sorted(chains) != list(range(16)):
    stop(f"the report lists chains {sorted(chains)}, not 0 to 15")
for index, chain in sorted(chains.items()):
    if chain["flops"] != chain["length"]:
        stop(f"chain {index} lists {chain['flops']} flops but gives a length of {chain['length']}")
    print(f"+length_{index}={chain['length']}", file=plusargs)

text = open(sys.argv[2]).read()
scan_flops = len(re.findall(r"^\s*SDF[HL]x\d_ASAP7_75t_\w+\s", text, re.MULTILINE))
total = sum(chain["length"] for chain in chains.values())
print(f"scan: {len(chains)} chains hold {total} flops, and the netlist has {scan_flops} scan flops")
if scan_flops != total:
    stop("some scan flops are on no chain")
EOF

# Map LVT and SLVT cells to the RVT models, the only ones the kit ships
sed -E 's/\b([A-Za-z0-9_]+_ASAP7_75t_)(SL|L)\b/\1R/g' "$NETLIST" > "$BUILD/netlist_rvt.v" || fail "cannot copy $NETLIST"

# Give every flop and latch output of the kit's models 10 ps
# With zero delay, a flop whose clock passes a clock gate or a mux takes its edge some events after its
# neighbour on the chain, and can take the bit that the neighbour launched at that same edge.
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
echo "scan: compiling with $(iverilog -V 2>&1 | head -1)"
start=$SECONDS
iverilog -g2012 -o "$BUILD/scan.vvp" -s chapala_mdp_scan_tb "$BENCH" "$BUILD/netlist_rvt.v" "${MODELS[@]}" \
  "${LIBRARIES[@]}" > "$BUILD/compile.log" 2>&1
status=$?
grep -E -e ": (syntax )?error" -e "I give up" "$BUILD/compile.log" | head -20
[ $status -eq 0 ] || fail "compilation failed, see $BUILD/compile.log"
echo "scan: compiled in $((SECONDS - start)) s"

# Simulate
start=$SECONDS
mapfile -t PLUSARGS < <(grep '^+' "$BUILD/plusargs.txt")
timeout $TIME_LIMIT vvp -n "$BUILD/scan.vvp" "${PLUSARGS[@]}" > "$BUILD/simulation.log" 2>&1
status=$?
grep "^scan:" "$BUILD/simulation.log"
[ $status -ne 124 ] || fail "simulation timed out after $TIME_LIMIT s"
[ $status -eq 0 ] || fail "simulation exited with $status, see $BUILD/simulation.log"
echo "scan: simulated in $((SECONDS - start)) s"

# Judge the bench's verdict, and any assertion or run-time error
if grep -q -E "^(ERROR|FATAL)" "$BUILD/simulation.log"; then
  fail "the simulation reported errors, see $BUILD/simulation.log"
fi
if grep -q "SCAN BENCH FAIL" "$BUILD/simulation.log"; then
  fail "the bench failed"
fi
grep -q "^SCAN BENCH PASS" "$BUILD/simulation.log" || fail "the bench gave no verdict, see $BUILD/simulation.log"
echo "SCAN PASS"
