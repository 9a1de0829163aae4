Eco1: the ECO round on release4's routed database
=================================================

Release4's detailed-route database (clean checkout of ``ecd6f2a``) was copied into a clone of the current
commit, and ``make signoff ECO_ROUND=1`` ran from there, so that ``flow/eco.tcl`` ran ahead of filler placement
at 8 threads. The run had three tries.

At ``d02eb08`` the round crashed as it began to time the design::

   Signal 11 received
    2# odb::dbITerm::getInst() const
    5# sta::ArrivalVisitor::enqueueRefPinInputDelays(sta::Pin const*, sta::Sdc const*)

The round read the flow's SDC again over the one that the stage had loaded. That redefines the clocks, while
the port budgets of the loaded SDC count from reference pins, and the timer then followed a freed pointer.
The stage's own ``5_1_grt.sdc`` already holds the hold-repair clocks, the shift budgets and the exceptions, and
its reference pins follow the extracted arrivals, so commit ``a6a6d06`` keeps it and reads nothing again. The
second try was killed by the kernel at 32 GB in detailed route, because release4's release run was still
working beside it. The third try, at ``b237ce0``, ran alone.

Repair
------

From ``reports/5_3_eco.rpt`` and the stage log, on the extracted parasitics with both corners loaded:

.. code-block:: text

   before: worst setup slack -29.8 ps, 36 setup endpoints failing
   before: worst hold slack -47.5 ps, 594 hold endpoints failing
   before: 60 slew and 0 capacitance violations
   clock gates: slowest flop clock slew 75.7 ps at the slow corner; 1 gates split, 1 copies added
   port registers, round 0, clk_mac: up to 19.6 ps ahead of and 28.7 ps behind the mean, bar 111.1 ps
   [INFO RSZ-0038] Inserted 8 buffers in 8 nets.
   setup repair, final: 138 resized, 1 buffer, 5 clones, 13 pin swaps, worst +5.0 ps
   [INFO RSZ-0046] Found 2005 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2821 hold buffers.
   hold repair, final: worst +7.0 ps against a 10 ps margin, no endpoint below 0
   edits: 2958 new, resized or moved cells
   edits: 6031 nets touched, 3195 wires destroyed
   edits: 11392 more wires destroyed beside the changed cells

The setup figure before repair agrees with sign-off's -29.4 ps. The hold figures read worse than sign-off's.
The round's worst endpoint, ``u_load_engine.table_request`` (``clk_fab`` into ``clk_core``), reads -47.5 ps,
where sign-off's worst on that class at FF is -18.9 ps in func and -24.9 ps in shift (79 of 122 and 97 of 150
failing endpoints). With both corners in one session the flow reads the divided clocks' latency up to their
muxes at SS for FF too. The round's hold repair, counting endpoints within its 10 ps margin, answered 2,005
endpoints with 2,821 buffers. How many of those buffers sign-off needed was not read.

Routing
-------

The incremental detailed route swept the whole die, reached 23,134 violations at 70% of its first pass, and
stopped::

   [ERROR DRT-1231] Pin u_egress_fifo.closed\[54\]$_SDFF_PP0_/SE does not have access point
   ECO: routing: a pin had no access point (DRT-1231); all 78018 signal wires destroyed and routed again

Destroying the wires of the cells beside each changed cell did not prevent DRT-1231. The new cells were
legalised against the locked ones with no gap between them. Whether that flop itself was moved or resized was
not read. The fallback
routed every net again from the guides, and the router met far more violations than release4's full route:

============ =================== =====================
Iteration    release4 (full)     eco1 (fallback)
============ =================== =====================
0            33,903              77,586
1            4,772               42,090
2            3,821               41,548 at 40%
3            132                 not reached
============ =================== =====================

These are the router's counts after each pass (DRT-0199), and the third eco1 figure is its progress line.

The run was stopped at 40% of the third pass, after 42 minutes of the fallback route, since it was not
converging and could not reach sign-off in the session. No ECO database
reached GDS, and ``ECO_ROUND`` stays 0.

What follows
------------

The round's size lies behind both failures. The next attempt repairs hold in a session with the fast corner
alone, so that the repair answers sign-off's reading (some hundreds of endpoints, not two thousand), and
legalises the new cells with a site of padding on each side, so that the cells beside them keep their access
points. Neither has been run.
