# Chapala-MDP

Chapala-MDP is the market-data parser of a feed-handler chip. It takes decapsulated UDP payloads as a
512-bit stream, finds each message, runs a short VLIW microprogram chosen by the message's venue and
template, extracts, scales and remaps fields, and sends 256-bit normalized records, two per beat, to the
order-book builder. It is one flat ASAP7 block, `chapala_mdp`, clocked at 900 MHz with divide-by-2
(`clk_mac`) and divide-by-4 (`clk_fab`) clocks made on the block, and it holds 15 + `SLOT_COUNT` SRAM
macros (21 at the chosen `SLOT_COUNT` of 6).

![Routed layout](runs/release9/layout.png)

The picture is the final layout of run `release9` (release 1.1, commit `0cc3ab4`): the north row of directory and VLIW
memories, the constant pair, the remap pair in the middle, and the egress FIFO as four columns of two on the
east side.

## Release 1.1

**Release 1.1 is run `release9`, at commit `0cc3ab4`. The signoff command gives it SIGNOFF PASS, but it is not
signed off, because `make clocks` fails at FF** (row `clocks/macro_lead` in `signoff/pending`). Its RTL also
predates the host's ERROR repair of `dcb76a1` (below).
A clean clone of `624c9ac` (the host's reset repair) with an empty `build/` ran synthesis to global route. The
same checkout was then fast-forwarded to `0cc3ab4`, whose changes touch no flow input (only `tb/`, `doc/`,
`runs/`, `views/` and this file), and `make signoff SIGNOFF_ARGS=--record`, `make handoff`, `make
handoff-views-commit` and `signoff run --release` went on from the saved global route in the same build
(`runs/release9/release9.rst`).

- `signoff run --release`: SIGNOFF PASS, 30 passed, with this run's views in `views/`. `make signoff` gave 28
  passed and failed `rebuilt` only, before the views were built.
- Every own final check passes but `make clocks` at FF: the VLIW slot memories 3, 4 and 5 are clocked 2.8 to
  3.4 ps after the registers that drive them, against a macro clock lead of 0 to 80 ps. They lead by about
  16 ps at SS, and sign-off's hold at FF, which covers their inputs, is met.

Release 1.0 is commit `ecd6f2a` (run `release4`, not signed off). Run `release8` (`913b657`) gave SIGNOFF PASS
with every own check passing, on RTL from before the host's reset repair.

## Divided clocks by clock gating

Commit `fb5b599` makes `clk_mac` and `clk_fab` by clock gating instead of divider flops and muxes, because
route9's insertion report read 440.9 ps on `clk_core` at SS against 350. Two division gates on the root clock
(`u_mac_gate`, `u_fab_gate`) open where the core count goes from 3 to 0 (both) or 1 to 2 (`clk_mac`), so a
`div_sync` pulse can only stretch a divided cycle, never shorten it, and `scan_mode` opens them in test. The
flow splits every clock gate, the division gates included, into copies of at most 24 registers within 20 um on
the 16 taps at leaf level, and a divided register that also has a functional gate passes one merged gate.
`clk_mac` and `clk_fab` are generated clocks on every gate copy, with the root mux as their source. The design
review's rows R16 to R18 and an independent review's D1 to D4 are in `doc/design_review.rst`.

Least / mean / largest arrival and spread in ps at SS, from the tree step's report to global route and from
`make clocks` on the routed database:

| Stage | `clk_core` | `clk_mac` | `clk_fab` | Run, commit |
|---|---|---|---|---|
| Limit | largest 350, spread 80 | largest 420, spread 80 | largest 420, spread 80 | the specification's |
| Estimate from route9's sessions | 282.0 / 300.9 / 338.1 | 296.4 / 302.9 / 307.3 | 296.6 / 301.1 / 307.2 | clock6, `runs/clock6/estimate.tcl` |
| Tree, placement parasitics | 295.4 / 305.6 / 339.8, 44.4 | 280.4 / 305.4 / 319.4, 39.0 | 295.4 / 303.2 / 319.2, 23.8 | release6 to release8 |
| After global route | 301.9 / 321.3 / 355.8, 53.9 | 297.6 / 324.2 / 347.8, 50.2 | 305.2 / 322.4 / 339.4, 34.2 | release6 to release8 |
| Routed, sign-off parasitics | 284.4 / 311.7 / 341.1, 56.7 | 293.7 / 315.4 / 334.4, 40.7 | 293.0 / 313.4 / 331.6, 38.6 | release7 and release8, `make clocks` |
| Tree, repaired RTL | 273.8 / 301.3 / 337.4, 63.6 | 264.9 / 301.2 / 325.3, 60.4 | 292.3 / 301.0 / 311.4, 19.2 | release9, 624c9ac |
| After global route, repaired RTL | 276.3 / 309.3 / 346.8, 70.4 | 267.4 / 311.5 / 331.6, 64.3 | 297.0 / 308.6 / 318.1, 21.2 | release9, 624c9ac |
| Routed, repaired RTL | 265.5 / 300.5 / 328.0, 62.5 | 252.8 / 303.1 / 323.2, 70.4 | 286.0 / 300.6 / 312.9, 26.9 | release9, `make clocks` |
| Route9, divider flops | 403.6 mean, 440.9 largest, 56.2 | 396.9 mean, 431.8 largest, 51.5 | 406.0 mean, 415.1 largest, 21.3 | route9, `make clocks` |

## Targets and results

The RTL is frozen at commit `a53c932`, and after the freeze an RTL change needs a reason from a report, a
review or a failing test, written in its commit. The clock gating of `fb5b599` gives route9's insertion report as
its reason, and the host's reset repairs of `22d54b5`, `624c9ac` and `dcb76a1` the failing `reset_windows` run. The table
gives the figures of run `release9` (release 1.1, commit `0cc3ab4`) from the signoff command and `make signoff`,
unless the row names another run.

| Target (the specification's) | Limit | Result | Run, commit |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 passed, with `--release`; `make signoff` gave 28 passed and failed `rebuilt` only, before the views were built | release9, 0cc3ab4 |
| Throughput of the workload run | at least 230 Gb/s | 230.40 Gb/s | release9 |
| Testbench, RTL and gate level | all pass | bench 16 of 16 with `reset_windows`, `gatesim` 24 of 24 items | release9 |
| Equivalence, RTL against netlist | pass | `equiv` and `rtl` pass (with `scan_en` and `scan_mode` at 0) | release9 |
| Mutants (all modules, control logic) | 85%, 70% | 30 of 30 and 19 of 20, survivor 96 (control) | release9 |
| Coverage (lines, branches) | 90%, 90% | 99.1%, 98.9% | release9 |
| Cells at synthesis | about 50,000 (ceiling 100,000) | 87,265 (the signoff command's count: 87,244) | release9 |
| Outline | 1.3:1 at 52% starting utilization | die 230.364 x 177.930 um, 52.14% | release9 |
| SLVT share | at most 32% of cells | 8.9% of cells | release9, `make signoff` |
| Setup, SS, func | no negative slack | +4.9 ps | release9 |
| Hold, func / shift, worst corner | no negative slack | +2.7 ps / +2.0 ps, both at FF; +19.7 / +6.5 ps at SS, +9.8 / +5.8 ps at TT | release9 |
| Insertion delay, SS / FF, largest | 350 ps clk_core, 420 ps divided | 328.0 / 323.2 / 312.9 ps at SS; 221.6 / 219.7 / 211.0 ps at FF | release9, `make clocks` |
| Skew within each clock, SS | at most 80 ps | 62.5, 70.4, 26.9 ps | release9, `make clocks` |
| Skew at crossings, SS and FF | at most 80 ps | worst -56.3 ps, `clk_mac` to `clk_core` at SS | release9, `make clocks` |
| Macro clock lead | 0 to 80 ps | **missed at FF**: 6.2 to 49.5 ps at SS, -3.4 to 31.8 ps at FF (VLIW slots 3 to 5 behind) | release9, `make clocks` |
| Clock-pin slew at TT | at most 60 ps | 50.1 ps | release9 |
| Slew and capacitance | Liberty's and the SDC's | none over, worst data slew 270 ps at FF | release9 |
| Power of the workload run | (figure only) | 60.0 mW | release9 |
| Static IR drop | at most 3% per rail | 2.17% (VDD), 1.43% (VSS) | release9 |
| Detailed routing, DRC, LVS | no violation | `routing`, `drc` and `lvs` pass | release9 |
| Reserved M7 tracks | no wire on them | 1,200 of 3,599 tracks in 12 bands, none used | release9, `make signoff` |
| CI time | 20 minutes | 1,019 s (17.0 minutes) in the CI run of `df036cd`, with no flow run beside it; 1,319 s on `e37a901` with a flow run of 8 threads and a hand-off run beside it | CI, `.ci/run` on a clean checkout |

## What is closed and what is open

Closed:

- The specification, interface guide, review tables and integration notes (`doc/`); the reference model and
  its cases; the RTL of every unit at full size, with the divided clocks by clock gating; the testbench, with
  the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants`, which CI runs.
- Constraints for `func` and `shift`, the flow from synthesis to GDS with 16 scan chains, the project's own
  checks, each seen to fail on its bad input, and `make handoff` for every view.
- On release9's final database (release 1.1, the repaired RTL): every check of the signoff command, with SIGNOFF
  PASS, 30 passed, in its release run; setup and hold in both modes at SS, TT and FF; insertion, skew within each
  clock and at every crossing at SS and FF; the macro clock lead at SS; clock-pin slew at TT; every own final
  check but `make clocks` at FF. Release8 (`913b657`, RTL before the reset repair) met every own check as well.
- Host writes around a core or fab reset end with ERROR only when nothing took effect (`22d54b5`, `624c9ac`),
  and the `reset_windows` run holds every transfer to the reset windows of the interface guide (AHB-Lite slave).
- An ERROR response in its first cycle when the fab reset reaches the slave takes its second cycle before the
  slave holds `ahb_hreadyout` low (`dcb76a1`). The `reset_windows` run sweeps `rst_fab_n` across six kinds of
  transfer that end with ERROR and checks the response at every `clk_fab` edge; it failed on the RTL before.
- The merged gates' multicycle paths (design review, D4): a netlist simulation asserts that every merged gate
  pulses only at its divided clock's edges (`make merged-gates-final`, in the final checks since `fd7e510`).
- Scan capture, not a sign-off mode, is timed by the project's own report (`make capture`, design review C5):
  on release9's final database it met setup, and hold by 23.9 / 12.3 / 2.0 ps at SS / TT / FF.
- The stages to global route repeat at a fixed thread count (two clean builds of `64362c5`; release6 equals
  release5 through placement; release7's databases through the tree step equal release6's byte for byte, and its
  global-route DEF and guides do too; release8 read release7's figures up to the ECO round's swaps). Release9's
  detailed route ran twice from one global route, and both ended with 662,881 um of wire, 977,487 vias and no
  violation (the first was stopped before it wrote its database).

Open (details in the run records and the specification's Known limitations):

- The RTL of `dcb76a1` (the host's ERROR repair) has not been laid out. Release 1.1 has the RTL before it.
- Macro clock lead at FF (release9, pending row `clocks/macro_lead`): VLIW slot memories 3, 4 and 5 are clocked
  2.8 to 3.4 ps after the registers that drive them, against 0 to 80 ps, so `make clocks` fails at FF. The ECO
  round's macro-clock step judged the lead at SS only and hung these memories' buffers on a tap net whose long
  wire to the north row keeps its delay at FF while the registers' cell delays fall. The step now judges both
  corners and counts the new wire, which no run has tried yet.
- Release9's tree is less even than release8's: `clk_core` spread 62.5 ps and `clk_mac` 70.4 ps at SS,
  routed (release8: 56.7 and 40.7), against 80 ps.
- The ECO round repairs all divided-clock hold paths (3,721 hold buffers in release9, 3,489 in release6 to
  release8), since the flow's repair at global route leaves them to it.
- Each DRT-1231 retry in the ECO round costs a whole detailed route (two in each of release6 to release9,
  whose rounds took 7,734, 8,024, 7,309 and 6,848 s), and the router's own count after a retry includes the
  markers of the try before.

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
| `views/` | abstract LEF, Liberty models, pin order, scan chains and skew reports of run release9, generated by `make handoff` |
| `runs/` | run table, run records and layout pictures |
