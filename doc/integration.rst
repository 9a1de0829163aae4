Chapala-MDP integration notes
=============================

Chapala-MDP is a flat hard block, ``chapala_mdp``, that parses market-data messages from the feed ports and
sends normalized records to the order-book builder. The chip carries two instances, one behind each pair of
100GbE feed ports. This guide gives what you need to place, clock, reset, power and time the block on the
chip. What the ports do is in the interface guide, and the sizes and budgets quoted here are derived in the
specification.

Placement and pins
------------------

The block is a 1.3:1 rectangle, wider than tall, whose size is fixed at RTL freeze from the synthesized
netlist. Its data flows from west to east, so place the MAC-side logic that feeds it to the west, the
order-book builder to the east, and the fabric and test controller to the south. The north edge has no pins.

Pins are grouped by interface, each group on its own edge and stretch (see the specification, Floorplan).
The ingress pins are on the west edge below the block's north macro row, and the egress pins take the whole
east edge, both on M4. The south edge carries, on M5, the AHB-Lite pins in its western part, ``clk_core``,
``div_sync`` and the three resets at the middle, and the test pins in its eastern part.

Along each edge the pins follow bit order, from south to north on the west and east edges and from west to
east on the south edge. On the west and east edges, the handshake and sideband pins sit between the low and
high halves of the data bus, so that bytes 0 to 31 of an ingress beat and record 0 of an egress beat lie on
the south half. On the south edge, ``clk_core`` is at the middle and each ``scan_in`` bit sits next to the
``scan_out`` bit of the same chain. The exact order, with each pin's layer and position, is the pin report
that the floorplan step writes and the hand-off carries. Use that report, not this description, to place the
neighbours' pins.

Clocks
------

Send only the root clock, ``clk_core`` at 900 MHz, to each instance. The block divides it by 2 for
``clk_mac`` and by 4 for ``clk_fab`` itself, and the chip never routes a divided clock to it.

All three clocks are synchronous, and the ingress, egress and AHB-Lite ports are timed against ``clk_mac`` and
``clk_fab`` as they arrive at the block's port registers. The neighbours on those ports must therefore run
their own divided clocks from the same root with the same phase. Drive ``div_sync`` from one registered pulse
on the root clock to both instances and to every neighbour that divides the same root, so that all the
dividers clear together. Balance the root clock to the blocks with the insertion delays in the hand-off's skew
report. The specification (Clocks) limits them.

``scan_clk`` comes from the test controller and is used in scan shift only. Hold ``scan_mode`` at 1 for the
whole of a scan test and at 0 in functional mode. In scan shift the block puts ``scan_clk`` on all of its
clock trees itself.

Reset and initialization
------------------------

Each clock domain has its own active-low reset (``rst_core_n``, ``rst_mac_n`` and ``rst_fab_n``). Each is
asynchronous at the pin and synchronized on the block, and you can drive it from any clock or none. A domain can
be reset alone while the others run. The effect of each reset alone is given in the specification (Resets).

The divider counter powers up at random and leaves scan shift with the shifted value. After power-up and after
every scan test, you must run the initialization sequence of the specification (Initialization):

1. Assert all three resets.
2. Pulse ``div_sync``.
3. Hold all three resets for the stated number of core cycles after the pulse, then release them.

Every reset pulse, with or without ``div_sync``, must last at least that number of core cycles, or a divided
domain can miss it. Never pulse ``div_sync`` during traffic, because the divided clocks can lose an edge.

Routing over the block
----------------------

The block routes its signals on M1 to M7 and leaves a third of the M7 tracks free over its whole area for the
chip's bypass bus. The free tracks are bands that repeat across the width of the block and run its full
height (see the specification, Floorplan). The LEF abstract leaves these bands open and shows the rest of M7
as obstruction. Route the bypass bus north to south in the bands. M8 and M9 carry only the block's power
mesh. Route no chip signal over the block on M8 or M9.

Power
-----

The block's grid runs from the standard-cell rails to an M8 and M9 mesh. It is fed only at the bump sites
below, where the abstract has ``VDD`` and ``VSS`` pins on M9 under each bump pad. Place a bump of the stated
net at every site. The sites are chosen by the block's power-grid script, with the first row over the north
macro row, and are written with the grid to ``flow/bumps.toml``. The table gives each bump's centre for the
frozen outline (die 230.364 x 177.930 um). Each pad is 16 um wide, and the drop analysis feeds the M9 straps
at three points under it.

======= ========= =========
Net     x (um)    y (um)
======= ========= =========
VDD     17.50     160.43
VSS     52.50     160.43
VDD     87.50     160.43
VSS     122.50    160.43
VDD     157.50    160.43
VSS     192.50    160.43
VDD     17.50     125.43
VSS     52.50     125.43
VDD     87.50     125.43
VSS     122.50    125.43
VDD     157.50    125.43
VSS     192.50    125.43
VDD     17.50     90.43
VSS     52.50     90.43
VDD     87.50     90.43
VSS     122.50    90.43
VDD     157.50    90.43
VSS     192.50    90.43
VDD     17.50     55.43
VSS     52.50     55.43
VDD     87.50     55.43
VSS     122.50    55.43
VDD     157.50    55.43
VSS     192.50    55.43
VDD     17.50     20.43
VSS     52.50     20.43
VDD     87.50     20.43
VSS     122.50    20.43
VDD     157.50    20.43
VSS     192.50    20.43
======= ========= =========

The static IR drop of the block adds to the chip's drop up to the bump sites, so the specification's limit
per rail covers both. The specification (Power and IR drop) divides it between the block and the chip. Keep the
chip's drop to the bump sites within the chip's part. The block's measured drop at sign-off is in the
hand-off.

If you analyse the block's power from its netlist, use the macro figures of the specification (Power and IR
drop) in place of the kit's macro Liberty power. The kit's views add their own clock-edge energy and leakage,
nearly twice the stated figures.

Hand-off
--------

The block's Makefile builds these views from the signed-off layout. None of them has been built yet.

=================== =====================================================================================
View                Contents
=================== =====================================================================================
GDS                 The block's layout. The kit's SRAM macros have no layout, so they appear as empty cells
                    under their own names.
LEF abstract        Outline, signal pins, ``VDD`` and ``VSS`` pins at the bump sites, and obstructions on M1
                    to M7 with the bypass bands left open.
Liberty             Timing model of the block at the slow and fast corners, with ``clk_core`` and
                    ``scan_clk`` as its clock inputs. Its figures rest on the typical-only SRAM views, so they are estimates.
Netlist             Final Verilog netlist.
SPEF                Parasitics extracted from the final layout.
SDC                 Constraints for the functional mode and for scan shift.
Pin order           The floorplan step's pin report: edge, layer, name and position of every pin.
Skew report         Clock arrivals and skew by clock pair at the crossing registers, at both corners,
                    against the specification's skew limit, with the insertion delay of each clock.
IR drop             The block's static drop on each rail at its bump sites.
=================== =====================================================================================
