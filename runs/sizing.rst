Sizing: SLOT_COUNT at the first synthesis
=========================================

The first synthesis of the whole block ran the flow's own synthesis script (``make synth``, with
``VERILOG_TOP_PARAMS="SLOT_COUNT N"``) at the SS corner for 900 MHz, on the RTL of commit ``7429a8d``. Cell counts are from ``synth_stat.txt``. Buffers are the ``BUF*`` cells that synthesis
inserts; they are counted apart, as are the macros.

=========== ======== ======= ============ ========== ============== =======
SLOT_COUNT  Cells    Buffers Logic cells  Flip-flops Cell area um2  Macros
=========== ======== ======= ============ ========== ============== =======
8           87,814   8,586   79,228       12,351     10,780         23
6           80,075   7,556   72,519       11,783     9,897          21
=========== ======== ======= ============ ========== ============== =======

``SLOT_COUNT`` is set to 6, the allowed value whose count comes nearest 50,000. The block is still about
45% over its planned size at 6 slots, and its cell area is about 9,900 um2 against the plan's 7,700. The
excess is in registers: about 11,800 flip-flops, mostly the 128-byte window, the two-beat ingress skid
buffer, the three 512-bit view copies, the slots' pipeline registers and the 512-bit egress register. No
function was cut and nothing was added to reach a size. Cell area is the chip area that the report gives
less the macros' area in the same report (9,748 um2 at 8 slots, 9,058 um2 at 6).
