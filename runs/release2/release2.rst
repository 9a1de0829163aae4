Release 2: make signoff from a clean checkout of the route2 flow
=================================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit ``3c5b495`` with an empty ``build/``, at
8 threads: synthesis, floorplan, placement, tree step, global and detailed route, fill, final report and GDS,
then the signoff command with every check in both modes and at SS, TT and FF, then the project's own checks and
their bad inputs. The whole run took 165 minutes.

Every stage's database equals the one of ``route2`` (the tree step of ``runs/cts2``, run from the ``place3``
database in the main build), and the signoff command wrote the same ``runs/signoff.csv`` as on ``route2``.

Stages
------

From the flow's elapsed-time table, in seconds (8 threads):

.. code-block:: text

   synthesis (1_1 to 1_synth)        204
   floorplan (2_1 to 2_4)            110
   placement (3_1 to 3_5)            833
   tree step (4_1_cts)               991
   global route (5_1_grt)            639
   detailed route (5_2_route)       3410
   fill, final report, GDS           421
   signoff run                      1364
   macro views, own checks, bad inputs   about 1,950

Sign-off
--------

``SIGNOFF OPEN chapala_mdp (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen,
antenna, rebuilt, levels, faults, record``. Every item that failed stands in ``signoff/pending``, and every row
of that list failed, so the verdict is OPEN rather than FAIL. The command's summary, with the failing items and
their pending reasons, is ``signoff.txt``. The misses, at SS in func mode unless stated:

.. code-block:: text

   setup, SS                     -112.5 ps, 292 endpoints (u_aligner.nxt_s_q[1] to u_host_registers.increment_q[40])
   hold, SS / TT / FF            -143.5 / -126.9 / -123.1 ps, 42 / 114 / 259 endpoints
   hold, shift, SS / TT / FF     -143.5 / -126.9 / -123.1 ps, 50 / 133 / 383 endpoints
                                 worst path at each: u_clocking.divide_count[0] to the scan input of u_aligner.slot_q[1][11]
   slew, SS / TT / FF            91 / 60 / 73 pins over (worst 382 ps against 320)
   clock-pin slew, TT            244.2 ps, 604 of 11,297 clock pins over 60 ps
   port skew, clk_mac, SS        3 port registers 111.5 ps ahead of the mean, against 111.1 ps

Own checks
----------

Four-state simulation, scan shift simulation of the 16 chains, SLVT share, floorplan and starting utilization,
reserved M7 tracks and the north-row drop map pass. The insertion and skew report (``make clocks``) fails, as
on ``route2``: at SS, insertion of 425.1 ps on ``clk_core`` (limit 350), 505.4 and 489.7 ps on ``clk_mac`` and
``clk_fab`` (limit 420), and skew beyond 80 ps within every clock and at the crossings from ``clk_core`` to
``clk_mac`` and from ``clk_mac`` and ``clk_fab`` to ``clk_core``. Each bad input failed as it should: a signal
wire on a reserved M7 track, a late ``clk_core`` at FF, a hot north row and a broken scan chain. ``make
signoff`` therefore exits with an error, on the insertion and skew report alone.
