Placement 3: one view copy for each group of three slots
========================================================

The third placement ran ``make synth floorplan place`` at commit ``a53c932`` (the frozen RTL). Timing is from
the placement checks (``flow/check_place.tcl``) with the committed constraints at SS, placement parasitics and
ideal clocks.

The aligner now makes one 512-bit view copy for each group of three slots, so at ``SLOT_COUNT`` = 6 the unused
third copy is gone from the synthesized netlist as well as from the layout.

=============================== ============== ============== ==================
Figure                          place2         place3         Target
=============================== ============== ============== ==================
Cells at synthesis              88,407         86,210         about 50,000
WNS clk_core (ps)               -32.3          -19.8          -56 or better
WNS clk_mac (ps)                +398.5         met            -111 or better
WNS clk_fab (ps)                +443.2         met            -222 or better
Hold WNS, ideal clocks (ps)     -5.1           -5.9
SLVT share                      10.7%          8.1%           32% at most
Core (um)                       228.2 x 175.5  226.6 x 174.2  1.3:1
Starting utilization            52%            52.0%          52%
=============================== ============== ============== ==================

.. code-block:: text

   Timing func clk_core setup: WNS -19.8 ps, TNS -75.5 ps, 5 failing endpoints
   Timing func clk_core hold: WNS -5.9 ps, TNS -19.1 ps, 7 failing endpoints
   Timing shift scan_clk setup: WNS 0.0 ps, TNS 0.0 ps, 0 failing endpoints

The floorplan check and the placement checks in both modes pass, and the scan shift simulation
(``scripts/run_scan_shift.sh``) shifts a pattern through all 16 chains of this placed netlist and checks it
out (SCAN PASS, 244 s of simulation). The outline stated at the RTL freeze is this run's.
