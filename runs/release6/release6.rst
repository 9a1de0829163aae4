Release6: release 1.1 run, with slew margins and more threshold-voltage passes
=============================================================================

``make signoff SIGNOFF_ARGS=--record``, then ``make handoff``, ``make handoff-views-commit`` and ``signoff run
signoff/chapala_mdp.toml --release`` ran on a fresh clone of commit ``bcb837f`` with an empty ``build/``, at 8
threads, in a checkout beside the project's own, so that the signoff command compared the lock. It ended
``SIGNOFF FAIL: 27 passed; failed: electrical, rebuilt``. One scan input was 40 ps over its slew limit, and
``rebuilt`` had no views because ``make handoff`` runs after ``make signoff``. Every clock target of the
project's own report is met on the routed database at SS and FF, for the first time.

.. image:: layout.png

The picture is drawn by ``scripts/layout_image.tcl`` from this run's final database (``6_final.odb``) and scaled
to 640 pixels wide by ImageMagick; cells, macros and pins only.

Before this run
---------------

Release5's signoff run ended after its record was written. Its remaining failures were the merged gates' name
clash (mended in ``cbf08cc``), setup at SS on the directory ways' ``addr_in[7]`` and data slew.

All 67 slew misses at SS, 72 at TT and 81 at FF were loads of one select net and of five nets that placement's
repair had split from it. The net behind a BUFx24 (``place7564``) had 112 loads in a box of 11 x 29 um. The
repair at global route, with no margin, read it under 320 ps on the router's estimates. Routed, the ECO round
read 79 violations before its edits. Its ``repair_design`` (margin 5%) put a BUFx24 repeater (``wire13420``) on
the net and read every pin as mended on placement estimates. After the round's route the signoff command read
the repeater's 111 loads at up to 344.7 ps at SS and 371.4 ps at FF, with 43 ps at the repeater's output and
22.5 fF of wire. So both repairs judged this net on estimates that run short of the routed wire's resistance.
``bcb837f`` gives the repair at global route a slew margin of 20% (``ROUTE_SLEW_MARGIN``) and the ECO round's
repairs the same (``ECO_SLEW_MARGIN``).

Release5's threshold-voltage passes took setup at SS from -27.0 ps to -15.4, -5.5, -3.2 and -2.1 ps and stopped
at their bound of four passes, while each pass still swapped cells. ``bcb837f`` allows eight; the passes stop by
themselves once a pass swaps nothing.

Repeatability
-------------

The synthesized netlist, the floorplan and the placement databases of this run are byte for byte those of
release5 (``md5sum`` of ``1_synth.odb`` to ``3_place.odb``), since nothing before the tree step changed. The
tree step differs only in the merged enables' net names (``cbf08cc``), and its clock figures are release5's to
the tenth of a picosecond.

Stages
------

From each stage's log (ORFS's elapsed time), in seconds at 8 threads, with no other build beside it:

.. code-block:: text

   synthesis (1_1 to 1_synth)                    155
   floorplan (2_1 to 2_4)                         87
   placement (3_1 to 3_5)                        561   the placement checks after it not counted
   tree step (4_1_cts)                           377
   global route and its repairs (5_1_grt)       1395
   detailed route (5_2_route)                   3974   peak 32.4 GB
   ECO round and its routes (5_3_fillcell)      7734   peak 35.6 GB, two DRT-1231 retries

Tree and global route
---------------------

The tree at placement parasitics is release5's (``clk_core`` 295.4 / 305.6 / 339.8 ps least, mean, largest at
SS). At global route the repair with a 20% slew margin read 28 nets over the lowered limit and put 42 buffers
on them (release5 at no margin: 8 nets). The rest of the stage matched release5:

.. code-block:: text

   Clock: clk_core over 9501 registers: least 301.9, mean 321.3, largest 355.8, spread 53.9 ps
   Clock: clk_mac over 1586 registers: least 297.6, mean 324.2, largest 347.8, spread 50.2 ps
   Clock: clk_fab over 310 registers: least 305.2, mean 322.4, largest 339.4, spread 34.2 ps
   Repair: 1778 hold buffers at global-route parasitics, margin 10 ps
   setup 0.0 ps, the flow's hold reading +8.0 ps, no overflow

The routed database had no slew violation before the ECO round (release5: 79).

ECO round
---------

From ``reports/5_3_eco.rpt`` (shortened). The child sessions time one corner and mode a session, as the signoff
command does:

.. code-block:: text

   before, func at SS: worst hold -39.4 ps, 579 failing; worst setup -29.1 ps, 28 failing
   before, shift at SS / TT / FF: worst hold -55.9 / -51.0 / -49.1 ps, 783 / 947 / 1105 failing
   before: 0 slew and 0 capacitance violations
   macro clocks: 12 buffers moved to other tree nets (leads before the move -11.1 to +9.2 ps at SS)
   pass1, func at SS: worst setup -60.9 ps, 22 failing
   hold: 3489 buffers in all, 0 endpoints short of their need
   routing, try 1: u_aligner.retired_q\[448\]$_DFFE_PP_/SI had no access point
   routing, try 2: u_aligner.nxt_tp_q\[6\]$_DFFE_PP_/SE had no access point
   after the route (vt0), func at SS: worst setup 0.0 ps, 0 failing; func and shift at FF: hold -1.2 ps, 2 failing
   threshold voltage: 13 cells swapped to SL for setup, 3 to R for hold (eight passes)
   after, func at SS / TT / FF: worst hold 14.9 / 8.6 / 2.9 ps; worst setup at SS 3.5 ps
   after, shift at SS / TT / FF: worst hold 14.9 / 8.6 / 2.9 ps, 0 failing

The directory ways' clock buffers moved to ``clknet_0_clock_core_tap_0_3_net_regs`` this time, for an estimated
lead of 32 to 34 ps (release5 chose another net of the same tap, for 47 ps). The child sessions read the ways'
address at -60.9 ps before the route, and the route took it to 0.0 ps: the child sessions leave the moved clock
pins without wire, so they read the lead long. Hold buffers by stage: 0 in the tree step, 1,778 at global route,
3,489 in the ECO round.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran the signoff command on the final database (988 s):

.. code-block:: text

   PASS  lock, size, placement, structure, design, grid, bench, crossings, coverage, equiv, parasitics, slack,
         corners, macros, lvs, gatesim, power, mutants, ir, rtl, drc, routing, clocks, constrained, exceptions,
         sdc, goals
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 1 pins over; worst u_ingress.entry1_q[5]$_DFFE_PP_/SI 0.36 ns (at most 0.32)
         fail slew/func/TT: 1 pins over; worst ... 0.3341 ns; fail slew/func/FF: 1 pins over; worst ... 0.3207 ns
         (the same in shift)
   ERROR rebuilt      0 of 1 items passed: there is no file build/handoff/chapala_mdp.lef
   SIGNOFF FAIL chapala_mdp (not signed off): 27 passed; failed: electrical, rebuilt

=============================== ==================================== ====================================
Figure                          release5 (``64362c5``)               release6 (``bcb837f``)
=============================== ==================================== ====================================
Setup, func, SS                 -2.1 ps, 2 endpoints                 +3.5 ps
Hold, func and shift, worst     +2.1 ps at FF                        +2.9 ps at FF
Data slew, pins over 320 ps     67 / 72 / 81 at SS / TT / FF         1 / 1 / 1
Clock-pin slew at TT            not read                             51.9 ps (limit 60)
Static IR drop                  not read                             2.21% on VDD
Power of the workload run       not read                             60.0 mW
Wire length                     not read                             707,313 um
=============================== ==================================== ====================================

The pin over is the sole load of the net from the ``scan_in_14`` port buffer at (197, 2) um to the first flop of
chain 14 at (6, 67) um. On the routed database before the ECO round it read 265 ps at SS (32.9 fF of wire). The
round does not change that net, but its route moved it, and it read 360 ps afterwards. The round's slew buffer,
which release5 had put on this pin at 325.4 ps, is given only to inputs over the limit itself. ``3633351`` gives
the sole load of a net such a buffer from the limit less the round's margin (256 ps), and lists the slew
violators after the round's route.

Clocks
------

The project's own report (``make clocks``, one corner a session from the signoff command's sessions) passes at
SS and at FF. Least, mean and largest arrival and spread in ps:

.. code-block:: text

   clock     registers     least      mean   largest     limit  verdict    spread     limit  verdict
   (SS)
   clk_core       9507     284.4     311.7     340.6       350  PASS         56.2        80  PASS
   clk_mac        1586     293.6     315.3     334.1       420  PASS         40.5        80  PASS
   clk_fab         310     293.0     313.4     331.6       420  PASS         38.6        80  PASS
   (FF)
   clk_core       9507     192.0     209.8     237.6       350  PASS         45.6        80  PASS
   clk_mac        1586     194.8     214.2     232.9       420  PASS         38.2        80  PASS
   clk_fab         310     193.6     209.8     224.8       420  PASS         31.2        80  PASS

The worst crossing skew is -59.0 ps, from ``clk_fab`` into a ``clk_core`` clock gate at SS. Every macro clock
pin leads the registers that drive it: 6.8 to 32.7 ps at SS and 1.1 ps at least at FF (VLIW slot 5), within
0 to 80 ps. The routed ``clk_core`` largest arrival (340.6 ps) is 15 ps under the global-route estimate of
355.8 ps. Against route9, the last run with the divider flops, ``clk_core`` falls from 440.9 to 340.6 ps and
``clk_mac`` from 431.8 to 334.1 ps at SS.

Own checks
----------

``fourstate-final``, ``scan-shift``, ``vt-share-final``, ``check-floorplan``, ``clocks``, ``bypass-routed`` and
``drop-map`` passed, as did the bad inputs of ``test-final-checks``. The merged gate simulation of
``fd7e510`` (``make merged-gates-final``, not in this commit's list) passed on this run's final database:
88,280 ``clk_mac`` and 2,277 ``clk_fab`` pulses on 120 gate copies, none off its clock's edges, and its bad copy
failed.

``make handoff`` then ran on this database (not committed): the netlist, SPEF, pin order, abstract, GDS, scan
chains, shift-mode SDC, Liberty models at SS and FF and the skew reports passed their checks, and the func-mode
SDC failed:

.. code-block:: text

   CHECK FAIL sdc: build/handoff/sdc/chapala_mdp_func.sdc:14: set_sense has no reason written above it

The hand-off SDC writes the commands of a loop once per clock, and dropped the comments inside the loop bodies,
so the second generated clock, both ``set_sense`` lines and the merged gates' multicycle paths stood without a
reason. ``47bfb88`` turns the comments in a loop body into notes inside it and gives each command in the two loops
its own comment; ``scripts/handoff.sh --steps sdc_func`` then passed on this database (``set_multicycle_path``
4, ``set_sense`` 2, ``create_generated_clock`` 2, each with its reason). Not run here: ``make
handoff-views-commit`` and ``signoff run --release``, since the run does not sign off.

What follows
------------

Release 1.1 needs a clean run of a commit with ``3633351`` and ``47bfb88``. Run ``release7`` of ``47bfb88``
started from a clean checkout with an empty ``build/`` while this record was written (a first start from
``fd7e510`` was stopped at global route once the hand-off fault showed). The ECO round's slew rule for sole
loads has not yet run, so its effect on the scan input is an expectation from the 265 ps that the routed
database read before the round, not a result.
