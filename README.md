# Chapala-MDP

Chapala-MDP is the market-data parser of a feed-handler chip. It takes decapsulated UDP payloads as a
512-bit stream, finds each message, runs a short VLIW microprogram chosen by the message's venue and
template, extracts, scales and remaps fields, and sends 256-bit normalized records, two per beat, to the
order-book builder. It is one flat ASAP7 block, `chapala_mdp`, clocked at 900 MHz with divide-by-2
(`clk_mac`) and divide-by-4 (`clk_fab`) clocks made on the block, and it holds 15 + `SLOT_COUNT` SRAM
macros (21 at the chosen `SLOT_COUNT` of 6).

![Routed layout](runs/route9/layout.png)

The picture is the final layout of run `route9`: the north row of directory and VLIW memories, the constant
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
and `signoff run --only rebuilt` found every committed view equal to the rebuilt one. `views/` now holds route9's.

## Since release 1.0

Run `route9` is the latest run of the ECO round and of `make signoff` (`runs/route9/route9.rst`): route7's
stages to detailed route, from a clean checkout of `fc68d7b`, then, in the same build, the ECO round, the final
stages, `make signoff` and `make handoff` at `7e18987`, which differs from `fc68d7b` only in the ECO round's
scripts and settings and the run records. It is not one clean checkout. With this commit's pending list and
route9's views, the signoff command's whole run on route9's final database ends `SIGNOFF PASS chapala_mdp: 28
passed` (`runs/route9/signoff.txt`). The project's own insertion and skew report still fails on insertion at SS
and on the macro clock lead (below), so `make signoff` ends in an error there.

The ECO round on the routed database times each corner and mode in a session of its own, as the signoff command
does, and its readings equal sign-off's. It puts each hold chain on the worst hold path's own branch, beside the
pin on a macro (1,663 buffers), buffers inputs that stay over the slew limit, moves macro clock buffers that
trail their registers to an earlier tree net, and routes the changes again, destroying the wires of any cell
whose pin the router finds without access (DRT-1231 came once, and the retry passed it). After the route it
swaps the threshold-voltage flavour of cells on the paths still short, which changes no wire: 8 cells to SL
for setup and 40 to R for hold met setup at SS (+3.3 ps) and hold at FF (+0.8 ps) in both modes. The round's
router ends on a count (690) that equals the markers carried in from its previous try, while the signoff
command's routing and DRC checks pass.

## Targets and results

The RTL is frozen at commit `a53c932`, and after the freeze an RTL change needs a reason from a report, a
review or a failing test, written in its commit. Figures are the signoff command's on `release4` (commit
`ecd6f2a`) unless the row names another run; `route9` is the run above (`fc68d7b` to detailed route, then
`7e18987`).

| Target (the specification's) | Limit | Result | Run, commit |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 passed, on route9's final database with this commit's pending list and views; `make signoff` on it had failed `slack` only on the stale pending rows and `rebuilt` before `make handoff` built the views | route9, `signoff run` |
| Throughput of the workload run | at least 230 Gb/s | 230.40 Gb/s | release4, ecd6f2a |
| Testbench, RTL and gate level | all pass | bench 16 of 16, `gatesim` 24 of 24 items | release4, ecd6f2a |
| Equivalence, RTL against netlist | pass | `equiv` and `rtl` pass (with `scan_en` and `scan_mode` at 0) | release4, ecd6f2a |
| Mutants (all modules, control logic) | 26 of 30, 14 of 20 | 30 of 30 and 19 of 20, survivor 96 (control); release4 29 and 18 | `signoff run --only design,bench,coverage,mutants`, c4b6c52 |
| Coverage (lines, branches) | 90%, 90% | 3 of 3 items pass | release4, ecd6f2a |
| Cells at synthesis | about 50,000 (ceiling 100,000) | 87,226 | release4, ecd6f2a |
| Outline | 1.3:1 at 52% starting utilization | die 230.364 x 177.930 um, 52.19% | release4, ecd6f2a |
| SLVT share | at most 32% of cells | 11.8% of cells | route9, `make signoff` |
| Setup, SS, func | no negative slack | +3.3 ps (route8: -17.1 ps, 22 endpoints) | route9 |
| Hold, func / shift, worst corner | no negative slack | +0.8 ps / +0.8 ps, both at FF; +12.6 / +6.1 ps at SS, +7.3 / +7.3 ps at TT (route8: -3.1 ps at FF, 5 endpoints) | route9 |
| Insertion delay, SS / FF, largest | 350 ps clk_core, 420 ps divided | 440.9 / 431.8 / 415.1 ps at SS; 286.8 / 267.7 / 258.7 ps at FF | route9, `make clocks` |
| Skew within each clock, SS | at most 80 ps | 56.2, 51.5, 21.3 ps | route9, `make clocks` |
| Skew at crossings, SS and FF | at most 80 ps | worst -59.3 ps, `clk_core` to `clk_mac` at SS | route9, `make clocks` |
| Macro clock lead | 0 to 80 ps | 8 pins behind at SS (up to 8.7 ps), 10 at FF (up to 15.8 ps) | route9, `make clocks` |
| Clock-pin slew at TT | at most 60 ps | passes, 56.2 ps (release4: 61.4 ps, 4 pins over) | route9 |
| Slew and capacitance | Liberty's and the SDC's | no pin over in either mode at any corner | route9 |
| Power of the workload run | (figure only) | 59.7 mW | route9 |
| Static IR drop | at most 3% per rail | 2.49% | route9 |
| Detailed routing, DRC, LVS | no violation | `routing`, `drc` and `lvs` pass; the ECO round's router ends on the 690 markers carried in from its previous try | route9 |
| Reserved M7 tracks | no wire on them | 1,200 of 3,599 tracks in 12 bands, none used | release4, 7ab2eca's check |
| CI time | 20 minutes | 25 minutes (function half 7, flow half 25, of which placement 16 and the own checks 8) | `.ci/run` on a clean clone of 5b58e1a |

## What is closed and what is open

Closed:

- The specification, interface guide, review tables and integration notes (`doc/`); the reference model and
  its cases; the RTL of every unit at full size; the testbench, with the sign-off checks `lock`, `design`,
  `bench`, `coverage` and `mutants`, which CI runs.
- Constraints for `func` and `shift`, the flow from synthesis to GDS with 16 scan chains, the project's own
  checks, each seen to fail on its bad input, and `make handoff` for every view.
- Setup and hold in both modes at SS, TT and FF; skew within each clock and at every crossing, at both corners;
  clock-pin slew at TT; data slew and capacitance in both modes at every corner (route9).

Open (details in `signoff/pending`, the run records and the specification's Known limitations). Each miss
below is in the project's own insertion and skew report (`make clocks`), not a signoff command check, has three
attempts in the run records and stands in `signoff/pending` with its best figure and cause:

- Insertion at SS: 440.9 ps on `clk_core` against 350 and 431.8 ps on `clk_mac` against 420 (route9).
- Macro clock lead: 8 pins behind at SS, by up to 8.7 ps, and 10 at FF, by up to 15.8 ps (route9).

Also open:

- The repair after global route still times both corners in one session, and stops at its bound with
  thousands of endpoints left; the ECO round then mends them on the routed database.
- Each DRT-1231 retry in the ECO round costs a whole detailed route, and the router's own count after a retry
  includes the markers of the try before.
- Hold at FF is met by 0.8 ps, read in the block's own sessions only.
- Route9 is not one clean checkout, and `make signoff` from a clean checkout of `7e18987` was not run.
- Scan capture is timed in no mode (design review, C5).
- CI takes 25 minutes against a 20-minute aim.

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
| `views/` | abstract LEF, Liberty models, pin order, scan chains and skew reports of run route9, generated by `make handoff` |
| `runs/` | run table, run records and layout pictures |
