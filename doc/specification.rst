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
clocking       clk_core     Root mux, division counter and clock gates, reset synchronizers
============== ============ ===============================================================================

``SLOT_COUNT`` is a parameter of ``chapala_mdp`` (6 to 9). It sets the number of extract slots and slot
memories. Slots 0 and 1 always scale.

Message framing
---------------

A payload is the bytes of the beats from a beat with ``ingress_start`` to the beat with ``ingress_end``
(one beat may carry both). Byte 0 of a beat is ``ingress_data[7:0]``. Every beat but the end beat carries 64
bytes. The end beat carries ``ingress_bytes`` bytes, 1 to 64; a value of 0 or above 64 is read as 64, and
``ingress_bytes`` of a beat that is not an end beat is ignored. ``ingress_venue`` is read on the start beat.
A payload can have any length.

The payload starts with a header of ``VENUE[v].header_length`` bytes (0 to 63), which is skipped. The
venue's configuration is read once, when the start beat is written into the window. Then come
messages. A message is a 16-bit big-endian length ``L`` followed by ``L`` body bytes, so it occupies ``L + 2``
bytes. The template ID is body byte ``VENUE[v].template_offset`` (0 to 15).

The tracker reads the payload in order. At each message start it applies these rules, in this order:

1. No bytes left: the payload ends normally.
2. One byte left, or a payload that ends inside its header: the payload is truncated. ``TRUNCATED`` counts it.
3. ``L`` less than ``template_offset + 1``: the rest of the payload is dropped. ``SHORT_LENGTH`` counts it.
4. The message runs past the payload's last byte: the message and the rest of the payload are dropped.
   ``TRUNCATED`` counts it. When the template ID byte lies past the payload's end, the message is not
   looked up. Otherwise the fault may be known only when the end beat arrives, so the message can be
   dispatched and run, but its records never pass the commit pointer.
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
- ``c0`` is 1 when ``L - A_k >= threshold``, in signed arithmetic without wrap.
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
  and the half rows kept in reserve (see `Egress FIFO`_).

A word whose view lies wholly past the message's end needs no bytes. When the end beat shows that the
running message is truncated, its program ends at once, even while it is held for its view.

Two holds come from the pipeline itself. After the last word of a multi-word program whose next view
moves, the shifter needs one or two cycles to reach the next message's view, so one-word programs never pay
it. The egress room check counts every word as emitting, since ``emit`` is read from the memory in the
word's data cycle, and keeps five half rows of margin for words not yet counted and for the FIFO's own
register delay.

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
number, and zero-extended to 64 bits. View bytes past byte 63 read as 0. A field of an enabled slot whose
last byte lies at or past body byte ``L`` is a field error, whether or not the word emits: the message's program ends, none of its records pass the commit pointer, and ``FIELD_ERROR`` counts
the message. The faulty word builds no record. Words of the message that were issued after the faulty word
have no effect.

Scaling: when ``scale`` is not 0 on slot 0 or 1, the field's low 32 bits are multiplied by the low 32 bits
of constant entry ``{venue, scale}`` of that slot's own constant copy (``fakeram7_128x64``, 128 entries), and
the 64-bit product replaces the field. Bits 63:32 of a constant entry are stored and not used. The load
engine refuses a scaling instruction wider than 4 bytes (see the interface guide).

Remap
-----

One lookup per record. The key is the unscaled field of the highest enabled slot whose instruction sets
``remap``. The remap table has two ways of 256 sets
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

Each enabled slot other than the key slot writes its field little-endian from byte ``8 + dest``:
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
a half row, writing it with zeros, whenever every written record is committed, the last record sits in a
row's first half and no emitting word is in the pipeline, so that a lone record is not held back. That is
the cycle after a commit, a removal, a forced commit or an error record. How
records pair into beats therefore depends on timing, but their order does not.

A word is in the pipeline from the cycle in which the sequencer issues it. For example, take two one-beat
payloads laid out alike, each holding one message whose one-word program emits one record, sent to an idle
block with an empty FIFO. With three idle ``clk_mac`` cycles between the two beats, the second word is issued
in the cycle that would close the first record, so both records leave in one beat. With four idle cycles the
first record leaves alone.

One open message can emit more than the FIFO holds (for example 138 records for one message). The write side
then forces a commit of every record written so far, as it writes the message's 122nd record, when the FIFO
holds no committed record for the read side. The count is the same whichever half of a row took the
message's first record. Each further 122 records of the message are committed the same way, so the read
side empties the FIFO while the message goes on. Such a message that is later dropped sends one error
record after its committed records, and the rest of its records are removed. Three half rows are kept in
reserve for that case (the close after the forced commit, the error record and the close after it), so the
FIFO reports its free space to the sequencer less those three.

The write side also forces the commit, with fewer than 122 records, when the free space that it reports
falls below the sequencer's margin of five half rows while it holds no committed record for the read side.
This comes first only when the message's records reach the FIFO at less than one per core cycle as it fills,
or when committed records ahead of the message leave a nearly full FIFO. Without it, such a message would
hold the sequencer for room with no record that the read side could take.

Clocks
------

========= ================================= ======== =============== ==================
Clock     Source                            Period   Insertion limit Modes
========= ================================= ======== =============== ==================
clk_core  port ``clk_core``, root mux       1.111 ns 350 ps          func
clk_mac   root clock through its gates      2.222 ns 420 ps          func
clk_fab   root clock through its gates      4.444 ns 420 ps          func
scan_clk  port ``scan_clk``                 10.0 ns  not limited     shift
========= ================================= ======== =============== ==================

The divided clocks are made by clock gates on the root clock. A two-bit counter, which is ordinary ``clk_core``
logic, counts core cycles, and each gate's enable is decoded from the counter and the registered ``div_sync``
pulse, both of which are steady through the core cycle before the edge. The gates pass the root edge at which
the count goes from 3 to 0 to both divided clocks, and the edge at which it goes from 1 to 2 to ``clk_mac``
alone. Every rising edge of a divided clock is therefore a ``clk_core`` rising edge, and every high phase is
one root pulse, half a core period (555 ps). No register, latch or macro uses a falling edge of a divided
clock. Timing defines each divided clock on the outputs of its gates, with the root mux output as its source
and edges 1, 2 and 5 (``clk_mac``) or 1, 2 and 9 (``clk_fab``) of ``clk_core``.

``div_sync`` is registered on the root clock, and the registered pulse clears the counter at the next edge.
Nothing else clears the counter or the sync register, so a domain reset never stops or shifts a clock. A pulse
that finds the counter at 3 changes nothing. A pulse that finds it at 0, 1 or 2 only stretches the divided
cycle in which it falls, and never shortens one:

================ ============== ==============
Count found      clk_mac cycle  clk_fab cycle
================ ============== ==============
0                3              5
1                4              6
2                3              7
3                2              4
================ ============== ==============

The cycles are in core periods, for a pulse of one core cycle. Each further cycle of the pulse holds the count
at 0 and adds one core period to both. After the last edge at which the pulse clears the counter, ``clk_mac``
rises at every second edge and ``clk_fab`` at every fourth.

The core registers each gate's enable as a phase flag, which is high in the core cycle that begins with a
rising edge of that divided clock.

All three functional clocks are synchronous. Every path between them is timed with its own edges: one core
period between ``clk_core`` and either divided clock, and one ``clk_mac`` period between ``clk_mac`` and
``clk_fab``. No crossing has a synchronizer or false path, and the only multicycle paths are those into the
merged clock gates of the flow (see `Clock trees`_).

A ``clk_core`` register that ``clk_mac`` or ``clk_fab`` logic reads changes only at a core edge that is not
a divided-clock edge, that is at the end of a core cycle in which the core's ``clk_mac`` phase flag is set.
The path still has one core period, and zero-delay simulation, in which the divided clocks rise a few delta
cycles after ``clk_core``, then sees what the silicon sees.

In scan shift (``scan_mode`` and ``scan_en`` high) the root mux puts ``scan_clk`` on the root clock, and
``scan_mode``, the test enable of both division gates, holds them open. Every flop, the counter's included,
then shifts on ``scan_clk``. The mux and the division gates follow ``scan_mode`` alone, never ``scan_en``, so a
capture never switches the trees. Every SRAM wrapper holds its enables low while
``scan_mode`` and ``scan_en`` are high, so shifting neither reads nor writes a macro, and every table keeps
its contents. There are 16 scan chains, each inside one clock domain, from ``scan_in[15:0]`` to
``scan_out[15:0]``. Each ``scan_out`` is 0 while ``scan_mode`` is 0.

In scan capture (``scan_mode`` high, ``scan_en`` low) the root mux still selects ``scan_clk`` and the division
gates stay open, so all three domains run at one rate. The ingress handoff assumes two core edges to each
``clk_mac`` edge, so the ingress skid buffer is held empty, with ``ingress_ready`` low, for as long as
``scan_mode`` is high. No record can then reach the egress port. The host port keeps working at the common
rate, with a rule on idle cycles. The interface guide gives each port's behaviour in scan mode.

Initialization
~~~~~~~~~~~~~~

The division counter powers up at random and leaves scan shift with the shifted value. After power-up and
after every scan test, you must:

1. hold ``scan_mode`` and ``scan_en`` at 0 with ``clk_core`` running, since ``div_sync`` is registered on the
   root clock, which carries ``scan_clk`` while ``scan_mode`` is 1;
2. assert ``rst_core_n``, ``rst_mac_n`` and ``rst_fab_n``;
3. pulse ``div_sync`` for at least one ``clk_core`` cycle;
4. keep all three resets asserted for at least 20 ``clk_core`` cycles (five ``clk_fab`` periods) after the
   pulse ends, and then release them.

The counter restarts two edges after the pulse, so the first ``clk_fab`` edge comes six cycles after it ends,
and 16 cycles would hold only three. The host's response outputs are known only after four ``clk_fab`` edges
in reset, because an ERROR response in its first cycle when the reset arrives takes its second cycle (Resets),
and at power-up that state is unknown.

Every reset pulse, with or without ``div_sync``, lasts at least 16 ``clk_core`` cycles. A shorter pulse may
fall between the edges of a divided clock and be missed by that domain.

A ``div_sync`` pulse that finds the counter at 0, 1 or 2 is allowed only while all three resets are asserted.
At any other time the registered pulse must find the count at 3, so ``div_sync`` may be high only at the
``clk_core`` edge just before a rising edge of ``clk_fab``, and then changes nothing.

Resets
------

Each domain has its own active-low reset. Each is asynchronous at the pin, passes a two-flop synchronizer in
its own domain, and resets that domain's logic synchronously. A port whose logic is in reset accepts nothing.
Memories power up with unknown contents, so you must write every directory and remap entry before traffic
starts. They keep their contents through every reset. Configuration registers are in the core domain.

============ ======================================================================================
Reset alone  Effect
============ ======================================================================================
rst_mac_n    ``ingress_ready`` and ``egress_valid`` are 0. The core sees the mac side in reset, drops
             the payload in progress (``MAC_RESET_DROPS`` counts it when one was open, and no other
             counter does), removes every queued message and every record in flight and in the FIFO,
             and counts the flush in ``FIFO_FLUSHES`` (once per mac reset). After the reset the FIFO is
             empty.
rst_core_n   ``ingress_ready`` and ``egress_valid`` are 0, the ingress skid buffer is emptied and the
             mac side resets its FIFO read pointer. Counters and configuration registers take their
             reset values. The fab side sees the core in reset as a level, which ends with ERROR every
             table access and configuration write that the core has not done. An access that an owner
             took as the reset began is answered, and ends with OKAY. ID, STATUS and counter reads still
             work.
rst_fab_n    ``ahb_hreadyout`` and ``ahb_hresp`` are 0 from the third ``clk_fab`` edge after the fall
             until the reset ends, except that an ERROR response in its first cycle at that edge takes
             its second cycle first and ends there (interface guide, AHB-Lite slave). A transfer
             that waits when the reset reaches the slave keeps its request with the core through the
             reset and, once the reset is over, ends as it would have without the reset. A transfer
             addressed during the reset (interface guide, AHB-Lite slave) ends with ERROR once it is
             over. Configuration registers and tables keep their values, so traffic goes on.
============ ======================================================================================

Requests between the host and the load engine are a level pair. A core reset refuses the request, and a fab
reset keeps it until the core answers, so no access hangs across a reset.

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
which the first byte of its length prefix is written into the window (the second byte, when the prefix is
split across two beats). It applies while ``ingress_valid`` is
high, to the first two messages that start in a beat, when no hold of the sequencer (view or egress room)
falls between the two cycles and the sequencer issues no word in that time other than the first words of
earlier messages. A message queued behind a longer program, or a beat with more than two message starts,
delays it by design. An assertion in the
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

Floorplan
---------

The block is placed flat in a 1.3:1 rectangle, wider than tall, and the data flows from west to east. Payload
beats enter on the west edge, the parsing logic fills the middle under a row of program memories on the north
edge, and records leave through the FIFO on the east side. The host, the clock entry and the test pins are on
the south edge. The drawing is roughly to scale for the planned core of 210 x 162 um.

::

                  0            50           100          150            210 um
            162  +------------------------------------------------------+
                 |                                      |               |
                 | D0  D1 S0 S1 S2 S3 Q S4 S5 S6 S7     |               |
                 |                                      |               |
                 | north row                            |               |
                 |--------------------------------------+               |
                 | aligner, dispatcher  next-address logic              |
                 |        +---------+                                   |
                 |        | C0  C1  |                 +--------------+  |
                 |        +---------+   +---------+   | FIFO         |  |   east
                 |        multipliers   | R0  R1  |asm| 4 columns    |eg|   egress
          west   |                      |         |   | of 2         |  |   pins
        ingress  | ingress register,    | remap   |   |              |  |
           pins  | skid buffer,         | pair    |   +--------------+  |
                 | handoff              |         |                     |
                 |                      |         |                     |
                 |                      +---------+                     |
                 | host, load engine, clock entry, resets               |
              0  +------------------------------------------------------+
                          AHB pins    clock, sync, resets    scan pins

    D0 D1  directory ways       S0-S7  slot instructions    Q    sequencer program
    C0 C1  constant copies      R0 R1  remap ways           asm  assembler
    eg     egress register

=============================== ===== =============== ======================================================
Macro                           Count Size (um)       Place
=============================== ===== =============== ======================================================
fakeram_256x64 (directory)      2     16.72 x 42.0    north row, west end
fakeram7_256x32 (slots)         8     8.36 x 42.0     north row, half on each side of the sequencer
fakeram7_256x32 (sequencer)     1     8.36 x 42.0     north row, between the slot halves
fakeram7_128x64 (constants)     2     16.72 x 21.6    a facing pair under slots 0 and 1, below the
                                                      next-address band
fakeram_256x128 (remap)         2     16.72 x 84.0    a facing pair on the south side, west of the assembler
fakeregfile_64x64 (FIFO)        8     8.36 x 28.0     east side, four columns of two, centred north to south
=============================== ===== =============== ======================================================

The sizes are the SIZE lines of the kit's LEF views. The nine VLIW memories stand side by side against the
north edge with the sequencer's between the two halves of the slots, so the branch address reaches the
farthest of them within about 50 um and the next-address logic sits right below them. The directory takes the
row's west end, over the logic that indexes it in cycle 0. The constant copies sit under slots 0 and 1, so each
scaling slot reads its own copy beside its multiplier, with a band of about 20 um left between them and the
north row for the next-address logic and the slot shifters. The remap pair is kept off the north row to
spread the macro power. It stands on the south side between the slot logic and the assembler, above a band of
about 13 um along the south edge for the host, the load engine and the clock entry. The FIFO block is about
60 x 56 um with its pin channels. The assembler lies west of it, and a 10 um strip between it and the east
edge holds the egress register. The FIFO macros are placed MY, pins east toward the egress register, because
each macro has 64 read nets of its own against 32 write nets from the assembler, so 334 nets cross the
block instead of 512.

Every kit macro has all of its signal pins on its west edge, on M4, and its supply straps run east to west on
M4. Macros are therefore placed R0 (pins west) or MY (pins east), and never turned by 90 degrees, which would
put the pins and straps across the preferred direction of M4. Macros face in pairs across a common pin channel
6.48 um wide, room for about five hold buffers on each input. A macro without a partner, such as the sequencer
and each FIFO column, keeps a channel of its own. The channels are soft placement blockages, left to the pin
and hold buffers and to the routes into the pins. Standard-cell rows stop 1.08 um short of every macro.

Pins are placed by interface, each group spread evenly over its stretch of edge on whole tracks:

========== ======================================================= ====== ======== ==================
Edge       Interface                                               Pins   Layer    Stretch
========== ======================================================= ====== ======== ==================
west       ingress                                                 526    M4       below the north row
east       egress                                                  516    M4       whole edge
south      host                                                    90     M5       10% to 46%
south      clock, sync and resets                                  5      M5       48% to 52%
south      test                                                    35     M5       54% to 90%
north      none                                                    0
========== ======================================================= ====== ======== ==================

The south stretches are fractions of the core width, from the west. The west edge carries about 4.6 pins per
um and the east about 3.2, well within the 21 M4 tracks per um. ``clk_core`` enters at the middle of the south
edge, so that the tree starts from the centre of the block.

Signals route on M1 to M7. A third of the M7 tracks over the whole block are reserved for the chip's bypass
bus. M7 runs north to south at a 64 nm pitch, and the flow blocks bands of 100 tracks (6.4 um) in every 300
(19.2 um), from the west edge of the die across the whole block. The LEF abstract leaves these bands open for
the chip, while the rest of M7 is shown as obstruction. M8 and M9 carry only power. The grid runs from the M1
and M2 rails through M5, M6 and M7 straps, the M7 straps in the free tracks, to an M8 and M9 mesh. The mesh is
fed at the chip's bump sites, given in the integration notes, and not over every strap. The macros' M4 straps
join the M5 straps above them.

Sizes and margins
-----------------

The kit's SRAM macros have a typical view only (0.7 V, 25 C), so their timing carries a 10% derate. Every
figure below that rests on that view is marked as an estimate.

Outline
~~~~~~~

The core is sized at 52% starting utilization of the synthesized scan netlist with its macros:

::

    core area  = (cell area + macro area) / 0.52
    core width = sqrt(1.3 * core area)
    height     = width / 1.3

The plan uses about 7,700 um2 of standard cells. The macros take 9,968 um2 at ``SLOT_COUNT`` = 8:

======================= ===== ========== =============
Macro                   Count Each (um2) Total (um2)
======================= ===== ========== =============
fakeram_256x64          2     702.24     1,404.48
fakeram7_256x32         9     351.12     3,160.08
fakeram7_128x64         2     361.15     722.30
fakeram_256x128         2     1,404.48   2,808.96
fakeregfile_64x64       8     234.08     1,872.64
Total                   23               9,968.46
======================= ===== ========== =============

This gives a core of about 33,980 um2, or 210.2 x 161.7 um. The 1.3:1 ratio applies to the core, and the die
adds a margin of about 2 um, a whole number of rows, on each side. The figure is fixed at RTL freeze from the real scan netlist, and the
outline then stays as it is. Standard cells fill about 40% of the core outside the macros and their halos at
the start, which leaves room for the hold, tree and repair buffers.

The plan fits the outline. The north row holds 108.7 um of macros and, with its six pin channels, is 147.6 um
long against the 210 um width. At the remap pair the south band, the pair and the north row take
13 + 84 + 42 = 139 um of the 162 um height, which leaves about 23 um between the pair and the row. The FIFO
block, centred on the east side, ends about 11 um below the north row.

Multiway branch
~~~~~~~~~~~~~~~

The branch loop runs from the sequencer macro's clock pin, through its read data and the next-address select,
to the address pins of the nine VLIW macros, in one core cycle. The macro figures are those of the
``fakeram7_256x32`` Liberty view, which gives 218 ps from ``clk`` to ``rd_out`` and 50 ps of setup on
``addr_in``, each derated by 10%.

====================================== ==========
Item                                   ps
====================================== ==========
Core period                            1,111
Setup uncertainty                      -30
Macro clock to output (218 + 10%)      -240 (estimate)
Macro address setup (50 + 10%)         -55 (estimate)
Skew between macro clock pins          -80
Left for the select and the wire       706 (estimate)
====================================== ==========

With the 5% late derate on cells and nets, this is about 670 ps of underated delay. The select and a wire of
up to 50 um use a small part of it, so the loop may hold nothing else.

Boundary tracker
~~~~~~~~~~~~~~~~

The tracker's loop selects the 16-bit length at the current offset with a 64:1 byte select and adds it to the
offset in one adder. At SS the scan flop ``SDFHx1_ASAP7_75t_L`` takes about 75 ps from clock to output and
25 ps of setup, so the loop has 1,111 - 30 - 80 - 75 - 25 = 901 ps for the select, the adder and their wire,
with the whole 80 ps skew allowed although its registers sit together. That is about 860 ps before the 5%
derate.

Port budgets
~~~~~~~~~~~~

What is left for the block is the period less the specification's external delay and the capturing clock's
setup uncertainty. For an input it covers the pin, the wire and the first register's setup. For an output
it covers the register's clock to output, the wire and the pin. Budgets count from the mean clock arrival at
the port registers, so insertion delay does not use them up, but a port register's distance from the mean
does.

================ ========== ======== ======== ============ ============ ===========
Ports            Clock      Period   Dir      External     Uncertainty  Left
================ ========== ======== ======== ============ ============ ===========
ingress inputs   clk_mac    2,222    in       890          60           1,272
ingress_ready    clk_mac    2,222    out      890          60           1,272
egress outputs   clk_mac    2,222    out      1,000        60           1,162
egress_ready     clk_mac    2,222    in       1,000        60           1,162
AHB inputs       clk_fab    4,444    in       2,440        120          1,884
AHB outputs      clk_fab    4,444    out      2,220        120          2,104
div_sync         clk_core   1,111    in       500          30           581
every port       scan_clk   10,000   in, out  4,000        120          5,880
================ ========== ======== ======== ============ ============ ===========

All figures are in ps. The scan figures apply in shift mode, the others in functional mode. Every input is
driven by ``BUFx4_ASAP7_75t_R`` and every output carries 10 fF.

Crossing paths
~~~~~~~~~~~~~~

``clk_mac`` rises on every second and ``clk_fab`` on every fourth ``clk_core`` edge, so a path between
``clk_core`` and either divided clock has one core period, and a path between ``clk_mac`` and ``clk_fab`` has
one ``clk_mac`` period. Hold is checked on the edge where both clocks rise.

=================== ========= =========== ==============================
Launch to capture   Period    Uncertainty Left before skew
=================== ========= =========== ==============================
clk_core to clk_mac 1,111     60          1,051
clk_mac to clk_core 1,111     30          1,081
clk_core to clk_fab 1,111     120         991
clk_fab to clk_core 1,111     30          1,081
clk_mac to clk_fab  2,222     120         2,102
clk_fab to clk_mac  2,222     60          2,162
=================== ========= =========== ==============================

The clock trees (below) bring the mean arrivals of all three clocks within 15 ps of each other at SS. Every
launch and capture pair between ``clk_core`` and a divided clock is checked at SS and FF, and hold repair at FF
covers the paths that fall short.

Clock trees
~~~~~~~~~~~

The top of each tree is placed by the flow, and the tree builder makes only the levels below it:

============================== ================================================================================
Part                           Placement and cells
============================== ================================================================================
Trunk                          A BUFx16f at the ``clk_core`` pin drives one wire to the root mux. Trunk nets route
                               on M4 to M7 under a non-default rule of double width and spacing.
Root mux                       At the centre of the box that holds the registers.
Taps                           The root mux drives a centre buffer, which drives four quarter buffers, each of which
                               drives four taps: 16 taps in an H pattern over the register box, all BUFx16f. Every
                               path from the root mux to a tap has the same cells and wire length. Each register
                               and clock gate, of every clock, joins its nearest tap.
Below the taps                 The tree builder works on the tap nets alone, with leaf clusters of at most 24
                               sinks.
Clock gates                    Each clock gate is split into copies that serve at most 24 flops within 20 um. Each
                               copy sits in the middle of its flops and drives them without buffers. The division
                               gates are split in the same way, so a divided register passes the trunk, a tap and
                               one gate, as a gated ``clk_core`` register does. Each enable reaches its copies
                               through an ordinary buffered net.
Merged gates                   A divided register that also has a functional clock gate takes one gate, never two
                               in series. Its enable is the functional enable and either the division enable or
                               ``scan_mode``, and its test enable is ``scan_en``, as for every functional gate.
Macro clock pins               Each gets a BUFx8 beside it, or a copy of the division gate for a ``clk_mac`` pin,
                               fed from the tree net whose arrival puts the pin about 40 ps ahead of the registers
                               that drive the macro. After routing, a pin outside 10 to 75 ps at SS or FF has its
                               buffer moved beside a cell of an earlier or later tree net.
============================== ================================================================================

A merged gate captures its enable at every core edge, but the division enable holds it low at every edge
other than the divided clock's own. A functional enable launched by the divided clock therefore keeps that
clock's whole period, and the constraints give the paths into a merged gate's enable two (``clk_mac``) or four
(``clk_fab``) core periods.

Every register of the three clocks hangs below the same taps, so the three clocks are balanced together and no
head of ``clk_core`` is padded. The plan is about 300 ps mean and 340 ps largest insertion for every clock at SS,
with at most 60 ps of spread (estimate, before the tree is rebuilt).

Skew within a domain is the largest minus the least clock arrival over its registers, at most 80 ps. At a
crossing it is the arrival difference of each launch and capture pair between ``clk_core`` and a divided clock,
also at most 80 ps, at SS and FF. Both are measured on the routed database and reported by clock pair. Every
register, the division counter's included, belongs to one domain and is counted in its spread.

Early macro clocks
~~~~~~~~~~~~~~~~~~

Every macro's clock pin is clocked about 40 ps before the registers that drive it, within the 80 ps skew
limit. Every macro input needs 50 ps of hold in the kit's view, at every corner (estimate). With the 8 ps hold
uncertainty and about 30 ps from clock to output of a register at FF, each input would otherwise need about
30 ps of added delay, some five buffers, or about 10,000 in all. Clocking the macros early covers most of that, so hold buffers
are expected in the hundreds (estimate). Paths into a macro lose 40 ps of setup and paths out of one gain it.
The branch loop runs from macro to macro and is not affected.

There are 2,084 macro inputs. The count takes every signal input in each macro's LEF and leaves out the clock
pins:

======================= ===== ========================================================= ======= =======
Macro                   Count Inputs, clock pins left out                               Each    Total
======================= ===== ========================================================= ======= =======
fakeram_256x64          2     addr_in 8, wd_in 64, we_in, ce_in                         74      148
fakeram7_256x32         9     addr_in 8, wd_in 32, we_in, ce_in                         42      378
fakeram7_128x64         2     addr_in 7, wd_in 64, we_in, ce_in                         73      146
fakeram_256x128         2     addr_in 8, wd_in 128, we_in, ce_in                        138     276
fakeregfile_64x64       8     waddr_in 6, raddr_in 6, wdata_in 64, wmask_in 64, wen_in, 142     1,136
                              ren_in
Total                   23                                                                      2,084
======================= ===== ========================================================= ======= =======

Egress FIFO depth
~~~~~~~~~~~~~~~~~

The FIFO holds 128 records. The egress side takes one row, two records, every ``clk_mac`` cycle, which is one
record for each core cycle, equal to the sequencer's highest emit rate. The FIFO therefore never has to
absorb a rate difference while ``egress_ready`` is high. Its depth covers three things:

- Records that wait for their commit. A message's records wait until its end is seen inside its payload, and
  a 1,500-byte payload brings in its last byte about 47 core cycles after its first.
- Records in flight between the room check at the VLIW read and the FIFO write, about ten, and the half row
  kept in reserve.
- Time with ``egress_ready`` low. From empty, the FIFO lets the sequencer run for about 117 core cycles
  (58 ``clk_mac`` cycles) before it holds.

A message that emits more records than the FIFO holds is handled by the forced commit (see `Egress FIFO`_).

Power and IR drop
~~~~~~~~~~~~~~~~~

Static IR drop is analysed at the typical corner, 0.7 V, so the limit of 3% per rail is 21 mV. The block's
drop from its bump sites adds to the chip's drop up to them, so the 3% is divided between the levels. The block takes 2%
(14 mV) on each rail and leaves 1% (7 mV) to the chip.

The analysis counts 3 mW for each ``fakeram_256x128`` and 1.5 mW for every other macro, 37.5 mW in all at
``SLOT_COUNT`` = 8, with logic power from the workload run. The kit's macro Liberty views would add their own
power on top of it. Their ``clk`` pin, and both ``wclk`` and ``rclk`` of the register file, carry 1.345 pJ of
internal energy on each rising and each falling edge, which is 2.42 mW for a clock pin at 900 MHz and 1.21 mW
at 450 MHz. With 128.9 uW of leakage per macro, the views give about 68 mW for the 23 macros before any data
pin switches. The power analysis therefore reads run-time copies of the macro views with their power groups
and leakage removed, made by a build script, so that each macro counts exactly its stated figure.

=============================== ======== ============ ============= ===========
Macro group                     Power    Share of     Macro area    Density
                                (mW)     macro power  (um2)         (W/mm2)
=============================== ======== ============ ============= ===========
North row (11)                  16.5     44%          4,565         3.6
Constants (2)                   3.0      8%           722           4.2
FIFO (8)                        12.0     32%          1,873         6.4
Remap pair (2)                  6.0      16%          2,809         2.1
Total (23)                      37.5     100%         9,968         3.8
=============================== ======== ============ ============= ===========

The north row carries the largest current, about 24 mA at 0.7 V along the north edge. Its drop is checked
first, and the first row of bump sites lies over it. The FIFO block has the highest density, 12 mW in about
3,300 um2 with its channels, and needs bump sites close to it as well. Logic power comes from the workload run, which
has not been run yet.

Known limitations
-----------------

These differences between this document and the block, and these gaps in its verification, are known and
open:

- The forced commit is exactly 122 records only when records reach the FIFO one per cycle, or when nothing
  already committed waits to leave. Otherwise the fallback on the FIFO's room commits fewer, and the back
  unit bench saw 120 and 121. The reference model does not predict this, and no top-level case reaches it.
- Scan capture (``scan_mode`` 1, ``scan_en`` 0) is not among the sign-off modes. The project's own report
  (``make capture``) times it from sign-off's shift sessions with ``scan_en`` at 0 and the SI pins left to shift.
  On release10's final database it met setup by over 4.9 ns and hold by 14.6, 12.5 and 2.1 ps at SS, TT and FF
  (design review, C5). With the divider flops, shift's reading of the same register-to-D paths had found 137
  failing at FF at global-route parasitics (design review, L2).
- Insertion was over its limits after three attempts: the tree builder's own tree (route2, 425.1 ps largest on
  ``clk_core`` routed), the designed top (route4, 454.6 ps at global-route parasitics) and heads bounded at 250
  clock pins (heads2, 447.1 ps, not kept since the ``clk_core`` spread rose to 78 ps). The divided clocks pass
  the divider flop (66 ps at SS), their mux (34 ps) and a branch to registers on the east and west edges, and
  ``clk_core`` must follow them within the 80 ps crossing limit, so its insertion follows theirs
  (run record "Clock5"). The routed designed top of release 1.0 gives 464.6 ps on ``clk_core`` at SS, with
  every crossing within 80 ps (run record "Release4"). The clock gates of `Clocks`_ replace the divider flops
  and muxes for this reason. Routed, their tree meets every limit (run record "Release6", ``clk_core``
  340.6 ps largest at SS).
- In the runs with the divider flops, the flow timed both corners in one session, in which a divided clock's
  latency up to its mux was read at SS for FF too. Its hold repair therefore left the paths from ``clk_core``
  into the divided clocks to sign-off's one-corner timing, and over-read the input paths into ``clk_mac`` in
  shift (run record "Route5").
- Early macro clocks: on release10's final database VLIW slot memories 1 and 2 are clocked 4.7 and 1.3 ps
  after the mean of the registers that drive them at SS, and at FF the directory ways and slot memories 1, 2
  and 4 are clocked 3.6 to 17.3 ps after it, against a lead of 0 to 80 ps. For the north row the ECO round
  finds no tree net within its reach that arrives early enough, and its wires there took 8 to 24 ps more than
  the round predicted. Every macro input meets hold in sign-off's timing at FF (run record "Release10").
- Skew within ``clk_core`` at SS is 84.9 ps on release10's final database against 80. The skew report counts
  13 macro clock pins with the registers, and the constants of slot 0, clocked 47.4 ps ahead of their registers
  for the lead above, set the least arrival. The registers alone span 50.9 ps (run record "Release10").
- The RTL and the build use ``SLOT_COUNT`` = 6 (21 macros), while this document gives 8 as the default. The
  macro area, the power table and the IR figures of `Sizes and margins`_ are the plan's at 8 slots. The
  workload run has since been run, and the routed block draws 59.8 mW in it (run release4).
- The synthesized block has 86,189 cells at ``SLOT_COUNT`` = 6 against the planned 50,000, about 72% over,
  and 87,575 with the RTL changes after the freeze, the clock gating and the host's reset repairs among them
  (run release10). The excess is mostly in registers (run record "Sizing: SLOT_COUNT at the first synthesis").
- Mutant 96 of the sign-off draw survives, and it is equivalent under the block's own clocking. It lets the
  aligner write a beat while ``fifo_flush`` is high. ``fifo_flush`` is the mac reset registered on
  ``clk_core``, and the aligner writes only in a core cycle that begins with a ``clk_mac`` edge. The skid
  buffer is emptied at every ``clk_mac`` edge while the mac reset is high, so it holds no beat in any such
  cycle in which ``fifo_flush`` is high. With the old clock muxes cut out, the sign-off proof found a
  difference after six cycles that the block's own clocking cannot produce, and with the clock gates it still
  leaves the mutant a survivor. Mutant 8 (a FIFO macro read in scan shift) is caught by the macro checks in
  the scan run, and mutant 94 (a lone record closed in the cycle in which the next emitting word is issued) by
  the pinned beats of the long case.
- The floorplan check's signal-layer item reads only pins on a placed database, because the Python API of
  the installed OpenROAD gives no wire shapes. On the routed database, ``scripts/check_bypass_routed.py``
  reads the DEF for wires on the reserved M7 tracks and for signals above M7.
