# Chapala-MDP

Chapala-MDP is the market-data parser of a feed-handler chip. It takes decapsulated UDP payloads as a
512-bit stream, finds each message, runs a short VLIW microprogram chosen by the message's venue and
template, extracts, scales and remaps fields, and sends 256-bit normalized records, two per beat, to the
order-book builder. It is one flat ASAP7 block, `chapala_mdp`, clocked at 900 MHz with divide-by-2
(`clk_mac`) and divide-by-4 (`clk_fab`) clocks made on the block, and it holds 15 + `SLOT_COUNT` SRAM
macros (21 at the chosen `SLOT_COUNT` of 6).

![Routed layout](runs/release10/layout.png)

The picture is the final layout of run `release10` (release 1.2, commit `15f59e1`): the north row of directory and VLIW
memories, the constant pair, the remap pair in the middle, and the egress FIFO as four columns of two on the
east side.

## Release 1.2

**Release 1.2 is run `release10`, the layout of the host's ERROR repair (`dcb76a1`) with the flow of `15f59e1`.
The signoff command gives it SIGNOFF PASS, but it is not signed off, because `make clocks` fails at SS and FF**
(rows `clocks/macro_lead` and `clocks/skew` in `signoff/pending`).
A clean clone of `dcb76a1` with an empty `build/` ran synthesis to placement. The tree step and global route
ran at `b61e0b6`, which adds the branch buffers of the tree step, and the detailed route and ECO round at
`15f59e1`. None of the changes between them touches a stage that had already run, so `15f59e1` rebuilds the
run. `make signoff SIGNOFF_ARGS=--record`, `make handoff`, `make handoff-views-commit`
and `signoff run --release` followed in the same checkout (`runs/release10/release10.rst`).

- `signoff run --release`: SIGNOFF PASS, 30 passed, with this run's views in `views/`. `make signoff` gave 28
  passed and failed `rebuilt` only, before the views were built.
- Every own final check passes but `make clocks`. At SS the `clk_core` spread is 84.9 ps against 80, because
  the report counts the early macro clock pins with the registers, and VLIW slot memories 1 and 2 lead their registers by
  -4.7 and -1.3 ps. At FF both directory ways and slot memories 1, 2 and 4 lead by -3.6 to -17.3 ps, against a
  macro clock lead of 0 to 80 ps. Sign-off's hold at FF, which covers every macro input, is met (+2.1 ps).

Release 1.1 is run `release9` (`0cc3ab4`), on the RTL before `dcb76a1`. It gave SIGNOFF PASS, and `make clocks`
failed at FF on three VLIW slot memories (-3.4 ps at worst). Release 1.0 is commit `ecd6f2a` (run `release4`,
not signed off). Run `release8` (`913b657`) gave SIGNOFF PASS with every own check passing, on RTL from before
the host's reset repairs.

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
| Tree, branch buffers | 292.4 / 303.8 / 352.6, 60.2 | 281.3 / 301.4 / 345.5, 64.2 | 295.4 / 302.2 / 330.9, 35.5 | release10, b61e0b6 |
| After global route, branch buffers | 293.3 / 309.2 / 362.4, 69.1 | 284.9 / 310.9 / 353.3, 68.4 | 299.0 / 307.8 / 336.6, 37.7 | release10, b61e0b6 |
| Routed, branch buffers | 251.8 / 300.0 / 336.8, 84.9 | 276.0 / 301.7 / 328.9, 53.0 | 290.3 / 298.5 / 309.4, 19.2 | release10, `make clocks` |
| Route9, divider flops | 403.6 mean, 440.9 largest, 56.2 | 396.9 mean, 431.8 largest, 51.5 | 406.0 mean, 415.1 largest, 21.3 | route9, `make clocks` |

## Targets and results

The RTL is frozen at commit `a53c932`, and after the freeze an RTL change needs a reason from a report, a
review or a failing test, written in its commit. The clock gating of `fb5b599` gives route9's insertion report as
its reason, and the host's reset repairs of `22d54b5`, `624c9ac` and `dcb76a1` the failing `reset_windows` run. The table
gives the figures of run `release10` (release 1.2, commit `15f59e1`) from the signoff command and `make signoff`,
unless the row names another run.

| Target (the specification's) | Limit | Result | Run, commit |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 passed, with `--release`; `make signoff` gave 28 passed and failed `rebuilt` only, before the views were built | release10, 15f59e1 |
| Throughput of the workload run | at least 230 Gb/s | 230.40 Gb/s | release10 |
| Testbench, RTL and gate level | all pass | bench 16 of 16 with `reset_windows`, `gatesim` 24 of 24 items | release10 |
| Equivalence, RTL against netlist | pass | `equiv` and `rtl` pass (with `scan_en` and `scan_mode` at 0) | release10 |
| Mutants (all modules, control logic) | 85%, 70% | 30 of 30 and 19 of 20, survivor 96 (control) | release10 |
| Coverage (lines, branches) | 90%, 90% | 99.1%, 98.9% | release10 |
| Cells at synthesis | about 50,000 (ceiling 100,000) | 87,575 (the signoff command's count: 87,554) | release10 |
| Outline | 1.3:1 at 52% starting utilization | die 230.364 x 177.930 um, 52.30% | release10 |
| SLVT share | at most 32% of cells | 16.0% of cells | release10, `make signoff` |
| Setup, SS, func | no negative slack | +7.6 ps | release10 |
| Hold, func / shift, worst corner | no negative slack | +2.1 ps / +2.1 ps, both at FF; +16.7 / +9.6 ps at SS, +8.2 / +8.2 ps at TT | release10 |
| Insertion delay, SS / FF, largest | 350 ps clk_core, 420 ps divided | 336.8 / 328.9 / 309.4 ps at SS; 216.7 / 214.0 / 204.5 ps at FF | release10, `make clocks` |
| Skew within each clock, SS | at most 80 ps | **missed**: 84.9 ps on `clk_core`, counting 13 early macro clock pins (registers alone: 50.9 ps); 53.0 and 19.2 ps | release10, `make clocks` |
| Skew at crossings, SS and FF | at most 80 ps | worst -56.1 ps, `clk_mac` to `clk_core` at SS | release10, `make clocks` |
| Macro clock lead | 0 to 80 ps | **missed**: -4.7 to 58.2 ps at SS, -17.3 to 36.2 ps at FF (directory ways and VLIW slots 1, 2 and 4 behind) | release10, `make clocks` |
| Clock-pin slew at TT | at most 60 ps | 51.2 ps | release10 |
| Slew and capacitance | Liberty's and the SDC's | none over, worst data slew 253 ps at SS | release10 |
| Power of the workload run | (figure only) | 61.3 mW | release10 |
| Static IR drop | at most 3% per rail | 2.23% (VDD), 1.34% (VSS) | release10 |
| Detailed routing, DRC, LVS | no violation | `routing`, `drc` and `lvs` pass | release10 |
| Reserved M7 tracks | no wire on them | 1,200 of 3,599 tracks in 12 bands, none used | release10, `make signoff` |
| CI time | 20 minutes | 948 s (15.8 minutes) in the CI run of `9d52aae`, with a `signoff run --release` of 6 jobs beside it; 1,019 s on `df036cd` with nothing beside it | CI, `.ci/run` on a clean checkout |

## What is closed and what is open

Closed:

- The specification, interface guide, review tables and integration notes (`doc/`); the reference model and
  its cases; the RTL of every unit at full size, with the divided clocks by clock gating; the testbench, with
  the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants`, which CI runs.
- Constraints for `func` and `shift`, the flow from synthesis to GDS with 16 scan chains, the project's own
  checks, each seen to fail on its bad input, and `make handoff` for every view.
- On release10's final database (release 1.2, the host's ERROR repair): every check of the signoff command,
  with SIGNOFF PASS in its release run; setup and hold in both modes at SS, TT and FF; insertion at SS and FF,
  skew at every crossing, skew within `clk_mac` and `clk_fab`, and within `clk_core` at FF; clock-pin slew at
  TT; every own final check but `make clocks`. Release8 (`913b657`, RTL before the reset repairs) met every own
  check as well.
- Host writes around a core or fab reset end with ERROR only when nothing took effect (`22d54b5`, `624c9ac`),
  and the `reset_windows` run holds every transfer to the reset windows of the interface guide (AHB-Lite slave).
- An ERROR response in its first cycle when the fab reset reaches the slave takes its second cycle before the
  slave holds `ahb_hreadyout` low (`dcb76a1`). The `reset_windows` run sweeps `rst_fab_n` across six kinds of
  transfer that end with ERROR and checks the response at every `clk_fab` edge; it failed on the RTL before.
- The merged gates' multicycle paths (design review, D4): a netlist simulation asserts that every merged gate
  pulses only at its divided clock's edges (`make merged-gates-final`, in the final checks since `fd7e510`).
- Scan capture, not a sign-off mode, is timed by the project's own report (`make capture`, design review C5):
  on release10's final database it met setup, and hold by 14.6 / 12.5 / 2.1 ps at SS / TT / FF.
- The stages to global route repeat at a fixed thread count (two clean builds of `64362c5`; release6 equals
  release5 through placement; release7's databases through the tree step equal release6's byte for byte, and its
  global-route DEF and guides do too; release8 read release7's figures up to the ECO round's swaps). Release9's
  detailed route ran twice from one global route, and both ended with 662,881 um of wire, 977,487 vias and no
  violation (the first was stopped before it wrote its database).

Open (details in the run records and the specification's Known limitations):

- Macro clock lead (release10, pending row `clocks/macro_lead`): VLIW slot memories 1 and 2 lead their
  registers by -4.7 and -1.3 ps at SS, and at FF the directory ways and slot memories 1, 2 and 4 lead by -3.6 to
  -17.3 ps, against 0 to 80 ps. The ECO round's macro clock step now judges SS and FF and counts the new wire,
  but for the north row no tree net within its reach arrives early enough, and the routed wires took 8 to 24 ps
  more than its 0.3 ps per um. Release8 met the window, release9 missed it at FF by 3.4 ps.
- Skew within `clk_core` at SS (release10, pending row `clocks/skew`): 84.9 ps against 80. The skew report counts
  13 `clk_core` macro clock pins with the registers, and the round's aim of 40 ps at the worse corner put the
  constants of slot 0 47.4 ps ahead at SS, at 251.8 ps, while the latest register is at 336.8 ps. The registers
  alone span 50.9 ps.
- The leaf balance ends within 15 ps of its target, but the tree step's own reading afterwards puts clock gates
  with four or five delay buffers 33 to 48 ps later (release10); the cause is not known.
- The ECO round repairs all divided-clock hold paths (3,337 hold buffers in release10, 3,721 in release9),
  since the flow's repair at global route leaves them to it.
- Each DRT-1231 retry in the ECO round costs a whole detailed route (two in each of release6 to release9, one
  in release10, whose rounds took 7,734, 8,024, 7,309, 6,848 and 3,253 s), and the router's own count after a
  retry includes the markers of the try before.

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
| `views/` | abstract LEF, Liberty models, pin order, scan chains and skew reports of run release10, generated by `make handoff` |
| `runs/` | run table, run records and layout pictures |
