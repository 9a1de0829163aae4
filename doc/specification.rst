Chapala-MDP specification
=========================

Chapala-MDP is the market-data parser of the feed-handler chip. It takes decapsulated UDP payloads from two
100GbE feed ports as a 512-bit stream, finds each message, runs a short microprogram chosen by the message's
venue and template, extracts up to one field per extract slot per VLIW word, scales prices, remaps venue
instrument IDs to global IDs, and sends 256-bit normalized records, two per beat, to the order-book builder.
It is one flat block, ``chapala_mdp``, in the ASAP7 kit, clocked at 900 MHz with two clocks divided on the
block, and it holds 15 + ``SLOT_COUNT`` SRAM macros (23 at the default of 8 slots).

The port and register view that you verify against is in the interface guide. This document gives the
behaviour, the formats and the reasons for the main sizes.

Data flow
---------

Payload beats enter on the west edge in the ``clk_mac`` domain, cross into ``clk_core`` and are parsed there.
Records leave through a two-clock FIFO and exit on the east edge in ``clk_mac``. Tables are loaded from the
south edge over AHB-Lite in ``clk_fab``.

============== ============ ===============================================================================
Unit           Domain       Job
============== ============ ===============================================================================
ingress        clk_mac      Input register, two-beat skid buffer behind ``ingress_ready``, handoff to the core
aligner        clk_core     Two-beat (128-byte) window, boundary tracker, coarse and fine byte shift
dispatcher     clk_core     Template directory lookup (two ways), dispatch queue
microsequencer clk_core     Program counter shared by 1 + ``SLOT_COUNT`` 256x32 memories, branch, view control
extract slot   clk_core     One field per VLIW word, by byte offset, width and byte order; slots 0 and 1 scale
remap          clk_core     Two-way set-associative lookup of one key per record
assembler      clk_core     Builds the 256-bit record
egress FIFO    both         Eight 64x64 two-clock macros, half-row writes, commit pointer
egress         clk_mac      Output register and valid/ready to the order-book builder
host           clk_fab      AHB-Lite slave, CSRs, counters, request to the load engine
load engine    clk_core     Reads and writes tables in pipeline bubbles
clocking       clk_core     Root mux, divider, divided-clock muxes, reset synchronizers
============== ============ ===============================================================================

``SLOT_COUNT`` is a parameter of ``chapala_mdp`` (6 to 9). It sets the number of extract slots and slot
memories. Slots 0 and 1 always scale.

Message framing
---------------

A payload is the bytes of the beats from a beat with ``ingress_start`` to the beat with ``ingress_end``
(one beat may carry both). Byte 0 of a beat is ``ingress_data[7:0]``. Every beat but the end beat carries 64
bytes. The end beat carries ``ingress_bytes`` bytes, 1 to 64; a value of 0 or above 64 is read as 64, and
``ingress_bytes`` of a beat that is not an end beat is ignored. ``ingress_venue`` is read on the start beat.

The payload starts with a header of ``VENUE[v].header_length`` bytes (0 to 63), which is skipped. Then come
messages. A message is a 16-bit big-endian length ``L`` followed by ``L`` body bytes, so it occupies ``L + 2``
bytes. The template ID is body byte ``VENUE[v].template_offset`` (0 to 15).

The tracker reads the payload in order. At each message start it applies these rules, in this order:

1. No bytes left: the payload ends normally.
2. One byte left, or a payload that ends inside its header: the payload is truncated. ``TRUNCATED`` counts it.
3. ``L`` less than ``template_offset + 1``: the rest of the payload is dropped. ``SHORT_LENGTH`` counts it.
4. The message runs past the payload's last byte: the message and the rest of the payload are dropped.
   ``TRUNCATED`` counts it. This is known only when the end beat arrives, so the message is dispatched and
   run, but its records never pass the commit pointer.
5. Otherwise the message is looked up in the template directory.

A start beat that arrives while a payload is still open (no end beat yet) ends the open payload first. A
message of the open payload that was not complete is then truncated (rule 4). A beat without
``ingress_start`` while no payload is open is dropped and counted in ``ORPHAN_BEATS``.

Template directory
------------------

Two ways of 256 entries (``fakeram_256x64``). The index is ``(template_id + VENUE[v].directory_base) mod 256``.
An entry hits when it is valid and its venue and template ID equal the message's. When both ways hit, way 0
is used. A miss drops the message and counts it in ``DIR_MISS``; a hit dispatches it and counts it in
``MESSAGES``.

======== ========= ==========================================================================
Bits     Field     Meaning
======== ========= ==========================================================================
0        valid
3:1      venue
11:4     template  template ID
19:12    start     first program address
27:20    type      record type, copied to the record header
35:28    threshold compared with the bytes left in the message (condition ``c0``)
43:36    repeat    initial value of the repeat counter (condition ``c1``)
63:44    reserved  written as 0, ignored
======== ========= ==========================================================================

Microsequencer
--------------

The sequencer runs one program for each dispatched message, in message order. A program is a sequence of
VLIW words. Word address ``PC`` reads the sequencer memory and every slot memory at once, which gives one
``32 * (1 + SLOT_COUNT)``-bit word per core cycle. The first word of a message is at the directory entry's
``start``.

Sequencer word:

======== ========= ==========================================================================
Bits     Field     Meaning
======== ========= ==========================================================================
7:0      next      branch target
9:8      kind      0 END, 1 GOTO, 2 LOOP, 3 MULTIWAY
10       emit      this word writes a record
11       count     decrement the repeat counter (it stops at 0)
18:12    advance   bytes that the view moves forward (0 to 127)
31:19    reserved  ignored
======== ========= ==========================================================================

The next word after word ``k`` of a program is:

============ =================================================================
kind         next word
============ =================================================================
END          the program ends; the next word is the first word of the next message
GOTO         ``next``
LOOP         ``next`` if ``c0``, otherwise the program ends
MULTIWAY     ``{next[7:2], c1, c0}``
============ =================================================================

The conditions of word ``k`` depend only on the words before it:

- ``A_k`` is the sum of the ``advance`` fields of words 0 to ``k - 1`` of the program (``A_0 = 0``).
- ``c0`` is 1 when ``L - A_k >= threshold``.
- ``c1`` is 1 when the repeat counter is 0 after words 0 to ``k - 1`` (the counter starts at ``repeat``,
  and each earlier word with ``count`` set has decremented it, stopping at 0).

A program that never reaches END, or loops without an advance, holds the block on one message until a core
reset. The load engine does not check programs.

The view
~~~~~~~~

Each word's slots read a 64-byte view of its message. View byte ``i`` of word ``k`` is body byte
``V_k + i``, where ``V_k = A_(k-2)`` (and ``V_0 = V_1 = V_2 = 0``). An advance therefore takes effect three
words later. This is the pipeline's own delay: the advance is read from the memory in the same cycle as the
next address, and the coarse and fine shifts that build a view take the two cycles after it. A program that
walks a repeating group of ``s``-byte entries with one word per entry uses two lead-in words and a loop
word whose slot offsets include ``2s``:

============ ======================= ==========================================
Word         view                    slot offset of entry field ``f``
============ ======================= ==========================================
0            0                       ``G + f`` (entry 0)
1            0                       ``G + s + f`` (entry 1)
2 and later  ``(k - 2) * s``         ``G + 2s + f`` (entry ``k``), loop word
============ ======================= ==========================================

where ``G`` is the group's offset in the body and every word advances by ``s``.

Holds
~~~~~

The sequencer holds its PC, and issues no word, while any of these is true:

- the dispatch queue is empty;
- the word's view bytes that lie inside the message (body bytes ``V_k`` up to ``min(V_k + 63, L - 1)``) are
  not all in the window yet;
- the word emits and the egress FIFO could not take its record after every record in flight, committed or not,
  and one half row kept in reserve (see `Egress FIFO`_).

The window never slides past bytes that an issued or queued word still needs. Nothing after the VLIW read
stalls: the holds above replace back-pressure, so no stall signal fans out across the die.

Extract slots
-------------

Slot instruction (one 256x32 memory per slot, same address as the sequencer word):

======== ========= ==========================================================================
Bits     Field     Meaning
======== ========= ==========================================================================
0        enable    the slot extracts a field in this word
6:1      offset    first byte in the view (0 to 63)
9:7      width     field width minus one (1 to 8 bytes)
10       little    0 big-endian (first byte most significant), 1 little-endian
15:11    dest      field position in the record, from record byte 8
16       remap     the field is the remap key
20:17    scale     slots 0 and 1: power-of-ten code, 0 for none; ignored by other slots
31:21    reserved  ignored
======== ========= ==========================================================================

The field is view bytes ``offset`` to ``offset + width``, read in the given byte order as an unsigned
number, and zero-extended to 64 bits. A field whose last byte lies at or past body byte ``L`` is a field
error: the message's program ends, none of its records pass the commit pointer, and ``FIELD_ERROR`` counts
the message. Words of the message that were issued after the faulty word have no effect.

Scaling: when ``scale`` is not 0 on slot 0 or 1, the field's low 32 bits are multiplied by the low 32 bits
of constant entry ``{venue, scale}`` of that slot's own constant copy (``fakeram7_128x64``, 128 entries), and
the 64-bit product replaces the field. Bits 63:32 of a constant entry are stored and not used. The load
engine refuses a scaling instruction wider than 4 bytes (see the interface guide).

Remap
-----

One lookup per record. The key is the unscaled field of the slot whose instruction sets ``remap``; when more
than one slot sets it, the highest such slot gives the key. The remap table has two ways of 256 sets
(``fakeram_256x128``), indexed by the XOR of the key's eight bytes, XORed with ``venue << 5``.

========= ========== =========================================================
Bits      Field      Meaning
========= ========== =========================================================
31:0      global     global instrument ID
95:32     key        venue instrument ID
98:96     venue
99        valid
127:100   reserved   written as 0, ignored
========= ========== =========================================================

A way hits when it is valid and its key and venue equal the lookup's. Way 0 wins when both hit. A hit puts
``global`` in the record header. A miss puts 0 there, sets the record's remap-miss flag, and counts in
``REMAP_MISS``. The key slot's field is not placed in the record, since the global ID replaces it. A word
with no remap slot gives a global ID of 0 and no flag.

Record format
-------------

A record is 256 bits. Record byte ``j`` is bits ``8j+7:8j``.

========= ================================================================================
Bytes     Content
========= ================================================================================
0         record type from the directory entry
1         bits 2:0 venue, bit 3 remap miss, bit 4 error, bits 7:5 zero
2, 3      message length ``L``, little-endian
4 to 7    global instrument ID, little-endian
8 to 31   fields
========= ================================================================================

Each enabled slot that is not the remap slot writes its field little-endian from byte ``8 + dest``:
``width + 1`` bytes, or 8 bytes when scaled. Bytes that would lie past byte 31 are dropped. Where fields
overlap, the higher slot wins. Bytes that no field writes are 0.

An error record has the message's type, venue and length, bit 4 of byte 1 set, and zeros elsewhere. It is
written only for a message whose records were partly committed by the rule below and which was then found
truncated or in field error.

Egress FIFO
-----------

The FIFO holds 64 rows of 512 bits in eight ``fakeregfile_64x64`` macros. A record is a half row: its bits
``32i+31:32i`` go to macro ``i``, into the low half of the macro's word for the row's first record and the
high half for its second, selected by the write mask. A row leaves as one 512-bit beat, record 0 (the row's
first record) in ``egress_data[255:0]``. ``egress_count`` gives the number of records in the beat (1 or 2);
when it is 1, ``egress_data[511:256]`` is 0.

Records are written in the order of their words. The read side sees a record only once the commit pointer
has passed it. A message's records are committed together once its program has ended, its last record has
been written, and the tracker has found that the message ends inside its payload. The records of a dropped
message (truncated, field error, mac reset) are removed, and the write pointer returns to the message's
first record.

The read side reads whole rows, or a row whose second half the write side has closed. The write side closes
a half row when it commits and no further record is in flight, so that a lone record is not held back. How
records pair into beats therefore depends on timing, but their order does not.

One open message can emit more than the FIFO holds (for example 138 records for one message). When the FIFO
has no room and holds no committed record for the read side, the write side commits every record written so
far. Such a message that is later dropped sends one error record after its committed records, and the rest
of its records are removed. One half row is kept in reserve for that error record, so the sequencer issues an
emitting word only when its record fits with one half row to spare.

Clocks
------

========= ============================== ======== =============== ==================
Clock     Source                         Period   Insertion limit Modes
========= ============================== ======== =============== ==================
clk_core  port ``clk_core``, root mux    1.111 ns 350 ps          func
clk_mac   divide by 2, its mux output    2.222 ns 420 ps          func
clk_fab   divide by 4, its mux output    4.444 ns 420 ps          func
scan_clk  port ``scan_clk``              10.0 ns  not limited     shift
========= ============================== ======== =============== ==================

A two-bit counter on the root clock divides it. ``clk_mac`` is the inverse of bit 0 and ``clk_fab`` the inverse
of bit 1, so both rise when the count returns to 0. ``div_sync`` is registered on the root clock, and the
registered pulse loads the counter with 0 on the next edge. A pulse that finds the counter at 3 therefore
changes nothing. The counter and the sync register are reset by nothing else, so a domain reset never stops
or shifts a clock. The core keeps its own copy of the count to know where each ``clk_mac`` and ``clk_fab``
edge falls, so the divider flops drive only the clock muxes.

All three functional clocks are synchronous. Every path between them is timed with its own edges, in one core
period, so no crossing has a synchronizer, false path or multicycle path.

In scan shift (``scan_mode`` and ``scan_en`` high) three clock muxes put ``scan_clk`` on the root and on both
divided clocks. The muxes select on ``scan_mode`` alone. Every SRAM wrapper holds its enables low while
``scan_mode`` and ``scan_en`` are high, so shifting writes no table. There are 16 scan chains, each inside one
clock domain, from ``scan_in[15:0]`` to ``scan_out[15:0]``. Each ``scan_out`` is 0 while ``scan_mode`` is 0.

Initialization
~~~~~~~~~~~~~~

The counter powers up at random and leaves scan shift with the shifted value. After power-up and after every
scan test, you must:

1. assert ``rst_core_n``, ``rst_mac_n`` and ``rst_fab_n``;
2. pulse ``div_sync`` for at least one ``clk_core`` cycle;
3. keep all three resets asserted for at least 16 ``clk_core`` cycles (four ``clk_fab`` periods) after the
   pulse ends, and then release them.

Every reset pulse, with or without ``div_sync``, lasts at least 16 ``clk_core`` cycles. A shorter pulse may
fall between the edges of a divided clock and be missed by that domain.

Resets
------

Each domain has its own active-low reset. Each is asynchronous at the pin, passes a two-flop synchronizer in
its own domain, and resets that domain's logic synchronously. A port whose logic is in reset accepts nothing.
Memories keep their contents through every reset. Configuration registers are in the core domain.

============ ======================================================================================
Reset alone  Effect
============ ======================================================================================
rst_mac_n    ``ingress_ready`` and ``egress_valid`` are 0. The core sees the mac side in reset, drops
             the payload in progress (``MAC_RESET_DROPS`` counts it when one was open), removes every
             record in flight and in the FIFO, and counts the flush in ``FIFO_FLUSHES`` (once per mac
             reset). After the reset the FIFO is empty.
rst_core_n   ``ingress_ready`` and ``egress_valid`` are 0, the ingress skid buffer is emptied and the
             mac side resets its FIFO read pointer. Counters and configuration registers take their
             reset values. The fab side sees the core in reset as a level, which ends every pending and
             new table access and configuration write with ERROR. ID, STATUS and counter reads still work.
rst_fab_n    ``ahb_hreadyout`` is 0 until the reset ends. The address-phase register is not cleared by
             the reset, so a transfer addressed during the reset ends with ERROR once it is over.
             Configuration registers and tables keep their values, so traffic goes on.
============ ======================================================================================

Requests between the host and the load engine are a level pair that either domain's reset returns to idle,
so no access hangs across a reset.

Host access and bubbles
-----------------------

The load engine reads or writes one table entry per host access, in a cycle where that table has no lookup:

============================ ===================================================================
Table                        Served in a cycle where
============================ ===================================================================
directory                    the dispatcher has no message to look up
sequencer and slot memories  the sequencer is idle or holding; a held word is read again after it
constants, remap             no word in the stage that reads the table uses it
============================ ===================================================================

When an access has waited 64 core cycles, the aligner holds back the next payload's first beat until the
access is served. No message already in the window is delayed, so the first-field rule holds. An access can
therefore wait as long as one payload takes to pass. A held sequencer (for example with ``egress_ready`` low)
serves the sequencer, slot, constant and remap tables, so a table access ends whatever the egress does.

A write and a lookup of the same entry order themselves by the bubble: a lookup before the bubble sees the
old entry and one after it sees the new entry. A wide entry is written whole, so no lookup sees half of it.

Pipeline and the first-field rule
---------------------------------

Core cycle 0 is the cycle in which a beat is written into the window.

=========== =====================================================================================
Core cycle  Stage
=========== =====================================================================================
0           Beat written into the window. The tracker gives a message start. Directory index picked.
1           Directory read (two ways), tag compare, start address queued. Coarse byte shift.
2           VLIW memories read at the start address. Fine byte shift into the view.
3 to 5      Slot byte select, width mask, byte order.
6           First field registered. Scaling adds three cycles, remap two, assembly one.
=========== =====================================================================================

At line rate the tracker finds at most two message starts in a beat, one a cycle, so a beat's second
message registers its first field in cycle 7. A message whose template ID or first view needs the next beat,
written two cycles later, registers it in cycle 8. The template ID byte of a message whose header spills
into the next beat is taken from the ingress register as that beat is written.

Rule: a message's first word registers its slot results no more than eight core cycles after the cycle in
which the first byte of its length prefix is written into the window. It applies while ``ingress_valid`` is
high and no hold of the sequencer (view or egress room) falls between the two cycles. An assertion in the
RTL checks it for every message in every testbench run.

The multiway branch completes in one core cycle: sequencer memory clock-to-output, a next-address select
whose conditions are already registered, and the address pins of the VLIW memories. The boundary tracker is
the other one-cycle loop: a 64:1 byte select of the 16-bit length and one adder.

Throughput
----------

The port takes one beat per ``clk_mac`` cycle, 230.4 Gb/s. The block holds that rate for messages of 32
bytes or more (prefix included) with one-word programs, since a beat then holds at most two message starts
and the sequencer runs one word per core cycle. The testbench's workload run streams back-to-back payloads
of 32-byte messages with one field per slot, ``ingress_valid`` held high, and no table access in the
measured window. It prints ``FIGURE throughput_gbps`` as 512 bits times the beats accepted, over the
simulated nanoseconds of its steady state. The target of 230 Gb/s allows one lost beat in 576.
