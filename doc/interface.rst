====================
Ports and registers
====================

This is what is seen at the ports and registers of ``vychegda_rpt``, with
``N = NUM_OUTPUTS``, 5 in the part ``vychegda_rpt_170`` and 4 in the part
``vychegda_rpt4_170``. Timing budgets are counted from the mean clock arrival at
the port registers. Every input is driven by an ``sg13g2_buf_4`` and every
output carries 20 fF.

Ports
=====

=================  ====  ========  =======  =====  ========================================
port               dir   width     clock    edge   budget and use
=================  ====  ========  =======  =====  ========================================
clk                in    1                  west   main clock
rst_n              in    1         async    west   ``clk`` domain reset, active low
rx_data            in    60        clk      west   input delay 3.0 ns
tx_data            out   60N       clk      east   output delay 3.6 ns, output 0 northmost
aud_data           in    32N       clk      north  input delay 2.7 ns
aud_valid          in    N         clk      north  input delay 2.7 ns
aud_ready          out   N         clk      north  output delay 2.7 ns
clk_reg            in    1                  north  register port clock
rst_reg_n          in    1         async    north  ``clk_reg`` domain reset, active low
reg_req            in    1         clk_reg  north  input delay 8.0 ns
reg_we             in    1         clk_reg  north  input delay 8.0 ns
reg_addr           in    16        clk_reg  north  input delay 8.0 ns, byte address
reg_wdata          in    32        clk_reg  north  input delay 8.0 ns
reg_ack            out   1         clk_reg  north  output delay 8.0 ns
reg_rdata          out   32        clk_reg  north  output delay 8.0 ns
reg_irq            out   1         clk_reg  north  output delay 8.0 ns, level
test_mode          in    1         static   south  0 in use, 1 for scan
scan_en            in    1         static   south  scan shift enable
scan_in            in    32        clk      south  chain 31 on ``clk_reg``
scan_out           out   32        clk      south  chain 31 on ``clk_reg``
mbist_start        in    1         async    south  rising edge starts memory BIST
mbist_done         out   1         clk      south  high until the next start or ``rst_n``
mbist_fail         out   1         clk      south  quasi-static status
=================  ====  ========  =======  =====  ========================================

Output ``k`` uses ``tx_data[60k+59:60k]``, ``aud_data[32k+31:32k]``,
``aud_valid[k]`` and ``aud_ready[k]``. ``scan_out`` is low until the chains are
stitched in layout.

Audio link
==========

Each output has a valid/ready link that carries audio sample packets as eight
words each, in the word format of the specification (bit 31 marks word 0).
The block drops ``aud_ready`` in the clocks in which the scheduler reads the
FIFO, while the FIFO is full, in reset, during BIST and until the delay line
is full after either. Words that arrive without a packet start are accepted
and discarded.

Register port
=============

The register port runs on ``clk_reg``. A transfer is a four-phase handshake:

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and, for a write,
   ``reg_wdata``, and holds them until ``reg_ack`` is high.
2. The block raises ``reg_ack`` with ``reg_rdata`` valid (zero for a write)
   and holds both until ``reg_req`` falls.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``; the host may raise ``reg_req`` again in the
   next cycle.

``reg_ack`` never rises while ``rst_reg_n`` is asserted or synchronized
release has not finished. Reads have no side effect unless a register says
so. ``reg_addr[1:0]`` is ignored. An address that names no register reads zero
and ignores writes, and is acknowledged normally.

Local registers answer in a few ``clk_reg`` cycles. A ``clk``-domain register
is reached through the clock-domain handshake. Counted in the RTL's stages
from the ``clk_reg`` edge that takes the request, ``reg_ack`` rises at most
6 ``clk_reg`` cycles plus the ``clk`` cycles of this table later:

==========================================  ==========
register                                    ``clk``
==========================================  ==========
global ``clk``-domain register              8
output register                             10
log window                                  11
host window                                 13
==========================================  ==========

An access takes longer while capture writes the log, while the scheduler reads
the host store, or until a BIST run ends. A request that follows an access at
once can first wait for the ``clk`` side to end that access, at most 3 ``clk``
cycles plus 3 ``clk_reg`` cycles after its ``reg_ack`` rose.

Refused accesses
----------------

A ``clk``-domain access is refused when, in the cycle it is taken, ``clk`` is
stopped (no activity for 64 ``clk_reg`` cycles) or the ``clk`` domain is in
reset. A refused access completes at once with ``reg_ack``, zero read data and
``ERROR.REFUSED`` set, and nothing reaches the ``clk`` domain. If ``rst_n`` is
asserted or ``clk`` stops while a ``clk``-domain access is under way, the access
completes the same way as soon as this is seen, and a write may or may not
have been performed. After ``rst_n``, every register that such a write could
have changed is cleared. The host store words are not, but their slot stays
invalid until ``HOST_VALID`` is set again. After a clock stop, the host can
read the register back once ``clk`` runs.

Register map
============

Addresses are byte addresses. ``RW`` registers read back what was written.
Bits outside the named fields read zero and ignore writes.
``W1C`` bits clear where a one is written. ``RC`` counters clear on any write.
Counters are 16 bits and stop at ``FFFFh``.

Register-port registers (``clk_reg``)
-------------------------------------

========  ===========  ====  ===================================================  ======
address   name         type  fields                                               reset
========  ===========  ====  ===================================================  ======
0000h     CONFIG       RO    [3:0] NUM_OUTPUTS                                    N
0004h     STATUS       RO    [0] CLK_ACTIVE, [1] CLK_READY (out of reset),        1
                             [2] BIST_BUSY
0008h     ERROR        W1C   [0] REFUSED (a ``clk``-domain access was refused)    0
========  ===========  ====  ===================================================  ======

``STATUS`` bits are synchronized into ``clk_reg``. ``CLK_ACTIVE`` leaves
``rst_reg_n`` set, so ``clk`` counts as running until 64 quiet ``clk_reg``
cycles have been seen, and ``CLK_READY`` follows the ``clk`` domain two cycles
after release. These registers can be read while ``clk`` is stopped, in reset
or in BIST. Addresses 000Ch to 003Ch read zero, are answered locally and are
never refused.

Global ``clk``-domain registers
-------------------------------

========  ===============  ====  ============================================================  ==========
address   name             type  fields                                                        reset
========  ===============  ====  ============================================================  ==========
0040h     CTRL             RW    [0] HSYNC_HIGH (HSYNC active high), [1] VSYNC_HIGH            00000003h
0044h     IRQ_STATUS       W1C   [0] DROPPED, [1] LOGGED, [2] BIST_DONE,                        0
                                 [8+k] KEPT_FULL of output k
0048h     IRQ_ENABLE       RW    same bits as IRQ_STATUS                                       0
004Ch     DROP_COUNT       RC    [15:0] uncorrectable packets dropped                          0
0050h     CORRECTED_COUNT  RC    [15:0] packets with a corrected block                         0
0054h     PACKET_COUNT     RC    [15:0] packets received                                       0
0058h     LOG_CTRL         RW    [0] ENABLE, [1] DROPPED, [15:8] TYPE, [23:16] MASK            0
005Ch     LOG_STATUS       RO    [3:0] NEXT (entry written next), [8:4] COUNT (0 to 16);        0
                                 any write clears both
0060h     BIST_RESULT      RO    [3N+2:0] fail bit per macro (specification, Memory BIST),     0
                                 [30] DONE, [31] FAIL
========  ===============  ====  ============================================================  ==========

``reg_irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set,
two to three ``clk_reg`` cycles after it. An event that meets a clearing write
of its ``IRQ_STATUS`` bit in the same clock leaves the bit set, so no event is
lost. All ``clk``-domain registers, ``BIST_RESULT`` included, wait for the end
of a BIST run; ``STATUS.BIST_BUSY`` can be polled meanwhile.

The log window at ``0200h`` to ``03FCh`` reads log entry ``e`` word ``w`` at
``0200h + 32e + 4w``. A read waits while capture writes the log. Writes to the
window are acknowledged and ignored. Write accesses always return zero data,
and output windows above ``NUM_OUTPUTS`` read zero.

Output registers
----------------

Output ``k`` has a window at ``1000h * (k + 1)``. Offsets:

=========  ===============  ====  =============================================================  ===========
offset     name             type  fields                                                         reset
=========  ===============  ====  =============================================================  ===========
000h       OUT_CTRL         RW    [15:8] GCP_SB0, [23:16] GCP_SB1                                0
004h       OUT_STATUS       RO    [5:0] kept packets, [13:8] audio packets complete              0
008h       KEPT_DROP_COUNT  RC    [15:0] packets dropped because the kept buffer was full        0
00Ch       HOST_VALID       RW    [15:0] slot valid                                              0
010h       HOST_LINE        RW    [15:0] slot sent every line (1) or every frame (0)             0
014h       RULE_DEFAULT     RW    [9:8] ACTION, [15:12] SLOT                                     0 (keep)
040h+4i    RULE i           RW    [7:0] TYPE, [9:8] ACTION, [15:12] SLOT, [31] ENABLE            see below
800h       HOST window      RW    slot ``s`` word ``w`` at ``800h + 32s + 4w``                    memory
=========  ===============  ====  =============================================================  ===========

``ACTION`` is 0 keep, 1 drop, 2 replace, 3 keep. Reset values of the rule
table:

======  ===========  ========================================================
rule    reset value  meaning
======  ===========  ========================================================
0       80000100h    drop Null packets (type 00h)
1       80000102h    drop audio sample packets (02h)
2       80000103h    drop General Control Packets (03h)
3       0            disabled, on every output but output 3
3       80000183h    ECO: on output 3, drop SPD InfoFrames (83h), release 1.2
4-15    0            disabled
======  ===========  ========================================================

Rule 3 of output 3 resets to 0 in releases 1.0 to 1.1 and to 80000183h in
release 1.2 and in both parts of release 1.3, whose metal-only ECOs set it
(see `Metal-only ECO`_).

Metal-only ECO
--------------

The ECO layout (``make eco``, release 1.2) differs from the frozen design of
the 170 MHz part (release 1.1) in one reset value. Rule 3 of output 3 resets
to 80000183h, so output 3 drops SPD InfoFrames (type 83h) from reset. In the
frozen design rule 3 resets to 0 and output 3 keeps them through
``RULE_DEFAULT``. Every other register, and rule 3 of every other output, is
unchanged.

=========  ======  ==========  ==========  ======================================================
register   output  frozen      ECO         seen at the ports after ``rst_n``
=========  ======  ==========  ==========  ======================================================
RULE3      3       00000000h   80000183h   a read of 404Ch returns 80000183h, and input SPD
                                           InfoFrames no longer appear in ``tx_data[239:180]``
=========  ======  ==========  ==========  ======================================================

A host write of ``RULE3`` replaces the value as before, so a write of 0 gives
the frozen behaviour back until the next ``rst_n``.

The change is made from spare cells on Metal1 to Metal5 and their vias, and
every base layer of the ECO GDS must equal that of the frozen GDS. ``make
check_base_layers`` compares the layers below in both GDS files flat by XOR.
The numbers are those of the kit's layer table
(``libs.tech/klayout/tech/sg13g2.lyp``). The check takes every layer of either
file that is not Metal1 to TopMetal2 or Via1 to TopVia2 as a base layer, so a
layer missing from this table is compared as well.

=========  =====================  ===============================================
GDS layer  name                   drawn by
=========  =====================  ===============================================
1/0        Activ                  cells and SRAMs
1/22       Activ filler           front-end fill of the GDS merge
5/0        GatPoly                cells and SRAMs
5/22       GatPoly filler         front-end fill of the GDS merge
6/0        Cont                   cells and SRAMs
14/0       pSD                    cells and SRAMs
16/0       DigiBnd                SRAMs
25/0       SRAM                   SRAMs
31/0       NWell                  cells and SRAMs
63/0       TEXT                   labels of cells and SRAMs
99/31      Recog.diode            antenna diode cells
189/4      prBoundary.boundary    cell and SRAM outlines, die area
=========  =====================  ===============================================

Where requests meet
===================

=====================================================  =================================================================
requests                                               outcome
=====================================================  =================================================================
host write to a host slot while the scheduler copies   the copy finishes first (four clocks); the write waits and lands
that slot                                              after it; the copy holds the slot's old words throughout
host write to a slot whose copy is decided but not     a slot is chosen only if it stays valid at the next clock edge;
started                                                the host clears ``HOST_VALID`` first, so a copy either finishes
                                                       before the first rewrite or is not chosen
host read of the log while capture writes it           capture first; the read waits at most four clocks
host access to the host store while the scheduler      the scheduler first; the access waits at most four clocks
reads it
``aud_valid`` while the scheduler reads the FIFO       ``aud_ready`` is low in that clock; the word waits
rule table write while a packet is on the bus          packets whose word 0 arrives after the write use the new value;
                                                       a packet already being written to the kept buffer is finished
``HOST_VALID`` write while a slot is pending           clearing a valid bit cancels the pending send, and the island
                                                       takes the next eligible packet instead; setting it does not make
                                                       the slot pending
register access during ``rst_n`` or with ``clk``       refused at once with zero data and ``ERROR.REFUSED``
stopped
register access during ``rst_reg_n``                   no acknowledge; the request is not taken
``clk``-domain register access during BIST             waits until the run ends, then completes
``rst_reg_n`` during a ``clk``-domain access           the ``clk`` side abandons the access if it has not yet passed it to
                                                       the registers; one already passed is performed and its answer
                                                       discarded
a counted event and a clearing write in one clock      the write wins and the event is not counted
=====================================================  =================================================================
