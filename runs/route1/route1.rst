Route 1: first pass to GDS
==========================

The first full pass ran the flow of commit ``03b0a04`` on the ``place3`` database: the tree step of
``runs/cts1`` (attempt D), global route without repair, detailed route, fill and GDS. The signoff command then
ran its layout, timing and power checks on ``6_final.odb`` (``signoff run ... --only
lock,placement,macros,grid,routing,antenna,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,power,ir,size``),
and the project's own checks ran on the same database.

.. image:: layout.png

Routing
-------

Global route had no overflow, and detailed routing ended with no violation after five iterations of the
router (22,925 markers after the first pass, 4,346, 184, 27, 1, then 0). The signoff command's ``routing``
check passes.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              817743        309306           37.82%             0 /  0 /  0
   M3             1096817        422828           38.55%             0 /  0 /  0
   M4              845070        202018           23.91%             0 /  0 /  0
   M5              908396        122788           13.52%             0 /  0 /  0
   M6              666261        103731           15.57%             0 /  0 /  0
   M7              455649          8362            1.84%             0 /  0 /  0

Timing
------

Setup misses only at SS, on paths into the directory macros. The worst one:

.. code-block:: text

   Startpoint: u_aligner.nxt_s_q[1]$_DFFE_PP_
   Endpoint: u_dispatcher.u_dir_way1.u_macro
     0.3108 ^ u_aligner.nxt_s_q[1]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_L)
     1.5950 ^ u_dispatcher.u_dir_way1.u_macro/we_in (fakeram_256x64)
     0.3591    0.1435    1.5102 ^ u_dispatcher.u_dir_way1.u_macro/clk (fakeram_256x64)
    -0.1520   slack (VIOLATED)

The macro's clock pin arrives 88 ps after its launching register, not 40 ps before it as planned: it hangs on
a tree net whose nearest driver left 143 ps of unbuffered clock wire, with 359 ps of slew at the pin.

.. code-block:: text

   fail setup/func/SS: -0.15202 ns, u_aligner.nxt_s_q[1]$_DFFE_PP_/QN to u_dispatcher.u_dir_way1.u_macro/we_in; 535 of 24821 endpoints miss
   fail hold/func/SS: -0.066005 ns, ingress_data[105] to u_ingress.head_data[105]$_DFFE_PP_/D; 606 of 24818 endpoints miss
   fail hold/func/FF: -0.049849 ns, u_host.ahb_hrdata[7]$_SDFFE_PN0P_/QN to u_host.host_request[21]$_DFFE_PP_/SI; 992 of 24818 endpoints miss
   fail output_hold/shift/SS: -0.15349 ns, u_clocking.divide_count[1]$_SDFF_PP0_/QN to scan_out[0]; 1 of 566 endpoints miss
   fail hold/shift/FF: -0.054384 ns, u_ingress.head_bytes[6]$_DFFE_PP_/QN to u_dispatcher.u_dir_way0.u_macro/addr_in[5]; 1476 of 24808 endpoints miss

Clocks
------

From ``scripts/report_clocks.tcl`` (``make clocks``) on the signoff command's SS session, late arrivals in ps.
The whole report, with every clock pair and each macro clock pin's lead, is ``clocks_func_SS.txt``, and the
same report at FF, where the insertion of every clock is within its limit, is ``clocks_func_FF.txt``.

.. code-block:: text

   clock     registers     least      mean   largest     limit  verdict
   clk_core       9422      30.5     327.4     453.5       350  FAIL
   clk_mac        1586     311.1     412.5     487.6       420  FAIL
   clk_fab         310     351.6     416.5     464.2       420  FAIL

   launch -> capture      paths least_skew largest_skew worst_abs  verdict worst pair
   clk_core -> clk_core   39466    -324.0     149.0    -324.0  FAIL   g_slot[5].u_slot.window1[1]$_DFF_P_/CLK -> u_clocking.divide_count[0]$_SDFF_PP0_/CLK (max)
   clk_core -> clk_mac       86     -98.7      11.0     -98.7  FAIL   u_egress_fifo.commit_pointer[0]$_SDFFCE_PP0P_/CLK -> u_egress_fifo.g_fifo_ram[0].u_fifo_ram.u_macro/rclk (max)
   clk_core -> clk_fab       82      -8.7      58.6      58.6  PASS   u_load_engine.host_read_entry[112]$_SDFFCE_PN0P_/CLK -> u_host.ahb_hrdata[16]$_SDFFE_PN0P_/CLK (min)
   clk_mac -> clk_core     3818    -151.6      91.2    -151.6  FAIL   u_ingress.head_data[50]$_DFFE_PP_/CLK -> u_aligner.slot_q[1][50]$_DFFE_PP_/CLK (max)

The least ``clk_core`` arrivals are the two divider flops, clocked at the root on purpose, and they give the
worst ``clk_core`` pair. The ``clk_core`` mean is within the insertion limit, but the gated flops and the
macros spread the arrivals over about 420 ps, and the east part of the ``clk_mac`` tree arrives late behind
long wires.

Power and drop
--------------

The ``power`` and ``ir`` checks pass with the bump sites of ``flow/bumps.toml`` as sources and the macro views
without power groups. ``make drop-map`` maps the north row (``build/checks/drop_map``): the worst tile drops
9.68 mV on VDD (1.38% of 0.7 V) and 7.40 mV on VSS (1.06%), against 3%. The map is ``drop_map_north_row.txt``, with its picture ``drop_map_north_row_VDD.png``.

Not run or not judged here
--------------------------

Gate-level runs, equivalence, structure, crossings, DRC, LVS and the remaining checks of the signoff command
were not run on this database. Electrical checks fail on 459 clock-gate scan-enable pins, which share one
unbuffered net, and on 2 output pins over their capacitance limit.
