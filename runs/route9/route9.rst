Route9: chains beside their macro pins, and threshold-voltage passes after the ECO round's route
============================================================================================

Route9 is the ECO round of ``7e18987`` and the stages after it, run on the routed database of route7, as route8
was. The build took route7's results up to detailed route (``5_2_route.odb``, from a clean checkout of
``fc68d7b``) into a checkout of ``ffc3b4b``; every tracked file was dated back, so that make redid nothing before
filler placement. ``7e18987`` came into the checkout while the round was in its repairs, before its hold chains: it
changes only ``flow/eco_vt.tcl``, which the round reads once its route is done, so the round ran as ``7e18987``
gives it.
Between ``fc68d7b`` and ``7e18987`` only the ECO round's scripts and settings and the run records and documents
differ, so a clean checkout of ``7e18987`` reaches the same routed database at 8 threads; the run is still not
one clean checkout. The round ran as the flow's ``route`` target at 8 threads (5,199 s, peak 35.3 GB), then
``make signoff SIGNOFF_ARGS=--record`` (2,069 s) and ``make handoff`` in the same build.

What changed, and why
---------------------

Each change answers a miss of route8 (``runs/route8/route8.rst``):

- Chains beside the macro pin. Route8's worst setup path, ``u_clocking.mac_reset_in_core`` into egress FIFO 7's
  ``wdata_in[61]``, ended in a hold-chain buffer that took 83.6 ps at SS to drive 15.6 fF. The round placed each
  chain at its load cell's origin, which on a macro is its corner: read from route8's final database, the 399
  chains ahead of macro input pins stood 37 um from their pins on average and up to 96 um (the remap way 0
  write data). A chain, or a slew buffer, ahead of a macro pin now goes beside the pin.
- Threshold-voltage passes (``flow/eco_vt.tcl``). Route8's misses were 22 setup endpoints at SS by up to 17.1
  ps and 5 hold endpoints at FF by up to 3.1 ps, each after a full detailed route, with the child sessions and
  the signoff command reading the routed database alike. A cell and its other-flavour twins have the same size,
  pins and obstructions in the kit's LEF (only the implant layers differ), so a swap changes no wire and the
  extraction still holds. Each pass reads every mode and corner in the child sessions, with each cell's least
  hold and setup slack, and swaps cells of a failing setup path to SL, and cells of a failing hold path (its
  launching register included) to R, where the other kind of slack holds the estimated change. Tried on
  route8's final database before this run, one pass took setup at SS from -17.1 to +2.1 ps with 39 swaps; that
  trial had passed over every cell whose name holds brackets, which the database keeps escaped (mended in
  ``7e18987``).

ECO round
---------

From ``reports/5_3_eco.rpt`` (shortened; the readings before the edits equal route8's):

.. code-block:: text

   before, func at SS: worst hold -14.5 ps, 62 failing; worst setup -29.2 ps, 22 failing
   before, func at FF: worst hold -21.6 ps, 788 failing; worst setup 344.7 ps, 0 failing
   macro clocks: 8 buffers moved to other tree nets
   hold, pass 1: 1526 endpoints under 5 ps, 1526 met their need, 1561 buffers added, 1489 chains, 30 on a branch
   hold, pass 2: 106 endpoints under 5 ps, 106 met their need, 102 buffers added, 93 chains, 3 on a branch
   edits: 1928 new, resized or moved cells; 3671 nets touched, 1990 wires destroyed
   routing, try 1: u_assembler.upper_mask_delay\[24\]$_DFF_P_/SI had no access point
   routing: 690 violations, antenna check passes
   vt0, func at SS: worst hold 8.9 ps, 0 failing; worst setup -12.3 ps, 7 failing
   vt0, func at FF: worst hold -7.7 ps, 16 failing; worst setup 330.2 ps, 0 failing
   threshold voltage, pass 0: 7 endpoints under 3 ps of setup slack, 40 under 2 ps of hold slack
   threshold voltage, pass 0: 48 cells swapped, 5 endpoints short of their estimated need
   vt1, func at SS: worst hold 12.6 ps, 0 failing; worst setup 3.3 ps, 0 failing
   vt1, func at FF: worst hold 0.8 ps, 0 failing; worst setup 330.2 ps, 0 failing
   threshold voltage, pass 1: 0 endpoints under 3 ps of setup slack, 1 under 2 ps of hold slack
   threshold voltage: 8 cells swapped to SL for setup, 40 to R for hold
   after, shift at SS / TT / FF: worst hold 8.5 / 7.3 / 0.8 ps, 0 failing

With the chains beside their pins, the route left setup at -12.3 ps on 7 endpoints (route8: -17.1 ps on 22), and
hold at FF at -7.7 ps on 16 (route8: -3.1 ps on 5): 8 remap write-data pins, 4 egress FIFO write-data pins
and 4 scan inputs that take a register's output with no cell between (two in the remap unit, two in VLIW
slots). One threshold-voltage
pass met both; the second found one endpoint under the 2 ps hold margin (``u_remap.u_remap_way0.u_macro/wd_in[5]``
at +0.8 ps) with no cell left to swap on its path, and stopped. The round's report names the counts of each kind
of swap, not the cells.

The router's count: the first route stopped on DRT-1231 at the start of its third pass, with 690 violations
after its second; the second route began with those 690 markers, rose to 9,029 after its first pass and fell
back to exactly 690 by its fifth, where it stayed, as route8's did with 1,535. The signoff command's ``routing``
check reads 0 violations on the final database and ``drc`` passes; the router was not run again to confirm that
the 690 are the markers carried in.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ended::

   SIGNOFF FAIL chapala_mdp (not signed off): 26 passed; failed: slack, rebuilt

``slack`` failed only on the three slack rows of the pending list, under which nothing fails any more: setup at SS
is met by 3.3 ps (``u_aligner.cand_s_lane[8]`` into a pick copy) and hold by 0.8 ps at FF in both modes, 12.6 ps
at SS and 7.3 ps at TT in func. These equal the round's child sessions after the passes in every mode and corner
but one: hold in shift at SS, which the signoff command reads at 6.1 ps and the child session at 8.5 ps; the
difference was not traced. ``rebuilt`` failed because ``make handoff`` runs after the signoff command, so no view
had been built when it looked. ``electrical`` passes (13 of 13), and every other check that ran passes as well:
routing, DRC, LVS, IR drop (2.49%), power (59.7 mW), the bench on RTL and gates, coverage, mutants, equivalence,
``clocks`` (16 of 16), crossings and the SDC checks. The closing run, with those rows gone and route9's views
in ``views/``, is in the next section. Design area 21,367 um2 (cells 12,101, macros 9,266); SLVT
11.8% of cells.

Closing run
-----------

With the three slack rows out of ``signoff/pending`` and ``make handoff-views-commit`` having copied route9's
abstract LEF, Liberty models, pin order and scan chains into ``views/`` (the LEF, pin order and scan chains came
out equal to route8's; the Liberty models and skew reports change), ``signoff run signoff/chapala_mdp.toml
--record --out build/signoff/final`` on the same build (672 s) ended::

   SIGNOFF PASS chapala_mdp: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` had nothing to compare in that build's checkout; in the project's checkout ``signoff run --only lock``
passes (2 of 2). ``signoff.txt`` holds the check lines. ``runs/signoff.csv`` from this run equals the one that
``make signoff SIGNOFF_ARGS=--record`` wrote.

Own checks
----------

The own checks: ``fourstate-final``, ``scan-shift``, ``vt-share-final``, ``check-floorplan``, ``bypass-routed``
and ``drop-map`` pass, ``test-final-checks`` saw each bad input fail for its own reason, and ``clocks`` fails.
From ``make clocks`` (``clocks.txt`` holds the tables):

============ ======================= ======================= =================
Clock        insertion SS (limit)    insertion FF            skew SS / FF
============ ======================= ======================= =================
clk_core     440.9 ps (350)          286.8 ps                56.2 / 38.7 ps
clk_mac      431.8 ps (420)          267.7 ps                51.5 / 32.0 ps
clk_fab      415.1 ps (420)          258.7 ps                21.3 / 17.9 ps
============ ======================= ======================= =================

Every crossing passes (worst -59.3 ps, ``clk_core`` to ``clk_mac`` at SS). ``clk_fab`` now meets its insertion
limit at SS. The macro clock lead fails on 8 pins at SS, by 3.1 to 8.7 ps (both directory ways, egress FIFO 0
and 2's read clocks, VLIW slots 0 to 2 and the sequencer memory), and on 10 at FF, by up to 15.8 ps; the ECO
round's macro clock moves are route8's, and their estimate still leaves out the new wire and the load that it
adds.

What is left, and why
---------------------

- Insertion at SS on ``clk_core`` and ``clk_mac``, and the macro clock lead: unchanged in cause and in their
  attempts (``signoff/pending``). Neither is a signoff command check; both are the project's own report.
- Hold at FF is met by 0.8 ps. The threshold-voltage passes aim at 2 ps and stop short of it where a path has
  no cell left to swap. The block's hold is read in its own sessions only; no flat timing of a chip around it
  was run.
- Each DRT-1231 retry costs a whole detailed route (one here, some 30 minutes).
