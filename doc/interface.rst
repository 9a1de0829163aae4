Chapala-MDP interface guide
===========================

This guide gives what you see at the ports and registers of ``chapala_mdp``. The formats of records, program
words and table entries are in the specification.

Ports
-----

=================== ===== ====== ========= ===============================================================
Port                Dir   Width  Clock     Meaning
=================== ===== ====== ========= ===============================================================
clk_core            in    1                900 MHz root clock
div_sync            in    1      clk_core  divided clock sync pulse
rst_core_n          in    1      async     core domain reset, active low
rst_mac_n           in    1      async     mac domain reset, active low
rst_fab_n           in    1      async     fab domain reset, active low
ingress_valid       in    1      clk_mac   beat offered
ingress_ready       out   1      clk_mac   beat taken when valid and ready at a clk_mac edge
ingress_data        in    512    clk_mac   payload bytes, byte 0 in bits 7:0
ingress_start       in    1      clk_mac   first beat of a payload
ingress_end         in    1      clk_mac   last beat of a payload
ingress_bytes       in    7      clk_mac   bytes in an end beat, 1 to 64
ingress_venue       in    3      clk_mac   venue, read with ingress_start
egress_valid        out   1      clk_mac   beat offered
egress_ready        in    1      clk_mac   beat taken when valid and ready at a clk_mac edge
egress_data         out   512    clk_mac   record 0 in bits 255:0, record 1 in bits 511:256
egress_count        out   2      clk_mac   records in the beat, 1 or 2
ahb_hsel            in    1      clk_fab   AHB-Lite slave select
ahb_haddr           in    16     clk_fab   byte address
ahb_htrans          in    2      clk_fab   IDLE, BUSY, NONSEQ, SEQ
ahb_hwrite          in    1      clk_fab
ahb_hsize           in    3      clk_fab   only 2 (32 bits) is supported
ahb_hwdata          in    32     clk_fab
ahb_hready          in    1      clk_fab   bus ready
ahb_hreadyout       out   1      clk_fab   this slave's ready
ahb_hresp           out   1      clk_fab   0 OKAY, 1 ERROR
ahb_hrdata          out   32     clk_fab
scan_clk            in    1                100 MHz scan shift clock
scan_mode           in    1      static    1 in every scan mode
scan_en             in    1      scan_clk  1 in shift
scan_in             in    16     scan_clk  chain inputs
scan_out            out   16     scan_clk  chain outputs, 0 while scan_mode is 0
=================== ===== ====== ========= ===============================================================

``clk_mac`` and ``clk_fab`` are made on the block by clock gates on ``clk_core``. At the boundary, the ingress
and egress ports are timed against ``clk_mac`` and the AHB ports against ``clk_fab``. Every rising edge of
either is a ``clk_core`` rising edge, and each high phase lasts half a core period (555 ps). After a
``div_sync`` pulse, ``clk_mac`` rises at the third and fifth ``clk_core`` edges after the last edge that samples
``div_sync`` high, ``clk_fab`` at the fifth, and then every two and four core cycles. The specification
(Clocks) gives what a pulse does to the divided cycle in which it falls.

Ingress and egress
------------------

Both ports are valid/ready, and ``ingress_valid`` may fall before its beat is taken. ``egress_data`` and
``egress_count`` come straight from registers.
``ingress_ready`` and ``egress_valid`` come from registers through one gate with the domain's reset
registers, so that they fall in the first cycle of a reset. While ``egress_valid`` is high and ``egress_ready`` low, the egress beat does not
change. ``ingress_ready`` and ``egress_valid`` are 0 while the mac or the core domain is in reset.

AHB-Lite slave
--------------

Only 32-bit accesses to word-aligned addresses are supported. A transfer is started by an address phase
with ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` high. IDLE and BUSY transfers get a zero-wait OKAY.
An ERROR response takes two cycles: ``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high.

A transfer gets ERROR, and changes nothing, when:

- ``ahb_hsize`` is not 2, or ``ahb_haddr[1:0]`` is not 0;
- the address is not mapped, or is a read-only register and the transfer is a write;
- it is a table access (a read, or a write of an entry's last word) or a configuration write addressed while
  ``rst_core_n`` is low, or the core enters reset while the transfer waits and before the core has done it;
- it writes a slot 0 or slot 1 instruction whose ``scale`` is not 0 and whose ``width`` field is 4 or more
  (a field wider than 4 bytes);
- it was addressed during a fab reset (below).

ID, STATUS and counter reads, and writes of staged table words, complete with no wait state. Configuration
writes and table accesses insert wait states until the core has done them.

The fab reset reaches the slave at the second ``clk_fab`` edge after ``rst_fab_n`` falls and leaves it after
the second edge after ``rst_fab_n`` rises, counting edges from the pin change (a change close to an edge can
move this by one edge). A transfer with wait states addressed from the second edge after the fall, and any
transfer addressed from the third edge after the fall up to the second edge after the rise, counts as
addressed during the reset. A transfer addressed at the first edge after the fall, or earlier, is served as
usual.

From the third edge after the fall, ``ahb_hreadyout`` and ``ahb_hresp`` are 0 until the slave leaves the
reset. A transfer whose data phase is open then waits, and ends once the reset is over as the Resets table of
the specification gives. The one exception is an ERROR response whose first cycle is on the bus at the third
edge: the slave gives its second cycle (both outputs 1) there, the transfer ends with ERROR at the fourth
edge, and both outputs are 0 from the fourth edge until the slave leaves the reset.

Scan mode
---------

While ``scan_mode`` is 1, the root mux passes ``scan_clk`` and both division gates are open, so every domain
runs on ``scan_clk`` and the block takes no traffic. You must change ``scan_mode`` only while all three resets
are asserted and ``scan_clk`` has been low for at least one ``scan_clk`` period (10 ns), and run the
initialization sequence of the specification after it returns to 0.

================================ =======================================================================
Port                             While scan_mode is 1
================================ =======================================================================
ingress_ready                    0. No beat is taken, and the other ingress inputs are ignored.
egress_valid                     0 with ``scan_en`` at 0, once the resets asserted at entry have passed their
                                 synchronizers (two ``scan_clk`` edges), since no record enters the FIFO.
                                 Not defined while ``scan_en`` is 1, when its registers hold chain data.
egress_data, egress_count        Not defined.
AHB-Lite slave                   With ``scan_en`` at 0, as in functional mode, on ``scan_clk``, provided
                                 that every transfer with wait states is followed by at least four idle
                                 cycles. With ``scan_en`` at 1, not defined, and no table is written.
div_sync                         No effect on the clocks. As in functional mode, with any reset released,
                                 a pulse must find the count at 3.
rst_core_n, rst_mac_n, rst_fab_n As in functional mode, each through its synchronizer on ``scan_clk``.
scan_in, scan_out                The 16 chains, which shift while ``scan_en`` is 1.
================================ =======================================================================

The four idle cycles are needed because the core lowers its answer to the fab side up to three core cycles
after the request falls. In functional mode the next waited transfer cannot raise its request that soon.

Address map
-----------

================ =============================== =========== ===========
Address          Contents                        Entry bytes Access
================ =============================== =========== ===========
0x0000 - 0x00FF  registers (below)                           see below
0x1000 - 0x17FF  directory way 0, 256 entries    8           read, write
0x1800 - 0x1FFF  directory way 1, 256 entries    8           read, write
0x2000 - 0x23FF  sequencer program, 256 words    4           read, write
0x4000 + 0x400s  slot s instructions, 256 words  4           read, write
0x8000 - 0x83FF  slot 0 constants, 128 entries   8           read, write
0x8400 - 0x87FF  slot 1 constants, 128 entries   8           read, write
0xC000 - 0xCFFF  remap way 0, 256 entries        16          read, write
0xD000 - 0xDFFF  remap way 1, 256 entries        16          read, write
================ =============================== =========== ===========

Slot ``s`` is mapped for ``s`` below ``SLOT_COUNT`` only. In the register range, only the addresses in the
register table are mapped.

Word ``j`` of entry ``i`` lies at ``base + i * size + 4j`` and holds entry bits ``32j+31:32j``.

Wide entries: a write to any word of an entry other than its last goes to a staging register for that
word position (three words, shared by all tables, cleared by ``rst_fab_n``) and completes at once. A write to
an entry's last word writes the whole entry, from the staged words and the last word, in one table access.
A read of any word reads the entry from the table in its own access and returns that word.

Registers
~~~~~~~~~

======== =============== ====== =========================================================================
Address  Name            Access Content
======== =============== ====== =========================================================================
0x00     ID              RO     0x4D445000 + SLOT_COUNT
0x04     STATUS          RO     bit 0 core domain in reset, bit 1 mac domain in reset; other bits read 0
0x08     CONTROL         WO     bit 0: write 1 to clear every counter (reads as 0)
0x20+4v  VENUE[v]        RW     bits 5:0 header_length, bits 11:8 template_offset, bits 23:16
                                directory_base; other bits read 0. v is 0 to 7. Reset value 0.
0x40     PAYLOADS        RO     payloads started
0x44     MESSAGES        RO     messages dispatched (directory hits)
0x48     RECORDS         RO     records committed, error records included
0x4C     DIR_MISS        RO     messages dropped on a directory miss
0x50     SHORT_LENGTH    RO     payloads cut by a length below template_offset + 1
0x54     TRUNCATED       RO     payloads that ended inside a header, a length prefix or a message
0x58     FIELD_ERROR     RO     messages dropped for a field past their end, counted once each
0x5C     ORPHAN_BEATS    RO     beats dropped outside a payload
0x60     MAC_RESET_DROPS RO     payloads whose end beat the core had not taken when a mac domain reset began
0x64     FIFO_FLUSHES    RO     mac domain resets that begin while the core is out of reset, counted as they
                                begin
0x68     REMAP_MISS      RO     records built with a remap miss, removed ones included
0x6C     BEATS           RO     beats taken by the core
======== =============== ====== =========================================================================

Counters are 32 bits, wrap, and are cleared by a core reset or by ``CONTROL``. A counter read returns the
value at the ``clk_fab`` edge that ends the read's data phase.

Where requests meet
-------------------

==================================================== ========================================================
Case                                                 Outcome
==================================================== ========================================================
Host write and lookup of one table entry             The lookup sees the old entry if it passes the table's
                                                     stage before the bubble, the new one after. Never half.
Host table access or configuration write during a    ERROR; nothing is written. Reads of ID, STATUS and
core reset                                           counters complete.
Both directory ways hit                              Way 0 is used.
Both remap ways hit                                  Way 0 is used.
Two slots write one record byte                      The higher slot's byte is kept.
Two slots set the remap flag                         The higher slot's field is the key.
Remap miss                                           Global ID 0, remap-miss flag set, ``REMAP_MISS`` counts.
Directory miss                                       The message is dropped and counted in ``DIR_MISS``.
Message that runs past its payload's end             The message and the rest of the payload are dropped and
                                                     counted in ``TRUNCATED``. None of its records leave,
                                                     unless the FIFO rule committed some, which are then
                                                     followed by an error record.
Field past the message's end                         The message is dropped and counted in ``FIELD_ERROR``,
                                                     as above.
``div_sync`` during traffic                          Allowed only where the registered pulse finds the count
                                                     at 3 (``div_sync`` high at the ``clk_core`` edge just
                                                     before a ``clk_fab`` edge), which changes nothing. At
                                                     0 to 2 it stretches a divided cycle, and is allowed only
                                                     while all three resets are asserted.
FIFO read and write of one row                       The read side reads only whole rows, or a half row
                                                     that the write side has closed.
Start beat while a payload is open                   The open payload ends there; an incomplete message is
                                                     truncated.
==================================================== ========================================================
