# Chapala-MDP

Chapala-MDP is the market-data parser of a feed-handler chip. It takes decapsulated UDP payloads as a
512-bit stream, finds each message, runs a short VLIW microprogram chosen by the message's venue and
template, extracts, scales and remaps fields, and sends 256-bit normalized records, two per beat, to the
order-book builder. It is one flat ASAP7 block, `chapala_mdp`, clocked at 900 MHz with divide-by-2
(`clk_mac`) and divide-by-4 (`clk_fab`) clocks made on the block, and it holds 15 + `SLOT_COUNT` SRAM
macros (21 at the chosen `SLOT_COUNT` of 6).

![Routed layout](runs/route6/layout.png)

The picture is the routed layout of run `route6` (the designed clock tree, routed with no violation, not signed
off): the north row of directory and VLIW memories, the constant pair, the remap pair on the south side, and the
egress FIFO as four columns of two on the east edge.

**Status: not signed off, and release 1.0 has not been made.** The last whole sign-off is `release2`, `make
signoff` from a clean checkout of commit `3c5b495`: SIGNOFF OPEN, 25 checks pass, and every item of `slack`,
`clocks` and `electrical` that fails stands in `signoff/pending` with its figure and cause. Since then the RTL
has taken the aligner's lane-select copies (the setup miss's cause), the forced commit at 122 records and the
ingress port closed in scan mode. The flow has a designed clock-tree top with a lockup latch behind the divider
flops, a scan leg for the divided clocks matched to the divider (`runs/clock5/clock5.rst`), hold repair after
global route in both modes, and the trunk drawn at double spacing in detailed route. No run of these changes has
yet reached sign-off: `release3` (clean checkout of `4361f86`) passed `make ci` and stopped in detailed route on
the trunk's double-width wires (`runs/release3/release3.rst`), and `route5` (clean checkout of `39fd884`, global
route at `1b371da`) met setup after global route and was stopped when its hold repair, now covering shift,
stalled (`runs/route5/route5.rst`). Release3's global route, routed again with the trunk at double spacing,
ended with no router violation (`route6`, `runs/route6/route6.rst`).

## Targets and results

The RTL is frozen at commit `a53c932`, and after the freeze an RTL change needs a reason from a report, a
review or a failing test, written in its commit. The outline was fixed from the frozen scan netlist (run
`place3`): a die of 230.364 x 177.930 um and a core of 226.584 x 174.150 um, 1.301:1, at 52.0% starting
utilization.

Routed figures are the signoff command's on `route2` (commit `c53b83f`), whose database `release2` rebuilt
exactly, unless the row names another run. Figures of later runs at global-route parasitics are the flow's or
`make hold-classes`' readings, not sign-off figures.

| Target (the specification's) | Limit | Result | Run, commit |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 25 passed; `slack`, `clocks`, `electrical` open, each miss listed | release2, 3c5b495 |
| Sign-off verdict, designed tree | SIGNOFF PASS | SIGNOFF FAIL: 24 passed; `slack`, `clocks`, `electrical`, `record` failed; `rebuilt` open. Setup -25.4 ps (26 endpoints); hold func -2.5 / -12.4 / -17.2 ps, shift -62.8 ps (SS / TT / FF); clock-pin slew 71.2 ps (6 pins); `routing`, `drc`, `lvs` pass | route6, a37255f on release3's global route (4361f86) |
| Throughput of the workload run | at least 230 Gb/s | 230.40 Gb/s | bench `test=workload`, ae88610 |
| Testbench, RTL and gate level | all pass | bench 16 of 16 (clean clone, CI); `gatesim` 24 of 24 items | release3, 4361f86; route2, c53b83f |
| Equivalence, RTL against netlist | pass | `equiv` and `rtl` pass (with `scan_en` and `scan_mode` at 0) | route2, c53b83f |
| Mutants (all modules, control logic) | 26 of 30, 14 of 20 | 30 of 30, 19 of 20; survivor 96 (control), equivalent under the block's clocking | `signoff --only design,bench,coverage,mutants`, c4b6c52 |
| Coverage (lines, branches) | 90%, 90% | 3 of 3 items pass | release3, 4361f86 (CI) |
| Cells at synthesis | about 50,000 (ceiling 100,000) | 87,247 | route4, 51303d9 |
| Outline | 1.3:1 at 52% starting utilization | die 230.364 x 177.930 um, 52.2% | route4, 51303d9 |
| SLVT share | at most 32% of cells | 8.1% of 93,925 cells | route2, c53b83f |
| Setup, SS, func | no negative slack | -112 ps, 292 endpoints (routed); +12.9 ps at global-route parasitics after the lane-select copies, +0.05 ps after the repair there | route2, c53b83f; leg, 87351ae; route5, 1b371da |
| Hold, func, SS / FF | no negative slack | -143 / -123 ps (routed); -14.9 / -29.3 ps, 69 / 1,626 endpoints at global-route parasitics with the repair stopped at 2.5% | route2, c53b83f; legsc |
| Hold, shift, SS / FF | no negative slack | -143 / -123 ps (routed); -54.5 / -54.9 ps at global-route parasitics, mostly input ports into D pins | route2, c53b83f; legsc |
| Insertion delay, SS, largest | 350 ps clk_core, 420 ps divided | 425.1 / 505.4 / 489.7 ps (routed); 454.6 / 455.1 / 428.8 ps at global-route parasitics; 447.1 / 394.4 / 398.3 ps with bounded heads (not kept) | route2, c53b83f; route4, 51303d9; heads2, 5267e4b |
| Skew within each clock, SS | at most 80 ps | clk_core 62.1, clk_mac 52.4, clk_fab 23.7 ps at global-route parasitics | route4, 51303d9 |
| Skew at crossings, SS and FF | at most 80 ps | -187 ps clk_mac to clk_core (routed); not read since | route2, c53b83f |
| Clock-pin slew at TT | at most 60 ps | 244.2 ps, 604 pins over | route2, c53b83f |
| Slew and capacitance | Liberty's and the SDC's | 91 pins over slew at SS (worst 382 ps) | route2, c53b83f |
| Power of the workload run | (figure only) | 57.6 mW | route2, c53b83f |
| Static IR drop, VDD and VSS | at most 3% per rail | within; north row 1.38% VDD, 1.44% VSS | route2, c53b83f |
| Detailed routing, DRC, LVS | no violation | 0 violations, `drc` and `lvs` pass; with the designed tree, 51 router violations on the double-width trunk when stopped, and 0 with the trunk at double spacing (router's count, not sign-off) | route2, c53b83f; release3, 4361f86; route6, a37255f |
| Reserved M7 tracks | no wire on them | 1,200 of 3,599 tracks in 12 bands, none used | route2, c53b83f |
| CI time | 20 minutes | 25 minutes (function half 7, flow half 25) | release3, 4361f86 |

## What is closed and what is open

Closed:

- The specification, interface guide, review tables and integration notes (`doc/`); the reference model and
  its cases; the RTL of every unit at full size; the testbench and the sign-off checks `lock`, `design`,
  `bench`, `coverage` and `mutants`, which CI runs and which pass from a clean checkout.
- Constraints for `func` and `shift`, the flow from synthesis to GDS with 16 scan chains, and the project's
  own checks, each seen to fail on its bad input. `make handoff` builds every view (run on a placed database
  only so far).

Open (details in `signoff/pending`, the run records and the specification's Known limitations):

- No sign-off of the current RTL and flow, no committed hand-off views, and no release 1.0.
- Insertion is over its limits in every attempt (builder tree, designed top, bounded heads): the divided
  clocks' divider, mux and edge branches set the balance target, which `clk_core` must follow within 80 ps.
- Hold needs thousands of buffers at FF: macro inputs (50 ps of hold in the kit's view), scan inputs beside
  their neighbours, and input ports into `clk_mac` in shift. The repair after global route now covers shift
  and is bounded at 2.5% of the cells (at 6% it stalled near -47 ps, route5); the ECO round on the routed
  database, which would repair one corner's reading, is written and off by default.
- With both corners in one session the timer reads crossings into the divided clocks at FF with their SS
  latency; the flow leaves those to sign-off's single-corner timing.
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
| `views/` | abstract LEF and Liberty models of the block, generated by `make handoff` (not yet committed) |
| `runs/` | run table, run records and layout pictures |
