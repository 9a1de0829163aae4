Clock tree, second pass
=======================

Five attempts at the tree step ran on the ``place3`` database after ``route1``, each from the snapshot that
the tree builder leaves (``4_1_pre_repair_hold_setup.odb``) or from ``3_place.odb``. The figures are late
clock arrivals at register and macro clock pins at SS, in ps, from the tree step's own log with placement
parasitics, before timing repair. They run some 80 ps above sign-off's figures on the routed database (``route1``
read a ``clk_core`` mean of 411.6 here and 327.4 at sign-off), so they compare attempts, not limits.

The paths behind the latest pins came from a probe that walks each pin's clock net back to the root and prints
every driver with its place, fanout and arrival (a session of its own on the same database).

========================================================= =========================== =========================== ===========================
Attempt                                                   clk_core tenth/median/      clk_mac tenth/median/       clk_fab tenth/median/
                                                          ninetieth/largest           ninetieth/largest           ninetieth/largest
========================================================= =========================== =========================== ===========================
route1 (cts1 attempt D, commit ``03b0a04``)               390 / 412 / 428 / 596       378 / 386 / 532 / 539       354 / 416 / 443 / 457
tree2: gates split by halving their flops' box            389 / 413 / 525 / 736       403 / 413 / 577 / 587       371 / 432 / 458 / 485
tree3: gates out of the tree, one per leaf and enable     408 / 436 / 485 / 668       379 / 419 / 573 / 595       438 / 445 / 454 / 461
tree5: tree3 with buffers ahead of groups of gates        381 / 421 / 449 / 553       379 / 387 / 573 / 595       360 / 411 / 421 / 429
tree4: route1's gates; macros joined by pin distance      396 / 413 / 489 / 696       405 / 413 / 582 / 590       371 / 433 / 460 / 474
tree6: tree4 with a buffer for each macro clock pin       405 / 424 / 444 / 515       435 / 442 / 452 / 490       370 / 432 / 459 / 473
========================================================= =========================== =========================== ===========================

What each attempt showed:

- tree2. Cutting each gate's flops into compact groups of 24 (halving the longer side of their box) in place of
  groups in row order changed the small tree that the tree builder makes for the 250 gates. One of its
  buffers (``BUFx8``, fanout 15) drove leaf buffers up to 100 um away, and its leaves arrived at 650 ps against
  283 ps at its input; the directory macros, hung on that buffer's net, arrived at 732 ps. Setup repair then
  met 744 failing endpoints (135 in route1). Rejected.
- tree3. Gates taken out while the trees were built (their flops on the ungated clock), then one gate put
  beside each leaf buffer for each enable among its flops: 688 gates. Where every few flops have an enable of
  their own (queues and tables of the dispatcher and sequencer), one leaf buffer's parent net took 91 gates and
  arrived 150 ps late. Setup repair met 807 failing endpoints. Rejected.
- tree5. tree3 with buffers ahead of groups of at most 12 gates (76 buffers). ``clk_core`` improved, but the
  spread stayed 68 ps from tenth to ninetieth, against 38 ps in route1, and the east ``clk_mac`` pins stayed
  late. Rejected.
- tree4. route1's gates, with the divider flops at the start of their scan chains, ``scan_clk`` buffered and each
  macro joined to the tree net nearest its clock pin. The ninetieth ``clk_core`` arrival rose by 60 ps. A
  macro clock pin is 25 fF in the macros' Liberty, as much as some 40 flops, and up to four of them now stood
  on one leaf buffer's parent net. ``repair_design`` in the same session stopped with ORD-2018 (a pin that is
  neither an instance pin nor a port) after the tree step's edits.
- tree6. tree4 with a ``BUFx8`` beside each macro clock pin, fed from a net one level above the leaf buffers'
  parents, and the divider flop's scan output behind a buffer of its own. The largest ``clk_core`` arrival fell
  from 596 to 515 ps and the late east part of ``clk_mac`` is gone (ninetieth 532 to 452 ps); the means rise by
  about 12 ps. The clock gates' enables are buffered in a session of their own ahead of global route
  (``flow/route_prep.tcl``). Kept: this is the tree step of ``route2``.

Still open after tree6: the tree builder stops its H-tree once a region holds at most 15 clusters, and a
sparse tree (the gates' tree, ``clk_mac``) then drives one region's clusters from one buffer over long wires.
Every tree is deeper than the insertion limits allow at SS, and the core tree waits behind head buffers for the
divided clocks.
