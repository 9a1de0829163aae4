# Chapala-MDP

Chapala-MDP is the market-data parser of a feed-handler chip. It takes decapsulated UDP payloads as a
512-bit stream, finds each message, runs a short VLIW microprogram chosen by the message's venue and
template, extracts, scales and remaps fields, and sends 256-bit normalized records, two per beat, to the
order-book builder. It is one flat ASAP7 block, `chapala_mdp`, clocked at 900 MHz with divide-by-2
(`clk_mac`) and divide-by-4 (`clk_fab`) clocks made on the block, and it holds 15 + `SLOT_COUNT` SRAM
macros (21 at the chosen `SLOT_COUNT` of 6).

![Routed layout](runs/release8/layout.png)

The picture is the final layout of run `release8` (commit `913b657`): the north row of directory and VLIW
memories, the constant pair, the remap pair in the middle, and the egress FIFO as four columns of two on the
east side.

## Release 1.1

**Release 1.1 is not yet made.** Run `release8` built commit `913b657` from one clean checkout with an empty
`build/`, in one session, and passed every check of the signoff command: `make signoff` ended with `rebuilt`
alone failing, since the views are built after it, and `signoff run --release` with this run's views in
`views/` gave SIGNOFF PASS, 30 passed (`runs/release8/release8.rst`). Every target of the project's own checks passes
there too.

That database has the RTL from before the host's reset repair (`22d54b5`, `624c9ac`). In it, a host write
around a core or fab reset could end with ERROR although the table, `VENUE` or `CONTROL` took effect, which the
testbench's `reset_windows` run catches. The repaired RTL passes the testbench, coverage and mutants, and
simulates at gate level from its synthesized netlist, but has not been laid out to the end. Run `release9` of
`624c9ac` met setup and hold at global route with no overflow, and its detailed route ended with no violation
in the router's count, but the kernel's out-of-memory killer stopped it before it wrote its database, because
release8's release run and hand-off ran beside it. Release 1.1 is to be that RTL's run. Release 1.0 is commit `ecd6f2a` (run `release4`, not signed
off).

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
| Route9, divider flops | 403.6 mean, 440.9 largest, 56.2 | 396.9 mean, 431.8 largest, 51.5 | 406.0 mean, 415.1 largest, 21.3 | route9, `make clocks` |

## Targets and results

The RTL is frozen at commit `a53c932`, and after the freeze an RTL change needs a reason from a report, a
review or a failing test, written in its commit. The clock gating of `fb5b599` gives route9's insertion report as
its reason, and the host's reset repair of `22d54b5` and `624c9ac` the failing `reset_windows` run. The table
gives the figures of run `release8` (commit `913b657`, one clean checkout, RTL before the reset repair) from the
signoff command and `make signoff`, unless the row names another run or commit.

| Target (the specification's) | Limit | Result | Run, commit |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 passed, with `--release`; `make signoff` gave 28 passed and failed `rebuilt` only, before the views were built | release8, 913b657 |
| Throughput of the workload run | at least 230 Gb/s | 230.40 Gb/s | release8 |
| Testbench, RTL and gate level | all pass | bench 16 of 16, `gatesim` 24 of 24 items; at `cef89c6`, bench 16 of 16 with `reset_windows`, and the 12 runs pass on `624c9ac`'s synthesized netlist | release8; `cef89c6` |
| Equivalence, RTL against netlist | pass | `equiv` and `rtl` pass (with `scan_en` and `scan_mode` at 0) | release8 |
| Mutants (all modules, control logic) | 85%, 70% | 30 of 30 and 19 of 20, survivor 96 (control), at release8 and at `cef89c6` | release8; `cef89c6` |
| Coverage (lines, branches) | 90%, 90% | 99.1%, 98.9% at release8 and at `cef89c6` | release8; `cef89c6` |
| Cells at synthesis | about 50,000 (ceiling 100,000) | 86,909; 87,265 at `624c9ac` | release8; release9 |
| Outline | 1.3:1 at 52% starting utilization | die 230.364 x 177.930 um, 52.09% | release8 |
| SLVT share | at most 32% of cells | 8.9% of cells | release8, `make signoff` |
| Setup, SS, func | no negative slack | +3.4 ps (release7: -0.5 ps, one endpoint) | release8 |
| Hold, func / shift, worst corner | no negative slack | +2.7 ps / +2.7 ps, both at FF; +15.1 / +3.9 ps at SS, +8.7 / +5.0 ps at TT | release8 |
| Insertion delay, SS / FF, largest | 350 ps clk_core, 420 ps divided | 341.1 / 334.4 / 331.6 ps at SS; 238.3 / 233.5 / 224.9 ps at FF | release8, `make clocks` |
| Skew within each clock, SS | at most 80 ps | 56.7, 40.7, 38.6 ps | release8, `make clocks` |
| Skew at crossings, SS and FF | at most 80 ps | worst -59.0 ps, `clk_fab` to `clk_core` at SS | release8, `make clocks` |
| Macro clock lead | 0 to 80 ps | 6.9 to 32.7 ps at SS, 1.1 to 21.2 ps at FF | release8, `make clocks` |
| Clock-pin slew at TT | at most 60 ps | 51.9 ps | release8 |
| Slew and capacitance | Liberty's and the SDC's | none over, worst data slew 260 ps at SS | release8 |
| Power of the workload run | (figure only) | 60.0 mW | release8 |
| Static IR drop | at most 3% per rail | 2.21% (VDD), 1.46% (VSS) | release8 |
| Detailed routing, DRC, LVS | no violation | `routing`, `drc` and `lvs` pass | release8 |
| Reserved M7 tracks | no wire on them | 1,200 of 3,599 tracks in 12 bands, none used | release8, `make signoff` |
| CI time | 20 minutes | 1,019 s (17.0 minutes) in the CI run of `df036cd`, with no flow run beside it; 1,319 s on `e37a901` with a flow run of 8 threads and a hand-off run beside it | CI, `.ci/run` on a clean checkout |

## What is closed and what is open

Closed:

- The specification, interface guide, review tables and integration notes (`doc/`); the reference model and
  its cases; the RTL of every unit at full size, with the divided clocks by clock gating; the testbench, with
  the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants`, which CI runs.
- Constraints for `func` and `shift`, the flow from synthesis to GDS with 16 scan chains, the project's own
  checks, each seen to fail on its bad input, and `make handoff` for every view.
- On release8's final database (one clean checkout of `913b657`, RTL before the reset repair): every check of
  the signoff command, with SIGNOFF PASS, 30 passed, in its release run; setup and hold in both modes at SS, TT and FF;
  insertion, skew within each clock and at every crossing, and the macro clock lead at SS and FF; clock-pin slew
  at TT; every own final check. The ECO round's threshold-voltage passes of `5f2607d` met setup in one pass.
- Host writes around a core or fab reset end with ERROR only when nothing took effect (`22d54b5`, `624c9ac`),
  and the `reset_windows` run holds every transfer to the reset windows of the interface guide (AHB-Lite slave).
- The merged gates' multicycle paths (design review, D4): a netlist simulation asserts that every merged gate
  pulses only at its divided clock's edges (`make merged-gates-final`, in the final checks since `fd7e510`).
- Scan capture, not a sign-off mode, is timed by the project's own report (`make capture`, design review C5):
  on release8's final database it met setup, and hold by 25.2 / 11.9 / 3.8 ps at SS / TT / FF.
- The stages to global route repeat at a fixed thread count (two clean builds of `64362c5`; release6 equals
  release5 through placement; release7's databases through the tree step equal release6's byte for byte, and its
  global-route DEF and guides do too; release8 read release7's figures up to the ECO round's swaps).

Open (details in the run records and the specification's Known limitations):

- Release 1.1: the layout of the repaired RTL. Release9 of `624c9ac` is to go on from its global route
  through the detailed route, the ECO round, `make signoff`, `make handoff`, `make handoff-views-commit` and `signoff run
  --release`. Its tree step read a spread of 63.6 ps on `clk_core` (release8: 44.4 ps) and global route 70.4 ps,
  against 80 ps at sign-off. `views/` holds release8's views, of the RTL before the repair.
- The ECO round repairs all divided-clock hold paths (3,489 hold buffers in release6 to release8), since the flow's repair
  at global route leaves them to it.
- Each DRT-1231 retry in the ECO round costs a whole detailed route (two in each of release6 to release8,
  whose rounds took 7,734, 8,024 and 7,309 s), and the router's own count after a retry includes the markers of the try before.
- The macro clock lead at FF is 1.1 ps at its least (VLIW slot 5), inside its window by little.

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
| `views/` | abstract LEF, Liberty models, pin order, scan chains and skew reports of run release8, generated by `make handoff` |
| `runs/` | run table, run records and layout pictures |
