# Chapala-MDP

Chapala-MDP is the market-data parser of a feed-handler chip. It takes decapsulated UDP payloads as a
512-bit stream, finds each message, runs a short VLIW microprogram chosen by the message's venue and
template, extracts, scales and remaps fields, and sends 256-bit normalized records, two per beat, to the
order-book builder. It is one flat ASAP7 block, `chapala_mdp`, clocked at 900 MHz with divide-by-2
(`clk_mac`) and divide-by-4 (`clk_fab`) clocks made on the block, and it holds 15 + `SLOT_COUNT` SRAM
macros (21 at the chosen `SLOT_COUNT` of 6).

![Placed layout](runs/place2/layout.png)

The picture is the second placement (run `place2`): the north row of directory and VLIW memories, the
constant pair, the remap pair on the south side, and the egress FIFO as four columns of two on the east edge.

**Status: not signed off.** The RTL, testbench and flow reach global placement. Clock trees, routing, GDS
and the full sign-off have not been run yet.

## Targets and results

| Target (the specification's) | Limit | Result | Run, commit |
|---|---|---|---|
| Throughput of the workload run | at least 230 Gb/s | 230.40 Gb/s | bench `test=workload`, 708393b |
| Testbench runs | all pass | 11 of 11 pass | bench, 708393b |
| First field after the first byte | at most 8 core cycles | RTL assertion holds in every run | bench, 708393b |
| Placed WNS, clk_core (within 5% of the period) | -56 ps | -32.3 ps | place2, 708393b |
| Placed WNS, clk_mac | -111 ps | +398.5 ps | place2, 708393b |
| Placed WNS, clk_fab | -222 ps | +443.2 ps | place2, 708393b |
| Cells at synthesis | about 50,000 | 88,407 (79,325 without buffers) | place2, 708393b |
| Outline | 1.3:1 at 52% starting utilization | core 228.2 x 175.5 um, 52% | place2, 708393b |
| SLVT share | at most 32% of cells | 10.7% after placement | place2, 708393b |
| Setup and hold, SS and FF, func and shift | no negative slack | not run | |
| Insertion delay | 350 ps clk_core, 420 ps divided clocks | not run | |
| Skew within a domain and at crossings | at most 80 ps | not run | |
| Static IR drop | at most 3% per rail | not run | |
| DRC, LVS | clean | not run | |

## What is closed and what is open

Closed: the specification, interface guide and review table (`doc/`); the reference model and its cases;
the RTL of every unit at full size; the self-checking testbench, whose 11 runs pass; the sign-off checks
`lock`, `design` and `bench`, and the early sign-off of the `place1` database; constraints for `func` and
`shift`; the flow through global placement with scan chains, the power grid and the M7 reservation; placed
timing at SS within 5% of every period (run `place2`).

Open:

- The block is 76% over its planned 50,000 cells at the smallest allowed `SLOT_COUNT` (88,407 at synthesis,
  see `runs/sizing.rst` and `runs/place2/place2.rst`), mostly in registers.
- Clock trees, routing, GDS, parasitic extraction and the rest of the sign-off are not run, so hold, insertion,
  skew, IR drop, DRC and LVS have no figure yet.
- The scan shift simulation fails on every chain of the placed netlist: the tie cells that synthesis made for
  the RTL's constant `scan_out` still drive the old nets after the chains are stitched.
- The mutant score over all modules was 25 of 30 at commit 70f480d (26 are needed); the venues case has been
  extended since against one survivor. Three survivors change only scan-mode behaviour, which no bench run
  exercises.

## Using the repository

You need: the machine's `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`) and its ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and
Python 3.11. Nothing else is installed by the project.

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: model cases, sign-off `lock,design,bench,mutants`, the flow through global placement, `signoff run --early` and the floorplan check |
| `make cases` | regenerates `tests/cases/` from the reference model (`make check-cases` compares them) |
| `make bench` | sign-off's `lock`, `design` and `bench` checks |
| `make unit` | the unit benches of the front, back and periphery |
| `make fourstate`, `make vt-share` | the four-state simulation (RTL and placed netlist) and the SLVT share |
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
