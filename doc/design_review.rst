Chapala-MDP design review
=========================

The plan of Chapala-MDP was reviewed before design work began. Each review worked concrete cases through
the plan, step by step, and reported only the faults that it could show with a failing case. The first
review gave findings R1 to R15, and the plan was fixed before the specification was written. A second review
of the fixed plan gave cases S1 to S6, which it worked through the plan without running anything, and the plan
was fixed again. The specification follows the fixed plan.

Each row names the testbench run or the check that covers the case, and says whether it has passed. The
bench runs, the reset_windows run among them, and the four-state simulation pass at commit ``22d54b5``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Two 32-byte messages in one beat. The second starts a cycle after the first and registered its first
       field in cycle 9, and a message behind a 16-byte payload header that reaches into the next beat in
       cycle 10, against the limit of 8.
     - serious
     - The directory index is picked from the unaligned window in cycle 0, the directory is read in cycle 1
       and the VLIW word in cycle 2, so the first field is registered in cycle 6. Header bytes that spill
       into the next beat are taken from the ingress register.
     - first-field assertion in the RTL, straddle run (passes)
   * - R2
     - A field at bytes 100 to 107 of a 120-byte message lay outside its only 64-byte view. A 32-byte
       message with ten fields needs two words, and the next message's start address arrived while the
       second word was still due.
     - serious
     - A dispatch queue ahead of the sequencer, a view-advance field in the word, and a PC hold while the
       queue is empty or the view is not yet in the window. The window never slides past bytes that a
       queued word needs.
     - long run (passes)
   * - R3
     - An 8-byte instrument ID with venue and valid needs 68 bits before the global ID. In 64-bit ways, two
       IDs that agree in their stored bits returned the same global ID.
     - serious
     - Each remap way is one 128-bit ``fakeram_256x128`` entry (valid, venue, 64-bit key, 32-bit global
       ID), two ways of 256 sets.
     - remap run (passes)
   * - R4
     - With the index taken as template ID XOR (venue << 5), venue 0 template 5, venue 1 template 37 and
       venue 2 template 69 all fall on index 5, so the third has no way while the directory is under 2% full.
     - serious
     - The index is the template ID plus a per-venue base register, modulo 256, so software gives each venue
       its own range.
     - venues run (passes)
   * - R5
     - Counted in payload bits, a 1,460-byte payload with a 20-byte header reads 228.5 Gb/s with no stall,
       under the 230 Gb/s target. A bubble for every host write took one cycle in eight.
     - serious
     - The figure is 512 bits times the beats accepted over the simulated time, with ``ingress_valid`` held
       high and no table access in the measured window. Host bubbles are taken from idle dispatcher cycles.
     - workload run, loads run (passes)
   * - R6
     - A length prefix of 0 dispatches the same offset every cycle, the window never moves and
       ``ingress_ready`` stays low until reset. Lengths of 1 to 3 read the next message's bytes as the
       template ID.
     - serious
     - The length counts the bytes after the prefix. A length below the template ID's offset plus one ends
       the payload, which is dropped and counted.
     - framing run (passes)
   * - R7
     - A 1,400-byte payload holds one message that claims 1,500 bytes. Its record reached the FIFO near
       cycle 14 and could leave before the end beat showed the fault in cycle 42.
     - serious
     - A commit pointer in the FIFO, passed only once the message is seen to end inside its payload. The
       room check counts uncommitted records too.
     - framing run (passes)
   * - R8
     - A table access waiting for a bubble when ``rst_core_n`` falls was cleared in the core and never
       completed, so the AHB bus hung. An address phase taken during ``rst_fab_n`` closed with OKAY, so a
       write was lost and a read returned 0.
     - serious
     - The core's reset state reaches ``clk_fab`` as a timed level, three core cycles late so that an access
       an owner took as the reset began is answered first, and ends with ERROR every access the core has not
       done. The address-phase register is not cleared by ``rst_fab_n``, so a transfer addressed during the
       reset ends with ERROR, while a request raised before it stays with the core until answered.
     - reset_windows run (passes)
   * - R9
     - The divider counter powers up at random and leaves scan shift with the shifted value. Realigned from a
       count of 2, ``clk_fab`` had one 3,333 ps period with its edge 1,111 ps after ``clk_mac``'s, which
       halves a crossing path. Both divided clocks stayed unknown in a four-state simulation until the first
       sync pulse.
     - serious
     - The chip pulses ``div_sync`` with all three resets asserted, after power-up and after every scan test,
       and releases the resets afterwards.
     - four-state simulation, divsync run (both pass)
   * - R10
     - The kit's macro Liberty puts 1.345 pJ on each clock edge, about 68 mW for the 23 macros, and sign-off
       adds the stated macro power on top, so 106 mW was analysed against 37.5 mW.
     - serious
     - The power analysis reads run-time copies of the macro views with their power groups removed, so each
       macro counts exactly its stated figure. Bump sites lie over the north row, and the remap pair moved
       off it.
     - sign-off power and IR checks, which pass on run ``route1``, and the north-row drop map (1.38% on VDD)
   * - R11
     - The divider's clock to output and its mux put 109 to 147 ps ahead of the ``clk_mac`` tree, so with
       280 ps of core insertion the crossing skew came to 54 to 92 ps, against the limit of 80.
     - minor
     - The divider flops are clocked from the root mux output, ``clk_core`` gets about 320 ps of insertion
       and the divided clocks about 380 ps, with the balancing delay at the head of the ``clk_core`` tree,
       checked at SS and FF.
     - skew report (``make clocks``); on run ``route1`` the crossing skew is still over the limit (open)
   * - R12
     - 2,084 macro inputs with 50 ps of hold need about five buffers each, some 10,400 cells.
     - minor
     - Macro clock pins are clocked about 40 ps before their driving registers. Hold buffers are counted
       apart from the synthesized cells.
     - sign-off timing; on run ``route1`` the macro clock pins hang one level above the leaves, and the
       directory macros still miss setup and hold (open)
   * - R13
     - The remap pair (84 um) over two columns of four FIFO macros (112 um) needs 196 um on the east side,
       against a core 162 um tall.
     - minor
     - The FIFO is four columns of two, and the remap pair stands on the south edge.
     - floorplan check in CI (not run yet)
   * - R14
     - Clock muxes selected by ``scan_en`` would switch the trees to ``clk_core`` at each capture, which
       runs apart from ``scan_clk``, and could leave a 100 ps pulse on every flop.
     - minor
     - The clock muxes select on ``scan_mode`` alone.
     - scan shift simulation (fails: see the runs table), sign-off timing in shift mode (not run yet)
   * - R15
     - A price of 10,000,000,000 scaled by 100 kept only its low word and gave 141,006,540,800.
     - minor
     - The multiplier takes the low 32 bits, and the load engine answers ERROR to a scaling instruction
       wider than 4 bytes.
     - host_errors run (passes)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - A message whose program emits more than 128 records fills the FIFO with uncommitted records. The
       sequencer then holds for room that never comes, and the block hangs.
     - serious
     - When the FIFO is full and holds no committed record, the write side commits every record written so
       far. If the message is later dropped, an error record follows its committed records.
     - long run (passes)
   * - S2
     - Fields and views were not checked against the message's end, so a field past the end read the next
       message's bytes into the record.
     - serious
     - A field whose last byte lies at or past the message's end is a field error that drops the message.
       A view past the message needs no bytes, so it never holds the sequencer. The held program of a
       truncated message is ended when the end beat shows the truncation.
     - framing run (passes)
   * - S3
     - With ``egress_ready`` low, the sequencer holds, the dispatcher has no idle cycle, and a table access
       waits for ever, which locks the AHB bus.
     - serious
     - A held sequencer serves the bubble for the program, slot, constant and remap tables, so a table access
       ends whatever the egress does.
     - backpressure run (passes)
   * - S4
     - The view advance of word k is read in the same cycle as the next address, too late to shift the view
       of word k + 1, so that word read the wrong bytes.
     - serious
     - The advance takes effect three words later (``V_k = A_(k-2)``), and a program over a repeating group
       starts with two words ahead of its loop word.
     - long run (passes)
   * - S5
     - A host bubble forced after 64 cycles of waiting delays a message in the window, whose first field then
       comes later than the eight-cycle limit.
     - serious
     - The forced bubble holds back the next payload's first beat instead, so no message already in the
       window is delayed.
     - loads run, first-field assertion in the RTL (passes)
   * - S6
     - A reset pulse of a few core cycles can fall between two ``clk_fab`` edges, so that domain never sees
       it.
     - serious
     - Every reset lasts at least 16 core cycles, and 20 counted from the end of the ``div_sync`` pulse in the
       initialization sequence.
     - reset_windows run, divsync run, four-state simulation (passes)

Review of the clock tree change
-------------------------------

The designed tree top, the head and leaf balance and the lockup latch behind the divider flops changed the
clock plan after the first full pass, so they were reviewed the same way before the routed run. The review read
the specification's clock sections and the flow scripts that build the trees, timed chains of the kit's cells at
SS and FF with lumped wire loads, and modelled the balance procedure. It found cases C1 to C8. Its figures are
estimates on cell chains, not measurements on the block.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - Full balance puts ``clk_core`` over its limit at SS. Each divided clock passes the divider flop, its mux
       and a branch net ahead of its tree (branch outputs at 233 to 277 ps), so balancing the core taps to
       them brings gated core registers to 368 to 412 ps against 350.
     - serious
     - A BUFx16f beside each divided mux now drives the branch nets (the mux alone drove about 200 um of
       wire). The balance is kept, since every crossing is held to the same 80 ps as one clock, so
       ``clk_core`` insertion stays at risk and is reported.
     - ``make clocks`` at SS and FF, and the tree step's ``Clock:`` spread lines
   * - C2
     - No head delay meets all limits at SS: the clock-gate stage (57 ps) adds to every gated register, and
       with a 15 ps head tolerance it uses 72 of the 80 ps spread within a clock.
     - serious
     - Each clock gate is moved up to its leaf buffer's input, so that it stands in place of a leaf buffer,
       and the leaves are balanced after the heads with delay buffers of their own.
     - ``make clocks`` (spread within each clock and at every crossing pair)
   * - C3
     - The head balance can cycle: a head early by 15 to 22 ps gets a buffer, becomes the latest, loses it
       again, and the procedure ends after 12 rounds with no error and up to 50 ps between heads.
     - serious
     - The target is the latest driver without a delay buffer, which no round moves. A driver gets a buffer
       only when early by more than the step and loses one only when late by more than the step, and the
       log says when the rounds run out.
     - the ``Balance:`` lines of the tree and global-route steps
   * - C4
     - The crossing paragraph still counted on the divided clocks arriving 60 ps after ``clk_core``. With full
       balance that offset is gone, and at FF ``clk_core`` arrives about 10 ps later than the divided clocks.
     - moderate
     - The specification's crossing paragraph now gives the hold need of the ingress handoff at FF, and hold
       repair at FF runs after global route.
     - sign-off hold in ``func`` at FF, and the ``clk_mac`` to ``clk_core`` row of ``make clocks`` at FF
   * - C5
     - Scan capture (``scan_mode`` 1, ``scan_en`` 0) is timed in no mode. On ``scan_clk`` the divided trees
       keep their head delays but skip the divider, so they arrive about 90 ps (SS) before ``clk_core``, and
       direct ``clk_mac`` to ``clk_core`` paths miss hold by about 30 ps in capture.
     - moderate
     - Capture mode is not among the specification's modes, and traffic in it is already not defined. The
       clock gates replaced the divider flops, so the divided clocks reach their registers through gate copies
       on the same taps as ``clk_core`` in capture too. ``scripts/report_capture.tcl`` times capture from
       sign-off's shift sessions with ``scan_en`` at 0 and the SI pins left to shift, at SS, TT and FF.
     - ``make capture`` (in the final checks from ``4b63525``) on release10's final database: setup met by over
       4.9 ns, hold by 14.6, 12.5 and 2.1 ps at SS, TT and FF, every clock gate enable timed; its bad input
       (100 ps of hold uncertainty) fails
   * - C6
     - Macros were joined to the tree before the balance, so unequal head delays could move a macro's lead
       outside 0 to 80 ps.
     - minor
     - Macro clock pins are joined after the balance, and joined again after the balance at global route.
     - the macro rows of ``make clocks``: on release10's final database they fail at SS for VLIW slots 1 and 2
       and at FF for both directory ways and slots 1, 2 and 4 (-17.3 ps at worst), which stays open
       (specification, Known limitations)
   * - C7
     - The initialization sequence did not require ``scan_mode`` at 0 before ``div_sync``, and ``div_sync`` is
       registered on the root clock, which carries ``scan_clk`` in scan mode.
     - minor
     - The sequence now starts with ``scan_mode`` and ``scan_en`` at 0 and ``clk_core`` running.
     - not covered by a test (the four-state run starts with ``scan_mode`` at 0)
   * - C8
     - Taps on a fixed grid land on the north macro row and are moved 18 um by legalization.
     - minor
     - Each tap sits at the centroid of the registers of its sixteenth of the register box.
     - the tap lines of the tree step's log

At global route of run ``route4`` the spreads within the three clocks were 62, 52 and 24 ps, the largest
arrival 455 ps and the heads within 16 ps of each other after one round, so C1 stays open there, C2 and C3
held, and the routed figures have not been read yet.

The review also worked these cases without a failure: the divider flop to the lockup latch in shift (hold met
by 37 ps at SS and 20 ps at FF at the latch's closing edge), the latch to the next flop's scan input, the scan
input port to the divider, the chain's length and polarity, ``sync_q`` to the divider flops at both corners,
``div_sync`` during traffic (already not allowed), and glitches within a mode.

Review of the scan leg
----------------------

In shift mode the ``clk_mac`` and ``clk_fab`` muxes used to take ``scan_clk`` from the port buffer beside the root
mux, so their registers skipped the root mux, the divider's clock to output and the divider's mux. Commit
``87351ae`` feeds both muxes' scan inputs from a chain of delay buffers, sized at the tree step until the scan leg
is within half a balance step of the functional leg (six BUFx2 on run ``leg``). The review read the tree step, the
balance procedure, both modes' constraints, the clocking RTL and the specification's clock sections. It timed run
``leg``'s database after global route in single-corner OpenSTA sessions, at SS and at FF, with the sign-off
constraints of each mode and placement estimates (as ``make hold-classes`` does), and read the two legs again with
global-route estimates. The shift sessions ran twice, once on the database as built and once with both mux scan
inputs put back on the port buffer's net in memory, which is the netlist before the change. The scan chains were
followed through the netlist. ``make hold-classes`` in shift at FF gave the same totals as the sessions (2,139
failing endpoints, worst -54.9 ps). The sessions are not kept in the repository. L1 to L4 are measured. L5 is
estimated from the measured leg delay and was not simulated.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - #
     - Failing case or finding
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - The tree step reads both legs at the mux inputs, where the scan leg ends 0.4 ps long at SS here (the tree
       step logged 0.8 ps short). The AO22 arc from A2, driven by the divider's QN (47 ps slew), takes 33.9 ps at
       SS against 25.5 ps from B2, so at the mux outputs the scan leg is 8.0 ps (``clk_mac``) and 7.4 ps
       (``clk_fab``) short at SS with placement estimates, and 3.3 and 3.5 ps short with global-route estimates.
       At FF the chain still matches: 0.4 and 0.3 ps short (placement), 1.8 and 1.4 ps long (global route). The
       register means agree: ``clk_mac`` less ``clk_core`` is 12.7 ps in func and 4.8 ps in shift at SS, 9.2 and
       8.8 ps at FF.
     - minor
     - Compare the mux output arrivals of the two modes. The generated clocks on the outputs must be removed for
       the probe clock to reach them. Read the leg again after global route, where nothing reads it now.
     - none yet
   * - L2
     - The misses that the change removed are D-pin paths, which the scan flops do not sample in shift. The kit's
       scan flops have an unconditioned hold arc on D beside the arcs conditioned on SE, so the timer checks D in
       shift too. No scan chain crosses domains (chains 0 to 12 ``clk_core``, 13 and 14 ``clk_mac``, 15
       ``clk_fab``), so no shift path runs between ``clk_core`` and a divided clock. Register D-pin misses before
       the change: 338 at SS (``clk_fab`` to ``clk_core`` 210, worst -73.5 ps) and 1,083 at FF (``clk_mac`` to
       ``clk_core`` 755, ``clk_fab`` to ``clk_core`` 295, worst -71.8 ps, and 33 within ``clk_core``). With the
       leg: none at SS and 137 at FF (``clk_fab`` to ``clk_core`` 104, worst -19.8 ps, and 33 within
       ``clk_core``). These are C5's scan capture paths, so the leg closes C5 at SS and leaves 104 endpoints at
       FF, where 70 ``clk_fab`` to ``clk_core`` endpoints miss in func too.
     - moderate
     - Count shift hold on SI and ``scan_out`` paths only, and time scan capture (``scan_mode`` 1, ``scan_en`` 0)
       as a mode of its own, which gives C5 a check. The shift hold counts of run ``leg`` mix the two.
     - none yet
   * - L3
     - The leg put the ingress port registers behind the scan input reference. In shift every input counts from
       the ``scan_clk`` register nearest the mean of all ``scan_clk`` registers, with a minimum delay of 0, and
       the ingress entry registers take D straight from their input buffers. Input port to D misses went from 2 to
       498 at SS (495 into ``clk_mac``, worst -49.6 ps) and from 2 to 1,031 at FF (1,028 into ``clk_mac``, worst
       -54.9 ps). Before the change the ``clk_mac`` registers stood 93 ps (SS) ahead of the ``clk_core`` mean, and
       now 5 ps after it. These D pins are sampled at a capture edge, for example when a pattern loads ``ready_q``
       high and drives ``ingress_valid`` high.
     - moderate
     - About 55 ps of hold delay on the ingress inputs at both corners. The scan setup budget leaves 5,880 ps, so
       hold repair in a capture view can add it.
     - none yet
   * - L4
     - ``scan_in[15]`` into the first ``clk_fab`` flop of chain 15 now misses shift hold by 10.2 ps at SS and was
       met before the change. This one is a shift failure. The six ``scan_in`` misses into ``clk_core`` chain
       heads improve by 4.7 ps at SS (to -48.0 ps) and by 3.2 ps at FF (to -37.8 ps), because the leg moves the
       mean that the inputs count from.
     - minor
     - Hold repair on the ``scan_in`` ports in shift at both corners.
     - none yet
   * - L5
     - A ``scan_clk`` edge reaches the divided muxes' scan inputs 121.8 ps (SS) and 79.6 ps (FF) after the port
       buffer. If ``scan_mode`` changes while ``scan_clk`` is high, or within that time after it falls, a divided
       mux can pass a pulse shorter than the ``scan_clk`` high phase. Before the change that window closed a few
       ps after the falling edge. With ``scan_clk`` held low, as the functional constraints and the initialization
       assume, the scan terms of all three muxes stay 0 and the leg gives no pulse.
     - minor
     - The specification's initialization should require ``scan_clk`` to be low for at least one ``scan_clk``
       period before ``scan_mode`` changes.
     - none yet (estimated)

The review also worked these cases without a failure. Chain 0's head does not pass the leg. Its divider flops
and DLLx2 lockup latches are clocked from the root mux output at both corners. The measured hold margins are
``scan_in[0]`` to the first divider's SI 329.7 ps at SS and 214.1 ps at FF, divider to latch 44.8 ps at SS and
17.7 ps at FF, latch to the next divider's SI 5,027 ps at SS, and the second latch to the first ``clk_core``
flop 4,797 ps at SS and 4,881 ps at FF. The FF figure for divider to latch is below the 20 ps that the clock
tree review estimated, and still met. ``div_sync`` after a scan test is as before, since the leg hangs only on
the port buffer's net and the two mux scan inputs, which the select holds off while ``scan_mode`` is 0 (the
first step of the initialization). This was worked from the netlist and not timed apart. The remaining shift
misses between registers on SI (46 within ``clk_core`` at SS, and 434, 95 and 7 within the three clocks at FF)
and on macro inputs (429 at FF) are the same with the leg bypassed and the same as in func, so the leg neither
causes nor changes them. The leg also removes 298 hold misses into output ports from the divided registers at
FF (worst -11.1 ps before the change).

Review of the divided clocks by clock gating
--------------------------------------------

Route9's insertion report (``clk_core`` 440.9 ps at SS against 350) showed that the divider flops and muxes at the
centre held insertion up, so the divided clocks are now made by clock gates on the root clock. The plan for the
change was read once against the requirements, which gave R16 to R18. The design of the change departs from the
plan in three details: a functional gate of a divided clock is merged into the division gate with the enable
(division enable or ``scan_mode``) and functional enable, the divided clocks' functional enables into merged gates
carry multicycle paths, and ``clk_core`` is stopped at the loads of every divided gate. A second review, which had
no part in the design, worked concrete cases through the RTL, the constraints and the tree scripts before the tree
was rebuilt. It simulated the clocking unit with the kit's cell models in Icarus, timed small netlists in OpenSTA,
and re-timed route9's sign-off sessions with the tap chains removed. It gave D1 to D4. Its insertion figures are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R16
     - One division gate per region at its tap would still drive a whole edge's registers, save only 5 to 20 ps,
       and leave ``clk_core`` at 385 to 400 ps at SS.
     - serious
     - The division gate is split like every other clock gate, into copies of at most 24 registers within
       20 um, each joining the tap of its sixteenth at leaf level. A divided register that also has a functional
       gate passes one merged gate, never two in series.
     - The insertion estimate from route9's tap and leaf delays (run ``clock6``), then ``make clocks`` on the
       rebuilt tree
   * - R17
     - Targets of 330 ps largest on ``clk_core`` and 390 ps on the divided clocks would put crossing pairs 100 ps
       apart, and a delay at a tap input now moves the divided copies below it as well.
     - serious
     - Every register hangs below the taps, so the tap and leaf balance sets all three clocks to one target, and
       the head padding of ``clk_core`` goes. The plan is about 300 ps mean and 340 ps largest at SS, with at
       most 60 ps of spread.
     - ``make clocks`` by clock pair at the crossing registers, SS and FF, on the routed database
   * - R18
     - An enable decoded at count 0 lets a ``div_sync`` pulse of two cycles, or one that finds the counter at 2,
       raise a divided clock twice 1,111 ps apart.
     - minor
     - An enable passes a core pulse only where the count goes from 3 to 0 (both clocks) or from 1 to 2
       (``clk_mac``), decoded from the counter and the registered sync pulse. A pulse that finds the counter at
       0 to 2 is allowed only while all three resets are asserted.
     - The testbench's ``divsync`` run (pulses of one and three cycles at each count in reset, and a legal
       pulse in traffic) and the clocking unit bench, which checks every divided period and high phase
   * - D1
     - The hold multicycle on the merged gates' enables, written without ``-end``, counted in launch periods: a
       ``clk_mac`` flop into a merged enable was checked against the core edge at -1,111 ps (slack +1,205 ps
       against +94 ps with ``-end``), so no hold check applied to those paths.
     - serious
     - ``set_multicycle_path -hold -end``, so that hold is checked at the core edge that launched the enable.
     - ``report_checks -path_delay min`` into a merged enable on the routed database
   * - D2
     - A gate made after the constraints were read (the divided macros' gates of ``join_macro_clocks``, and the
       ECO round's gate copies) is timed on ``clk_core`` in that stage, and the constraints that the stage
       writes leave it out. ``egress_ready`` into an egress FIFO's ``ren`` would read about -600 ps.
     - moderate
     - The tree step reads the constraints again after the macros' gates are made. The ECO round's main session
       does not (reading them again crashed the timer there, run ``eco1``), so its setup repair may time a split
       gate's registers on ``clk_core``. Sign-off and the ECO round's child sessions read the committed
       constraints, which find every copy by name.
     - The tree step's SDC (``4_cts.sdc``) lists every divided gate
   * - D3
     - With both corners in one session, the timer takes a generated clock's early latency from the fast
       corner and its late latency from the slow one. Between registers below different gate copies the error
       is the tree's difference between the corners, about 100 ps (small netlist: ``clk_mac`` to ``clk_mac``
       hold at FF -95.1 ps against +15.9 ps with the fast corner alone), so the flow's hold repair would spend
       its bound on paths that do not fail.
     - serious
     - The flow's hold repair leaves out every path launched or captured by a divided clock (flow-only false
       paths). Sign-off and the ECO round's child sessions time them one corner a session. Setup into the
       divided clocks still reads about 100 ps pessimistic in the flow's stages.
     - Hold buffers counted at each stage, and the ECO round's hold reading against sign-off's
   * - D4
     - The multicycle paths into the merged enables have no testbench assertion, and the integration notes
       said that no crossing has a multicycle path.
     - minor
     - The integration notes list the paths with their reason. A netlist bench asserts that every copy of
       every merged gate pulses only at a rising edge of its divided clock, taken from the division gate.
     - ``make merged-gates-cts`` and ``make merged-gates-final`` (resets, traffic, host accesses and
       ``div_sync`` pulses of one and three cycles at each count), seen failing by ``make test-merged-gates``
       on a gate whose enable cell bypasses the division enable

The review also worked these cases without a failure. In Icarus with the kit's cell models, ``div_sync`` pulses
of one, two and three cycles at each count gave no ``clk_mac`` period under two core periods and no ``clk_fab``
period under four, every ``clk_fab`` rise fell on a ``clk_mac`` rise, every high phase was 555 ps, and the phase
flags matched the divided edges at every edge. Every use of the phase flags in the RTL relies only on a flag
cycle ending on a core edge that is not a divided edge, which holds. In shift both divided clocks rise once per
``scan_clk`` edge. In capture a merged gate follows its functional enable and the division copies stay open. The
gates cannot pass a glitch when an enable changes while the clock is low, and no domain reset touches the
counter, the sync register or the flags. The ``-edges`` lists time the divided waveforms as built, and the setup
multicycles are true. An estimate from route9's sign-off sessions, with the tap chains removed and the taps
balanced again, gave ``clk_core`` 283 / 301 / 337 ps (least, mean, largest) at SS with a spread of 54 ps, the
divided clocks' means within 2.3 ps of it, and a lead of 30 to 55 ps for the egress FIFO read clocks.
