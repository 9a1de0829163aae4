Eco2: the ECO round with one-corner hold timing, on release4's routed database
=============================================================================

Release4's detailed-route database (clean checkout of ``ecd6f2a``) was copied into a clone of ``ffb56d3`` and
its ECO files, as for eco1, and the flow's route target ran with ``ECO_ROUND=1`` at 6 threads, so that
``flow/eco.tcl`` ran ahead of filler placement. It had four tries. The first two stopped on script errors (a
shell quoting error in the child sessions' command line, and a call that this OpenROAD does not have), mended
in ``ffb56d3``; the third and fourth reached detailed routing.

Timing, one corner a session
----------------------------

The round now times each corner and mode in a child session of its own (``flow/eco_timing.tcl``): one corner's
Liberty, the routed database with the round's extraction, and the mode's committed constraints, as the signoff
command's timing sessions load them. On the database before any edit, from the stage log:

.. code-block:: text

   before: worst setup slack -29.8 ps, 36 setup endpoints failing          (this session, both corners)
   before: worst hold slack -47.5 ps, 594 hold endpoints failing
   before, func at SS: worst hold -9.4 ps, 1 failing; worst setup -29.4 ps, 34 failing
   before, func at TT: worst hold -19.7 ps, 14 failing; worst setup 225.6 ps, 0 failing
   before, func at FF: worst hold -25.4 ps, 122 failing; worst setup 354.9 ps, 0 failing
   before, shift at SS: worst hold -61.5 ps, 13 failing; worst setup 4764.8 ps, 0 failing
   before, shift at TT: worst hold -54.2 ps, 54 failing; worst setup 4828.0 ps, 0 failing
   before, shift at FF: worst hold -49.2 ps, 150 failing; worst setup 4838.4 ps, 0 failing

Sign-off's figures on release4 were, in the same order, -9.4 (1), -19.7 (14), -25.4 (122), -62.4 (13),
-55.8 (54) and -51.3 (150): the same in func, and within 2.1 ps, with the same counts, in shift. The session
with both corners loaded reads hold 22 ps worse, on about five times as many endpoints.

Edits
-----

.. code-block:: text

   clock gates: slowest flop clock slew 75.7 ps at the slow corner; 1 gates split, 1 copies added
   clock leaves: 9 clock pins over 57 ps at TT, 2 drivers split
   setup repair, final: 138 resized, 1 buffer, 5 clones, 13 pin swaps, worst +5.0 ps in this session
   pass1, func at SS: worst hold -9.3 ps, 1 failing; worst setup -15.1 ps, 2 failing
   hold, pass 1: 255 endpoints under 5 ps, 255 met their need, 388 buffers of BUFx2_ASAP7_75t_R added
   edits: 528 new, resized or moved cells
   edits: 1043 nets touched, 638 wires destroyed

Eco1 had added 2,821 hold buffers and changed 2,958 cells. After the setup repair, the child session at SS read
-15.1 ps on 2 endpoints where the round's session read +5.0 ps; the repair estimates the parasitics of the nets
that it changes, and the child reads them as extracted. Commit ``1beffde`` raises the repair's setup margin from
5 to 25 ps for that gap.

Routing
-------

In the third and fourth tries the detailed route stopped 1 minute 24 seconds into its first pass::

   [ERROR DRT-1231] Pin g_slot\[0\].u_slot.g_scaling.constant_q\[37\]$_DFF_P_/SI does not have access point

That flop was not an endpoint of the round, and its row holds the clock leaf buffer of its register group, which
the round may have split or moved; which neighbour changed was not read. The round's retry, which destroys the
wires of the stopping cell and routes again, looked the cell up without the escaped brackets that the database
name has, and the third try stopped there (peak 33.6 GB); the name is taken as printed since ``12b7464``. The
fourth try still had the unescaped lookup. While its router held 23 GB, the detailed route of the clean run
route7, which had begun beside it, was killed by the kernel (signal 9) at 90% of its first pass, and the fourth
try was stopped by hand. Route7's detailed route was run again alone. No ECO database of eco2 reached GDS, and
whether the retry gets past DRT-1231 was not seen in this run.
