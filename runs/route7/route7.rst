Route7: a clean checkout through detailed route, then the ECO round with one-corner hold timing
==============================================================================================

A clean checkout of ``fc68d7b`` ran ``make route`` at 8 threads from 18:37 UTC. Its detailed route was killed
by the kernel (signal 9) at 90% of its first pass, while eco2's router ran beside it (``runs/eco2/eco2.rst``),
and ``make route`` was run again alone from the global-route database. The checkout was then fast-forwarded to
``21b330e``, which changes only ``flow/eco.tcl``, ``flow/eco_timing.tcl``, ``flow/config.mk`` and the run
records; every tracked file was dated back, so that make redid nothing before filler placement, the results
from filler placement on were removed, and ``make signoff SIGNOFF_ARGS=--record`` ran from there with the ECO
round on. So the stages up to detailed route are those of ``fc68d7b`` and the rest those of ``21b330e``; this
is not a ``make signoff`` from one clean checkout.

Stage times (the flow's elapsed-time table): global route with its repairs 3,035 s, detailed route 1,024 s
(peak 32.7 GB, 0 violations after 6 passes), the ECO round with filler placement 4,290 s (peak 36.0 GB),
final report 240 s.

Global route
------------

Commit ``a77ee8f`` lifts the functional reset exceptions for the hold repair after global route, so that the
reset ports get hold buffers in shift. With both corners loaded, that repair found 5,129 endpoints and stopped
at its bound of 2.5% of the cells with 5,007 buffers (release4: 7,271), worst hold -82.9 ps in its reading.
The routed database was then worse in hold than release4's, and better on the reset ports, as the ECO round's
child sessions read it before any edit:

========= ============================ ============================
Corner    func hold, worst (failing)   shift hold, worst (failing)
========= ============================ ============================
SS        -14.5 ps (62)                -43.1 ps (72)
TT        -15.3 ps (202)               -38.1 ps (212)
FF        -21.6 ps (788)               -33.7 ps (826)
========= ============================ ============================

Setup at SS in func read -29.2 ps on 22 endpoints.

ECO round
---------

From ``reports/5_3_eco.rpt``:

.. code-block:: text

   clock gates: slowest flop clock slew 74.0 ps at the slow corner; 0 gates split, 0 copies added
   clock leaves: 15 clock pins over 57 ps at TT, 3 drivers split
   pass1, func at SS: worst hold -14.5 ps, 63 failing; worst setup 10.0 ps, 0 failing
   hold, pass 1: 1525 endpoints under 5 ps, 1362 met their need, 1445 buffers of BUFx2_ASAP7_75t_R added
   hold: 1445 buffers in all, 163 endpoints short of their need
   edits: 1736 new, resized or moved cells
   edits: 3509 nets touched, 2049 wires destroyed
   routing, try 1: u_assembler.upper_mask_delay\[24\]$_DFF_P_/SI had no access point; 5 wires of
     u_assembler.upper_mask_delay\[24\]$_DFF_P_ destroyed
   routing: 832 violations, antenna check passes
   after, func at SS: worst hold 12.7 ps, 0 failing; worst setup -20.2 ps, 9 failing
   after, func at TT: worst hold 5.1 ps, 0 failing; worst setup 243.4 ps, 0 failing
   after, func at FF: worst hold -9.3 ps, 141 failing; worst setup 354.0 ps, 0 failing
   after, shift at SS: worst hold 9.6 ps, 0 failing; worst setup 4792.1 ps, 0 failing
   after, shift at TT: worst hold 5.1 ps, 0 failing; worst setup 4828.3 ps, 0 failing
   after, shift at FF: worst hold -9.3 ps, 141 failing; worst setup 4839.0 ps, 0 failing

The setup repair's larger margin (25 ps) met setup at SS in the child session before the hold chains (+10.0
ps). The retry on DRT-1231 worked: the first route stopped in its third pass on a flop's scan input, the round
destroyed the wires of that flop's nets, and the second route passed the same point.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` took 6,304 s from filler placement (the ECO round included) and ended::

   SIGNOFF FAIL chapala_mdp (not signed off): 24 passed; failed: slack, clocks, rebuilt; open: electrical

The signoff command's figures equal the round's child sessions in every mode and corner: setup at SS -20.2 ps
(9 endpoints), hold at FF -9.3 ps (141 in func, 142 in shift), and hold at SS and TT met in both modes (worst
+5.1 ps at TT). Its ``slack`` and ``clocks`` checks also fail on the pending rows that nothing fails under any
more (hold at SS and TT, clock-pin slew at TT), which ``signoff/pending`` no longer holds. ``rebuilt`` failed
because ``make handoff`` was not run on this database. ``electrical``: 2 data pins over 320 ps at SS, 1 at TT
and FF, worst ``u_ingress.head_data[238]`` scan input at 414.7 ps. ``routing`` (0 opens, 0 shorts, 0
violations), ``drc``, ``lvs``, ``ir``, ``power`` and the bench, coverage, mutants and equivalence checks pass.
The ``lock`` check was not applicable in this build. ``signoff.txt`` holds the check lines. With the pending list of ``c6f3605``, ``signoff run --only
slack,clocks,electrical`` on the same build gave ``clocks`` PASS (16 of 16) and ``slack`` and ``electrical`` OPEN,
every miss under its pending row.

The own checks: ``clocks`` fails (below); ``fourstate-final``, ``scan-shift``, ``vt-share-final`` (SLVT 11.9%),
``check-floorplan``, ``bypass-routed`` and ``drop-map`` pass, and ``test-final-checks`` saw each bad input fail
for its own reason. From ``make clocks`` (``clocks.txt``):

============ ======================= ======================= =================
Clock        insertion SS (limit)    insertion FF            skew SS / FF
============ ======================= ======================= =================
clk_core     445.0 ps (350)          290.2 ps                56.9 / 39.4 ps
clk_mac      436.7 ps (420)          270.8 ps                51.7 / 32.1 ps
clk_fab      420.9 ps (420)          263.0 ps                20.5 / 18.8 ps
============ ======================= ======================= =================

Every crossing passes (worst -57.6 ps, ``clk_core`` to ``clk_mac`` at SS). Macro clock lead fails on 11 pins at
SS (directory way 0 22.4 ps behind, VLIW slots 3 and 5 16.0 and 15.0 ps, four egress FIFO read clocks up to 6.6
ps) and 9 at FF.

What is left, and why
---------------------

Hold at FF, 141 endpoints, all but two of them write-data pins of the egress FIFO macros
(``u_egress_fifo.g_fifo_ram[*].u_fifo_ram.u_macro/wdata_in``). The round left 163 such pins short: each needed
up to 13.6 ps at FF and had 16 to 58 ps of setup room at SS, and the round adds a buffer only where its
estimate of the buffer's slow delay fits the room. The same pins are setup-critical at SS: the setup misses after
the round are ``u_clocking.mac_reset_in_core`` into these ``wdata_in`` pins (-12.3 ps and up, 8 endpoints), and
``u_aligner`` lane flops into ``u_dispatcher.u_dir_way1`` address (-20.2 ps). The hold and setup paths meet only
at the macro pin, so delay there answers one and breaks the other; a chain on the hold path's own branch, ahead
of the point where the reset path joins it, is what those pins need. The round also read each pin's setup room
in its own session, whose estimate of the repaired nets is some 20 ps better than the extracted reading, so
some chains took more room than the pin had.

Detailed routing: 832 violations stayed from the router's fifth pass to its last (324 shorts, 269 end-of-line
keep-outs, 115 metal spacing, 57 end-of-line spacing, 48 cut spacing, 7 cut shorts, 12 rechecks; 552 on M2,
151 on M3). Every net had its guides. They gather in the west and south-west of the die (108 in the 20 um tile
at x 20, y 60, and 66 tiles in all), where the round put the most chains: each chain's buffers were placed at
their endpoint's cell and legalised there, with two sites of padding each, into rows that were already full.
The round did not stop on them, since it checks only that every net is routed (a weakness of ``flow/eco.tcl``
at ``21b330e``). The signoff command's routing check and DRC deck pass on the final database; the router's count
and theirs were not reconciled in this session.

What follows
------------

- Spread each chain's buffers along the path from driver to endpoint, not at the endpoint's cell, and bound
  the cells added in each placement bin; fail the round when the router ends with violations.
- Put the chain for a pin whose setup room is short on the hold path's own branch, found from the worst hold
  path's points, and take the setup room from a child session at SS.
- Repair hold at global route one corner a session too, so that the routed database comes with hundreds of
  endpoints to mend, not 1,525.
