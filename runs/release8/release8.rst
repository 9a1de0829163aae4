Release8: clean run of commit 913b657
======================================

``make signoff SIGNOFF_ARGS=--record``, then ``make handoff``, ``make handoff-views-commit`` and ``signoff run
signoff/chapala_mdp.toml --release`` ran on a fresh clone of commit ``913b657`` with an empty ``build/``, at 8
threads, in one session, in a checkout beside the project's own, so that the signoff command compared the lock.
``913b657`` has the threshold-voltage passes of ``5f2607d`` and the RTL of release7. The RTL changed after this
run (the host's reset repair of ``22d54b5`` and ``624c9ac``), so this database is not the design at the head of
the tree.

``make signoff`` ended ``SIGNOFF FAIL: 28 passed; failed: rebuilt``, since ``make handoff`` runs after it. With
the views of this run in ``views/``, the release run passed every check (below).

.. image:: layout.png

The picture is drawn by ``scripts/layout_image.tcl`` from this run's final database (``6_final.odb``) and scaled
to 640 pixels wide by ImageMagick; cells, macros and pins only.

Stages
------

From each stage's log (ORFS's elapsed time), in seconds at 8 threads. From synthesis to the ECO round's
swaps the run read what release7 read, line for line in the reports quoted here.

.. code-block:: text

   synthesis (1_1 to 1_synth)                    170
   floorplan (2_1 to 2_4)                         80
   placement (3_1 to 3_5)                        531
   tree step (4_1_cts)                           436
   global route and its repairs (5_1_grt)       1319
   detailed route (5_2_route)                   3683   peak 32.7 GB
   ECO round and its routes (5_3_fillcell)      7309   peak 36.3 GB, two DRT-1231 retries
   fill and final report (6_1, 6_report)         299

The machine ran unit benches, signoff bench runs and, from the ECO round on, another run's global and detailed
route beside these stages.

ECO round
---------

From the stage's log (shortened):

.. code-block:: text

   before, func at SS: worst hold -39.4 ps, 579 failing; worst setup -29.1 ps, 28 failing
   hold: 3489 buffers in all, 0 endpoints short of their need
   slew, round 1: u_ingress.entry1_q[5]$_DFFE_PP_/SI at 265.0 ps gets eco_slew_0 at (100.9, 34.6)
   routing, try 1: u_aligner.retired_q\[448\]$_DFFE_PP_/SI had no access point
   routing, try 2: u_aligner.nxt_tp_q\[6\]$_DFFE_PP_/SE had no access point
   after the route: worst setup slack -4.0 ps, 2 setup endpoints failing
   threshold voltage, pass 0: 6 endpoints under 3 ps of setup slack, 2 under 2 ps of hold slack
   threshold voltage, pass 0: 9 cells swapped, 0 endpoints short of their estimated need
   vt1, func at SS: worst hold 15.1 ps, 0 failing; worst setup 3.4 ps, 0 failing
   threshold voltage, pass 1: 0 endpoints under 3 ps of setup slack, 0 under 2 ps of hold slack
   threshold voltage: 7 cells swapped to SL for setup, 2 to R for hold
   after, func at SS / TT / FF: worst hold 15.1 / 8.7 / 2.7 ps; worst setup at SS 3.4 ps, 0 failing
   after, shift at SS / TT / FF: worst hold 3.9 / 5.0 / 2.7 ps, 0 failing

The route came out at -4.0 ps on ``u_dispatcher.stage_need_end_q``, as in release7. With up to 20 paths an
endpoint, pass 0 met every path's need and pass 1 found nothing under the margin, where release7's passes took
eight rounds to -0.5 ps.

Sign-off
--------

.. code-block:: text

   make signoff:  SIGNOFF FAIL chapala_mdp (not signed off): 28 passed; failed: rebuilt;
                  not applicable: frozen, antenna, levels, faults, record
   --release:     SIGNOFF PASS chapala_mdp: 30 passed (below)

=============================== ==================================== ====================================
Figure                          release7 (``47bfb88``)               release8 (``913b657``)
=============================== ==================================== ====================================
Setup, func, SS                 -0.5 ps, 1 endpoint                  +3.4 ps
Hold, func and shift, worst     +2.7 ps at FF                        +2.7 ps at FF
Data slew, worst                under 320 ps                         260 ps at SS (limit 320)
Clock-pin slew at TT            51.9 ps                              51.9 ps (limit 60)
Static IR drop                  2.21%                                2.21% (VDD), 1.46% (VSS)
Power of the workload run       60.0 mW                              60.0 mW
Wire length                     707,253 um                           707,253 um
=============================== ==================================== ====================================

Clocks and own checks
---------------------

``make clocks`` gives release7's figures at SS and FF: ``clk_core`` 284.4 / 311.7 / 341.1 ps and a spread of 56.7
ps at SS, ``clk_mac`` 40.7 ps and ``clk_fab`` 38.6 ps of spread, worst crossing -59.0 ps, and macro clock leads of
6.9 to 32.7 ps at SS and 1.1 to 21.2 ps at FF.

Every final check passed: ``fourstate-final``, ``scan-shift``, ``merged-gates-final``, ``vt-share-final`` (SLVT
8.9% of cells), ``check-floorplan``, ``clocks``, ``capture`` (hold 25.2, 11.9 and 3.8 ps at SS, TT and FF),
``bypass-routed`` and ``drop-map``. Every bad input of ``test-final-checks`` and ``test-merged-gates`` failed as it
should.

Hand-off and release
--------------------

``make handoff`` ended ``HANDOFF PASS: 14 views``. ``make handoff-views-commit`` copied them; the Liberty views
and the scan description differ from route9's, and the abstract and pin list do not. ``signoff run signoff/chapala_mdp.toml --release`` then ran with
those views in place and its own output folder:

.. code-block:: text

   PASS  lock, rebuilt, size, placement, structure, design, grid, crossings, lvs, equiv, bench, parasitics,
         electrical, slack, corners, power, coverage, routing, ir, gatesim, macros, rtl, constrained,
         exceptions, clocks, sdc, drc, mutants, goals, record
   N/A   frozen, antenna, levels, faults
   SIGNOFF PASS chapala_mdp: 30 passed; not applicable: frozen, antenna, levels, faults

What this run does not cover
----------------------------

The RTL of this run answers ERROR to some host writes that took effect around a core or fab reset, which the
``reset_windows`` run catches. The repaired RTL needs a run of its own, and this record signs off only
``913b657``.
