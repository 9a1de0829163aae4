# Chapala-MDP

Chapala-MDP is the market-data parser of a feed-handler chip. It takes decapsulated UDP payloads as a
512-bit stream, finds each message, runs a short VLIW microprogram chosen by the message's venue and
template, extracts, scales and remaps fields, and sends 256-bit normalized records, two per beat, to the
order-book builder. It is one flat ASAP7 block, `chapala_mdp`, clocked at 900 MHz with divide-by-2
(`clk_mac`) and divide-by-4 (`clk_fab`) clocks made on the block, and it holds 15 + `SLOT_COUNT` SRAM
macros (21 at the chosen `SLOT_COUNT` of 6).

![Placed layout](runs/place1/layout.png)

The picture is the first placement (run `place1`): the north row of directory and VLIW memories, the
constant pair, the remap pair on the south side, and the egress FIFO as four columns of two on the east edge.

**Status: not signed off.** The RTL, testbench and flow reach global placement. Clock trees, routing, GDS
and the full sign-off have not been run yet.

## Targets and results

| Target (the specification's) | Limit | Result | Run, commit |
|---|---|---|---|
| Throughput of the workload run | at least 230 Gb/s | 230.40 Gb/s | bench `test=workload`, 70f480d |
| Testbench runs | all pass | 11 of 11 pass | bench, 70f480d |
| First field after the first byte | at most 8 core cycles | RTL assertion holds in every run | bench, 70f480d |
| Placed WNS, clk_core (within 5% of the period) | -56 ps | -177.4 ps | place1, e4a2615 |
| Placed WNS, clk_mac | -111 ps | +285.8 ps | place1, e4a2615 |
| Placed WNS, clk_fab | -222 ps | +429.7 ps | place1, e4a2615 |
| Cells at synthesis | about 50,000 | 80,075 (72,519 without buffers) | sizing, 7429a8d |
| Outline | 1.3:1 at 52% starting utilization | core 223.7 x 172.0 um, 52% | place1, e4a2615 |
| SLVT share | at most 32% of cells | 7.4% after placement | place1, e4a2615 |
| Setup and hold, SS and FF, func and shift | no negative slack | not run | |
| Insertion delay | 350 ps clk_core, 420 ps divided clocks | not run | |
| Skew within a domain and at crossings | at most 80 ps | not run | |
| Static IR drop | at most 3% per rail | not run | |
| DRC, LVS | clean | not run | |

## What is closed and what is open

Closed: the specification, interface guide and review table (`doc/`); the reference model and its cases;
the RTL of every unit at full size; the self-checking testbench, whose 11 runs pass; the sign-off checks
`lock`, `design` and `bench`; constraints for `func` and `shift`; the flow through global placement with
scan chains, the power grid and the M7 reservation.

Open:

- Placed timing on clk_core misses the 5% target (-177.4 ps in `place1`). The counter path that set it is
  fixed in the RTL since; the boundary tracker and the directory address path still need work.
- The block is about 45% over its planned 50,000 cells at the smallest allowed `SLOT_COUNT` (see
  `runs/sizing.rst`).
- Clock trees, routing, GDS, parasitic extraction and the rest of the sign-off are not run.

## Using the repository

You need: the machine's `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`) and its ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and
Python 3.11. Nothing else is installed by the project.

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: model cases, sign-off `lock,design,bench,mutants`, the flow through global placement, `signoff run --early` and the floorplan check |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan, power grid and placement in `build/flow/` |
| `make signoff` | the full sign-off (not run yet) |

`build/` holds every result and is not committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface guide, review table, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the SRAM simulation models |
| `model/` | reference model and case generator |
| `tests/` | generated cases, unit benches and the inputs of the project's own checks |
| `constraints/` | `func.sdc`, `shift.sdc` |
| `flow/` | the flow's Tcl library and settings |
| `scripts/` | the project's own checks and report scripts |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table, run records and layout pictures |
