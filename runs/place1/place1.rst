Placement 1: first placement of the whole block
===============================================

The first placement of the full block (``SLOT_COUNT`` = 6) ran ``make place`` on the RTL of commit
``e4a2615``: synthesis at SS for 900 MHz, the floorplan of ``flow/``, scan flops and 16 chains, the power grid
and timing-driven global placement, with the real clocks, scan flops and clock gates in. Timing below is from
``scripts/report_timing.tcl`` on ``3_place.odb`` with ``constraints/func.sdc`` at SS, placement parasitics
and ideal clocks.

.. image:: layout.png

=============================== ============ ============ ==================
Figure                          clk_core     clk_mac      clk_fab
=============================== ============ ============ ==================
Period (ps)                     1,111        2,222        4,444
Target WNS, 5% of the period    -56          -111         -222
Placed WNS (ps)                 -177.4       +285.8       +429.7
=============================== ============ ============ ==================

The total negative slack was -12,819 ps. The die is 227.5 x 175.8 um (core 223.7 x 172.0 um, 1.30:1) at 52%
utilization, with 76,696 placed cells (5,661 SLVT, 7.4%).

Worst paths, grouped by start and end register:

.. code-block:: text

     -177.4    43 u_aligner.cur_done_q -> u_host_registers.counter_values
     -166.7    35 u_aligner.cur_valid_q -> u_host_registers.counter_values
     -123.3     8 u_aligner.cur_done_q -> u_dispatcher.u_dir_way0.u_macro/addr_in
      -81.3    12 u_aligner.cur_done_q -> u_aligner.tp_q
      -64.6     7 u_dispatcher.u_dir_way0.u_macro/rd_out -> u_host_registers.counter_values
      -52.6     1 u_aligner.cur_done_q -> u_aligner.cur_done_q
      -43.6     7 u_aligner.cur_done_q -> u_aligner.s_q

Cause and fix. Two things fail. The counter events left the tracker and the directory compare as
combinational signals and reached the 32-bit counter adders in the same cycle. The counters now take their
events from a register, one cycle late, which removes every path into ``counter_values``. The rest is the
tracker's own state (``cur_done_q``), which selects the template byte for the directory address in cycle 0
and closes the tracker loop through a select of 102 loads before about twenty logic levels. The sequencer's
multiway-branch loop and every shifter path met. Hold was not judged here, since clocks are ideal before the
tree is built.
