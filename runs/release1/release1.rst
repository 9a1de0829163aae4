Release run 1: make signoff from a clean checkout
=================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit ``ddf6b24`` with an empty ``build/``
folder, at the pinned 8 threads. It rebuilt the design from the RTL to GDS, ran ``signoff run
signoff/chapala_mdp.toml`` with every check, in both modes and at SS, TT and FF, then the project's own checks.

The flow of this commit is that of ``route1``, and the rebuild repeated it exactly: the tree step logged the
same arrivals, the same 6,517 hold buffers, and the signoff command read the same slacks and slews as on the
``route1`` database. The figures of ``route1`` in the README therefore stand for this run too.

Stage times: synthesis 4 min, floorplan 2 min, placement 23 min, tree step 19 min, global route 13 min,
detailed route 86 min (0 violations), fill and final report 9 min; the signoff command 35 min; the own checks
about 25 min.

Verdict
-------

``SIGNOFF FAIL chapala_mdp (not signed off): 24 passed; failed: structure; open: slack, clocks, electrical;
not applicable: frozen, antenna, rebuilt, levels, faults, record``. The whole list, with the figures and notes
the command printed, is ``signoff.txt``.

- ``structure`` failed on one item: ``ahb_htrans[0]`` is an unread input. The host port starts a transfer on
  ``ahb_htrans[1]`` alone, as the interface guide says, so the bit is listed under ``[[allow]]`` with that
  reason (commit ``8b7bed0``).
- ``slack``, ``clocks`` and ``electrical`` failed only on items of ``signoff/pending`` (the misses of
  ``route1``), so they count as open.
- Passed on the rebuilt design: ``lock``, ``size``, ``placement``, ``design``, ``grid``, ``bench``,
  ``coverage``, ``equiv``, ``crossings``, ``macros``, ``parasitics``, ``gatesim`` (24 of 24), ``corners``,
  ``mutants``, ``lvs``, ``power``, ``rtl``, ``ir``, ``routing``, ``drc``, ``exceptions``, ``constrained``,
  ``sdc``, ``goals``.
- Not applicable: ``frozen`` (the configuration freezes nothing), ``antenna`` (the kit has no antenna rules),
  ``rebuilt`` (no view listed), ``levels`` (no hardened block), ``faults`` (no project fault listed),
  ``record`` (this run wrote ``runs/signoff.csv``; it compares nothing on the run that writes it).

What the checks left out, from their notes: ``drc`` ran the deck on 87 of the die's 432 windows and does not
judge 45,430 markers in 17 rules that stock blocks break too; ``lvs`` traced metal and vias to the cells' pins,
since the kit has no LVS deck, and took the macros as their LEF pins; ``rtl`` compared the netlist with the RTL
with ``scan_en`` and ``scan_mode`` at 0 and did not compare the ``scan_out`` ports; paths through four of the
five macro types are estimates, since their timing views are typical only.

Own checks
----------

``make signoff`` then ran the project's own checks on the final database. It ended with exit status 2, since
the signoff command failed and the insertion and skew check failed:

- Passed: four-state simulation after reset, scan shift simulation of the 16 chains (11,297 flops, every
  pattern intact), SLVT share (8.0% of 93,426 cells), floorplan and starting utilization, reserved M7 tracks
  (12 bands, no wire on them), north-row drop map (9.68 mV or 1.38% on VDD, 7.40 mV or 1.06% on VSS).
- Failed: insertion and skew (``scripts/report_clocks.tcl``), at SS on insertion of every clock and on skew,
  at FF on skew within ``clk_core``, within ``clk_mac`` and from ``clk_mac`` and ``clk_fab`` to ``clk_core``.
  The figures equal those of ``runs/route1``.
- Each bad input failed as it should: a signal wire on a reserved M7 track, a late ``clk_core`` at FF, a hot
  north row (5.98% on VDD), a broken scan chain.
