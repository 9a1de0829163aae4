# Chapala-MDP

Chapala-MDP is the market-data parser of a feed-handler chip. It takes decapsulated UDP payloads as a
512-bit stream, finds each message, runs a short VLIW microprogram chosen by the message's venue and
template, extracts, scales and remaps fields, and sends 256-bit normalized records, two per beat, to the
order-book builder. It is one flat ASAP7 block, `chapala_mdp`, clocked at 900 MHz with divide-by-2
(`clk_mac`) and divide-by-4 (`clk_fab`) clocks made on the block, and it holds 15 + `SLOT_COUNT` SRAM
macros (21 at the chosen `SLOT_COUNT` of 6).

![Routed layout](runs/route8/layout.png)

The picture is the final layout of run `route8`: the north row of directory and VLIW memories, the constant
pair, the remap pair in the middle, and the egress FIFO as four columns of two on the east side.

## Release 1.0

**Release 1.0 is commit `ecd6f2a`, and it is not signed off.** Run `release4` built it from a clean checkout
with `make signoff SIGNOFF_ARGS=--record`, `make handoff` and `signoff run signoff/chapala_mdp.toml --release`
(`runs/release4/release4.rst`). The release run ends `SIGNOFF FAIL: 25 passed; failed: slack, clocks,
electrical, rebuilt`. Routing, DRC, LVS, IR drop, power, the bench on RTL and gates, coverage, mutants and
equivalence pass. The misses, each with its cause in `signoff/pending`, are these:

| Miss at release4 | Figure | Cause |
|---|---|---|
| Setup, SS, func | -29.4 ps, 34 endpoints | lane-select flops into the directory macro's address, with no repair on the routed database |
| Hold, func, SS / TT / FF | -9.4 / -19.7 / -25.4 ps, 1 / 14 / 122 endpoints | `div_sync` into its register; at FF mostly `clk_fab` into `clk_core` (`u_load_engine.table_request`); the repair after global route stops at its 2.5% bound |
| Hold, shift, SS / TT / FF | -62.4 / -55.8 / -51.3 ps, 13 / 54 / 150 endpoints | reset ports into their synchronizers, hidden from the flow's repair by the functional exceptions; at FF the same `clk_fab` class as in func |
| Data slew, SS / TT / FF | 21 / 19 / 57 pins, worst 355.8 ps against 320 | nets routed longer than their estimate |
| Clock-pin slew, TT | 61.4 ps against 60, 4 pins | leaf nets of the tree builder |
| Insertion, SS | 464.6 ps on `clk_core` (350), 434.5 and 422.5 ps divided (420) | the divided clocks' divider and mux, which `clk_core` follows within 80 ps |
| Macro clock lead | 7 pins up to 19.4 ps behind, against 0 to 80 ps ahead | macro clock pins on the general leaves |

The release run's `make handoff` stopped on the SDC, Liberty and skew steps. With those scripts mended
(commit `7ab2eca`), `make handoff` at commit `8cd072d` built all 14 views from release4's database, and the
abstract LEF, the Liberty models, the pin order, the scan chains and the skew reports were committed in `views/`,
and `signoff run --only rebuilt` found every committed view equal to the rebuilt one. `views/` now holds route8's.

## Since release 1.0

Run `route8` is the latest run of the ECO round and of `make signoff` (`runs/route8/route8.rst`): route7's
stages to detailed route, from a clean checkout of `fc68d7b`, then, in the same build, the ECO round, the final
stages, `make signoff` and `make handoff` at `ccb1023`, which differs from `fc68d7b` only in the ECO round's
scripts and settings and the run records. It is not one clean checkout. Its verdict is `SIGNOFF FAIL: 25 passed;
failed: electrical, rebuilt; open: slack`: `electrical` only on pending rows that nothing fails under any more
(since removed), and `rebuilt` on the views of release 1.0, which `views/` now replaces with route8's.

The ECO round on the routed database times each corner and mode in a session of its own, as the signoff command
does, and its readings equal sign-off's. It puts each hold chain on the worst hold path's own branch, ahead of
the input pin nearest the endpoint whose setup room holds it (1,660 buffers), buffers inputs that stay over the
slew limit, moves macro clock buffers that trail their registers to an earlier tree net, and routes the changes
again, destroying the wires of any cell whose pin the router finds without access (DRT-1231 came twice, and each
retry passed it). Against route7, data slew now passes at every corner, hold at FF is down to 5 endpoints at
-3.1 ps, and setup at SS is at -17.1 ps on 22 endpoints. The round's router ends on a count (1,535) that equals
the markers carried in from its previous try, while the signoff command's routing and DRC checks pass.

## Targets and results

The RTL is frozen at commit `a53c932`, and after the freeze an RTL change needs a reason from a report, a
review or a failing test, written in its commit. Figures are the signoff command's on `release4` (commit
`ecd6f2a`) unless the row names another run; `route8` is the run above (`fc68d7b` to detailed route, then
`ccb1023`).

| Target (the specification's) | Limit | Result | Run, commit |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL, 25 passed; failed: electrical (stale pending rows), rebuilt (release 1.0's views); open: slack. Run again with this commit's pending list and views, `rebuilt`, `electrical` and `clocks` pass and `slack` stays open | route8 |
| Throughput of the workload run | at least 230 Gb/s | 230.40 Gb/s | release4, ecd6f2a |
| Testbench, RTL and gate level | all pass | bench 16 of 16, `gatesim` 24 of 24 items | release4, ecd6f2a |
| Equivalence, RTL against netlist | pass | `equiv` and `rtl` pass (with `scan_en` and `scan_mode` at 0) | release4, ecd6f2a |
| Mutants (all modules, control logic) | 26 of 30, 14 of 20 | 30 of 30 and 19 of 20, survivor 96 (control); release4 29 and 18 | `signoff run --only design,bench,coverage,mutants`, c4b6c52 |
| Coverage (lines, branches) | 90%, 90% | 3 of 3 items pass | release4, ecd6f2a |
| Cells at synthesis | about 50,000 (ceiling 100,000) | 87,226 | release4, ecd6f2a |
| Outline | 1.3:1 at 52% starting utilization | die 230.364 x 177.930 um, 52.19% | release4, ecd6f2a |
| SLVT share | at most 32% of cells | 11.8% of cells | route8, `make signoff` |
| Setup, SS, func | no negative slack | -17.1 ps, 22 endpoints (route7: -20.2 ps, 9) | route8 |
| Hold, func / shift, worst corner | no negative slack | -3.1 ps / -3.1 ps, 5 endpoints, both at FF; SS and TT pass (route7: -9.3 ps, 141) | route8 |
| Insertion delay, SS / FF, largest | 350 ps clk_core, 420 ps divided | 444.1 / 436.5 / 420.5 ps at SS; 289.5 / 270.2 / 262.4 ps at FF | route8, `make clocks` |
| Skew within each clock, SS | at most 80 ps | 56.4, 51.9, 21.1 ps | route8, `make clocks` |
| Skew at crossings, SS and FF | at most 80 ps | worst -59.2 ps, `clk_core` to `clk_mac` at SS | route8, `make clocks` |
| Macro clock lead | 0 to 80 ps | 8 pins behind at SS (up to 8.1 ps), 11 at FF (up to 15.3 ps) | route8, `make clocks` |
| Clock-pin slew at TT | at most 60 ps | passes (release4: 61.4 ps, 4 pins over) | route8 |
| Slew and capacitance | Liberty's and the SDC's | no pin over in either mode at any corner (worst slew 307.7 ps at SS) | route8 |
| Power of the workload run | (figure only) | 59.8 mW | route8 |
| Static IR drop | at most 3% per rail | 2.49% | release4, ecd6f2a |
| Detailed routing, DRC, LVS | no violation | `routing`, `drc` and `lvs` pass; the ECO round's router ends on the 1,535 markers carried in from its previous try | route8 |
| Reserved M7 tracks | no wire on them | 1,200 of 3,599 tracks in 12 bands, none used | release4, 7ab2eca's check |
| CI time | 20 minutes | 31 minutes (function half 9, flow half 31, of which placement 20) | `.ci/run` on a clean clone of fcdc779 |

## What is closed and what is open

Closed:

- The specification, interface guide, review tables and integration notes (`doc/`); the reference model and
  its cases; the RTL of every unit at full size; the testbench, with the sign-off checks `lock`, `design`,
  `bench`, `coverage` and `mutants`, which CI runs.
- Constraints for `func` and `shift`, the flow from synthesis to GDS with 16 scan chains, the project's own
  checks, each seen to fail on its bad input, and `make handoff` for every view.
- Skew within each clock and at every crossing, at both corners; hold at SS and TT in both modes, clock-pin
  slew at TT, and data slew and capacitance in both modes at every corner (route8).

Open (details in `signoff/pending`, the run records and the specification's Known limitations). Each miss
below has three attempts in the run records and stands in `signoff/pending` with its best figure and cause:

- Setup at SS (-17.1 ps, 22 endpoints) and hold at FF (-3.1 ps, 5 endpoints), in route8.
- Macro clock lead: 8 pins behind at SS and 11 at FF, by up to 15.3 ps (route8).
- Insertion at SS (444.1 ps on `clk_core` against 350).

Also open:

- The repair after global route still times both corners in one session, and stops at its bound with
  thousands of endpoints left; the ECO round then mends them on the routed database.
- Each DRT-1231 retry in the ECO round costs a whole detailed route, and the router's own count after a retry
  includes the markers of the try before.
- Scan capture is timed in no mode (design review, C5).
- CI takes 31 minutes against a 20-minute aim.

## Using the repository

You need the machine's `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`) and its ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and
Python 3.11. Nothing else is installed by the project.

| Command | What it does |
|---|---|
| `make ci` | what CI runs, in two halves side by side that print each step's time: model cases, unit benches and sign-off `lock,design,bench,coverage,mutants`; and the flow through global placement with its checks, `signoff run --early`, and the own checks' bad inputs |
| `make signoff` | the flow to GDS, `signoff run` with every check in both modes and at every corner, then the project's own checks on the final database and their bad inputs; `make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv` |
| `make handoff` | the hand-off views for chip integration, from the final database of `make signoff`, in `build/handoff/` (see the integration notes) |

The flow also runs stage by stage (`make place`, `make cts`, `make grt`, `make route`, `make finish`, in
`build/flow/`), and `make cases`, `make bench`, `make unit`, `make clocks` and `make hold-classes` (hold misses
by class at one corner and mode) run parts of the checks.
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
| `flow/` | the flow's Tcl library and settings, and the bump sites |
| `scripts/` | the project's own checks and report scripts |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `views/` | abstract LEF, Liberty models, pin order, scan chains and skew reports of run route8, generated by `make handoff` |
| `runs/` | run table, run records and layout pictures |
