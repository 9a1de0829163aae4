# Chapala-MDP

Chapala-MDP is the market-data parser of a feed-handler chip. It takes decapsulated UDP payloads as a
512-bit stream, finds each message, runs a short VLIW microprogram chosen by the message's venue and
template, extracts, scales and remaps fields, and sends 256-bit normalized records, two per beat, to the
order-book builder. It is one flat ASAP7 block, `chapala_mdp`, clocked at 900 MHz with divide-by-2
(`clk_mac`) and divide-by-4 (`clk_fab`) clocks made on the block, and it holds 15 + `SLOT_COUNT` SRAM
macros (21 at the chosen `SLOT_COUNT` of 6).

![Routed layout](runs/route1/layout.png)

The picture is the first routed layout (run `route1`): the north row of directory and VLIW memories, the
constant pair, the remap pair on the south side, and the egress FIFO as four columns of two on the east edge.

**Status: not signed off.** The design has been taken through clock trees, routing and GDS once, and the
sign-off has run on it; the misses are listed below and in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit `a53c932`. After the freeze an RTL change needs a reason from a report, a review
or a failing test, written in its commit. The frozen scan netlist with its macros, at 52% starting
utilization and 1.3:1, gives this outline (flow report `outline.txt`, run `place3`):

| | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 230.364 | 177.930 | 40,989 |
| Core | 226.584 | 174.150 | 39,460 |

The die is 1.301:1, wider than tall, and the starting utilization is 52.0%.

## Targets and results

Figures of the routed design are from the signoff command's checks on the `route1` database (commit
`03b0a04` for the flow; its run is in `runs/route1/route1.rst`), unless the row names another run.

| Target (the specification's) | Limit | Result | Run, commit |
|---|---|---|---|
| Throughput of the workload run | at least 230 Gb/s | 230.40 Gb/s | bench `test=workload`, ae88610 |
| Testbench runs | all pass | 12 of 12 pass | bench, ae88610 |
| Mutants (all modules, control logic) | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 | mutants, ae88610 |
| Coverage (lines, branches) | 90%, 90% | 99.1%, 98.9% | coverage, ae88610 |
| Cells at synthesis | about 50,000 (ceiling 100,000) | 86,210 | place3, a53c932 |
| Outline | 1.3:1 at 52% starting utilization | die 230.364 x 177.930 um, 52.0% | place3, a53c932 |
| SLVT share | at most 32% of cells | 8.0% | route1, 03b0a04 |
| Setup, SS, func | no negative slack | -152 ps, 535 endpoints | route1 |
| Hold, SS/TT/FF, func | no negative slack | -66 / -49 / -50 ps, 606 / 469 / 992 endpoints | route1 |
| Hold, SS/TT/FF, shift | no negative slack | -59 / -50 / -54 ps, 611 / 757 / 1,476 endpoints | route1 |
| Output hold, shift (scan_out[0]) | no negative slack | -153 ps (SS) | route1 |
| Insertion delay, SS (largest, mean) | 350 ps clk_core, 420 ps divided | clk_core 453.5, 327.4; clk_mac 487.6, 412.5; clk_fab 464.2, 416.5 | route1, `make clocks` |
| Insertion delay, FF (largest) | as at SS | clk_core 344.4, clk_mac 315.2, clk_fab 303.5 | route1, `make clocks` |
| Skew within clk_core and at crossings, SS | at most 80 ps | over the limit (see `runs/route1`) | route1, `make clocks` |
| Clock-pin slew at TT | at most 60 ps | 271.6 ps, 589 of 11,297 pins over | route1 |
| Slew and capacitance | Liberty's and the SDC's | 459 pins over slew at SS (clock-gate scan enables), 2 over capacitance; `scan_clk` has no port buffer | route1 |
| Power of the workload run | (figure only) | 57.2 mW | route1 |
| Static IR drop, VDD and VSS | at most 3% per rail | within (the `ir` check passes); north row 1.38% VDD, 1.06% VSS | route1, `make drop-map` |
| Detailed routing | no violation | 0 violations, `routing` check passes | route1 |
| Reserved M7 tracks | no wire on them | 1,200 of 3,599 tracks reserved, no wire on them | route1, `make bypass-routed` |
| Gate-level runs, equivalence, DRC, LVS | pass | not run yet | |

## What is closed and what is open

Closed (each passes as stated, figures above):

- The specification, interface guide, review table and integration notes (`doc/`), with the bump sites of
  the frozen outline.
- The reference model and its cases; the RTL of every unit at full size, frozen at `a53c932`.
- The self-checking testbench, 12 runs including one in scan mode; the sign-off checks `lock`, `design`,
  `bench`, `coverage` and `mutants`, which CI runs.
- Constraints for `func` and `shift`; the flow from synthesis to GDS (`make signoff` runs it from a clean
  checkout); scan insertion with 16 chains; the clock trees; routing with no violation and no overflow.
- On the routed database (`route1`): the signoff command's `size`, `placement`, `macros`, `grid`,
  `parasitics`, `routing`, `power`, `ir`, `sdc`, `constrained` and `exceptions` checks pass; `slack`, `clocks`
  and `electrical` fail (verdict SIGNOFF FAIL on the checks that ran).
- The project's own checks on the routed database: four-state simulation, scan shift simulation of all 16
  chains, SLVT share, floorplan and starting utilization, reserved M7 tracks and the north-row drop map pass.
  Each of them, and the insertion and skew report, has been seen to fail on its bad input
  (`tests/cases/checks/`, `tests/scan/`, `tests/cases/floorplan/`).

Open:

- `make signoff` has not yet run to a verdict from a clean checkout. On the routed database the signoff
  command ran all but these checks, which were not run on it: `design`, `bench`, `coverage` and `mutants`
  (they pass on the sources in CI), `gatesim`, `equiv`, `rtl`, `structure`, `crossings`, `frozen`, `drc`,
  `lvs`, `corners`, `rebuilt`, `levels`, `goals`, `faults` and `record`. The misses of the checks that ran
  are listed in `signoff/pending` with their figures.
- Setup at SS misses by 152 ps, on paths into the directory macros whose clock pins hang on distant tree nets
  (143 ps of clock wire at `u_dir_way1`). Hold misses at every corner in both modes, mostly at macro inputs and
  scan inputs; the repair after the tree was bounded and left them.
- Insertion is over the limits on every clock and skew is over 80 ps within `clk_core` and at the
  `clk_mac` to `clk_core` crossings (`runs/cts1`, `runs/route1`). The worst `clk_core` pair (-324 ps) is a
  divider flop, clocked at the root on purpose, against the flop that now feeds its scan input; the report
  counts it.
- The divider flops end scan chain 0, so `scan_out[0]` misses output hold in shift by 153 ps.
- The 250 clock gates' scan enables share one unbuffered net (459 pins over the slew limit).
- Size: 86,210 cells at synthesis against the planned 50,000, at the smallest allowed `SLOT_COUNT`.
- The RTL commits a message's records after 123 records, not 122, when the message starts in the first half
  of a FIFO row. The specification says 122. The bench's long case starts its cut message in a second half,
  where both agree. Either the specification or the RTL must change.
- Traffic in scan capture mode, with all three domains on `scan_clk`, loses ingress beats, because the
  ingress handoff assumes the 2:1 clock ratio. The specification does not define traffic in that mode, and
  the scan bench run passes none there.
- Mutant 8 (the FIFO read enable during a shift) survives. A read changes only the macro's read data, which
  no output shows after the reset that must follow a shift.
- The floorplan check's signal-layer item reads only pins on a placed database, because this OpenROAD's
  Python API gives no wire shapes. The routed check (`scripts/check_bypass_routed.py`) reads the DEF.
- `make ci` takes about 75 minutes, over the 20-minute aim.

## Using the repository

You need: the machine's `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`) and its ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and
Python 3.11. Nothing else is installed by the project.

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: model cases, unit benches, sign-off `lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early`, and the own checks' bad inputs |
| `make signoff` | the flow to GDS, `signoff run` with every check in both modes and at both corners, then the project's own checks on the final database (four-state, scan shift, SLVT share, floorplan and starting utilization, insertion and skew, reserved M7 tracks, north-row drop map) and their bad inputs |
| `make place`, `make cts`, `make grt`, `make route`, `make finish` | the flow stage by stage in `build/flow/` |
| `make cases` | regenerates `tests/cases/` from the reference model (`make check-cases` compares them) |
| `make bench` | sign-off's `lock`, `design` and `bench` checks |
| `make unit` | the unit benches of the front, back and periphery |
| `make clocks` | the insertion and skew report by clock pair from sign-off's timing sessions, at SS and FF |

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
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | run table, run records and layout pictures |
