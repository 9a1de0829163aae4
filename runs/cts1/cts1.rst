Clock tree, first pass
======================

The clock tree step (``flow/tree.tcl`` ahead of the tree builder, ``flow/clock.tcl`` after it) was built up
over four attempts on the ``place3`` database. The figures below are late clock arrivals at register clock pins
at SS, from the tree step's own log with placement parasitics (``estimate_parasitics -placement``). The
specification's limits are 350 ps of insertion on ``clk_core`` and 420 ps on the divided clocks, with at most
80 ps of skew within a clock and between ``clk_core`` and each divided clock at the crossings.

===================================================== ============= ============= ============= ==========
Attempt                                               clk_core      clk_mac       clk_fab       Log
===================================================== ============= ============= ============= ==========
A. Stock tree, clock gates as synthesized             685 (mean)    730 (mean)    658 (mean)    cts5
B. Gates split to 24 flops, SLVT tree buffers          620 (mean)    714 (mean)    634 (mean)    cts6
C. Gates held out of the tree, joined by arrival       420 (median)  845 (median)  339 (median)  debug run
D. Gates keep only their own flops, entry at the pin   412 (median)  386 (median)  416 (median)  cts12
===================================================== ============= ============= ============= ==========

What each attempt showed:

- A. Synthesis gives one clock gate to each enable, up to 524 flops behind it. The tree builder hangs each
  gate at the bottom of the register tree, builds a second tree below it, then delays every other branch
  with delay buffers to match. The root mux sat in the middle of the block, so the port wire and the mux took
  128 ps before the first tree buffer.
- B. Splitting each gate into gates of at most 24 flops, each placed among its own flops, and faster tree
  buffers took 65 ps off. The tree builder still balanced every gate's small tree with delay buffers.
- C. Held out of the tree builder and joined afterwards to the tree net nearest their target arrival, the
  gates put up to six new pins on a few trunk nets of the small ``clk_mac`` tree, whose slew then reached
  2.5 ns. Rejected.
- D. The root mux, the divider flops (now SDFHx4) and the divided clocks' muxes sit at the ``clk_core`` pin;
  the tree builder's delay buffers and the buffers behind each clock gate are taken out, so a gate drives its
  own flops as a leaf buffer would; each macro joins the nearest net one level above the leaves; the divider
  flops move to the ends of their scan chains, where their early clock breaks no hold check. Buffers at the
  head of the earlier tree then balance the three clocks' means.

The arrivals of attempt D after the head buffers, in ps:

.. code-block:: text

   Clock: clk_core arrivals over 9422 registers: least 116.0, tenth 390.3, median 411.6, ninetieth 428.3, largest 595.5 ps
   Clock: clk_mac arrivals over 1586 registers: least 339.3, tenth 377.7, median 386.4, ninetieth 531.8, largest 539.4 ps
   Clock: clk_fab arrivals over 310 registers: least 350.1, tenth 353.5, median 415.8, ninetieth 442.5, largest 456.9 ps

Insertion is still over the specification's limits on every clock, by about 60 ps on ``clk_core`` at the
median. The core tree is seven levels of buffers of about 30 ps each at SS below the entry, and the tree
builder makes a separate shallow tree for the clock gates, so gated and free flops differ. About a tenth of
the ``clk_mac`` flops, on the east side, arrive 150 ps late behind two long tree wires. The least arrivals are
the divider flops, clocked at the root on purpose. These are the causes to work on next; the sign-off figures
of the routed database are in the README.
