Release5: release 1.1 run, the divided clocks by clock gating from one clean checkout
==================================================================================

``make signoff SIGNOFF_ARGS=--record``, then ``make handoff``, ``make handoff-views-commit`` and ``signoff run
signoff/chapala_mdp.toml --release`` ran on a fresh clone of commit ``64362c5`` with an empty ``build/``, at 8
threads. It is the first run of the divided clocks by clock gating through detailed route, the ECO round and
sign-off (run ``clock6`` was lost in its ECO round).

.. image:: layout.png

The picture is drawn by ``scripts/layout_image.tcl`` from this run's final database (``6_final.odb``) and scaled
to 640 pixels wide by ImageMagick; cells, macros and pins only.

Before this run
---------------

Three builds started earlier in the same session were stopped, each on a fault that it showed:

- ``9d3012c`` twice, in two checkouts (``.ci/run`` and a release attempt): the synthesized netlists, the floorplan
  and every placement database were byte for byte equal (``md5sum`` of ``1_synth.odb`` to ``3_place.odb``; the
  netlists differ only in the checkout path in their ``src`` attributes). After the tree step the two
  ``4_1_cts.odb`` differed: written as DEF, components and placement were equal, and 60 clock nets listed the
  same pins in another order. The clock balance sorted its drivers by their Tcl handles, which are addresses in
  memory, and connected the delay buffers in that order. ``921a463`` sorts them by name.
- Both builds warned STA-1062 on all eight merged gates in the tree step, and the balance read their registers'
  clock at 0.3 ps: a merged gate keeps the clock pin of the functional gate that it was made from, which hung
  below a division gate at placement, so the constraints that the stage started from (``3_place.sdc``) stop
  ``clk_core`` there, and reading them again takes no stop away. Each merged gate got twelve delay buffers, and
  the leaves' balance did not converge (1,494 delay buffers against clock6's 910). ``b12b4f1`` sets a positive
  clock sense for ``clk_core`` on every clock gate's clock pin. Clock6's tree step read every divided register
  at 280 ps or more; its build is lost, and the likely reason is that its placement was made before the
  constraints stopped ``clk_core`` at the gates' loads.
- The ``.ci/run`` build, taken on to global route, stopped there with EST-0104 in ``repair_design``, after the
  head balance had added 26 delay buffers and routed again. On its tree database the same edits followed by a
  full route, an incremental route around them, or an empty incremental route all stopped the same way; a route
  again with no edit, or a placement estimate after the edits and route, let ``repair_design`` run.
  ``64362c5`` ends each such route with a placement estimate.

Repeatability
-------------

A second clean clone of ``64362c5`` ran synthesis to global route at 8 threads beside this run. Against this
run's files:

.. code-block:: text

   1_synth.odb, 2_floorplan.odb, 3_place.odb   equal (md5sum)
   4_1_pre_repair_hold_setup.odb, 4_1_cts.odb  equal (md5sum)
   4_cts.sdc                                   same lines; two set_timing_derate lines in another order
   5_1_grt.odb                                 not equal as a file; written as DEF, equal
   route.guide                                 equal (md5sum)
   5_1_grt.log                                 equal but for times, memory and the database's hash line;
                                               1,779 hold buffers in each

So the stages to global route now repeat at a fixed thread count: the design, its placement, its wires and the
repairs' readings are equal. The two global-route databases still differ as binary files in something that DEF
does not carry; that was not traced further. ``3ee2fc5``, whose two builds found 5,200 and 5,129 failing hold
endpoints at global route, sorted its clock drivers by handle in the same way; that is the likely cause there
too, but those builds are gone and it was not shown on them.

Stages
------

From each stage's log (ORFS's elapsed time), in seconds at 8 threads. A second build ran beside this one through
global route, so the stages to global route shared the machine's 15 cores with it.

.. code-block:: text

   synthesis (1_1 to 1_synth)                    154
   floorplan (2_1 to 2_4)                         84
   placement (3_1 to 3_5)                        637   the placement checks after it not counted
   tree step (4_1_cts)                           452
   global route and its repairs (5_1_grt)       1630   pin access 248, hold repair 760
   detailed route (5_2_route)                   4182   peak 32.3 GB
   ECO round and its routes (5_3_fillcell)      6536   peak 34.9 GB, one DRT-1231 retry
   fill, final report, GDS (6_1 to 6_report)     336

Tree
----

From the tree step's and the global-route stage's reports (``Clock:`` lines), least / mean / largest arrival and
spread in ps at SS in func mode:

.. code-block:: text

   (tree step, placement parasitics; 16 head and 1,169 leaf delay buffers, converged in 7 rounds)
   Clock: clk_core over 9501 registers: least 295.4, mean 305.6, largest 339.8, spread 44.4 ps
   Clock: clk_mac over 1586 registers: least 280.4, mean 305.4, largest 319.4, spread 39.0 ps
   Clock: clk_fab over 310 registers: least 295.4, mean 303.2, largest 319.2, spread 23.8 ps
   (after global route and the head balance there, one more delay buffer)
   Clock: clk_core over 9501 registers: least 301.7, mean 321.2, largest 351.8, spread 50.1 ps
   Clock: clk_mac over 1586 registers: least 297.5, mean 324.2, largest 347.7, spread 50.2 ps
   Clock: clk_fab over 310 registers: least 305.3, mean 322.4, largest 339.3, spread 34.0 ps

The three means stand within 3 ps of each other at both stages. At global-route parasitics ``clk_core``'s
largest arrival is 1.8 ps over the specification's 350 ps. The head balance there read the taps' means from
307.8 to 342.9 ps and delays every tap to the latest one that has no delay buffer (324.2 ps); clock6's taps
needed no such delay there. Within a leaf, registers stand 30 to 45 ps above their leaf's mean. The routed figure
needs ``make clocks`` on the final database.

Global route: no overflow in its two full routes; 1,779 hold buffers at a 10 ps margin, with the divided clocks' paths left to the ECO
round (clock6: 1,395); setup after the repair 0.0 ps, the flow's hold reading +8.0 ps.

ECO round
---------

From ``reports/5_3_eco.rpt`` up to the round's own route (shortened). The child sessions time one corner and
mode a session, as the signoff command does:

.. code-block:: text

   before, func at SS: worst hold -42.4 ps, 589 failing; worst setup -25.8 ps, 37 failing
   before, func at FF: worst hold -40.8 ps, 876 failing
   before, shift at SS / TT / FF: worst hold -58.3 / -52.9 / -52.1 ps, 769 / 933 / 1078 failing
   macro clocks: 12 buffers moved to other tree nets (leads before the move -10.7 to +8.5 ps at SS)
   pass1, func at SS: worst setup -53.5 ps, 20 failing
   hold, pass 1: 1268 endpoints under 5 ps, 1268 met their need, 3308 buffers, 1264 chains
   pass2, func at SS / TT / FF: worst hold 15.5 / 9.8 / 4.7 ps, 0 failing; worst setup at SS -53.5 ps, 20 failing
   pass2, shift at SS / TT / FF: worst hold -1.1 / -7.2 / -17.4 ps, 1 / 4 / 12 failing
   hold, pass 2: 129 endpoints under 5 ps, 129 met their need, 129 buffers
   hold: 3437 buffers in all, 0 endpoints short of their need

Hold buffers by stage: 0 in the tree step, 1,779 at global route, 3,437 in the ECO round (clock6: 0, 1,395 and
3,621). With the divided clocks' paths left out of the flow's repair, the ECO round repairs them all, so the
crossings balanced by structure did not leave it little to do.

The hold chains no longer cost setup: the child sessions read the same worst setup, -53.5 ps on 20 endpoints,
before pass 1's 3,308 buffers and after them (clock6, whose chains took their room from the main session, went
from -23.3 to -83.4 ps). The setup loss came before the chains. All 20 failing endpoints are the two directory
ways' address, chip-enable and write-enable pins from ``u_aligner.cand_s_lane[22]``: before the round they read
-22.8 ps with the ways' clocks 7.8 ps behind their registers, and the round moved both ways' clock buffers to
an earlier tree net for a lead of 47 ps. Every picosecond of lead comes off the setup of a macro's inputs, so
this path meets setup at no lead inside the window without other repair: 7.8 ps behind, it already missed by
22.8 ps, and at the planned 40 ps lead the threshold-voltage passes after the round's route have to recover some
55 ps on it (route9's passes recovered 20 ps).

The round's route stopped once on DRT-1231 (``u_ingress.head_data[420]``'s scan enable without an access point),
destroyed that flop's wires and ran again; it ended on 798 violations by its own count, and its antenna check
passed. Then, in the child sessions:

.. code-block:: text

   after the route (vt0), func at SS: worst setup -27.0 ps, 25 failing; hold 15.6 ps
   vt0, func at FF: worst hold -0.5 ps, 1 failing; shift at SS / FF: -0.9 / -0.5 ps, 1 failing each
   threshold voltage, pass 0: 29 cells swapped, 15 endpoints short of their estimated need
   vt1 to vt4, func at SS: worst setup -15.4 (9 failing), -5.5, -3.2, -2.1 ps (2 failing)
   threshold voltage: 43 cells swapped to SL for setup, 5 to R for hold
   after, func at SS / TT / FF: worst hold 15.6 / 9.8 / 2.1 ps, 0 failing; worst setup at SS -2.1 ps, 2 failing
   after, shift at SS / TT / FF: worst hold 13.4 / 8.3 / 2.1 ps, 0 failing

The two endpoints left are the directory ways' ``addr_in[7]`` (-2.1 and -1.6 ps), launched by
``u_aligner.g_track[1].g_template_part[0].lane[1]``. The round took 6,536 s (peak 34.9 GB), two detailed routes
included; the fill, final report and GDS 336 s.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` started its signoff run after the final stages. When the record was
written these checks had ended (the rest, the own checks after it, ``make handoff``, ``make
handoff-views-commit`` and ``signoff run --release`` had not):

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
         fail SS: 8 of 92327 loaded nets have no or partial parasitics (unrouted or open?): clock_fab_gate_4_enable,
         clock_fab_gate_3_enable, clock_fab_gate_2_enable, clock_fab_gate_1_enable, clock_fab_gate_0_enable and 3 more
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 67 pins over; worst _108350_/A2 0.3447 ns (at most 0.32)
         fail slew/func/TT: 72 pins over; fail slew/func/FF: 81 pins over (the same in shift)
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.002099 ns, u_aligner.g_track[1].g_template_part[0].lane[1]$_DFFE_PP_/QN to
         u_dispatcher.u_dir_way0.u_macro/addr_in[7]; 2 of 25156 endpoints miss
   ERROR gatesim      12 of 13 items passed
         error final/build: yosys exited with 1: ... Cannot add cell `\clock_fab_gate_0_enable' because a signal
         with the same name was already created
   PASS  size, placement, design, grid, bench, coverage, corners, lvs, macros, drc, mutants, routing
   N/A   lock (the release checkout stood outside the project's usual place, so the lock was not compared)

The signoff command read setup exactly as the ECO round's child sessions did (-2.1 ps). The merged gates' OA21
cells and the nets that they drive had one name (``clock_<c>_gate_N_enable``), which cost the eight nets their
parasitics and the final netlist its reading into Yosys; ``cbf08cc`` names the nets ``..._enable_net``. The
data slew misses were not traced in this session: the ECO round buffered slew before its route, and read 81
violations after it in its own session, with no slew repair after the route. Release 1.1 therefore needs a new
clean run with ``cbf08cc`` and a remedy for the slew and the directory address setup.
