Release4: release 1.0 run, make signoff and make handoff from a clean checkout
=============================================================================

``make signoff SIGNOFF_ARGS=--record``, then ``make handoff``, then ``signoff run signoff/chapala_mdp.toml
--release`` ran on a fresh clone of commit ``ecd6f2a`` with an empty ``build/``, at 8 threads. This is the
first whole run of the designed clock tree with the scan leg, the lane-select copies, the hold repair after
global route in both modes and the trunk at double spacing in detailed route. The ECO round was off
(``ECO_ROUND`` 0 at that commit).

.. image:: layout.png

The picture is drawn by ``scripts/layout_image.tcl`` from the final database and scaled to 640 pixels wide by
ImageMagick.

Stages
------

From the flow's elapsed-time table (``util/genElapsedTime.py``), in seconds at 8 threads:

.. code-block:: text

   synthesis (1_1 to 1_synth)                    116
   floorplan (2_1 to 2_4)                         57
   placement (3_1 to 3_5)                        474
   tree step (4_1_cts)                           505
   global route and its repairs (5_1_grt)       3919
   detailed route (5_2_route)                   3109   peak 31.9 GB, 0 violations after 7 iterations
   fill, final report, GDS                       250
   make signoff in all                         10032   flow, signoff command, own checks and bad inputs
   make handoff                                  276   stopped on three steps, see below
   signoff run --release                        1236

Global route's hold repair found 5,193 endpoints and stopped at its bound of 2.5% of the cells after inserting
7,271 buffers, with the worst two-corner reading at -44.2 ps. Setup after its repair read -6.4 ps.

Sign-off
--------

``make signoff``: ``SIGNOFF FAIL chapala_mdp (not signed off): 24 passed; failed: electrical; open: slack,
clocks, rebuilt``. The data slew at TT and FF failed with no pending row. ``runs/signoff.csv`` was renewed by
this run. The release run then gave ``SIGNOFF FAIL chapala_mdp (not signed off): 25 passed; failed: slack,
clocks, electrical, rebuilt``, since at a release nothing may be open, and ``record`` passed against the renewed
figures. At SS in func mode unless stated:

============================ ============================== ==============================
Item                         route6                         release4
============================ ============================== ==============================
Setup                        -25.4 ps, 26 endpoints         -29.4 ps, 34 endpoints
Hold, func, SS / TT / FF     -2.5 / -12.4 / -17.2 ps        -9.4 / -19.7 / -25.4 ps
                             2 / 9 / 104 endpoints          1 / 14 / 122 endpoints
Hold, shift, SS / TT / FF    -62.8 / -62.4 / -62.1 ps       -62.4 / -55.8 / -51.3 ps
                             824 / 1,168 / 1,318            13 / 54 / 150 endpoints
Output hold, shift           -2.7 / -9.9 ps (TT / FF)       met
Data slew, SS / TT / FF      23 pins (334.8 ps) / met / met 21 (355.8 ps) / 19 / 57 pins
Clock-pin slew at TT         71.2 ps, 6 pins                61.4 ps, 4 pins
Power of the workload run    59.3 mW                        59.8 mW
============================ ============================== ==============================

With the scan leg, 13 shift misses are left at SS. The worst, at every corner, is ``rst_core_n`` into the first
stage of its synchronizer. At FF most misses are ``u_host.host_request`` into ``u_load_engine.table_request``
(``clk_fab`` into ``clk_core``): 79 of the 122 in func, by up to 18.9 ps, and 97 of the 150 in shift, by up to
24.9 ps. The functional
constraints take hold off the reset ports there, so the flow's hold repair never saw the shift budget of those
ports. Commit ``a77ee8f`` removes those exceptions for hold in the flow's repair constraints only. In func mode
the worst hold path is ``div_sync`` into ``u_clocking.sync_q``. The setup miss is the same lane-select path into
the directory macro's address as on route6.

Insertion and skew
------------------

The insertion and skew report failed to run in this checkout (``is_sequential`` is no property of an instance in
this OpenROAD), and so did the reserved-track check (the DEF reader stopped on ``TAPER`` in the trunk's
routes). Both were mended in commit ``7ab2eca`` and run again on this run's sessions and DEF. The reserved M7
tracks hold no wire. From the report, in ps:

========== ================= ================= ======= ============ ============
Clock      SS mean / largest FF mean / largest Limit   Spread, SS   Spread, FF
========== ================= ================= ======= ============ ============
clk_core   422.6 / 464.6     280.1 / 310.9     350     65.5         47.1
clk_mac    403.7 / 434.5     257.8 / 276.5     420     51.6         37.5
clk_fab    409.3 / 422.5     252.4 / 263.4     420     24.5         19.9
========== ================= ================= ======= ============ ============

Every crossing pair is within 80 ps at both corners, the worst being -70.7 ps from ``clk_core`` to ``clk_mac``
at SS (route2: -187 ps). Insertion misses at SS only. Seven macro clock pins stand behind their registers at
both corners (the directory way 0 by 19.4 ps at SS, VLIW slots 3 and 5 by 15 ps), so the 0 to 80 ps lead fails
there.

Own checks and hand-off
-----------------------

The four-state simulation, the scan shift simulation of the 16 chains, the SLVT share, the floorplan check and
the north-row drop map passed. The bad inputs of the reserved-track check and of the insertion report failed as
the test asks, but only because neither check could read its input, so those two tests showed nothing in this
run. The hot north row and the broken chain failed for their own reasons.

``make handoff`` wrote the GDS, abstract LEF, netlist, SPEF, pin order and scan chains, and stopped on the two
SDC views and the two Liberty models (183 dummy loads of the tree, whose outputs drive nothing, have no
parasitics, which the session reader refused) and on the skew report (the error above). ``rebuilt`` failed,
since no view was committed at ``ecd6f2a``.

After the release run
---------------------

With the scripts of commit ``8cd072d`` (the fixes of ``7ab2eca``, and bad-input tests that search each log for
the failure they plant), these ran on release4's database and sign-off folder:

.. code-block:: text

   make handoff                  HANDOFF PASS: 14 views (12 minutes)
   make handoff-views-commit     5 views copied to views/
   signoff run --only rebuilt    5 of 6 items passed; the one failure is the pending row, which is removed
   make clocks                   CLOCKS FAIL at SS and FF (insertion at SS, macro clock lead)
   make bypass-routed            BYPASS PASS: 0 failed
   make test-final-checks        every bad input failed for its own reason
   make test-handoff             BAD INPUTS CAUGHT

The committed views in ``views/`` are these, with the skew reports of both corners beside them.
