Clock6: divided clocks by clock gating, judged at placement and global route
============================================================================

Route9 missed insertion at SS: 440.9 ps on ``clk_core`` against 350 and 431.8 ps on ``clk_mac`` against 420.
Three attempts (the builder's tree, the designed top, bounded heads) had kept one structure: a divider flop
(66 ps at SS) and an AO22 mux (34 ps) at the centre, then a branch to each edge, with ``clk_core`` padded at
its taps to follow the divided heads within 80 ps. This fourth attempt changes the structure (commit
``fb5b599``): the divided clocks are two division gates on the root clock, split like every other clock gate
into leaf-level copies under the 16 taps, and a functional gate of a divided clock is merged into one gate on
the root clock. Every register then passes the trunk, the taps and one leaf driver or gate.

Estimate before the tree was rebuilt
------------------------------------

``runs/clock6/estimate.tcl`` read route9's sign-off sessions (extracted parasitics, one corner a session). It
takes the delay chain ahead of each tap off every ``clk_core`` register's arrival, and gives each divided
register the mean arrival of the gated ``clk_core`` registers under its nearest tap. With every chain removed
the taps are left unbalanced; with only the shortest chain (102.7 ps at SS, 62.0 ps at FF) removed from every
tap, they stay as balanced as in route9.

========================== ============================== ============================== ==============================
Arrivals (ps)              ``clk_core`` least/mean/largest ``clk_mac``                     ``clk_fab``
========================== ============================== ============================== ==============================
route9, SS (sign-off)      384.7 / 403.6 / 440.9           380.3 / 396.9 / 431.8           393.8 / 406.0 / 415.1
estimate SS, every chain   242.4 / 288.4 / 337.2           248.7 / 295.8 / 306.4           278.8 / 285.9 / 305.4
estimate SS, shortest      282.0 / 300.9 / 338.1           296.4 / 302.9 / 307.3           296.6 / 301.1 / 307.2
estimate FF, shortest      186.1 / 198.9 / 224.9           192.4 / 198.8 / 201.5           192.4 / 196.6 / 201.2
========================== ============================== ============================== ==============================

The plan's figures (about 300 ps mean and 340 ps largest at SS, at most 60 ps spread) match the second row.

The tree at placement and global route
--------------------------------------

Commits ``fb5b599`` and ``b252b53``, one build in ``/var/cache/c6`` (a clone with the same flow inputs), at 8
threads. The tree step's own lines (``4_1_cts.log``, ``5_1_grt.log``), placement and global-route parasitics
with both corners loaded:

.. code-block:: text

   Tree: 8 functional gates of the divided clocks merged into their division gates
   Tree: 32 clock gates made ICGx4_ASAP7_75t_SL, 366 more added for clusters of at most 24 flops and 20 um
   Balance: heads, 15 delay buffers over 16 drivers
   Balance: leaves, 910 delay buffers over 661 drivers
   Clock: clk_core over 9507 registers: least 276.6, mean 302.6, largest 338.2, spread 61.6 ps
   Clock: clk_mac over 1586 registers: least 288.0, mean 302.5, largest 322.0, spread 34.0 ps
   Clock: clk_fab over 310 registers: least 293.2, mean 301.4, largest 327.8, spread 34.6 ps
   (after global route and its repairs)
   Clock: clk_core over 9507 registers: least 278.3, mean 309.1, largest 343.6, spread 65.3 ps
   Clock: clk_mac over 1586 registers: least 291.6, mean 314.7, largest 334.7, spread 43.1 ps
   Clock: clk_fab over 310 registers: least 297.9, mean 310.3, largest 335.7, spread 37.9 ps

The three means stand within 6 ps at placement and within 6 ps at global route, and every largest arrival is
under its limit, with 6.4 ps to spare on ``clk_core``. Route9's head padding of some 140 ps is gone: the taps
took 15 delay buffers (route9's chains were 103 to 169 ps). The macros' own drivers joined tree nets whose
arrival is about 60 ps ahead of their registers' mean, for the planned 40 ps lead after the driver.

========================== =================== =================== =====================
Stage                      route7 (old tree)   clock6              what changed
========================== =================== =================== =====================
setup endpoints repaired   not read            281 (tree), 276     -
hold endpoints at GR       5,129               1,336               divided paths left to the ECO round
hold buffers: tree / GR    0 / 5,007 (bound)   0 / 1,395           no bound reached
global-route stage         3,035 s             958 s               -
setup after GR (flow)      not read            0.0 ps              -
hold after GR (flow)       -82.9 ps            +9.4 ps             divided paths not counted
========================== =================== =================== =====================

The flow's hold reading after global route leaves out every path launched or captured by a divided clock
(design review, D3), which two corners in one session misread by the tree's difference between the corners.
Those paths are timed, one corner a session, by the ECO round's child sessions and by sign-off.

The old repair's slowness had the same cause. Read again on route7's global-route database, its stubborn
endpoint (``u_clocking.u_fab_reset_sync.stage1_q`` from ``rst_fab_n`` in shift, -82.9 ps in the two-corner
reading) read -9.8 ps with the fast corner alone: 73 ps of the miss was the ``scan_clk`` copy on the ``clk_fab``
mux output taking its latency at SS. With both corners loaded, 1,798 endpoints failed against 761 with the fast
corner alone. The repair visits each failing endpoint once per sweep, adding a buffer per driving stage, and its
2.5% bound counts only the buffers since its last undo (its journal resets the count), so a run of 5,200 phantom
failures could go on for 4,220 visits and 7,779 s. The gated clocks remove the copies on mux outputs, and the
divided clocks' paths no longer enter the flow's repair, which ended here after 1,395 buffers without its bound.

Stage times: synthesis 129 s, floorplan 72 s, placement 474 s, clock tree 304 s, global route 958 s.

Not yet measured here: insertion and skew from extracted parasitics at SS and FF (``make clocks``), the
macro clock lead, and every sign-off check. Those need the detailed route, the ECO round and ``make signoff``.

How the run ended
-----------------

The detailed route finished and the ECO round ran to its second hold pass; the machine was then replaced while
the round's own route ran, and the build went with it. The round's report up to that point read:

- before the edits, one corner a session: setup at SS -23.3 ps (19 endpoints); hold in func -36.2, -34.2 and
  -35.3 ps at SS, TT and FF; in shift -53.0, -46.6 and -45.9 ps;
- 15 macro clock drivers moved, aiming at a lead of 40 ps;
- hold pass 1: 3,426 buffers in 1,270 chains; pass 2: 195 more, 3,621 in all;
- read at the start of pass 2: hold in func +17.4, +10.0 and +4.0 ps, in shift -3.0 (1 endpoint), -16.3 (4) and
  -26.0 ps (13); setup at SS -83.4 ps over 27 endpoints, the worst on egress FIFO 1's write mask from
  ``u_clocking.mac_reset_in_core``, whose hold paths took pass 1's chains, and -29.1 ps on the directory's
  address.

So the repair at global route left the ECO round 3,621 hold buffers, not little: the divided clocks' paths,
which the flow's repair leaves out, are repaired only there. Pass 1 placed chains by this session's own setup
slack, which both corners in one session misread on the divided clocks, and so took setup room that the
one-corner reading does not give. The flow after this run takes each chain's setup room from the child
sessions' readings instead (the ECO round's chain placement in ``flow/eco.tcl``).
