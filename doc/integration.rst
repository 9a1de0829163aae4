Chapala-MDP integration notes
=============================

Chapala-MDP is a flat hard block, ``chapala_mdp``, that parses market-data messages from the feed ports and
sends normalized records to the order-book builder. It is built in the ASAP7 kit at ``SLOT_COUNT`` = 6, holds
21 SRAM macros, and its outline was fixed at RTL freeze: a die of 230.364 x 177.930 um (core 226.584 x
174.150 um), 1.3:1, wider than tall. Payload beats enter on the west edge, records leave on the east edge,
and the host, clock entry and test pins are on the south edge. The north edge has no pins. You send the block
one 900 MHz clock, ``clk_core``, and it divides that clock for its own ``clk_mac`` and ``clk_fab`` domains.

This guide gives what you need to place, clock, reset, time, power and test the block on the chip. The
behaviour of the ports is in the interface guide, and the sizes and budgets used here are derived in the
specification.

Hand-off views
--------------

You build the views with ``make handoff``, which reads the final database of ``make signoff`` and writes
every view to ``build/handoff/``. The abstract LEF and the two Liberty models are also committed under
``views/``, with the pin order, the scan chains and the skew reports, and each of the LEF and Liberty views
begins with a line that names the command that generated it. The current database passes the signoff command
but misses the macro clock lead on five memories and the ``clk_core`` skew at SS (see `Known limitations`_), and
every view carries both.

=================== ===========================================================================================
View                Contents and use
=================== ===========================================================================================
GDS                 The block's layout with fill, as the flow's last stage writes it. The kit's SRAM macros have no layout, so they
                    are empty cells under their own names, and you must merge the macro layouts yourself.
Abstract LEF        Outline, signal pins with layer and position, ``VDD`` and ``VSS`` pins on M9 at the bump
                    sites, and obstructions on M1 to M7. The reserved M7 bands stay open for your bypass bus.
Liberty, SS and FF  Timing models of the block in ``func`` mode, one for each corner, from the final netlist
                    and its extracted parasitics. Use them for the ports in functional mode only.
Netlist             Verilog netlist of the final database, with the scan flops, the 16 chains, the port
                    buffers and the ``scan_out`` gates.
SPEF                Parasitics extracted from the final layout. One set of RC rules serves both corners.
SDC                 One file for ``func`` and one for ``shift``, taken from the block's constraints, with the
                    written reason of each timing exception.
Pin order           Every port with its edge, layer and position, in order along each edge.
Skew report         Insertion of each clock and skew by clock pair at the crossing registers, at SS and FF.
Scan chains         The 16 chains with their ``scan_in`` and ``scan_out`` ports, lengths and flop order,
                    traced from the final netlist.
=================== ===========================================================================================

In the skew report, an arrival is the late arrival at a register clock pin, in ps, with derates and parasitics
as sign-off reads them. The first table gives each clock's least, mean and largest arrival against its
insertion limit, and its spread (largest less least) against the 80 ps skew limit. The next table gives, for
each pair of ``clk_core`` and a divided clock,
the least and largest skew over the paths between them, where skew is the capture arrival less the launch
arrival. A positive skew costs hold margin and a negative one costs setup margin. The last table gives each
macro clock pin's arrival against the mean arrival of the registers that drive the macro. A positive lead means
that the macro is clocked ahead of them, and the lead must be 0 to 80 ps.

The Liberty models time every port against ``clk_core``, because the timing-model writer ties arcs only to
clocks defined on ports. Ports of ``clk_mac`` and ``clk_fab`` therefore appear with arcs on ``clk_core`` that
include the divided clock's latency, and your constraints must give those paths two and four ``clk_core``
periods.
``scan_clk`` is held low in ``func`` mode and is not a clock of the models.

Clocks
------

========== ============================ ========== ============================ ========
Clock      Source                       Period     Insertion limit at SS (ps)   Mode
========== ============================ ========== ============================ ========
clk_core   port ``clk_core``            1.111 ns   350                          func
clk_mac    divide by 2 on the block     2.222 ns   420                          func
clk_fab    divide by 4 on the block     4.444 ns   420                          func
scan_clk   port ``scan_clk``            10.0 ns    not limited                  shift
========== ============================ ========== ============================ ========

Skew is limited to 80 ps within each clock and between each pair of functional clocks, at SS and at FF. The
three functional clocks are synchronous, and no crossing between them has a synchronizer or false path. The
only multicycle paths are those into the enables of the merged clock gates (specification, Clock trees).

The block makes the divided clocks with clock gates on the root clock, enabled from a two-bit counter that
the registered ``div_sync`` pulse clears. Every rising edge of a divided clock is therefore a ``clk_core``
rising edge, each high phase lasts half a core period (555 ps), and no register, latch or macro in the block
uses a falling edge of a divided clock. The interface guide gives the edges that follow a ``div_sync`` pulse.
Nothing else clears the counter, so a domain reset never stops or shifts a clock. Your logic on the ingress,
egress and AHB-Lite ports must run on clocks divided from the same root, in the same phase, so clear your own
dividers with the same ``div_sync`` pulse. A pulse that finds the count at 0 to 2 stretches a divided cycle, as
the specification (Clocks) gives for each count.

Balance the root clock to the block with the insertion delays of the skew report. The port budgets below
count from the mean arrival at the block's port registers, so the block's insertion delay does not use them
up, but your clock must reach your registers at that mean arrival.

Initialization and resets
-------------------------

The division counter powers up at random and leaves scan shift with the shifted value. After power-up and
after every scan test, you must run this sequence:

1. Assert ``rst_core_n``, ``rst_mac_n`` and ``rst_fab_n``.
2. Pulse ``div_sync`` high for at least one ``clk_core`` cycle.
3. Keep all three resets asserted for at least 20 ``clk_core`` cycles (five ``clk_fab`` periods, 22.2 ns)
   after the pulse ends, then release them. With fewer, ``ahb_hreadyout`` and ``ahb_hresp`` can still show
   the second cycle of an ERROR response left from power-up at the release.

Every reset pulse, with or without ``div_sync``, must last at least 16 ``clk_core`` cycles, because a shorter
pulse can fall between the edges of a divided clock and be missed by that domain. Outside this sequence,
``div_sync`` may be high only at the ``clk_core`` edge just before a rising edge of ``clk_fab``, where the
registered pulse finds the count at 3 and changes nothing. A pulse that finds the count at 0, 1 or 2 is allowed
only while all three resets are asserted.

Each reset is asynchronous at its pin and passes a two-flop synchronizer in its own domain, so you can drive
it from any clock or none. Each reset can be asserted alone while the other domains run, with the effects
that the specification gives (Resets).

Port timing
-----------

Every functional port is timed on the rising edge of its clock, taken at the mean arrival of that clock at
the block's port registers. The external delay is your share of the period. What is left for the block is
the period less that delay and the clock's setup uncertainty.

================ ========= ====== ==================== ================= ============ ==========
Ports            Dir       Mode   Edge                 External max (ps) Uncertainty  Left (ps)
================ ========= ====== ==================== ================= ============ ==========
ingress inputs   in        func   ``clk_mac`` rising   890               60           1,272
ingress_ready    out       func   ``clk_mac`` rising   890               60           1,272
egress outputs   out       func   ``clk_mac`` rising   1,000             60           1,162
egress_ready     in        func   ``clk_mac`` rising   1,000             60           1,162
AHB inputs       in        func   ``clk_fab`` rising   2,440             120          1,884
AHB outputs      out       func   ``clk_fab`` rising   2,220             120          2,104
div_sync         in        func   ``clk_core`` rising  500               30           581
every port       in, out   shift  ``scan_clk`` rising  4,000             120          5,880
================ ========= ====== ==================== ================= ============ ==========

The minimum external delay of every port is 0 and the hold uncertainty is 8 ps. Every input is timed with a
``BUFx4_ASAP7_75t_R`` driver, and every output with a 10 fF load.

The three resets are asynchronous. Each is bounded by a maximum delay of one period of its own domain from
the pin to the first stage of its synchronizer (1,111 ps for ``rst_core_n``, 2,222 ps for ``rst_mac_n`` and
4,444 ps for ``rst_fab_n``), and has no hold check, since that stage may go metastable on any edge.

In functional mode you must hold ``scan_mode``, ``scan_en``, ``scan_clk`` and every ``scan_in`` bit low. The
functional constraints set them to 0, so no path from them is timed. In shift mode the tester drives every
input, the resets included, against ``scan_clk``.

Pins
----

The ingress and egress pins are on M4, and the south pins are on M5. Each group is spread evenly over its
stretch of edge on whole tracks, at least two tracks apart. The south stretches are fractions of the core
width, from the west.

======= ====== ===== ====================================== ===============================================
Edge    Layer  Pins  Stretch                                Order
======= ====== ===== ====================================== ===============================================
west    M4     526   1 um above the core's south edge to    south to north: ``ingress_data[0]`` to
                     46 um below its north edge, below the  ``[255]``, ``ingress_valid``, ``ingress_ready``,
                     north macro row                        ``ingress_start``, ``ingress_end``,
                                                            ``ingress_bytes[0]`` to ``[6]``,
                                                            ``ingress_venue[0]`` to ``[2]``, then
                                                            ``ingress_data[256]`` to ``[511]``
east    M4     516   1 um above the core's south edge to    south to north, for each FIFO macro ``k`` from
                     1 um below its north edge              0 to 7, ``egress_data[32k]`` to ``[32k+31]``
                                                            and then ``egress_data[256+32k]`` to
                                                            ``[256+32k+31]``. ``egress_valid``,
                                                            ``egress_ready``, ``egress_count[0]`` and
                                                            ``[1]`` stand between macros 3 and 4.
south   M5     90    10% to 46%                             west to east: ``ahb_hsel``, ``ahb_hwrite``,
                                                            ``ahb_htrans[0:1]``, ``ahb_hsize[0:2]``,
                                                            ``ahb_haddr[0:15]``, ``ahb_hwdata[0:31]``,
                                                            ``ahb_hready``, ``ahb_hreadyout``,
                                                            ``ahb_hresp``, ``ahb_hrdata[0:31]``
south   M5     5     48% to 52%                             west to east: ``rst_core_n``, ``rst_mac_n``,
                                                            ``div_sync``, ``clk_core``, ``rst_fab_n``
south   M5     35    54% to 90%                             west to east: ``scan_clk``, ``scan_mode``,
                                                            ``scan_en``, then ``scan_in[i]`` followed by
                                                            ``scan_out[i]`` for ``i`` from 0 to 15
north          0
======= ====== ===== ====================================== ===============================================

Bytes 0 to 31 of an ingress beat and record 0 of an egress beat therefore lie on the south halves of their
edges. Place the MAC-side logic to the west, the order-book builder to the east, and the fabric and test
controller to the south. Take the exact positions from the pin order view, not from this table.

Routing over the block
----------------------

The block routes its signals on M1 to M7. M7 runs north to south at a 64 nm pitch, and a third of its tracks
over the whole block are reserved for the chip's bypass bus. They form bands of 100 tracks (6.4 um) in every
300 (19.2 um), which start at the west edge of the die and run its full height. On the frozen outline that is
1,200 of 3,599 tracks in 12 bands. The block's M7 signal wires and power straps stay in the other tracks, and
the abstract shows those as obstruction. Route your bypass bus north to south inside the bands.

M8 and M9 carry only the block's power mesh, and no block signal runs above M7.

Power
-----

The grid runs from the standard-cell rails to an M8 and M9 mesh (``flow/pdn.tcl``). Each macro's M4 supply
pins join the M5 straps above it.

====== ================================================= =========== ==========
Layer  Use                                               Width (um)  Pitch (um)
====== ================================================= =========== ==========
M1, M2 rails along the standard-cell rows                0.018       0.54
M5     straps                                            0.12        5.4
M6     straps                                            0.288       5.4
M7     one ``VDD`` and ``VSS`` pair in each 19.2 um       0.544       19.2
       period, in the free tracks beside the bands
M8     mesh                                              1.6         10.0
M9     mesh, with a ``VDD`` strap under the first        1.6         10.0
       bump column
====== ================================================= =========== ==========

The mesh is fed only at the chip's bump sites. ``flow/bumps.tcl`` derives them from the outline, puts a
``VDD`` or ``VSS`` pin on the M9 strap under each pad (1.6 x 16 um), and writes the list that sign-off reads,
which is kept as ``flow/bumps.toml``. The bumps stand on a 35 um grid with 16 um pads, ``VDD`` and ``VSS`` in
alternate columns, and the first row lies over the north macro row. Place a bump of the given net at every
crossing of a column and a row:

=============== =========================================
Net             Column centres, x (um)
=============== =========================================
VDD             17.50, 87.50, 157.50
VSS             52.50, 122.50, 192.50
=============== =========================================

The row centres are at y = 160.43, 125.43, 90.43, 55.43 and 20.43 um, which gives 15 bumps of each net. The
drop analysis feeds each bump's M9 strap at three points, the pad centre and 6 um to either side of it.

Static IR drop is analysed at the typical corner, 0.7 V, with ideal supplies at the feed points. The
specification's limit is 3% (21 mV) per rail, and it covers the chip's drop up to the bump sites as well as
the block's drop from them. The block takes 2% (14 mV) on each rail and leaves 1% (7 mV) to you. Keep your
drop to the bump sites within that part.

The analysis counts 3 mW for each ``fakeram_256x128`` and 1.5 mW for every other macro, 34.5 mW for the 21
macros, with logic power from the workload run's activity. That activity comes from a run without cell
delays, so glitch power is left out. If you analyse the block's power from its netlist, use these macro
figures in place of the kit's macro Liberty power, because the kit's views add clock-edge energy and leakage
of their own, nearly twice the stated figures.

Scan test
---------

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Each chain lies inside one clock
domain, and the chains of a domain have nearly equal lengths. Within a chain the flops follow their placement, with
any falling-edge flops first. Every flop passes its ``QN`` output to the next scan input, so a bit is inverted at
each flop, and a chain of odd length inverts its data. Each ``scan_out`` is gated with ``scan_mode``, so it is 0
in functional mode.

================== ========== ========== ===========
Pin                Shift      Capture    Functional
================== ========== ========== ===========
``scan_mode``      1          1          0
``scan_en``        1          0          0
``scan_clk``       clock      clock      low
``scan_in``        data       not used   low
================== ========== ========== ===========

Hold ``scan_mode`` at 1 for the whole of a scan test, and change it only while ``scan_clk`` has been low for at
least one period (10 ns). The root mux selects ``scan_clk`` on ``scan_mode`` alone, and ``scan_mode`` opens both
division gates, so ``scan_clk`` (100 MHz) clocks every flop, the division counter's included, in capture as well
as in shift. During shift, ``scan_en`` opens every functional clock gate, and every SRAM wrapper holds its
enables low, so shifting writes no table. In capture, a register behind a functional clock gate, divided or
not, is clocked only when its functional enable is high. After every scan test, run the initialization
sequence before traffic starts.

Take the chain definition from the hand-off view, which is traced from the final netlist.

Estimates from the SRAM views
-----------------------------

The kit's SRAM macros have a typical view only (0.7 V, 25 C). The figures below rest on that view and are
estimates:

- Every setup and hold figure of a path that starts or ends at a macro, at SS and FF. Such paths carry a 10%
  derate in place of the 5% of the rest of the block.
- The block's Liberty models at SS and FF, which are built with the same macro views.
- The hold that every macro input needs (50 ps in the kit's view at every corner), and the early macro
  clocks planned from it.
- The macro clock-to-output and address setup in the budget of the multiway branch.
- The block's power and IR drop, since each macro counts only its stated figure.

Known limitations
-----------------

The views under ``views/`` are those of run ``release10``, the host's ERROR repair of ``dcb76a1`` laid out in
one checkout and build (run record "Release10"). Its final database passes every check of the signoff command.
Its figures, and what still matters on the chip, are these:

- Setup is met by 7.6 ps at SS in ``func`` mode. TT and FF meet setup with room.
- Hold is met by 2.1 ps at FF in ``func`` and in ``shift``, by 16.7 ps (``func``) and 9.6 ps (``shift``) at SS.
  The block's hold is read in its own sessions only, so time the block flat at the chip, or keep margin for it.
- Insertion, skew at every crossing, clock-pin slew, data slew and capacitance are within their limits at both
  corners (table below). The worst crossing skew is -56.1 ps, ``clk_mac`` into ``clk_core`` at SS.
- The ``clk_core`` spread at SS is 84.9 ps against 80, counting 13 macro clock pins with the registers. The
  least arrival is the slot 0 constants' clock pin, which the flow clocks 47.4 ps early. The registers alone
  span 50.9 ps.
- The macro clock leads are -4.7 to 58.2 ps at SS and -17.3 to 36.2 ps at FF. VLIW slot memories 1 and 2 are
  clocked after the mean of the registers that drive them at both corners, and the directory ways and slot
  memory 4 at FF, by up to 17.3 ps, against the specification's window of 0 to 80 ps. Their inputs meet hold
  in the signoff command's timing at FF, which holds every path to 2.1 ps or more, but the window's margin is
  not there.
- The static drop is 2.23% on ``VDD`` and 1.34% on ``VSS``, within the 3% limit but over the block's 2% share on
  ``VDD``, which leaves you about 0.8% in place of 1%. No check holds the block to its share.
- ``drc`` ran the kit's deck on 87 of the die's 432 windows and does not judge the rules that stock blocks
  break too. ``lvs`` traced metal and vias to cell pins, since the kit has no LVS deck, with the macros taken
  as their LEF pins. Both are limits that the signoff command states.
- Scan capture (``scan_mode`` 1, ``scan_en`` 0) is not a sign-off mode; the project's own report times it
  (``make capture``, specification, Known limitations). In capture the host port takes transfers, while the
  ingress takes no beat and the egress sends none (interface guide, Scan mode).
- The abstract obstructs M1 to M6, M8 and M9 over the whole block, pin layers included, and lists the
  threshold-voltage implant layers as obstructions, as OpenROAD writes them.

Insertion at the ``release10`` database, in ps:

========== ================ =============== =============== =========== ============
Clock      SS mean          SS largest      FF largest      Limit       SS spread
========== ================ =============== =============== =========== ============
clk_core   300.0            336.8           216.7           350         84.9
clk_mac    301.7            328.9           214.0           420         53.0
clk_fab    298.5            309.4           204.5           420         19.2
========== ================ =============== =============== =========== ============
