Placement 2: the aligner picks its payload last
===============================================

The second full placement ran ``make place`` on a copy of the sources whose ``rtl/``, ``flow/``,
``constraints/`` and ``design.json`` equal commit ``708393b``. Timing is from ``scripts/report_timing.tcl`` on
``3_place.odb`` with ``constraints/func.sdc`` at SS, placement parasitics and ideal clocks.

.. image:: layout.png

Changes since ``place1``: the counters take their events from a register, and the aligner runs the tracker
logic for the current and the next payload side by side and picks the result at the end, with six kept
copies of the choice register (see ``place1.rst`` for the paths that called for both). The aligner was proved
equal to the old one by sequential equivalence in Yosys (16,801 points), and every bench run passes.

=============================== ============== ============== ==================
Figure                          place1         place2         Target
=============================== ============== ============== ==================
WNS clk_core (ps)               -177.4         -32.3          -56 or better
WNS clk_mac (ps)                +285.8         +398.5         -111 or better
WNS clk_fab (ps)                +429.7         +443.2         -222 or better
TNS, all clocks (ps)            -12,819        -226.9
Placed cells                    76,696         83,200
SLVT share                      7.4%           10.7%          32% at most
Core (um)                       223.7 x 172.0  228.2 x 175.5  1.3:1
Utilization                     52%            52%            52% at the start
=============================== ============== ============== ==================

The failing endpoints that are left:

.. code-block:: text

      -32.3     4 u_aligner.nxt_tp_q -> u_dispatcher.u_dir_way1.u_macro/addr_in
      -32.2     4 u_aligner.nxt_tp_q -> u_dispatcher.u_dir_way0.u_macro/addr_in

The clock-to-output of ``nxt_tp_q[1]`` and its buffer tree take about 377 ps before the template select
starts, and the 8-bit directory-base add is a ripple chain of about 160 ps. Kept copies of the ``tp_q`` and
``nxt_tp_q`` index bits, each driving half of the select, are the next fix. The price of this run's fix is
about 8,200 cells (88,407 at synthesis against 80,222), which leaves the block further over its planned
size. Hold, clock trees and routing were not run.

A clean checkout of commit ``66a65e5``, whose ``rtl/``, ``flow/`` and ``constraints/`` equal ``708393b``'s,
placed by ``.ci/run`` at the same 8 threads, gave the same figures to the picosecond (-32.3, +398.5 and
+443.2 ps, TNS -226.93 ps), and ``signoff run --early`` on that database passed lock, placement, sdc,
constrained and exceptions.
