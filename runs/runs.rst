Runs
====

One row per run that reached a stage. WNS and TNS are in ps at SS in func mode, for clk_core, the clock that
binds. Hold, overflow and DRC are judged only from the stages that build the clock tree and route.

========= ========== =========== ========= =========== ========== ========= ======= ==============
Run       Commit     Stage       WNS (ps)  TNS (ps)    Hold (ps)  Overflow  DRC     Area (um2)
========= ========== =========== ========= =========== ========== ========= ======= ==============
sizing    7429a8d    synthesis   not timed not timed   not timed  not run   not run 20,528 (8 slots)
sizing    7429a8d    synthesis   not timed not timed   not timed  not run   not run 18,955 (6 slots)
place1    e4a2615    placement   -177.4    -12,819     not judged not run   not run 19,984
place2    708393b    placement   -32.3     -226.9      not judged not run   not run 20,724
place3    a53c932    placement   -19.8     -75.5       not judged not run   not run 20,376
cts1      03b0a04    clock tree  met       0           -77.0      0         not run 21,327
route1    03b0a04    sign-off    -152.0    see record  -66.0      0         0       21,327
release1  ddf6b24    sign-off    -152.0    see record  -66.0      0         0       21,327
cts2      c53b83f    clock tree  met       0           -134.8     0         not run not read
route2    c53b83f    sign-off    -112.5    see record  -143.5     0         0       21,370
release2  3c5b495    sign-off    -112.5    see record  -143.5     0         0       21,370
route3    3892a89    routed      -125.0    not read    -58.3      0         0       not read
cts3      8494453    clock tree  met       0           -90.9      0         not run not read
route4    51303d9    global rt.  -16.6     -27.8       -38.3      0         not run not read
leg       87351ae    global rt.  -20.4     -40.6       -61.9      0         not run not read
heads2    5267e4b    clock tree  met       0           -76.4      not run   not run not read
legsc     see record global rt.  -16.2     -33.5       -51.0      0         not run not read
release3  4361f86    detailed rt -16.6     -27.8       -38.3      0         51      not read
route5    1b371da    global rt.  +0.1      0           -47.2      0         not run not read
route6    a37255f    detailed rt -16.6     -27.8       -38.3      0         0       not read
release4  ecd6f2a    sign-off    -29.4     -313.5      -62.4      0         0       not read
eco1      b237ce0    ECO route   +5.0      0           +7.0       not run   42,090  not read
eco2      ffb56d3    ECO route   -15.1     not read    not read   not run   not run not read
route7    21b330e    sign-off    -20.2     -80.0       -9.3       0         0       21,351
route8    ccb1023    sign-off    -17.1     -135.6      -3.1       0         0       21,592
route9    7e18987    sign-off    +3.3      0           +0.8       0         0       21,367
clock6    fb5b599    global rt.  0.0       0           +9.4       not read  not run not read
release5  64362c5    sign-off    -2.1      -3.7        +2.1       0         798     not read
release6  bcb837f    sign-off    +3.5      0           +2.9       0         1,803   not read
release7  47bfb88    sign-off    -0.5      -0.5        +2.7       0         1,643   not read
release8  913b657    sign-off    +3.4      0           +2.7       0         1,643   not read
release9  624c9ac    sign-off    +4.9      0           +2.0       0         2,012   not read
release10 15f59e1    sign-off    +7.6      0           +2.1       0         5,451   not read
========= ========== =========== ========= =========== ========== ========= ======= ==============

Records: ``sizing.rst``, ``place1/place1.rst``, ``place2/place2.rst``, ``place3/place3.rst``, ``cts1/cts1.rst``,
``route1/route1.rst``, ``release1/release1.rst``, ``cts2/cts2.rst``, ``route2/route2.rst``,
``release2/release2.rst``, ``route3/route3.rst``, ``cts3/cts3.rst``, ``route4/route4.rst``,
``clock5/clock5.rst`` (runs ``leg``, ``heads2`` and ``legsc``), ``release3/release3.rst``, ``route5/route5.rst``, ``route6/route6.rst``,
``release4/release4.rst``, ``eco1/eco1.rst``, ``eco2/eco2.rst``, ``route7/route7.rst``, ``route8/route8.rst``, ``route9/route9.rst``,
``clock6/clock6.rst``, ``release5/release5.rst``, ``release6/release6.rst``, ``release7/release7.rst``, ``release8/release8.rst``, ``release9/release9.rst``, ``release10/release10.rst``. The ``cts1`` and ``cts2`` rows are the tree step's own report
with placement parasitics, after its bounded repair, and their overflow is that of the global route that
followed. The sign-off rows are the signoff command's figures on the final database at SS in func mode; their DRC
column is the detailed router's count. ``release1`` and ``release2`` are ``make signoff`` from a clean checkout;
they rebuilt the ``route1`` and ``route2`` databases exactly. The ``route3`` row is the ECO round's own reading
of the routed database before its edits (extracted, with the flow's constraints, worst of the slow and fast
corners), with the lockup latches and the round turned on; the round's routing failed, and the run has no GDS.
The ``cts3`` row is the designed tree top on the placement of the merged RTL (attempt D of its record), read by
the tree step at placement parasitics before hold repair, which now waits for global route; its overflow is that
of the global route that followed. The ``route4`` row is the global-route stage's own report after its repairs,
the worst of the slow and fast corners.
The ``leg`` and ``legsc`` rows are the same kind of report as ``route4``'s; ``legsc`` ran the hold constraints of
``39fd884`` in an earlier form (its record says how). The ``heads2`` row is its tree step's report; its global
route was stopped in hold repair once its clock arrivals had been read.
The ``release3`` row gives its global-route report (equal to route4's) and the router's count when it was stopped.
The ``route5`` row gives setup after its repair at global route and hold where its repair was stopped.
The ``route6`` row is release3's global route with its detailed route run again; the DRC column is the router's count.
The ``release4`` row is the signoff command's, the hold column the worst over both modes and all corners.
The ``eco1`` row gives the ECO round's repair in the flow's two-corner reading, and the router's count after
the second pass of its fallback route, when it was stopped.
The ``eco2`` row gives setup after the ECO round's repair as its SS child session read it; the round stopped in
detailed route (``eco2/eco2.rst``).
The ``route7`` row is the signoff command's: the stages to detailed route from a clean checkout of ``fc68d7b``,
the ECO round and the rest at ``21b330e`` (``route7/route7.rst``). Its DRC column is the signoff command's
routing check; the ECO round's router ended on its own count of 832 violations.
The ``route8`` row is the signoff command's: route7's stages to detailed route, then the ECO round and the rest at
``ccb1023`` (``route8/route8.rst``). Its DRC column is the signoff command's routing check; the round's router
ended on 1,535, the markers that its third route carried in from the second.
The ``route9`` row is the signoff command's: route7's stages to detailed route, then the ECO round with its
threshold-voltage passes and the rest at ``7e18987`` (``route9/route9.rst``). Its hold column is the worst over
both modes and all corners (FF); its DRC column is the signoff command's routing check, and the round's router
ended on 690, the markers that its second route carried in from the first.
The ``clock6`` row is the global-route stage's own report after its repairs, the first run of the divided clocks
by clock gating, from a clone of ``fb5b599`` with the flow inputs of ``b252b53``; its hold column leaves out the
divided clocks' paths, which that stage no longer repairs, and the run was lost in its ECO round
(``clock6/clock6.rst``).
The ``release5`` to ``release8`` rows are the signoff command's figures on the final database of a release 1.1
run from a clean checkout; their DRC column is the ECO round's router count, which includes the markers of the
tries before a DRT-1231 retry, while the signoff command's ``routing`` and ``drc`` checks passed. Release5 is
short of setup by 2.1 ps (TNS -3.7 ps), release6 is short of nothing in timing, release7 is short of setup
by 0.5 ps on one endpoint, and release8 passes every check, with the RTL from before the host's reset repair.
The ``release9`` row is the signoff command's figures on the final database of the repaired RTL: the stages to
global route from a clean clone of ``624c9ac``, then detailed route, the ECO round and the rest in the same
checkout and build at ``0cc3ab4``, whose flow inputs equal ``624c9ac``'s. Its hold column is the worst over both
modes and all corners (shift at FF), and its DRC column the ECO round's router count, as for ``release5`` to
``release8``. Its ``make clocks`` misses the macro clock lead at FF on three VLIW slot memories (-3.4 ps at worst).
The ``release10`` row is the same kind of figure for the host's ERROR repair: synthesis to placement from a
clean clone of ``dcb76a1``, the tree step and global route at ``b61e0b6``, and the rest at ``15f59e1`` in the
same checkout and build. The flow inputs of every stage are those of ``15f59e1``. Its hold column is the worst over both modes and all corners (FF), and its ``make
clocks`` misses the macro clock lead at SS and FF and the ``clk_core`` spread at SS.
Area is the placed design area, cells and macros, except for the synthesis rows.

``signoff.csv`` is written by the signoff command (``make signoff SIGNOFF_ARGS=--record``, or ``signoff run
... --record``): the main figures of the last whole run, which its ``record`` check compares later runs with.
