# Chapala-MDP

Chapala-MDP is the market-data parser of a feed-handler chip. It takes decapsulated UDP payloads as a
512-bit stream, finds each message, runs a short VLIW microprogram chosen by the message's venue and
template, extracts, scales and remaps fields, and sends 256-bit normalized records, two per beat, to the
order-book builder. It is one flat ASAP7 block, `chapala_mdp`, clocked at 900 MHz with divide-by-2
(`clk_mac`) and divide-by-4 (`clk_fab`) clocks made on the block, and it holds 15 + `SLOT_COUNT` SRAM
macros (21 at the chosen `SLOT_COUNT` of 6).

![Routed layout](runs/route2/layout.png)

The picture is the second routed layout (run `route2`): the north row of directory and VLIW memories, the
constant pair, the remap pair on the south side, and the egress FIFO as four columns of two on the east edge.

**Status: not signed off.** `make signoff` from a clean checkout of commit `3c5b495` (run `release2`) ends
SIGNOFF OPEN: 25 checks pass, and every item of `slack`, `clocks` and `electrical` that fails stands in
`signoff/pending` with its figure and cause. Of the project's own checks, the insertion and skew report fails
and the others pass. The misses are listed below.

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

Figures of the routed design are from the signoff command's checks on the `route2` database (flow of commit
`c53b83f`; its record is `runs/route2/route2.rst`), unless the row names another run. `release2` is `make
signoff` from a clean checkout of commit `3c5b495` (`runs/release2/release2.rst`); it rebuilt the `route2`
database and its figures exactly. `release1` is the same from commit `ddf6b24`, whose database equals that of
`route1`.

| Target (the specification's) | Limit | Result | Run, commit |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: 24 passed; `structure` failed; `slack`, `clocks`, `electrical` open | release1, ddf6b24 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: 25 passed; `slack`, `clocks`, `electrical` failed (see below) | route2, c53b83f |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 25 passed; `slack`, `clocks`, `electrical` open, each miss listed | release2, 3c5b495 |
| Throughput of the workload run | at least 230 Gb/s | 230.40 Gb/s | bench `test=workload`, ae88610 |
| Testbench runs, RTL and gate level | all pass | 12 of 12 pass; `gatesim` 24 of 24 items | bench, ae88610; route2 |
| Equivalence, RTL against netlist | pass | `equiv` and `rtl` pass (with `scan_en` and `scan_mode` at 0) | route2 |
| Mutants (all modules, control logic) | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 | mutants, ae88610 |
| Coverage (lines, branches) | 90%, 90% | 99.1%, 98.9% | coverage, ae88610 |
| Cells at synthesis | about 50,000 (ceiling 100,000) | 86,189 | route2 |
| Outline | 1.3:1 at 52% starting utilization | die 230.364 x 177.930 um, 52.0% | place3, a53c932 |
| SLVT share | at most 32% of cells | 8.1% of 93,925 cells | route2 |
| Setup, SS, func | no negative slack | -112 ps, 292 endpoints | route2 |
| Setup, TT and FF, func; shift | no negative slack | met (func +158 ps TT, +294 ps FF; shift +4.96 ns SS) | route2 |
| Hold, SS/TT/FF, func | no negative slack | -143 / -127 / -123 ps, 42 / 114 / 259 endpoints | route2 |
| Hold, SS/TT/FF, shift | no negative slack | -143 / -127 / -123 ps, 50 / 133 / 383 endpoints | route2 |
| Output hold, shift | no negative slack | met | route2 |
| Insertion delay, SS (largest, mean) | 350 ps clk_core, 420 ps divided | clk_core 425.1, 339.3; clk_mac 505.4, 438.6; clk_fab 489.7, 436.1 (route1: 453.5, 327.4; 487.6, 412.5; 464.2, 416.5) | route2, `make clocks` |
| Insertion delay, FF (largest) | as at SS | clk_core 297.2, clk_mac 341.9, clk_fab 321.7 | route2, `make clocks` |
| Skew within each clock and at crossings, SS and FF | at most 80 ps | over the limit within every clock and from clk_core to clk_mac, clk_mac to clk_core and clk_fab to clk_core, at SS and FF (worst at SS: -323 ps within clk_core at the divider flop, -187 ps clk_mac to clk_core); macro clock pins 2 to 18 ps after their registers, not ahead | route2, `make clocks` |
| Clock-pin slew at TT | at most 60 ps | 244.2 ps, 604 of 11,297 pins over | route2 |
| Port registers of clk_mac against its mean | signoff's port-skew bar | 111.5 ps against 111.1 ps, 3 registers | route2 |
| Slew and capacitance | Liberty's and the SDC's | 91 pins over slew at SS (worst 382 ps against 320); capacitance met; every port buffered | route2 |
| Power of the workload run | (figure only) | 57.6 mW | route2 |
| Static IR drop, VDD and VSS | at most 3% per rail | within (the `ir` check passes); north row 1.38% VDD, 1.44% VSS | route2, `make drop-map` |
| Detailed routing, DRC, LVS | no violation | 0 router violations; `routing`, `drc` and `lvs` pass (see their limits below) | route2 |
| Reserved M7 tracks | no wire on them | 1,200 of 3,599 M7 tracks reserved in 12 bands, no wire on them | route2, `make bypass-routed` |

## What is closed and what is open

Closed (each passes as stated, figures above):

- The specification, interface guide, review table and integration notes (`doc/`), with the bump sites of
  the frozen outline.
- The reference model and its cases; the RTL of every unit at full size, frozen at `a53c932`.
- The self-checking testbench, 12 runs including one in scan mode; the sign-off checks `lock`, `design`,
  `bench`, `coverage` and `mutants`, which CI runs.
- Constraints for `func` and `shift`; the flow from synthesis to GDS; scan insertion with 16 chains; the clock
  trees; routing with no violation and no overflow.
- `make signoff` from a clean checkout ran to a verdict at full size, in both modes and at SS, TT and FF
  (`release2`, commit `3c5b495`, SIGNOFF OPEN; `release1`, commit `ddf6b24`, SIGNOFF FAIL). On `release2`
  and `route2` these checks pass: `lock`,
  `size`, `placement`, `design`, `grid`, `bench`, `coverage`, `equiv`, `crossings`, `macros`, `parasitics`,
  `gatesim`, `corners`, `mutants`, `lvs`, `power`, `rtl`, `ir`, `routing`, `drc`, `exceptions`,
  `constrained`, `sdc`, `goals` and `structure`.
- The project's own checks on the final database: four-state simulation, scan shift simulation of all 16
  chains, SLVT share, floorplan and starting utilization, reserved M7 tracks and the north-row drop map pass
  on `release1`, `route2` and `release2`. Each of them, and the insertion and skew report, has been seen to fail on its
  bad input (`tests/cases/checks/`, `tests/scan/`, `tests/cases/floorplan/`).

Open:

- Not signed off: the verdict of `release2` is SIGNOFF OPEN, with the misses below on the pending list.
- Two closing steps are written and off by default, since their first run (`route3`, `runs/route3/route3.rst`)
  has not reached GDS: lockup latches behind the divider flops (`CLOCK_LOCKUP_CELL`) and an ECO round on
  the routed database (`flow/eco.tcl`, `ECO_ROUND=1`) that splits slow clock gates, delays early port
  registers' clocks, and repairs slew, setup and hold against extracted parasitics. With the latches, hold
  before the round read -58.3 ps (-143.5 ps on `route2`); the round's repair reached +5 ps setup and +10 ps
  hold at its own extraction, and its routing of the 1,276 changed cells stopped in every attempt that
  ended, three times on pins of untouched flops without an access point (DRT-1231). With both off, the tree step of commit `3892a89` wrote a database byte for byte
  equal to that of `release2` (`4_cts.odb`, same SHA-1), and no later stage's settings differ, so the
  default flow builds the `release2` database; `make signoff` itself has not run on that commit.
- Setup at SS misses by 112 ps on 292 endpoints: the aligner's lane select (`nxt_s_q`, fanout 31 behind three
  buffer levels) ahead of about 700 ps of logic. Timing repair after the tree works on the worst tenth of the
  failing endpoints only, and none runs after global route.
- Hold misses by 143 ps at SS (123 ps at FF) on one path: the divider flop, clocked at the root and first on
  scan chain 0, into the next flop's scan input, clocked some 300 ps later. The bounded hold repair after
  the tree gave it two buffers. 42 to 383 other endpoints miss by less, per corner and mode. No hold repair
  runs on the routed database by default (the ECO round above is off).
- Insertion is over the limits and skew is over 80 ps (figures above). The divided clocks' means stand about
  90 ps after `clk_core` on the routed database, although the tree step balanced them at placement
  parasitics. The tree builder drives a region of up to 15 clusters from one buffer, which leaves long
  unbuffered clock wires wherever sinks are sparse (`runs/cts2`).
- Clock-pin slew reaches 244 ps at TT (604 pins over 60 ps): clock gates of up to 24 flops, taken in row
  order, drive them over long wires. 91 data pins exceed the slew limit after routing (worst 382 ps against
  320), since repair runs at placement parasitics only. Three `clk_mac` port registers stand 111.5 ps ahead
  of the clock's mean, 0.4 ps over the bar.
- `drc` ran the kit's deck on 87 of the die's 432 windows and does not judge 17 rules that stock blocks break
  too; `lvs` traced metal and vias to cell pins, since the kit has no LVS deck, with the macros as their LEF
  pins. Both are the signoff command's stated limits.
- Size: 86,189 cells at synthesis against the planned 50,000, at the smallest allowed `SLOT_COUNT`.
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
- The scan chain report (`scan_chains.txt`) lists the divider flops at the end of chain 0, where the scan step
  put them; the tree step moves them to its start and does not rewrite the report. The scan shift simulation
  reads only the chains' lengths from it.
- `make ci` takes 45 to 52 minutes (fresh clones of `3892a89` and `3c5b495`), over the 20-minute aim;
  `make signoff` takes 165 minutes at 8 threads (`release2`).

## Using the repository

You need: the machine's `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`) and its ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and
Python 3.11. Nothing else is installed by the project.

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: model cases, unit benches, sign-off `lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early`, and the own checks' bad inputs |
| `make signoff` | the flow to GDS, `signoff run` with every check in both modes and at both corners, then the project's own checks on the final database (four-state, scan shift, SLVT share, floorplan and starting utilization, insertion and skew, reserved M7 tracks, north-row drop map) and their bad inputs; `make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv` |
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
