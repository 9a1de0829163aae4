Release7: release 1.1 run of commit 47bfb88
===========================================

``make signoff SIGNOFF_ARGS=--record``, then ``make handoff``, ``make handoff-views-commit`` and ``signoff run
signoff/chapala_mdp.toml --release`` ran on a fresh clone of commit ``47bfb88`` with an empty ``build/``, at 8
threads, in a checkout beside the project's own, so that the signoff command compared the lock. The run began
in one session and went on from its saved stages in the next, in the same checkout and build: the first session
ended during the global-route stage, which the second ran again from ``4_cts.odb``. It ended ``SIGNOFF FAIL:
27 passed; failed: slack, rebuilt``: one endpoint misses setup at SS by 0.5 ps, and ``rebuilt`` had no views
because ``make handoff`` runs after ``make signoff``. The scan input's slew miss of release6 is gone.

.. image:: layout.png

The picture is drawn by ``scripts/layout_image.tcl`` from this run's final database (``6_final.odb``) and scaled
to 640 pixels wide by ImageMagick; cells, macros and pins only.

Repeatability
-------------

The databases from synthesis to the tree step (``1_synth.odb`` to ``4_cts.odb``) are byte for byte those of
release6, since nothing before the global route changed between ``bcb837f`` and ``47bfb88``. The global-route
stage gave release6's figures to the tenth of a picosecond and the same 1,778 hold buffers; its database differs
from release6's in bytes, while the DEF and the route guides written from the two (``write_def``,
``write_guides``) are equal, byte for byte.

Stages
------

From each stage's log (ORFS's elapsed time), in seconds at 8 threads:

.. code-block:: text

   synthesis (1_1 to 1_synth)                    173
   floorplan (2_1 to 2_4)                         87
   placement (3_1 to 3_5)                        633
   tree step (4_1_cts)                           436
   global route and its repairs (5_1_grt)       1826   run again from 4_cts.odb in the second session
   detailed route (5_2_route)                   4315   peak 32.3 GB
   ECO round and its routes (5_3_fillcell)      8024   peak 35.8 GB, two DRT-1231 retries
   fill and final report (6_1, 6_report)         350

The machine ran other sessions beside these stages at times (in the second session, trials of the scan capture
report and a comparison of the global-route databases), so the times exceed release6's (377, 1395, 3974 and
7734 s for the tree, global route, detailed route and ECO round) for the same work.

ECO round
---------

From ``reports/5_3_eco.rpt`` (shortened). Up to its slew step the round read exactly what release6's read:

.. code-block:: text

   before, func at SS: worst hold -39.4 ps, 579 failing; worst setup -29.1 ps, 28 failing
   hold: 3489 buffers in all, 0 endpoints short of their need
   slew, round 1: u_ingress.entry1_q[5]$_DFFE_PP_/SI at 265.0 ps gets eco_slew_0 at (100.9, 34.6)
   routing, try 1: u_aligner.retired_q\[448\]$_DFFE_PP_/SI had no access point
   routing, try 2: u_aligner.nxt_tp_q\[6\]$_DFFE_PP_/SE had no access point
   after the route: worst setup slack -4.0 ps, 2 setup endpoints failing; 0 slew violations
   vt0 to vt8, func at SS, worst setup: -4.0, -2.3, -1.7, -0.9, -0.8, -0.6, -0.7, -0.6, -0.5 ps
   threshold voltage: 18 cells swapped to SL for setup, 2 to R for hold
   after, func at SS / TT / FF: worst hold 15.1 / 8.7 / 2.7 ps; worst setup at SS -0.5 ps, 1 failing
   after, shift at SS / TT / FF: worst hold 3.9 / 5.0 / 2.7 ps, 0 failing

The slew rule of ``3633351`` gave the scan input its buffer at 265 ps (the limit less the margin is 256 ps), and
no pin was over its slew limit after the route. The new buffer's wires moved neighbours in the route, and two
endpoints of ``u_dispatcher.stage_need_end_q`` came out at -4.0 and -2.8 ps, where release6 read 0.0 ps.

Why the threshold-voltage passes stalled
----------------------------------------

The child sessions gave one path for each endpoint under the margin. ``stage_need_end_q[17]``'s worst path
runs from ``u_aligner.cand_s_lane[28]`` through ``place10009`` into one of a dozen parallel two-cell branches
(``_079961_``/``_079962_``, ``_079964_``/``_079965_``, ``_079971_``/``_079972_``, ``_079976_``/``_079977_`` and
others) and then through a common tail of 17 cells. The branches lie within about 1 ps of one another. Each pass
swapped a cell of the branch that was worst, whose estimated gain met the endpoint's need alone; the next pass
read a sibling branch as the worst, 0.1 ps better. The cells of the common tail that were still R or L kept their
flavour. The worst path of each pass's SS session shows the branch moving:

.. code-block:: text

   vt4  -0.8 ps  place10009, _079961_, _079962_, _079973_, _079989_, ...
   vt5  -0.6 ps  place10009, _079979_, _079980_, _079988_, _079989_, ...
   vt6  -0.7 ps  place10009, _079976_, _079977_, _079988_, _079989_, ...
   vt7  -0.6 ps  place10009, _079964_, _079965_, _079973_, _079989_, ...
   vt8  -0.5 ps  place10009, _079971_, _079972_, _079973_, _079989_, ...

``5f2607d`` has the child sessions give up to 20 paths for each endpoint under the margin
(``ECO_VT_SETUP_PATHS``), and a pass swaps cells by the gain that they give all of the endpoint's paths still
short, until each path has its need. ``scripts/vt_passes_trial.tcl`` ran those passes alone on this run's routed
database and its extraction (``5_3_eco.odb``, ``5_3_eco_after.spef``): pass 0 read the 20 paths from -0.5 to
2.4 ps, swapped one cell of the common tail, and pass 1 read +3.4 ps at SS with hold unchanged (2.7 ps at FF),
and no endpoint under the margin. That trial started from release7's swapped database, not from the route's.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran the signoff command on the final database:

.. code-block:: text

   PASS  lock, placement, size, design, structure, grid, bench, crossings, coverage, equiv, macros, mutants,
         parasitics, electrical, corners, lvs, gatesim, power, rtl, ir, drc, routing, clocks, exceptions,
         constrained, sdc, goals
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.000521 ns (at least 0), u_aligner.cand_s_lane[28]$_DFFE_PP_/QN to
         u_dispatcher.stage_need_end_q[17]$_DFFE_PP_/D; 1 of 25156 endpoints miss, by 0.000521 ns in all
   ERROR rebuilt      0 of 1 items passed: no views in build/handoff/
   SIGNOFF FAIL chapala_mdp (not signed off): 27 passed; failed: slack, rebuilt

=============================== ==================================== ====================================
Figure                          release6 (``bcb837f``)               release7 (``47bfb88``)
=============================== ==================================== ====================================
Setup, func, SS                 +3.5 ps                              -0.5 ps, 1 endpoint
Hold, func and shift, worst     +2.9 ps at FF                        +2.7 ps at FF
Data slew, pins over 320 ps     1 / 1 / 1 at SS / TT / FF            0 / 0 / 0
Clock-pin slew at TT            51.9 ps                              51.9 ps (limit 60)
Static IR drop                  2.21%                                2.21%
Power of the workload run       60.0 mW                              60.0 mW
Wire length                     707,313 um                           707,253 um
=============================== ==================================== ====================================

Clocks and own checks
---------------------

``make clocks`` passes at SS and FF. Least, mean and largest arrival and spread in ps:

.. code-block:: text

   clock     registers     least      mean   largest     limit  verdict    spread     limit  verdict
   (SS)
   clk_core       9507     284.4     311.7     341.1       350  PASS         56.7        80  PASS
   clk_mac        1586     293.7     315.4     334.4       420  PASS         40.7        80  PASS
   clk_fab         310     293.0     313.4     331.6       420  PASS         38.6        80  PASS
   (FF)
   clk_core       9507     192.0     209.8     238.3       350  PASS         46.3        80  PASS
   clk_mac        1586     194.8     214.4     233.5       420  PASS         38.6        80  PASS
   clk_fab         310     193.6     209.8     224.9       420  PASS         31.2        80  PASS

The worst crossing skew is -59.0 ps (``clk_fab`` into ``clk_core`` at SS). Macro clock leads are 6.9 to 32.7 ps at
SS and 1.1 to 21.2 ps at FF (least: VLIW slot 5).

The rest of the final checks passed: ``fourstate-final``, ``scan-shift``, ``merged-gates-final`` (88,280
``clk_mac`` pulses checked, none off its clock's edges), ``vt-share-final`` (SLVT 8.9% of cells),
``check-floorplan``, ``bypass-routed``, ``drop-map``, and the bad inputs of ``test-final-checks`` and
``test-merged-gates``. The scan capture report of ``4b63525`` (``scripts/report_capture.tcl``, not in this
commit's final checks) ran on this run's shift sessions: setup met by over 4.7 ns, hold by 25.2, 11.9 and 3.8 ps
at SS, TT and FF.

Hand-off
--------

``make handoff`` then ran on this run's final database, with the hand-off SDC of ``47bfb88``, and ended
``HANDOFF PASS: 14 views``, the func-mode SDC among them. ``make handoff-views-commit`` and ``signoff run
--release`` were not run, since the run does not sign off; ``views/`` keeps route9's views.

What follows
------------

Release 1.1 needs a clean run of a commit with ``5f2607d``. Run ``release8`` of that commit started from a clean
checkout with an empty ``build/`` while this record was written, and goes on from its saved stages.
