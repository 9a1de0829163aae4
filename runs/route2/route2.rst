Route 2: the second tree step, routed and signed off
====================================================

The flow of commit ``c53b83f`` (the tree step of ``runs/cts2``, attempt tree6) ran on the ``place3`` database
of the main build, whose inputs that commit does not change: tree step, global route (after the enables'
repair of ``flow/route_prep.tcl``), detailed route, fill, final report and GDS, at 8 threads. The signoff
command then ran every check (``signoff run signoff/chapala_mdp.toml --record``), and the project's own checks
ran on the same database (``make final-checks``). This run did not start from a clean checkout; ``release1``
did, on the flow of ``route1``.

.. image:: layout.png

The picture is drawn by ``scripts/layout_image.tcl`` and scaled to 640 pixels wide by ImageMagick.

Tree step and routing
---------------------

The tree step's repair met setup at placement parasitics, and its bounded hold repair inserted 10,890
buffers (6,517 in ``route1``) and stopped at -134.8 ps on one path (see hold below). Global route had no
overflow; detailed routing ended with no violation after eight iterations of the router (33,412 markers after
the first pass, then 4,698, 3,579, 174, 17, 2, 2 and 0).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              817745        307256           37.57%             0 /  0 /  0
   M3             1096817        423554           38.62%             0 /  0 /  0
   M4              845070        212692           25.17%             0 /  0 /  0
   M5              908396        129851           14.29%             0 /  0 /  0
   M6              666261        101574           15.25%             0 /  0 /  0
   M7              455649          7267            1.59%             0 /  0 /  0

Sign-off
--------

``SIGNOFF FAIL chapala_mdp (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable:
frozen, antenna, rebuilt, levels, faults, record``. Every check that passed on ``release1`` passed here too,
and ``structure`` now passes with ``ahb_htrans[0]`` listed under ``[[allow]]``. The three failed checks
failed on items that ``route2`` mended, whose rows still stood in the pending list (capacitance, port buffers,
output hold on ``scan_out[0]``), on one new item (``clk_mac`` port skew) and on the remaining misses below. The
pending list was rewritten from this run after it; the command has not run again with it.

Against ``route1``, at SS in func mode unless stated:

.. code-block:: text

   item                          route1                       route2
   setup, SS                     -152 ps, 535 endpoints       -112 ps, 292 endpoints
   hold, SS / TT / FF            -66 / -49 / -50 ps           -143 / -127 / -123 ps
     endpoints                   606 / 469 / 992              42 / 114 / 259
   hold, shift, SS / TT / FF     -59 / -50 / -54 ps           -143 / -127 / -123 ps
     endpoints                   611 / 757 / 1,476            50 / 133 / 383
   output hold, scan_out[0]      -153 ps                      met
   slew pins over (SS)           459, worst 1.31 ns           91, worst 0.38 ns
   capacitance pins over         2                            0
   scan_clk port buffer          missing                      present
   clock-pin slew, TT            271.6 ps, 589 pins           244.2 ps, 604 pins
   clock mean, SS                305 / 385 / 390 ps           317 / 409 / 409 ps (clk_core / clk_mac / clk_fab)
   power                         57.2 mW                      57.6 mW
   IR drop (signoff's figure)    2.15%                        2.15%

The worst setup path now runs from the aligner's lane select ``u_aligner.nxt_s_q[1]`` (fanout 31, three
levels of buffers, 340 ps) through about 700 ps of logic to ``u_host_registers.increment_q[40]``. The worst hold
path at every corner and in both modes is a single one: the divider flop ``u_clocking.divide_count[0]``,
clocked at the root and now first on scan chain 0, into the scan input of the next flop, clocked about 300 ps
later; the repair gave it two buffers and stopped. The other hold misses are fewer than a tenth of
``route1``'s. The means of the divided clocks stand about 90 ps after ``clk_core`` on the routed database,
although the tree step balanced them within 15 ps at placement parasitics.

Clocks
------

From ``scripts/report_clocks.tcl`` (``make clocks``) on the signoff command's SS session, late arrivals in ps;
the whole reports, with every clock pair and each macro clock pin's lead, are ``clocks_func_SS.txt`` and
``clocks_func_FF.txt``.

.. code-block:: text

   clock     registers     least      mean   largest     limit  verdict
   clk_core       9422      29.7     339.3     425.1       350  FAIL
   clk_mac        1586     298.8     438.6     505.4       420  FAIL
   clk_fab         310     366.7     436.1     489.7       420  FAIL

   launch -> capture      paths least_skew largest_skew worst_abs  verdict
   clk_core -> clk_core   39466    -323.2     296.7    -323.2  FAIL
   clk_core -> clk_mac       86    -115.6      12.8    -115.6  FAIL
   clk_mac -> clk_core     3818    -187.3     101.3    -187.3  FAIL
   clk_fab -> clk_core     1362    -183.6     -15.3    -183.6  FAIL

The largest ``clk_core`` arrival fell by 28 ps against ``route1``, but the divided clocks rose by about 25 ps
on the mean and the crossings from ``clk_mac`` and ``clk_fab`` into ``clk_core`` widened: the tree step's
head balancing, done at placement parasitics, left the divided clocks about 90 ps late once routed. The macro
clock pins now arrive 2 to 18 ps after the registers that drive them (75 to 103 ps after in ``route1``); the
plan asks for about 40 ps ahead. At FF every clock is within its insertion limit.

Own checks
----------

Four-state simulation, scan shift simulation (16 chains, 11,297 flops), SLVT share (8.1% of 93,925 cells),
floorplan and starting utilization, reserved M7 tracks and the north-row drop map (9.65 mV or 1.38% on VDD,
10.07 mV or 1.44% on VSS, ``drop_map_north_row.txt``) pass; the insertion and skew report fails as above.
Each bad input failed as it should: a signal wire on a reserved M7 track, a late ``clk_core`` at FF, a hot
north row (5.98% on VDD) and a broken scan chain.
