Release9: clean run of the repaired RTL
=======================================

A fresh clone of commit ``624c9ac`` (the host's reset repair) with an empty ``build/`` ran synthesis to global
route at 8 threads. Its first detailed route ended with 0 violations in the router's count, but the kernel's
out-of-memory killer stopped it before it wrote ``5_2_route.odb``, since another run's release checks ran beside
it. In the next session the same checkout was fast-forwarded to ``0cc3ab4``, whose changes from ``624c9ac`` are
only in ``tb/``, ``doc/``, ``runs/``, ``views/`` and the README (``git diff --stat 624c9ac 0cc3ab4 -- rtl flow
constraints signoff scripts Makefile`` is empty), and ``make signoff SIGNOFF_ARGS=--record`` went on from the
saved global route in the same build, with nothing else running beside the detailed route and the ECO round.
``make handoff``, ``make handoff-views-commit`` and ``signoff run signoff/chapala_mdp.toml --release`` followed in
the same checkout.

.. image:: layout.png

The picture is drawn by ``scripts/layout_image.tcl`` from this run's final database (``6_final.odb``) and scaled
to 640 pixels wide by ImageMagick; cells, macros and pins only.

Stages
------

From each stage's log (ORFS's elapsed time), in seconds at 8 threads:

.. code-block:: text

   synthesis (1_1 to 1_synth)                    145
   floorplan (2_1 to 2_4)                         80
   placement (3_1 to 3_5)                        582
   tree step (4_1_cts)                           478
   global route and its repairs (5_1_grt)       1496
   detailed route (5_2_route)                   3876   peak 32.3 GB (the stopped first try: 4,318 s)
   ECO round and its routes (5_3_fillcell)      6848   peak 35.7 GB, two DRT-1231 retries
   fill and final report (6_1, 6_report)         279

Synthesis gave 87,265 cells (release8: 86,909). Both detailed routes from the one global route ended with
662,881 um of wire, 977,487 vias and 0 violations in the router's count.

Tree and global route
---------------------

Least / mean / largest arrival and spread in ps at SS, from the tree step's and the global-route stage's
reports:

.. code-block:: text

   tree step      clk_core 273.8 / 301.3 / 337.4, 63.6   clk_mac 264.9 / 301.2 / 325.3, 60.4   clk_fab 292.3 / 301.0 / 311.4, 19.2
   global route   clk_core 276.3 / 309.3 / 346.8, 70.4   clk_mac 267.4 / 311.5 / 331.6, 64.3   clk_fab 297.0 / 308.6 / 318.1, 21.2

At global route setup was met, hold was +5.7 ps after 1,624 hold buffers, and there was no overflow. The lowest
``clk_core`` registers are aligner lanes (``u_aligner`` ``cand_s_lane`` and the template lanes), which widen the
spread against release8's 44.4 ps at the tree step.

ECO round
---------

From the stage's log (shortened):

.. code-block:: text

   before, func at SS: worst hold -42.6 ps, 596 failing; worst setup -40.8 ps, 90 failing
   before, shift at SS: worst hold -57.4 ps, 875 failing
   macro clocks: 14 buffers moved to other tree nets (VLIW slots 0 to 5 to clock_core_tap_0_3_net)
   hold: 3721 buffers in all, 0 endpoints short of their need
   routing, try 1: u_aligner.slot_q\[0\]\[59\]$_DFFE_PP_/D had no access point
   routing, try 2: u_aligner.nxt_s_q\[6\]$_DFFE_PP_/SI had no access point
   routing: 2012 violations, antenna check passes
   after the route: worst setup slack -15.2 ps, 12 setup endpoints failing
   after the route: worst hold slack -2.2 ps, 3 hold endpoints failing
   threshold voltage: 18 cells swapped to SL for setup, 9 to R for hold (passes 0 to 2)
   after, func at SS / TT / FF: worst hold 19.7 / 9.8 / 2.7 ps; worst setup at SS 4.9 ps, 0 failing
   after, shift at SS / TT / FF: worst hold 6.5 / 5.8 / 2.0 ps, 0 failing

The router's count of 2,012 after the third try includes the markers carried in from the tries before; the
signoff command's ``routing`` check found 0 violations, 0 shorts and 0 opens.

Sign-off
--------

.. code-block:: text

   make signoff:  SIGNOFF FAIL chapala_mdp (not signed off): 28 passed; failed: rebuilt;
                  not applicable: frozen, antenna, levels, faults, record
   --release:     see "Hand-off and release"

=============================== ==================================== ====================================
Figure                          release8 (``913b657``)               release9 (``624c9ac`` / ``0cc3ab4``)
=============================== ==================================== ====================================
Setup, func, SS                 +3.4 ps                              +4.9 ps, ``u_aligner.cand_s_lane``
Hold, func, SS / TT / FF        +15.1 / +8.7 / +2.7 ps               +19.7 / +9.8 / +2.7 ps
Hold, shift, SS / TT / FF       +3.9 / +5.0 / +2.7 ps                +6.5 / +5.8 / +2.0 ps
Data slew, worst                260 ps at SS (limit 320)             270 ps at FF (limit 320)
Clock-pin slew at TT            51.9 ps                              50.1 ps (limit 60)
Static IR drop                  2.21% (VDD), 1.46% (VSS)             2.17% (VDD), 1.43% (VSS)
Power of the workload run       60.0 mW                              60.0 mW
Wire length                     707,253 um                           696,504 um
Cells, signoff's count          86,909 at synthesis                  78,158 (buffers and ties aside)
SLVT share                      8.9%                                 8.9%
=============================== ==================================== ====================================

The workload run gave 230.4 Gb/s, as before.

Clocks and own checks
---------------------

``make clocks``, least / mean / largest arrival and spread in ps:

.. code-block:: text

   SS  clk_core 265.5 / 300.5 / 328.0, 62.5   clk_mac 252.8 / 303.1 / 323.2, 70.4   clk_fab 286.0 / 300.6 / 312.9, 26.9
   FF  clk_core 174.8 / 201.0 / 221.6, 46.8   clk_mac 164.7 / 203.0 / 219.7, 55.0   clk_fab 187.0 / 199.8 / 211.0, 24.0
   worst crossing: -56.3 ps at SS, -33.2 ps at FF, both clk_mac into clk_core
   macro clock leads: 6.2 to 49.5 ps at SS; -3.4 to 31.8 ps at FF
   CLOCKS PASS: mode func, corner SS
   CLOCKS FAIL: mode func, corner FF

At FF three VLIW slot memories are clocked after the mean of the registers that drive them, against a lead of 0
to 80 ps:

.. code-block:: text

   u_sequencer.g_slot_memory[3].u_vliw_slot.u_macro/clk   clk_core   204.2   201.1   -3.1  FAIL
   u_sequencer.g_slot_memory[4].u_vliw_slot.u_macro/clk   clk_core   203.9   201.1   -2.8  FAIL
   u_sequencer.g_slot_memory[5].u_vliw_slot.u_macro/clk   clk_core   204.5   201.1   -3.4  FAIL

The ECO round's macro-clock step judges the lead at SS only (``ECO_MACRO_LEAD_MIN`` of 10 ps). It moved the
buffers of VLIW slots 0 to 5 onto ``clock_core_tap_0_3_net`` for an estimated lead of about 53 ps before the new
wire; routed, slots 3 to 5 lead by 15.8 to 16.5 ps at SS. The path from that tap to the north row is mostly
wire, whose delay falls less from SS to FF than the cell delays of the registers' branches do (the run reads one
set of RC rules at both corners), so the lead shrinks from about 16 ps at SS to -3 ps at FF. Sign-off's hold at
FF, which includes the macros' inputs, is met (+2.7 ps in ``func``). The step needs to judge the lead at FF as
well, or to aim by the routed wire; that is a flow change and a new run.

Every other final check passed: ``fourstate-final``, ``scan-shift``, ``merged-gates-final``, ``vt-share-final``,
``check-floorplan``, ``capture`` (hold 23.9, 12.3 and 2.0 ps at SS, TT and FF), ``bypass-routed`` and
``drop-map`` (north row worst 1.33% on VDD, 1.43% on VSS).

Hand-off and release
--------------------

``make handoff`` ended ``HANDOFF PASS: 14 views`` (895 s, run beside the final checks of ``make signoff``).
``make handoff-views-commit`` copied the five views that ``rebuilt`` compares; the Liberty views and the scan
description differ from release8's, and the abstract and pin list do not. The skew reports in ``views/`` are
this run's ``build/handoff/clocks_func_SS.txt`` and ``clocks_func_FF.txt``. ``signoff run
signoff/chapala_mdp.toml --release`` then ran with those views in place and its own output folder (1,662 s):

.. code-block:: text

   PASS  lock, rebuilt, placement, size, structure, grid, design, lvs, parasitics, electrical, slack, corners,
         crossings, equiv, bench, coverage, power, macros, exceptions, constrained, clocks, sdc, ir, rtl,
         routing, gatesim, drc, mutants, goals, record
   N/A   frozen, antenna, levels, faults
   SIGNOFF PASS chapala_mdp: 30 passed; not applicable: frozen, antenna, levels, faults

What this run does not cover
----------------------------

The macro clock lead at FF is missed on VLIW slots 3 to 5 (above), and no run has tried a fix. The coverage and
mutant figures are the signoff command's on this checkout's RTL and testbench: lines 99.09%, branches 98.88%,
mutants 30 of 30 and 19 of 20 (survivor 96, as before).
