# Chapala-MDP

Chapala-MDP is the market-data parser of a feed-handler chip. It takes decapsulated UDP payloads as a
512-bit stream, finds each message, runs a short VLIW microprogram chosen by the message's venue and
template, extracts, scales and remaps fields, and sends 256-bit normalized records, two per beat, to the
order-book builder. It is one flat ASAP7 block, `chapala_mdp`, clocked at 900 MHz with divide-by-2
(`clk_mac`) and divide-by-4 (`clk_fab`) clocks made on the block, and it holds 15 + `SLOT_COUNT` SRAM
macros (21 at the chosen `SLOT_COUNT` of 6).

![Routed layout](runs/release5/layout.png)

The picture is the final layout of run `release5` (commit `64362c5`, the divided clocks by clock gating): the north row of directory and VLIW memories, the constant
pair, the remap pair in the middle, and the egress FIFO as four columns of two on the east side.

## Release 1.1

**Release 1.1 is not yet made.** Its run, `release5`, built commit `64362c5` from one clean checkout with an
empty `build/` through detailed route, the ECO round and the final stages, and the signoff command's run of
`make signoff SIGNOFF_ARGS=--record` was still going when this commit landed; `make handoff`,
`make handoff-views-commit` and `signoff run --release` did not start. The checks that had ended fail the
release (`runs/release5/release5.rst`):

| Check at release5 | Figure | Cause |
|---|---|---|
| `slack` | setup at SS -2.1 ps, 2 endpoints (the directory ways' `addr_in[7]`); hold met in both modes at every corner | the ECO round moved the ways' clocks to a 47 ps lead, and its threshold-voltage passes recovered 51 of the 53 ps lost |
| `parasitics` | 8 nets without parasitics at SS, TT and FF | the merged gates' enable cells and nets shared one name; mended in `cbf08cc` |
| `gatesim` | the final netlist did not read into Yosys | the same name; mended in `cbf08cc` |
| `electrical` | data slew: 67 / 72 / 81 pins over 320 ps at SS / TT / FF, worst 344.7 ps at SS | not yet traced; the ECO round's last slew reading was before its route |

Passing there: `routing`, `drc`, `lvs`, `macros`, `corners`, `bench`, `coverage`, `mutants`, `design`, `grid`,
`placement`, `size`. So release 1.1 needs a new clean run of a commit with these mended. Until then the last
design that signs off is route9's (below), which misses insertion; release 1.0 (`ecd6f2a`) is the last release.

## Release 1.0

Release 1.0 is commit `ecd6f2a`, and it is not signed off: run `release4` built it from a clean checkout and
ended `SIGNOFF FAIL: 25 passed; failed: slack, clocks, electrical, rebuilt` (`runs/release4/release4.rst`).

## Since release 1.0

Run `route9` took release 1.0's misses to a `SIGNOFF PASS` (28 passed) on its final database, but not from one
clean checkout, and the project's own insertion and skew report still failed there: 440.9 ps on `clk_core` at
SS against 350, 431.8 ps on `clk_mac` against 420, and eight macro clock pins up to 8.7 ps behind their
registers (`runs/route9/route9.rst`). The divider flops and muxes at the centre made the divided heads late, and
`clk_core` carried some 140 ps of head padding to follow them within 80 ps.

Commit `fb5b599` makes the divided clocks by clock gating instead. Two division gates on the root clock
(`u_mac_gate`, `u_fab_gate`) open where the core count goes from 3 to 0 (both) or 1 to 2 (`clk_mac`), so a
`div_sync` pulse can only stretch a divided cycle, never shorten it; `scan_mode` opens them in test. The flow
splits every clock gate, the division gates included, into copies of at most 24 registers within 20 um on the
16 taps at leaf level, and a divided register that also has a functional gate passes one merged gate. `clk_mac`
and `clk_fab` are generated clocks on every gate copy, found by name, with the root mux as their source. The
design review's rows R16 to R18 and an independent review's D1 to D4 are in `doc/design_review.rst`.

Run `clock6` (`runs/clock6/clock6.rst`) built the new tree. Before the build, an estimate from route9's
sessions gave `clk_core` 282.0 / 300.9 / 338.1 ps (least, mean, largest) at SS. The tree step read 276.6 /
302.6 / 338.2 ps on `clk_core` at placement parasitics and 278.3 / 309.1 / 343.6 ps after global route, with
the divided clocks' means within 6 ps; the global-route stage took 958 s (route7: 3,035 s) and 1,395 hold
buffers. The machine was replaced while that run's ECO round routed, so it has no routed figures. Its ECO round
had read setup at SS 83.4 ps short on egress FIFO 1's write mask after its first hold pass, whose chains took
their setup room from the main session's two-corner reading; commit `9d3012c` takes it from the one-corner child
sessions.

Two earlier readings are explained in the run records. The clean build of `3ee2fc5` spent 7,779 s in the
global-route stage's hold repair, its worst endpoint `u_clocking.u_fab_reset_sync.stage1_q` unchanged for
2,650 visits: with both corners in one session, the `scan_clk` copy on the `clk_fab` mux output took its
latency at SS (-82.9 ps two-corner against -9.8 ps with the fast corner alone, on route7's database), and the
repair's bound counts only the buffers since its last undo (`runs/clock6/clock6.rst`). The mux is gone, and the
flow's hold repair leaves the divided clocks' paths to the ECO round. The ECO round's child session read shift
hold at SS 2.4 ps above the signoff command on route9 because it chose its port reference register while
`scan_en` held every gate's test enable at 1; since `b252b53` the own shift sessions hold each gate's test enable
at 0 ahead of the constraints, and the child then read every hold endpoint of route9 as the signoff command did.

Three more faults showed in builds of `9d3012c` and are mended (`runs/release5/release5.rst`):

- Two builds of one commit differed after the tree step, in the order of the pins on 60 clock nets: the clock
  balance sorted its drivers by their Tcl handles, which are memory addresses. Commit `921a463` sorts them by
  name. Two clean builds of `64362c5` at 8 threads are now equal through global route: every database to the
  tree step byte for byte, and the global-route database as DEF, with the same route guides and 1,779 hold
  buffers each. The global-route databases still differ as binary files in something that DEF does not carry,
  which was not traced.
- The merged gates kept a stop of `clk_core` on their clock pins from the placement's constraints, so the tree
  step read their registers at 0.3 ps and padded each gate with twelve delay buffers (STA-1062). Commit
  `b12b4f1` lets `clk_core` through every clock gate's clock pin.
- The head balance at global route left the estimator with a record of edited nets, and `repair_design` then
  stopped on EST-0104. Commit `64362c5` clears it with a placement estimate after each such route.

## Targets and results

The RTL is frozen at commit `a53c932`, and after the freeze an RTL change needs a reason from a report, a
review or a failing test, written in its commit (the clock gating of `fb5b599` gives route9's insertion report as
its reason). The table gives the signoff command's figures on route9's final database, the last design that
signs off, which has the old divided clocks (`fc68d7b` to detailed route, then `7e18987`), unless the row names
another run. The clock gating's figures stand below it.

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
| CI time | 20 minutes | 1,178 s (19.6 minutes: function half 8, flow through placement 16, placed checks 4), with a flow run of 8 threads beside it | `.ci/run` on a clean clone of 9d3012c |

The clock gating, as far as it has been built (`runs/clock6/clock6.rst`, `runs/release5/release5.rst`), from the
tree step's own report, least / mean / largest arrival and spread in ps at SS:

| Stage | `clk_core` | `clk_mac` | `clk_fab` | Run, commit |
|---|---|---|---|---|
| Limit | largest 350, spread 80 | largest 420, spread 80 | largest 420, spread 80 | the specification's |
| Estimate from route9's sessions | 282.0 / 300.9 / 338.1 | 296.4 / 302.9 / 307.3 | 296.6 / 301.1 / 307.2 | clock6, `runs/clock6/estimate.tcl` |
| Tree, placement parasitics | 276.6 / 302.6 / 338.2, 61.6 | 288.0 / 302.5 / 322.0, 34.0 | 293.2 / 301.4 / 327.8, 34.6 | clock6, fb5b599 |
| After global route | 278.3 / 309.1 / 343.6, 65.3 | 291.6 / 314.7 / 334.7, 43.1 | 297.9 / 310.3 / 335.7, 37.9 | clock6, fb5b599 |
| Tree, placement parasitics | 295.4 / 305.6 / 339.8, 44.4 | 280.4 / 305.4 / 319.4, 39.0 | 295.4 / 303.2 / 319.2, 23.8 | release5, 64362c5 |
| After global route | 301.7 / 321.2 / 351.8, 50.1 | 297.5 / 324.2 / 347.7, 50.2 | 305.3 / 322.4 / 339.3, 34.0 | release5, 64362c5 |

No run of the clock gating has yet reached `make clocks` on a routed database, so insertion, skew at the
crossings, the macro lead and the clock-pin slew of the new tree are not yet measured there. Release5 reads
`clk_core` 1.8 ps over its limit at global-route parasitics: its head balance there delayed the taps to the
latest tap without a delay buffer (324.2 ps), 16 ps above the leaves' target at placement, and the spread within
the leaves is some 30 to 45 ps above each mean.

## What is closed and what is open

Closed:

- The specification, interface guide, review tables and integration notes (`doc/`); the reference model and
  its cases; the RTL of every unit at full size, with the divided clocks by clock gating; the testbench, with
  the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants`, which CI runs.
- Constraints for `func` and `shift`, the flow from synthesis to GDS with 16 scan chains, the project's own
  checks, each seen to fail on its bad input, and `make handoff` for every view.
- On route9's final database (the old divided clocks): `SIGNOFF PASS`; setup and hold in both modes at SS, TT
  and FF; skew within each clock and at every crossing, at both corners; clock-pin slew at TT; data slew and
  capacitance in both modes at every corner.
- The stages to global route repeat at a fixed thread count (two clean builds of `64362c5`).

Open (details in `signoff/pending`, the run records and the specification's Known limitations):

- Release 1.1: release5's misses above (setup by 2.1 ps, data slew, and the enable nets' names, mended in
  `cbf08cc` but not yet built); a new clean run is needed.
- Insertion at SS on route9, the last design that signs off: 440.9 ps on `clk_core` against 350 and 431.8 ps on
  `clk_mac` against 420. The clock gating reads `clk_core` at 351.8 ps at global-route parasitics (release5);
  its routed figure is not yet measured.
- Macro clock lead on route9: 8 pins behind at SS, by up to 8.7 ps, and 10 at FF, by up to 15.8 ps. Not yet
  measured on the clock gating.
- Setup at SS into the directory ways' address in release5's ECO round: -53.5 ps on 20 endpoints from
  `u_aligner.cand_s_lane[22]` after the round moved the ways' clocks to a lead of 47 ps (-22.8 ps before, 7.8 ps
  behind). The path misses at every lead inside the 0 to 80 ps window without other repair; the round's
  threshold-voltage passes read it after its route.
- The ECO round's hold chains take their setup room from the one-corner child sessions (`9d3012c`); in release5
  they cost no setup (the worst setup read the same before and after its 3,308 buffers). With the divided clocks' paths left out of the flow's hold repair, the ECO
  round has them all to repair: clock6's first pass took 3,426 buffers.
- The merged gate check (design review, D4) has passed on the tree-step, global-route and detailed-route
  databases of a build of `bcb837f` only (88,280 `clk_mac` and 2,277 `clk_fab` pulses on 120 gate copies,
  none off its clock's edges). `make merged-gates-final` has not yet run on a final database of the clock
  gating.
- Route9's hold at FF is met by 0.8 ps, read in the block's own sessions only.
- Each DRT-1231 retry in the ECO round costs a whole detailed route, and the router's own count after a retry
  includes the markers of the try before.
- Scan capture is timed in no mode (design review, C5).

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
| `views/` | abstract LEF, Liberty models, pin order, scan chains and skew reports of run route9 (the old divided clocks), generated by `make handoff` |
| `runs/` | run table, run records and layout pictures |
