Release10: the host's ERROR repair, with the macro clock step at both corners
=============================================================================

A fresh clone of commit ``dcb76a1`` (the host's ERROR repair) with an empty ``build/`` ran synthesis to global
route at 8 threads. Its tree missed the insertion and skew limits by far, so the results from the tree step on
were deleted, the checkout was fast-forwarded to ``b61e0b6`` (the branch buffers below), and the tree step and
global route ran again. Before the detailed route the checkout was fast-forwarded to ``8d2c813``, and to
``15f59e1`` during it; neither touches the stages that had run (``tb/``, ``tests/fourstate/``, ``doc/``, and
``flow/eco.tcl``, which only the ECO round reads). The flow inputs of every stage are those of ``15f59e1``. The chain then ran ``make route``, ``make signoff
SIGNOFF_ARGS=--record``, ``make handoff`` beside the final checks, ``make handoff-views-commit`` and ``signoff run
signoff/chapala_mdp.toml --release`` in the same checkout, with nothing else beside the detailed route and the
ECO round.

.. image:: layout.png

The picture is drawn by ``scripts/layout_image.tcl`` from this run's final database (``6_final.odb``) and scaled
to 640 pixels wide by ImageMagick; cells, macros and pins only.

Stages
------

From each stage's log, in seconds at 8 threads:

.. code-block:: text

   synthesis (1_1 to 1_synth)                    136
   floorplan (2_1 to 2_4)                         84
   placement (3_1 to 3_5)                        525
   tree step (4_1_cts), second try               392
   global route and its repairs (5_1_grt)       1086   second try
   detailed route (5_2_route)                   3254   peak 31.0 GB, 0 violations
   ECO round and its routes (5_3_fillcell)      3253   peak 34.0 GB, one DRT-1231 retry
   fill and final report (6_1, 6_report)         234

Synthesis gave 87,575 cells (release9: 87,265). The detailed route ended with 670,093 um of wire and 981,964
vias.

Tree
----

The first tree read, at global route, 293.2 / 309.1 / 375.4 ps least / mean / largest on ``clk_core`` with a
spread of 91.6 ps, against 350 and 80. The leaf balance had ended at means of 288.6 to 335.6 ps against a
target of 303.6 ps. The builder had hung one register on ``clkbuf_1_0__f_clock_core_tap_1_3_net_regs``, which
also drives leaf buffers, so the balance took that buffer for a leaf and gave it three delay buffers for that
register, and every leaf below it followed. The ``tap_1_1`` subtree had the same shape. Commit ``b61e0b6`` moves
the registers of each such net to a leaf buffer of their own (168 nets in this run). Least / mean / largest and
spread in ps at SS:

.. code-block:: text

   first tree, global route    clk_core 283.7 / 305.8 / 375.4, 91.6   clk_mac 266.8 / 308.2 / 328.0, 61.3
   tree step (b61e0b6)         clk_core 292.4 / 303.8 / 352.6, 60.2   clk_mac 281.3 / 301.4 / 345.5, 64.2
   global route (b61e0b6)      clk_core 293.3 / 309.2 / 362.4, 69.1   clk_mac 284.9 / 310.9 / 353.3, 68.4

After the fix the balance converged at means of 294.5 to 312.0 ps, but the stage's reading after it still put
the largest register at 352.6 ps. A session on the stage's database read the latest drivers, clock gates with
four or five delay buffers, at 345 to 360 ps, 33 to 48 ps after the balance's last reading. The cause was not
followed further. At global route setup was met, hold was +5.7 ps, and there was no overflow.

ECO round
---------

From the stage's log (shortened):

.. code-block:: text

   before, func at SS: worst hold -32.8 ps, 550 failing; worst setup -11.7 ps, 17 failing
   before, shift at SS: worst hold -47.0 ps, 811 failing
   macro clocks: 21 buffers moved to other tree nets
   hold: 3337 buffers in all, 0 endpoints short of their need
   routing, try 1: u_aligner.g_view_copy\[0\].copy_q\[426\]$_DFF_P_/SE had no access point
   routing: 5451 violations, antenna check passes
   after the route: worst setup slack -22.5 ps, 5 setup endpoints failing
   threshold voltage: 20 cells swapped to SL for setup, 6 to R for hold
   after, func at SS / TT / FF: worst hold 16.7 / 8.2 / 2.1 ps; worst setup at SS 7.6 ps, 0 failing
   after, shift at SS / TT / FF: worst hold 9.6 / 8.2 / 2.1 ps, 0 failing
   macro clocks after the round, SS: leads -4.7 to 58.2 ps, 2 outside 10 to 75 ps
   macro clocks after the round, FF: leads -17.3 to 36.2 ps, 8 outside 10 to 75 ps

The router's count after the retry includes the markers of the first try; the signoff command's ``routing``
check found none.

The macro clock step of ``6a8ffb3`` judged each pin at SS and, from the child session, at FF. It moved 21
buffers, each beside the nearest cell of the chosen tree net, with the new wire at 0.3 ps per um. Predicted and
routed leads in ps, SS / FF, for the pins that moved and missed or came close:

.. code-block:: text

   pin                                  before          predicted       routed
   u_dispatcher.u_dir_way0              -8.6 / -4.3     32.4 / 15.0     18.4 / -3.6
   u_dispatcher.u_dir_way1              -9.5 / -4.8     33.3 / 16.3     14.2 / -7.6
   VLIW slot memory 1                  -19.0 / -11.6     7.6 / -2.7     -4.7 / -17.3
   VLIW slot memory 2                  -18.9 / -9.9      4.9 / -3.0     -1.3 / -14.0
   VLIW slot memory 3                    7.3 / 2.0      35.5 / 16.2     27.5 / 6.7
   VLIW slot memory 4                   -5.3 / -2.8     29.7 / 11.8     17.6 / -5.8
   u_sequencer.u_vliw_seq              -12.3 / -6.6     54.3 / 30.0     37.6 / 7.7

The egress FIFO, remap and constant memories landed within a few ps of their predictions, and every one of them
is inside 0 to 80 ps at both corners. The north row's moves came 8 to 19 ps short at SS and 9 to 24 ps at FF.
For slots 1 and 2 no tree net within the 60 um reach was predicted to give a lead above 0 at FF, so the step
took the best it had.

Sign-off
--------

.. code-block:: text

   make signoff:  SIGNOFF FAIL chapala_mdp (not signed off): 28 passed; failed: rebuilt;
                  not applicable: frozen, antenna, levels, faults, record
   --release:     see "Hand-off and release"

=============================== ==================================== ====================================
Figure                          release9 (``624c9ac`` / ``0cc3ab4``) release10 (``15f59e1``)
=============================== ==================================== ====================================
Setup, func, SS                 +4.9 ps                              +7.6 ps
Hold, func, SS / TT / FF        +19.7 / +9.8 / +2.7 ps               +16.7 / +8.2 / +2.1 ps
Hold, shift, SS / TT / FF       +6.5 / +5.8 / +2.0 ps                +9.6 / +8.2 / +2.1 ps
Data slew, worst                270 ps at FF (limit 320)             253 ps at SS (limit 320)
Clock-pin slew at TT            50.1 ps                              51.2 ps (limit 60)
Static IR drop                  2.17% (VDD), 1.43% (VSS)             2.23% (VDD), 1.34% (VSS)
Power of the workload run       60.0 mW                              61.3 mW
Wire length                     696,504 um                           699,394 um
Cells, signoff's count          78,158 (buffers and ties aside)      78,538 (buffers and ties aside)
=============================== ==================================== ====================================

The workload run gave 230.4 Gb/s, as before. Coverage is 99.09% of lines and 98.88% of branches, and the
mutants 30 of 30 and 19 of 20 (survivor 96, as before). ``gatesim`` passed 24 of 24 items.

Clocks
------

``make clocks``, least / mean / largest arrival and spread in ps:

.. code-block:: text

   SS  clk_core 251.8 / 300.0 / 336.8, 84.9   clk_mac 276.0 / 301.7 / 328.9, 53.0   clk_fab 290.3 / 298.5 / 309.4, 19.2
   FF  clk_core 171.7 / 200.4 / 216.7, 45.0   clk_mac 180.7 / 201.8 / 214.0, 33.3   clk_fab 191.3 / 196.8 / 204.5, 13.2
   worst crossing: -56.1 ps at SS, -35.3 ps at FF, both clk_mac into clk_core
   CLOCKS FAIL: mode func, corner SS
   CLOCKS FAIL: mode func, corner FF

Three things fail:

- At SS the ``clk_core`` spread is 84.9 ps against 80. The report counts 13 macro clock pins with the 9,496
  registers (every ``clk_core`` macro but the egress FIFO's write clocks), and the least arrival is the
  constants of slot 0 at 251.8 ps, a lead of 47.4 ps that the ECO round aimed for. The largest register is at
  336.8 ps. A session on the same SS timing read the registers alone at 285.9 to 336.8 ps, a spread of
  50.9 ps; for ``clk_mac`` it read 43.2 ps without the eight read clocks.
- At SS VLIW slot memories 1 and 2 lead by -4.7 and -1.3 ps.
- At FF the directory ways lead by -3.6 and -7.6 ps, and slot memories 1, 2 and 4 by -17.3, -14.0 and -5.8 ps.

The round aims at 40 ps at the worse corner, which at the north row's tap nets puts the SS lead some 20 ps above
the FF lead, and its wire term is too small there. A next try needs a window for each corner that keeps the
early macros within the spread, and the wire term from this run's moves. Sign-off's hold at FF, which covers every
macro input, is met (+2.1 ps).

Own checks
----------

Every other final check passed: ``fourstate-final``, ``scan-shift``, ``merged-gates-final``, ``vt-share-final``
(SLVT 16.0% of cells), ``check-floorplan`` (52.30% of the core), ``capture`` (hold 14.6, 12.5 and 2.1 ps at SS,
TT and FF), ``bypass-routed`` and ``drop-map`` (north row worst 1.36% on VDD, 1.11% on VSS).
``test-final-checks`` and ``test-merged-gates`` passed, so every bad input failed as it should.

Hand-off and release
--------------------

``make handoff`` ended ``HANDOFF PASS: 14 views`` (718 s, run beside the final checks of ``make signoff``).
``make handoff-views-commit`` copied the five views that ``rebuilt`` compares. The Liberty views and the scan
description differ from release9's, and the abstract and pin list do not. The skew reports in ``views/`` are
this run's ``build/handoff/clocks_func_SS.txt`` and ``clocks_func_FF.txt``. ``signoff run
signoff/chapala_mdp.toml --release`` then ran with those views in place and its own output folder (1,591 s):

.. code-block:: text

   PASS  lock, rebuilt, placement, size, structure, design, grid, crossings, lvs, equiv, electrical,
         parasitics, slack, corners, coverage, bench, power, constrained, exceptions, clocks, sdc, macros, ir,
         routing, gatesim, rtl, drc, mutants, goals, record
   N/A   frozen, antenna, levels, faults
   SIGNOFF PASS chapala_mdp: 30 passed; not applicable: frozen, antenna, levels, faults

What this run does not cover
----------------------------

The macro clock lead and the ``clk_core`` spread at SS are missed (above), and no run has tried a fix for
either since. The tree step's late clock gates after its balance were not followed to a cause.
