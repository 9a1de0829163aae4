Route8: the ECO round with hold chains on their own branch, on route7's routed database
=====================================================================================

Route8 is the ECO round of ``ccb1023`` and the stages after it, run on the routed database of route7. The build
took route7's results up to detailed route (``5_2_route.odb``, from a clean checkout of ``fc68d7b``) into a
checkout of ``ccb1023``; every tracked file was dated back, so that make redid nothing before filler placement.
Between ``fc68d7b`` and ``ccb1023`` only the ECO round's scripts and settings (``flow/eco.tcl``,
``flow/eco_timing.tcl``, the ECO lines of ``flow/config.mk``) and the run records and documents differ, so a clean
checkout of ``ccb1023`` reaches the same routed database at 8 threads; this run is still not one clean checkout.
The round ran as the flow's ``route`` target at 8 threads (6,254 s, peak 36.2 GB), then ``make signoff
SIGNOFF_ARGS=--record`` and ``make handoff`` in the same build.

What changed in the round
-------------------------

Each change answers a miss of route7 (``runs/route7/route7.rst``):

- Hold chains on the worst hold path's own branch. The child sessions now write, for each endpoint short of hold,
  the cell input pins of its worst hold path; the chain goes ahead of the pin nearest the endpoint whose setup
  room at SS, less 20 ps, holds the whole chain. Route7 put every chain at its endpoint and left 163 egress FIFO
  write-data pins short, whose setup path from ``u_clocking.mac_reset_in_core`` joins the hold path from
  ``u_assembler.record`` only at the last gate. Endpoints go largest need first, and a chain counts for every
  later endpoint whose worst path passes its pin. A second pass reads the first pass's chains.
- A parasitics source for the resizer. Route7's round set none, and the resizer warned EST-0027 and gave the
  nets that it made no wire. The round now sets placement estimates for the nets that it makes or changes; the
  routed nets keep their extracted parasitics.
- Slew buffers. ``repair_design`` left two scan inputs over the slew limit in route7, each at the end of a
  one-load net of some 180 and 250 um (the ``scan_in_14`` port buffer, and a divider's lockup latch). Each input
  still over its limit after the chains gets a ``BUFx4_ASAP7_75t_R`` half way from its driver.
- Macro clock rejoin. A macro clock pin whose lead on its registers at SS lies outside 5 to 75 ps has its
  buffer moved to the tree net that gives 15 ps. Read from route7's sign-off session at SS, the late pins'
  buffers hung on the input net of a clock gate, behind the ``BUFx2`` that the clock balance had put ahead of that
  gate (35.0 ps for the directory's way 0, 32.4 ps for VLIW slot 3); the reach now counts to a net's nearest
  cell, so the net ahead of such a buffer is within it.

ECO round
---------

From ``reports/5_3_eco.rpt`` (shortened; the child readings before the edits equal route7's):

.. code-block:: text

   before, func at SS: worst hold -14.5 ps, 62 failing; worst setup -29.2 ps, 22 failing
   before, func at FF: worst hold -21.6 ps, 788 failing; worst setup 344.7 ps, 0 failing
   before, shift at FF: worst hold -33.7 ps, 826 failing; worst setup 4839.0 ps, 0 failing
   clock leaves: 15 clock pins over 57 ps at TT, 3 drivers split
   macro clocks: 8 buffers moved to other tree nets (directory way 0 from -22.2 ps, VLIW slots 0 to 3 and 5
     and the sequencer memory, egress FIFO 3's read clock); FIFOs 0 to 2's read clocks (-7.6 to -4.4 ps)
     found no better net within reach
   hold, pass 1: 1526 endpoints under 5 ps, 1526 met their need, 1555 buffers of BUFx2_ASAP7_75t_R added,
     1486 chains, 34 of them on a branch
   hold, pass 2: 109 endpoints under 5 ps, 109 met their need, 105 buffers added, 96 chains, 3 on a branch
   slew, round 1: eco_hold_137118909/A at 418.5 ps gets eco_slew_0 (the lockup latch's net, behind a chain)
   slew, round 1: u_ingress.head_data[238]$_DFFE_PP_/SI at 346.1 ps gets eco_slew_1
   edits: 1925 new, resized or moved cells; 3668 nets touched, 1990 wires destroyed
   routing, try 1: u_assembler.upper_mask_delay\[24\]$_DFF_P_/SI had no access point
   routing, try 2: g_slot\[1\].u_slot.window1\[33\]$_DFF_P_/D had no access point
   routing: 1535 violations, antenna check passes
   after, func at SS: worst hold 12.7 ps, 0 failing; worst setup -17.1 ps, 22 failing
   after, func at TT: worst hold 5.0 ps, 0 failing; worst setup 222.1 ps, 0 failing
   after, func at FF: worst hold -3.1 ps, 5 failing; worst setup 331.2 ps, 0 failing
   after, shift at SS / TT / FF: worst hold 10.2 / 5.0 / -3.1 ps, 0 / 0 / 5 failing

The router's count. Each route that the round starts again after DRT-1231 begins with the markers of the route
it stopped: the third route's first line reads ``Completing 10% with 1535 violations`` before it has routed
anything, its count rose to 12,694 after its first pass, fell back to exactly 1,535 by its fifth, and stayed
there for the remaining passes. Route7 did the same with 832. The steady figure is the markers carried in, which
the router never revisits; this is read from the log, and the router was not run again on the final database
to confirm it. The signoff command's routing and DRC checks are the reading that counts (below). Each retry
costs a whole route, some 30 minutes here.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` took 1,908 s from filler placement on (the ECO round had run before it)
and ended::

   SIGNOFF FAIL chapala_mdp (not signed off): 25 passed; failed: electrical, rebuilt; open: slack

``electrical`` failed only on the six slew rows of the pending list, which nothing fails under any more: no pin
is over its slew or capacitance limit in either mode at any corner (worst ``u_aligner.slot_q[1][89]`` scan input
at 307.7 ps against 320 at SS). ``rebuilt`` failed because the views of release 1.0 stood in ``views/``.
``make handoff`` then built all 14 views from this database (770 s), ``make handoff-views-commit`` copied the
abstract LEF, the Liberty models, the pin order and the scan chains into ``views/`` (the LEF, pin order and scan
chains came out equal to release 1.0's), and the skew reports were copied beside them. With those views and the
pending list of this commit, ``signoff run signoff/chapala_mdp.toml --only rebuilt,slack,electrical,clocks``
on the same build gave ``rebuilt`` PASS (5 of 5), ``electrical`` PASS (13 of 13), ``clocks`` PASS (16 of 16) and
``slack`` OPEN, every miss under its pending row. ``slack`` is open, every miss under its pending row:

========================= ============================== ===============================
Check                     route8                         route7
========================= ============================== ===============================
setup, func, SS           -17.1 ps, 22 endpoints         -20.2 ps, 9 endpoints
hold, func and shift, FF  -3.1 ps, 5 endpoints           -9.3 ps, 141 and 142 endpoints
hold, SS and TT           met (worst +5.0 ps at TT)      met (worst +5.1 ps at TT)
data slew, SS / TT / FF   0 / 0 / 0 pins over            2 / 1 / 1 pins over
========================= ============================== ===============================

``routing``, ``drc``, ``lvs``, ``ir``, ``power``, ``clocks`` (16 of 16), the bench, gate-level simulation,
coverage, mutants and equivalence pass. The signoff command's figures equal the ECO round's child sessions
after the route in every mode and corner. Design area 21,592 um2; SLVT 11.8% of cells.

The setup misses: ``u_clocking.mac_reset_in_core`` into egress FIFO 7's write data (9 endpoints, up to -17.1
ps), ``u_sequencer.issued_q`` into the aligner's shifter and ``u_aligner.cand_s_lane[8]`` into its pick copies (up
to -12.9 ps), and the lane flops into both directory ways' address (-1.5 ps), where way 0's clock now arrives
18.8 ps earlier. The hold misses: three egress FIFO write-data pins and two ``u_remap.response_data`` scan inputs,
by 1.1 to 3.1 ps. Each had been chained to the round's 5 ps margin as its child sessions read the chains before
routing, with the new nets unextracted; the routed wires took up to 8 ps of it.

The own checks: ``fourstate-final``, ``scan-shift``, ``vt-share-final``, ``check-floorplan``, ``bypass-routed``
and ``drop-map`` pass, ``test-final-checks`` saw each bad input fail for its own reason, and ``clocks`` fails.
From ``make clocks`` (``clocks.txt`` holds the tables):

============ ======================= ======================= =================
Clock        insertion SS (limit)    insertion FF            skew SS / FF
============ ======================= ======================= =================
clk_core     444.1 ps (350)          289.5 ps                56.4 / 38.9 ps
clk_mac      436.5 ps (420)          270.2 ps                51.9 / 31.2 ps
clk_fab      420.5 ps (420)          262.4 ps                21.1 / 18.6 ps
============ ======================= ======================= =================

Every crossing passes (worst -59.2 ps, ``clk_core`` to ``clk_mac`` at SS). The macro clock lead fails on 8 pins
at SS, by 4.2 to 8.1 ps (route7: 11, up to 22.4 ps), and on 11 at FF, by up to 15.3 ps (route7: 9). The round
estimated leads of 5.0 to 21.8 ps for the pins that it moved, and they ended 23 to 30 ps later: the estimate
leaves out the new wire to each buffer and the load that it adds to the net, and five of the eight buffers went
onto one leaf net (``clknet_1_0__leaf_clock_core_tap_0_3_net``). Both directory ways now trail by 5 ps at SS,
way 1 because its buffer's net is among those loaded.

What is left, and why
---------------------

- Hold at FF (5 endpoints, -3.1 ps): the margin is read before routing, on nets without parasitics. A margin
  for the routed wire of each chain (some 8 ps at FF) or a second round on the ECO database would answer it.
- Setup at SS (22 endpoints, -17.1 ps): the round's own session reads the setup room of its repairs better than
  extraction does after the route, and the moved directory clock took 18.8 ps from the address paths.
- Macro clock lead: moving a buffer onto another tree net costs its wire and loads that net; the pins need a
  clock taken ahead of the clock gate's delay buffer by construction at the tree step, not after routing.
- Insertion at SS: unchanged, after its three attempts.
- Each DRT-1231 retry costs a whole detailed route (two here, some 30 minutes each).
