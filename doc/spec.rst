=================================
Vychegda-RPT block specification
=================================

Vychegda-RPT is the TMDS data path of an HDMI 1.4 repeater. It takes the
character stream of one receive PHY, corrects and filters the data-island
packets in it, and drives ``NUM_OUTPUTS`` transmit serializers. Every output
carries the source's video and control periods at one fixed delay, and data
islands that the output builds itself from kept input packets, host packets,
a General Control Packet of its own and audio sample packets from its audio
link. The block is one flat level, ``vychegda_rpt``, in IHP SG13G2, timed at
170 MHz at the slow corner. This is the speed grade of release 1.0, which was
timed at 150 MHz: it has the same function, testbench, outline and pins, and
differs in the register stages listed under RTL freeze and in its clock tree.

Ports, the register port protocol and the register map are in
``interface.rst``. The review findings against this specification and the
tests that cover them are in ``design_review.rst``.

Data flow
=========

::

   rx_data -> input register -> decoder -+-> delay line (256 clocks) -> fan-out -> editor k -> tx_data[k]
                                         |                                          ^
                                         +-> packet capture -> packet bus -> rule table k -> kept buffer k
                                         |          \-> packet log                               |
                                         +-> period events (256 clocks ahead) -----------> island scheduler k
   aud_data[k] -> audio FIFO k ---------------------------------------------------------------^
   register port (clk_reg) -> handshake -> registers, rule tables, host stores, log reads

The decoder classifies every character, flags every island character that is
not a valid code, and writes one decoded word per clock into the delay line.
Packet capture checks every 32-character input packet against its five BCH
blocks, corrects it under the rule of `Correction rule`_, and broadcasts each
good packet on the packet bus. Each output's rule table keeps, drops or
replaces it. Each output editor re-encodes the delayed stream and replaces
the input's data islands with islands of its own.

Sizing
------

``NUM_OUTPUTS`` is the only sizing parameter (planned 4, accepted 2 to 5).
Per-output throughput does not depend on it. The register map, the BIST macro
numbering and the floorplan bands follow it. The top takes it from the define
``VRPT_NUM_OUTPUTS``, and 5 where the define is absent, so that each part's
design file sets it without overriding a parameter. The part
``vychegda_rpt_170`` is built at 5, the value whose placed cell count came
nearest the planned 95,000: the first placements gave 22,348 cells at 2
outputs, 36,886 at 4 and 44,800 at 5 (runs P2, P4 and P5 of
``runs/runs.rst``). With 5 outputs the block holds 18 macros. The part
``vychegda_rpt4_170`` is built at 4, the planned value, for a chip with four
transmitters, and holds 15 macros (``floorplan.rst``, Four-output part).

The planned size is corrected to the measured one. At 5 outputs the routed
layout holds 52,161 placed cells as sign-off counts them, without fill and
decap (sign-off run Z2 on the layout of run K1), so the plan is 52,000 placed
cells, and the cell ceiling of the limits is twice that, 104,000. The 95,000
of the first plan assumed about twice the logic per output that the RTL needs.

Character coding
================

Each clock carries two characters per channel. Character 0 is the earlier.
Channel ``c`` character ``k`` is ``rx_data[20c+10k+9 : 20c+10k]`` and, for
output ``j``, ``tx_data[60j+20c+10k+9 : 60j+20c+10k]``. A 10-bit character is
written here as ``q_out[9:0]`` with bit 0 sent first, as in the HDMI 1.4
specification, section 5.4.

Control tokens, indexed by ``{C1, C0}``:

=========  ==============
{C1, C0}   q_out[9:0]
=========  ==============
00         ``1101010100``
01         ``0010101011``
10         ``0101010100``
11         ``1010101011``
=========  ==============

Channel 0 carries ``{C1, C0} = {VSYNC, HSYNC}``, channel 1
``{CTL1, CTL0}`` and channel 2 ``{CTL3, CTL2}``. A video preamble is
``CTL3..CTL0 = 0001`` (CTL0 set) and a data-island preamble is ``0101``
(CTL0 and CTL2 set), each eight characters long.

TERC4 codes, indexed by the 4-bit value ``D[3:0]``:

====  ==============  ====  ==============
D     q_out[9:0]      D     q_out[9:0]
====  ==============  ====  ==============
0     ``1010011100``  8     ``1011001100``
1     ``1001100011``  9     ``0100111001``
2     ``1011100100``  10    ``0110011100``
3     ``1011100010``  11    ``1011000110``
4     ``0101110001``  12    ``1010001110``
5     ``0100011110``  13    ``1001110001``
6     ``0110001110``  14    ``0101100011``
7     ``0100111100``  15    ``1011000011``
====  ==============  ====  ==============

Guard bands are two characters long:

===================  ========================  ==============  ==============
guard band           channel 0                 channel 1       channel 2
===================  ========================  ==============  ==============
video                ``1011001100``            ``0100110011``  ``1011001100``
data island          TERC4 ``{1, 1, V, H}``    ``0100110011``  ``0100110011``
===================  ========================  ==============  ==============

Video characters use the 8b/10b transition-minimized code with running
disparity of the DVI 1.0 specification, section 3.2.3, on each channel. The
disparity count of every channel is cleared to zero on every character that is
not a video character.

Inside a data island, channel 0 carries ``D = {F, h, VSYNC, HSYNC}``, where
``h`` is the packet header bit of this character and ``F`` is 0 on the first
packet character of the island and 1 on every other one (1 in guard bands).
Channel 1 character ``i`` of a packet carries ``D[k] =`` bit ``2i`` of
subpacket ``k``, and channel 2 carries bit ``2i+1``.

Input decoding
==============

Character classes
-----------------

The decoder gives every input character one of four classes:

=====  ==========  ===============================================================
code   class       payload kept (24 bits)
=====  ==========  ===============================================================
0      control     ``[1:0] = {VSYNC, HSYNC}``, ``[3:2] = {CTL1, CTL0}``, ``[5:4] = {CTL3, CTL2}``, rest 0
1      video       ``[7:0]`` channel 0, ``[15:8]`` channel 1, ``[23:16]`` channel 2 pixel bits
2      video GB    0
3      island      ``[1:0] = {VSYNC, HSYNC}``, rest 0 (guard bands and packet characters)
=====  ==========  ===============================================================

The period tracker decides the class from the sequence of characters:

* A control token on channel 0 ends a video period. Control characters keep
  the last preamble type: a run of at least four characters with
  ``CTL = 0001`` marks a video preamble, and with ``0101`` a data-island
  preamble. A guard band start clears the type.
* After a video preamble, the first character whose channel 1 is the guard
  band code starts the two-character video guard band, and video follows.
* After a data-island preamble, the first character whose channels 1 and 2
  are both the guard band code starts the two-character leading guard band.
  Packets of 32 characters follow. At each packet boundary, a character with
  channels 1 and 2 both equal to the guard band code starts the
  two-character trailing guard band, which ends the island. Any other
  character there starts a packet of 32 characters.
* A character with a control token on all three channels ends the island
  wherever it lies in it, in a guard band or in a packet. It is a control
  character, and tracking goes on as in any control period. No island
  character carries a control token, and an error of one or two bits turns no
  TERC4 or guard band code into one. An island with a damaged trailing guard
  band therefore ends at the first control character after it, and a damaged
  packet character never ends an island early. A packet cut short there is
  neither counted nor checked.

Flags and synchronization bits
------------------------------

A packet character of a channel is flagged when it is not one of the sixteen
TERC4 codes. A flagged character decodes to ``D = 0``. Channel 0 of a flagged
packet character does not change HSYNC and VSYNC: the class-3 payload keeps
the last value decoded from a valid character, so a flagged character never
makes a sync edge. HSYNC and VSYNC of control and guard-band characters are
taken as decoded.

The active levels of HSYNC and VSYNC are set in ``CTRL``. A write of ``CTRL``
makes no edge by itself. A leading edge is the first character at which the
signal takes its active level.

After a reset or a BIST run, the detectors start from HSYNC and VSYNC low, as
the outputs send them during reset and fill. An active-high signal that is
already high on the first character therefore makes a leading edge there. An
input island under way at the release is not recognized. Its characters leave
as control characters with HSYNC and VSYNC held.

The input's data-island packets never reach the outputs. Their preambles turn
into plain control characters (``CTL = 0000``) on the outputs, and their
characters into control characters carrying the same HSYNC and VSYNC, unless an
island of the output's own lies there.

Delay line
==========

The delay line stores one 64-bit word per clock: character 0 in bits
``[25:0]`` and character 1 in bits ``[51:26]``, each as ``{class[1:0],
payload[23:0]}``, and bits ``[63:52]`` zero. Its low half is one
``RM_IHPSG13_2P_256x32_c2_bm_bist`` (DL_A), its high half another (DL_B).
Port A writes every clock and port B reads every clock.

A fill counter, cleared by reset and by a BIST run, counts words written.
Until 256 words have been written since the last clear, every word read out is
forced to two control characters with zero payload, and the outputs schedule
no island and take no audio word. The first live word is read in the clock of
the 256th write and reaches the editors 261 clocks after reset release. Each output therefore starts with a full
control period and never reads a word that was not written since reset.
A slot is chosen only once the first live word has reached the editor, so
the opportunities whose choice would come earlier are skipped, among them
those of edges and blank starts in the first few live characters. A VSYNC
leading edge among them gets no GCP, and the keep-out of rule 4 after it
still holds.

The read data are registered at the macro pins and copied to every output
through three register stages, one copy per output. The front end's period
events (blank start, video guard band start, HSYNC and VSYNC leading edges,
each with the character position) travel the same stages without the
delay line, so each editor sees every event exactly 256 clocks before the
word that holds it.

Latency
-------

The latency ``L`` is the number of clock edges from the edge that loads a
character pair into the input port register to the edge that loads the same
pair, re-encoded, into the output port register of any output.
``L = 272`` for every output, in every period type, from the first live word
on. It is split as follows:

=======================================  ======
stage                                    clocks
=======================================  ======
decode and classify                      2
delay line, write register to read reg.  256
fan-out to the editors                   3
period select and island insertion       5
encode with running disparity            5
output port register                     1
total                                    272
=======================================  ======

Every output takes its stream from the same read registers through equal
stages, so the latency is the same on every output by construction.

Packets
=======

Packet bits
-----------

A packet is 248 bits ``P[247:0]`` without parity: the header bytes
``HB0 = P[7:0]``, ``HB1 = P[15:8]``, ``HB2 = P[23:16]``, then subpacket ``k``
(``k = 0..3``) in ``P[24+56k+55 : 24+56k]`` with its byte 0 lowest. ``HB0`` is
the packet type.

A packet moves inside the block and on the audio link as eight 32-bit words.
Word ``w`` holds ``P[31w+30 : 31w]`` in bits ``[30:0]``. Bit 31 is the
first-word flag: 1 in word 0 and 0 in words 1 to 7. The 64-bit memories hold
words ``2j`` and ``2j+1`` in bits ``[31:0]`` and ``[63:32]`` of their word
``j``.

BCH blocks
----------

Each packet has five BCH blocks: the header block of 32 bits (``HB0`` to
``HB2`` least significant bit first, then 8 parity bits) and four subpacket
blocks of 64 bits (the subpacket's 56 bits least significant bit first, then 8
parity bits), as in the HDMI 1.4 specification, section 5.2.3.4. Header bit
``i`` travels on channel 0 of packet character ``i``. Subpacket bits ``2i`` and
``2i+1`` travel on channels 1 and 2 of packet character ``i``.

Parity and syndromes use one 8-bit register ``r``, cleared at the start of the
block, and for each bit ``b`` in order::

   r = (r >> 1) ^ ((r[0] ^ b) ? 8'h83 : 8'h00)

After the data bits, ``r`` is the parity, sent least significant bit first.
After all bits of a received block, ``r`` is the syndrome, zero for a
codeword. The syndrome of a single error at bit ``p`` is the value of ``r``
after a block that is zero but for a one at ``p``. Each subpacket block takes
four bits per clock and the header block two, so the syndromes keep pace with
one packet every 16 clocks.

Correction rule
---------------

Let ``n`` be the number of flagged channel characters that carry bits of a
block (channel 0 characters for the header block, channel 1 and 2 characters
for each subpacket block), and ``s`` its syndrome. The block is:

========================  =========================================================
case                      result
========================  =========================================================
``s = 0``, ``n <= 3``     accepted as received
``s = 0``, ``n >= 4``     uncorrectable
``s != 0``, ``n = 1``     corrected, if ``s`` is the syndrome of the one bit that the
                          flagged character carries; otherwise uncorrectable
``s != 0``, ``n != 1``    uncorrectable
========================  =========================================================

The code has distance 4, so a zero syndrome with at most three damaged bits
means no damage; four flagged characters can hide a codeword-shaped error,
which is why they drop the packet even with a zero syndrome. A correction is
made only inside the one character known to be bad, because about half of
all triple errors have a single error's syndrome. An error that turns a
TERC4 code into another valid code is not flagged. Held errors of up to four
characters on one channel can never give a zero syndrome.

A packet with any uncorrectable block is dropped and counted in
``DROP_COUNT``, and may be logged. A correction of a parity bit counts as a
correction. A packet with at least one corrected block
and none uncorrectable is counted in ``CORRECTED_COUNT`` and broadcast with
the corrected bits. Every packet received, good or not, is counted in
``PACKET_COUNT``.

Capture finishes the syndromes and the correction of a packet, and drives its
word 0 on the packet bus, within 8 clocks of the clock that carries its last
character.

Packet bus
----------

Capture broadcasts each accepted packet as its eight words, one word every
second clock, so no packet takes fewer than 16 clocks and any 16 consecutive
clocks hold at most eight bus words. Each output receives the bus through
register stages of equal depth. A kept packet is complete in every output's
kept buffer 23 clock edges after the edge that loads its last character into
the input port register, so a choice made in the clock that follows that
edge or later can take it.

Packet log
----------

The log is one ``RM_IHPSG13_1P_64x64_c2_bm_bist`` holding 16 entries of four
64-bit words, written in a circle. A packet is logged when ``LOG_CTRL.ENABLE``
is set and either its type matches (``(HB0 ^ LOG_CTRL.TYPE) & LOG_CTRL.MASK``
is zero, for accepted packets) or it was dropped and ``LOG_CTRL.DROPPED`` is
set. A log entry holds the packet words as received after correction, with bit
31 of word 1 set if a block was corrected and bit 31 of word 2 set if the packet
was dropped (a dropped packet can carry both). Capture writes the four memory words in four consecutive clocks
and has priority over host reads.

Output editor
=============

Each output ``k`` has an editor with a rule table, a kept buffer, an audio
FIFO, a host packet store, an island scheduler, a packet assembler and an
encoder.

Rule table
----------

The rule table has 16 entries (``RULE0`` to ``RULE15``) and a default
(``RULE_DEFAULT``). For each packet on the bus, the lowest enabled entry whose
type equals ``HB0`` decides; with no match the default decides. The actions:

========  ==================================================================
action    effect
========  ==================================================================
keep      the packet goes into the kept buffer
drop      the packet is not used
replace   the packet is not used, and the entry's host slot becomes pending
========  ==================================================================

The table is read when word 0 of the packet arrives. A rule write takes effect
for every packet whose word 0 arrives after the write.

Rules 0 to 2 of every output reset to drop Null, audio sample and General
Control Packets, and the other rules reset disabled. The metal-only ECO of
release 1.2 makes rule 3 of output 3 reset to 80000183h, which drops SPD
InfoFrames (type 83h) on that output from reset (``interface.rst``, Metal-only
ECO). The RTL gives that value as the ``RULE3_RESET`` parameter of
``rule_table`` after ``eco/rtl.patch``, and the frozen RTL leaves it 0.

Kept buffer
-----------

One ``RM_IHPSG13_1P_256x32_c2_bm_bist`` holds 32 packets of eight words in
arrival order. Bus words are written on the clocks they arrive, which never
follow one another, and the scheduler reads on the clocks between. A packet
whose word 0 arrives while all 32 places are taken is dropped, counted in
``KEPT_DROP_COUNT`` and flagged in ``IRQ_STATUS``.

Audio FIFO
----------

One ``RM_IHPSG13_1P_256x32_c2_bm_bist`` holds 32 audio packets of eight words.
A word moves at a clock edge at which ``aud_valid[k]`` and ``aud_ready[k]`` are
both high, into an input register at the link pins. It is written to the
memory in the next clock in which the scheduler does not read the FIFO, and
counts as written for the room that ``aud_ready`` reports. ``aud_ready[k]`` is high when the editor is out of reset and out of
BIST, the delay line is full, the FIFO has room for a word, and the scheduler
is not reading the FIFO in that clock. A word with bit 31 set starts a packet
and discards any incomplete one. A word with bit 31 clear is added to the
packet in progress, or discarded if none is in progress. A packet becomes
eligible in the clock after its eighth word is written. After a reset or a BIST run, words are
discarded until one with bit 31 set arrives, so the link realigns on the next
packet.

Host packet store
-----------------

One ``RM_IHPSG13_1P_64x64_c2_bm_bist`` holds 16 host slots of eight words,
written through the register window. Each slot has a valid bit in
``HOST_VALID`` and a mode bit in ``HOST_LINE``. A valid slot becomes pending
at every HSYNC leading edge if its mode bit is set, at every VSYNC leading edge
if it is clear, and on every match of a replace rule that names it. An edge makes slots pending when it reaches the editor's stream input, so
the first slot of an island opened at that edge, chosen before it, does not
yet see it. A pending slot is sent once, in the first slot of an island where
it is the first choice, and is then no longer pending. Clearing a valid bit
clears the slot's pending bit. A ``HOST_VALID`` write reaches the store two
clocks after its strobe, and a slot whose valid bit clears at the next edge is
no longer a choice in that clock.

The scheduler copies a slot's four memory words in four consecutive clocks.
The copy has priority over the host, so a host access to the store waits for
it. A copy starts only if the slot's valid bit is set in its first clock,
which the choice above ensures. A copy cancelled there would leave its island
slot empty and end the island (``rtl/island_scheduler.v``, the ``host_cancel``
branch). To change a slot, the host clears the valid bit, rewrites the slot
and sets the valid bit again, so a packet is never sent half old and half new.

The cancelled-copy branch could no longer fire, and release 1.4 removed it. The store raises ``cancel`` only
while ``take`` is high and the valid bit of ``take_slot`` is clear. ``take``
is high for one clock after a choice, because the pending start or the running
island keeps the scheduler clock running in that clock and its next edge
clears ``take``. ``take_slot`` is the slot chosen at that edge, and only a
slot whose valid bit is still set after the edge can be chosen. The slot's
valid bit is therefore set in the one clock in which ``take`` is high, and a
``HOST_VALID`` clear that lands in a later clock of the copy finds ``take``
low. ``make prove_host_cancel`` proves this for ``host_store`` and
``island_scheduler`` connected as in ``tx_editor``, with every other input
free, once with ``test_enable`` low and once with it free
(``tb/formal/host_cancel.sby``). The same proof fails on release 1.0's host
store (``make prove_host_cancel_bad``), where a clear in the clock of a choice
takes the branch at the next edge, as the bench once showed. Release 1.4
removed the branch and the store's ``cancel`` output (see `RTL freeze`_),
and the proof now builds the branch's former condition, a take of a slot
whose valid bit is clear, from the store's ``valid`` output.

General Control Packet
----------------------

The editor makes its own General Control Packet: ``HB0 = 03h``,
``HB1 = HB2 = 0``, and every subpacket ``SB0 = OUT_CTRL.GCP_SB0``,
``SB1 = OUT_CTRL.GCP_SB1``, other bytes 0. The input's GCP is handled by the
rule table like any other packet (dropped by the reset rules).

Island rules
------------

Each output's islands keep these rules, all counted in characters of the
output stream:

1. An island is an 8-character data-island preamble, a 2-character leading
   guard band, 1 to 18 packets of 32 characters and a 2-character trailing
   guard band. Its preamble starts on character 0 of a clock.
2. An island lies inside one blank (a run of non-video characters). At least
   4 control characters come before its preamble in that blank, and at least
   12 control characters (a following preamble included) come after its
   trailing guard band before the next island or the video guard band. An
   island also leaves the opportunity of a coming VSYNC leading edge free: its
   trailing guard band ends at least 12 control characters before that
   opportunity's preamble. This binds every island but the one at that
   edge's own opportunity (rule 4). The scheduler keeps it at every choice, so
   an island opened at another opportunity never holds a VSYNC leading edge
   from 3 characters before its preamble to its end.
3. An island starts only at an opportunity: the first character 0 that is at
   least 4 characters after (a) the start of a blank that follows video, or
   (b) an HSYNC or VSYNC leading edge. An opportunity is taken when rule 2
   leaves room for at least one packet and a packet is eligible for the first
   slot; otherwise it is skipped.
4. At a VSYNC leading edge ``e``, the island taken at opportunity (b) carries
   the General Control Packet as its first packet and ends by ``e + 384``.
   No island character lies in ``[e + 384, e + 660)``, which keeps the control
   period after VSYNC free for the HDCP neighbor. An island whose preamble
   starts 4 or 5 characters after a VSYNC leading edge is the island at that
   edge's opportunity, whichever opportunity it was chosen for, and carries
   the GCP. A VSYNC opportunity is skipped, and that frame has no GCP, only
   where rule 2 or the keep-out of an earlier edge leaves no room for one
   packet, or before the outputs are live after a reset (see `Delay line`_).
   In the CEA-861 formats the VSYNC leading edge lies on an HSYNC leading edge
   or half a line from one.
5. An island ends at the first slot for which no packet is eligible, at 18
   packets, or where the next packet would break rule 2 or 4.

With ``F`` characters of blank, an island at opportunity (a) holds at most
``floor((F - 30 - a) / 32)`` packets, with ``a`` 0 or 1 for the alignment to
character 0. At 2160p30 (``F = 560``) that is 16 packets, at 1080p60
(``F = 280``) 7, and at 720p60 (``F = 370``) 10.

Packet order and eligibility
----------------------------

For each slot of an island the scheduler takes the first eligible source in
this order:

1. the General Control Packet, in the first slot of the island at a VSYNC
   leading edge;
2. the lowest pending host slot;
3. the oldest complete packet in the audio FIFO;
4. the oldest packet in the kept buffer.

The choice for a slot is made 16 clocks before the slot's first character
enters the packet assembler, when the previous slot starts. Counted at the
ports of every output, the clock edge that registers the choice comes 26
edges before the edge that loads the slot's first character pair into the
output port register, ``aud_ready`` falls for the slot's audio FIFO reads 25
edges before it, and the FIFO macro reads the slot's first word 24 edges
before it. A packet is
eligible only if it is complete at that moment (the eighth word written, or
the host slot pending and valid), because the first four character pairs of a
packet carry bits of every word and the parity covers them all. The prefetch
reads the audio FIFO in eight consecutive clocks and the host store in four,
both after the choice. Eight reads on alternate clocks do not fit in the 16
clocks that follow the choice, so the kept buffer's reads start 3 clocks
before it, on the oldest packet, and their words are loaded only if the kept
buffer wins the slot. Its words are written at least as early as they are
read, because bus words also come every second clock, so a kept packet that
is complete at the choice is read whole.

Encoder
-------

Per character, the editor sends, in this order of precedence: its own island
character; the video character, re-encoded with running disparity; the video
guard band; a control token with HSYNC and VSYNC of the input, with
``CTL = 0001`` where the input had a video preamble character and ``0000``
elsewhere outside its own island preambles.

The running disparity loop closes in one clock for both characters of a
clock: the transition-minimized word ``q_m`` and its count of ones are
computed a stage earlier, so the loop holds only the two sign decisions and
two 5-bit additions.

Clocks and resets
=================

=========  =====================  =========  ===========================================
clock      source                 period     domain
=========  =====================  =========  ===========================================
clk        receive PHY, west      5.882 ns   everything but the register-port front end
clk_reg    host, north            20 ns      register-port capture, handshake, status
=========  =====================  =========  ===========================================

``clk`` runs at half the character rate, from 12.6 MHz (640x480) to
170 MHz at HDMI 1.4's highest TMDS character rate of 340 MHz, and may stop
when the PHY loses lock. The clocks are
asynchronous to each other.

The input follows a video timing whose HSYNC leading edges, blank starts and
video guard bands each come at least 512 characters after the one before, and
whose VSYNC leading edges come at least 1,150 characters after the one
before, as in every CEA-861 format. The scheduler ignores an earlier one, so
shorter lines or frames are outside the design, and an output may then skip
opportunities and GCPs.

=========  ========  =====================================================  ==========
reset      domain    behaviour                                              min. length
=========  ========  =====================================================  ==========
rst_n      clk       asserted asynchronously, released through two stages   400 ns
rst_reg_n  clk_reg   asserted asynchronously, released through two stages   400 ns
=========  ========  =====================================================  ==========

The data-path reset, ``rst_n`` synchronized and joined with the BIST run
flag, is asserted at once and released through one register for each region:
the west column (receive front end, capture, delay line and the packet
counters of the register block), the spine (bus fan-out) and each editor band.
Each register is cleared by that reset and loads a one, so its region leaves
reset one clock after the data-path reset is released, and the recovery paths
of its tree start at a clock edge. In ``test_mode`` each region takes
``rst_n`` directly.

Each reset can be applied alone. 400 ns is five periods of the slowest
``clk`` and twenty of ``clk_reg``, long enough for the other domain to see the
reset through its two-stage status synchronizer before release.

rst_n alone
   Clears all ``clk``-domain state. ``tx_data`` carries control characters
   with zero HSYNC and VSYNC from the first clock edge of reset, ``aud_ready``
   is low. The register port refuses ``clk``-domain accesses (see
   ``interface.rst``) from the assertion until two ``clk_reg`` cycles after
   the ``clk`` domain leaves reset, and completes a refused or interrupted
   access with ``reg_ack``, zero data and the error bit.

rst_reg_n alone
   Clears the ``clk_reg`` half of the register port, including the request
   level and the held address, data and write flag, and keeps ``reg_ack``
   low. The ``clk`` side sees the request fall and abandons an access that it
   has not yet performed. ``clk``-domain state and traffic are untouched.

The ``clk`` side takes a request only after the request level has been seen
high for three consecutive clocks after its address and data were captured,
so a request cut short by ``rst_reg_n`` is never performed with half-cleared
address or data. The ``clk_reg`` side likewise takes read data only after the
acknowledge level has been seen high for two consecutive ``clk_reg`` cycles,
and answers two cycles later only if the ``clk`` domain has stayed out of
reset meanwhile. An ``rst_n`` that clears the read data as it is taken
therefore ends the access as refused, never with zero data and no error.

Clock activity
--------------

A bit in the ``clk`` domain changes every fourth clock while out of reset,
so it runs at an eighth of the ``clk`` rate. At 170 MHz each level lasts
23.5 ns, longer than a ``clk_reg`` period, and at 12.6 MHz the bit changes
every 317 ns, 16 ``clk_reg`` cycles. The ``clk_reg`` side synchronizes it and
marks ``clk`` as stopped when it has not changed for 64 ``clk_reg`` cycles. While ``clk`` is stopped or in reset, a
``clk``-domain access is refused at once with ``reg_ack``, zero read data and
the sticky ``ERROR.REFUSED`` bit, so the host bus never hangs, and nothing is
forwarded to the ``clk`` domain. An integration rule holds ``rst_n`` asserted
while the PHY is out of lock.

Clock tree
==========

``clk`` enters on the west edge beside the spine and clocks 11,859 pins in
K1: 7,223 registers and 40 SRAM clock pins directly, and 4,596 registers
behind 153 clock gates. Its tree has a designed upper part and leaves made by
the tree builder. The upper part carries the clock on strong buffers and wide
wires from the port to 33 taps, each at the centre of the sinks of one tile,
and the tree builder makes the leaves under each tap. ``flow/clock_trunk.tcl``
builds it inside the clock tree stage and finds every sink, macro and region
by query. ``clk_reg`` has 108 registers in the
north and is left to the tree builder. The settings are in the clock tree
group of ``flow/settings.tcl``.

=================  ===================  =====  =========================================================
level              cell                 cells  place
=================  ===================  =====  =========================================================
root               ``sg13g2_buf_16``    1      next to the clk port
trunk repeater     ``sg13g2_buf_16``    1      halfway from the root to the hub
hub                ``sg13g2_buf_16``    1      at the centre of the clk sinks
branch repeater    ``sg13g2_buf_16``    6      halfway along each branch
branch buffer      ``sg13g2_buf_16``    6      where the longest tap feed of its region is shortest
feed repeater      ``sg13g2_buf_16``    66     two along each tap feed, evenly spaced
tap                ``sg13g2_buf_16``    33     at the centre of the sinks of its tile
pad                ``sg13g2_buf_2``     142    in front of a tap, the one next to the tap resized
leaves             tree builder         2,694  under the taps and the clock gates
=================  ===================  =====  =========================================================

The counts are those of run T7 (``build/ct``, K1 placement). Of the 142 pads,
113 stayed ``sg13g2_buf_2`` and 29 were resized between ``sg13g2_buf_1`` and
``sg13g2_buf_16``. With the 153 clock gates the tree has 3,103 cells, against
2,442 for the tree builder alone in K1.

Regions and taps
----------------

The sinks fall into six regions by position. The west region is the macro
column, every macro that starts within a halo (40 um) of the core's west edge,
and reaches x = 824.8 um in K1. East of it, each output has a band of equal
height, as the editor zones of ``doc/floorplan.rst``. A region is cut into
tiles no larger than the tap span of 300 um, and into no more tiles than the
fanout limit of 8, because one branch buffer drives all taps of a region. A
tap stands at the centre of the sinks of its tile and its tree holds 60 to
906 registers. The registers behind a clock gate stay with the gate's tap
wherever they lie, so a gated tree can reach past its tile (2,434 of the
11,819 registers of T7 lie more than 300 um from their tap, 2,214 of them
gated). A region with more than 8 tiles would need a sub-branch level, which
the script does not build, so the west column of K1 gets 8 tiles of
387 x 351 um.

======  =====  ====  ============
region  sinks  taps  tile (um)
======  =====  ====  ============
west    1,843  8     387 x 351
band 0  1,049  5     283 x 292
band 1  1,190  5     285 x 292
band 2  1,320  5     285 x 296
band 3  1,401  5     284 x 293
band 4  613    5     283 x 293
======  =====  ====  ============

Trunk and branches
------------------

The hub stands at the centre of the clk sinks, (1300, 816) um in K1, in the
corridor. The trunk runs 1,277 um from the root at the port along the spine to
the hub. Each branch buffer stands where the longest feed to its taps is
shortest, found on a grid of 20 by 20 points over its taps. Vertical wires run
on Metal4, which the SRAMs block, so every path turns into its vertical leg
where no macro lies between its two heights, and its horizontal legs run on
Metal5, which passes over the SRAMs between their supply stripes.

The branches run 226 um (band 2) to 896 um (band 4), and the tap feeds 39 um
to 1,425 um, the longest round the west column to its north-west tap. Every
branch carries the same number of repeaters, and every tap feed the same
number, set by the longest path of its level at one repeater per 650 um. That
gives one repeater on each branch and two on each feed.

All levels use ``sg13g2_buf_16``, the strongest buffer of the kit, with a
4.8 pF limit and 16 fF of input. Over 650 um of the wide wire a stage takes
0.155 ns at the slow corner and leaves a 0.065 ns edge at its far end (root
and trunk repeater in T7). The hub drives six branches and reaches them with a
0.127 ns edge.

Wires and estimates
-------------------

The 223 nets above the taps take the rule ``clock_trunk``, twice the width and
twice the spacing on every layer. The power grid leaves Metal4 and Metal5 free
over the standard cells, because Metal5 is striped over the SRAMs only, so the
global route holds every clock net above the leaves to Metal4 and Metal5
(``flow/groute.tcl``, ``flow/route.tcl``). In T7 these nets have 20.5 mm of
wire, 13.9 mm on Metal5, 5.5 mm on Metal4 and the rest in pin access.
Extraction gives the 19 nets longer than 300 um 0.144 fF/um and 0.295 ohm/um,
against 0.086 fF/um and 0.68 ohm/um for a single-width Metal5 wire in the
platform's ``setRC.tcl``.

The placement estimates price a clock net by the layer values of
``setRC.tcl`` and its rule, and a signal net by the signal wire values
(2.07 ohm/um and 0.173 fF/um). The clock wire values of ``set_wire_rc -clock``
do not reach these nets. The trunk nets are therefore marked as clock nets.
As signal nets their estimate reached the taps 0.16 ns later on average than
routed (T2). In T7 the routed arrival at the 33 taps is 0.004 to 0.067 ns
later than the placement estimate, 0.030 ns on average. Raising the Metal4
and Metal5 capacitance of the estimates by a quarter removed the average but
left the spread of about 0.05 ns (T2), so the platform's values stand.

Leaves and balance
------------------

The tree builder first builds the trees behind the clock gates, every one of
which hangs on the clock port, and then the tap trees, with clusters of 8 and
the kit's fanout limit of 8 set on the design. Without that limit it hung up
to 27 loads on a tap's own net (T1). Built in one run with the taps, gated
registers came out up to 0.9 ns later than the rest of their tap. From
release 1.5 on, the capture gates' trees are built by the clock script
(`Macro feeds`_), and a gate whose registers lie across two or more macros
first moves to the middle of its registers: from the placer's place, by its
enable logic, the tree builder ran the mbist gate's tree 450 um east to a
host store's end and back (run G19). The other gates stay where the placer
put them.

A tap whose tile holds a deep gated tree comes out later than one without,
by up to 0.69 ns at the estimate. Pads go in front of the earlier taps until
the middle of each tap's register latencies, late at the slow corner, meets
that of the latest tap, and the pad next to each tap is then resized to the
nearest fit. From release 1.5 on, a tap gets a first pad only where it is
short by more than half a pad (0.05 ns), since a whole pad overshot a tap
short by 0.005 ns by 0.095 ns (run G19). From release 1.4 on the target is
the latest tap of registers.
A macro tap's capture registers sit behind their gate and may come later,
and padding every tap up to them put the mean arrival 0.14 ns later at the
tree stage. Trees behind clock gates are built of ``sg13g2_buf_2`` to
``sg13g2_buf_8`` without inverters, since the tree builder's inverters of up
to ``sg13g2_inv_16`` made them the latest of their taps, and every leaf is a
``sg13g2_buf_4``, where the tree builder took ``sg13g2_buf_8`` and
``sg13g2_buf_16`` (P0.12). A pad adds 0.099 ns at the slow corner, and the first one in
front of a tap 0.153 ns. In T7, 142 pads left the taps between 0.040 ns early
and 0.027 ns late at the estimate.

Macro feeds
-----------

Each SRAM hangs on a tap of its own together with the registers that capture
its read data (``dout_q``, ``a_dout_q`` and ``b_dout_q`` of its wrapper). The
macro's clock pins take the tap's net directly, and the capture registers a
lead buffer (``sg13g2_buf_4``) with the tree builder's leaves under it, so the
macro is clocked ahead of them by the delay of the lead buffer and the leaves.
Their clock paths are common down to the tap, so timing gives back the
pessimism of the derates above it. Placement puts every capture register at
the halo edge in front of its ``DOUT`` bit, so the read runs on a short wire.
From release 1.4 on, a single-port wrapper clocks its capture registers
through its capture gate (P0.1), which stands on the tap in place of the lead
buffer, so the gate and the leaves under it make the lead. The two
delay-line macros read in every clock and keep the lead buffer.

From release 1.5 on, each capture gate moves to the middle of its capture
registers, and the clock script builds its tree: a ``sg13g2_buf_8`` leaf at
the middle of each group of up to eight registers, the groups cut in two
along their longer extent, and a ``sg13g2_buf_16`` root beside the gate. A
host store's 64 registers line the 784 um pin edge of its macro, and the tree
builder had given them three or four levels, 0.65 to 0.88 ns behind the gate,
which set the balance target of every other tap; one host store's gate stood
on the far side of its macro. The script's two levels give leads of 0.45 to
0.50 ns at the tree stage. The other gates' trees stay with the tree builder,
because their registers lie in clusters up to 1,700 um apart, which the
script's trees left up to 0.28 ns apart (run G19).

The timed lead of a macro is the earliest arrival at its capture registers
less the latest arrival at its clock pin, at the slow corner with derates,
plus the pessimism of the common path. Its floor is 0.35 ns for the two
delay-line macros and 0.2 ns for the others, and the clock script pads the
lead buffer of a macro that comes within 0.05 ns of its floor. The lead is
charged to the macro's address, data and enable paths, whose registers sit
on the far side of the same edge.

The macro taps count against the fanout limit of their branch buffer. A band
takes its three macro taps beside five tiles. The west column, with seven
macros, hangs its macro taps on a macro branch buffer and is cut into six
tiles. The tap balance then treats each macro tap as a tap. From release 1.5
on, each macro tap on a macro branch has the same number of repeaters on its
feed as the register taps, on the path round the macros, and a branch point
is searched over the clear legs beside the macros as well as over its taps.
With every west macro tap at the middle of its macro's pin edge, the branch
had stood in the middle of the column, from where each feed ran round a
macro's end, and those taps came up to 0.30 ns later routed than estimated
(run G19).

Results
-------

The figures are those of ``make check_clocks`` on the routed layout. The
func and shift modes give the same clock figures at each corner. In the
170 MHz part (run U3) the tree has 31 taps of tiles and 18 macro taps, 252
pads, and a clk insertion of 2.192 to 2.385 ns with a skew of 0.193 ns at the
slow corner and 0.100 ns at the fast one; the SRAM clock pins run 0.328 to
0.454 ns ahead of the register mean, and the timed leads are 0.363 to
0.508 ns (``make sram_leads``). Latency is
the middle of the early and late arrival. On the final floorplan (run Z4)
the same structure gives a clk insertion of 2.110 to 2.329 ns and a skew of
0.218 ns at the slow corner, 0.916 to 1.008 ns and 0.092 ns at the fast one,
and a worst clock slew of 0.443 ns at a leaf buffer's input.

=========================================  ========  ====================  ====================
figure                                     corner    K1                    T7
=========================================  ========  ====================  ====================
clk insertion at the registers (ns)        slow      1.825 to 2.143        2.166 to 2.352
clk insertion at the registers (ns)        fast      0.799 to 0.996        0.938 to 1.025
clk skew (ns), bound 0.3                   slow      0.318                 0.185
clk skew (ns), bound 0.3                   fast      0.197                 0.087
worst clock slew at a tree pin (ns)        slow      0.198                 0.198
worst clock slew at a tree pin (ns)        fast      0.159                 0.090
SRAM clock pins against register mean      slow      -0.418 to -0.288      -0.405 to -0.330
clk_reg skew (ns)                          slow      0.009                 0.010
setup slack after routing (ns)             slow      +0.680                +0.581
hold slack after routing (ns)              fast      +0.040                +0.028
=========================================  ========  ====================  ====================

The tree costs hold buffers. Before its hold repair the clock tree stage of
T7 found 3,321 endpoints short of the hold margin, against 1,783 in K1, and
inserted 2,533 hold buffers against 1,436, which took utilization after the
stage from 67.8% to 70.0%. Registers under different taps share the
clock down to the hub or to their branch buffer, and the 5% derates act on
the pads and the gated trees below it, which is the likely cause
(``doc/design_review.rst``, R4-1 and R4-4).

The estimate at the clock tree stage put the register latencies of T7
between 2.157 and 2.258 ns. Most of the routed spread comes from the leaves of
the west column, whose tiles straddle macros, and which route up to 0.078 ns
slower than estimated against 0.031 ns in the bands. The rest is the spread of
0.063 ns in the routed arrival at the taps.

Runs T1 to T7 each start from the K1 placement and go through the clock tree,
decap, global and detailed routing in their own folder. T1 had 22 tap nets
over the fanout limit (skew 0.181 ns slow). T2 set the fanout limit on the
design (0.159 ns) but held the trunk to its layers by a command outside
OpenROAD's set. T3 built the leaves from the 4, 8 and 16 drive buffers only
(0.244 ns) and was dropped. T4 marked the trunk as clock nets and set the
clock layers in the global route (0.185 ns), and T5 to T7 repeat it with
plain names and the scripts as committed, with the same figures.

Modes and test
==============

=====  ============================  ==========================  =========================================
mode   constraints                   clocks                      case analysis
=====  ============================  ==========================  =========================================
func   ``constraints/func_170.sdc``  clk 5.882 ns, clk_reg 20    ``test_mode = 0``, ``scan_en = 0``
shift  ``constraints/shift.sdc``     clk and clk_reg 40 ns       ``test_mode = 1``, ``scan_en = 1``
=====  ============================  ==========================  =========================================

All registers become scan registers (``sg13g2_sdfrbp_1``) after synthesis,
stitched in 31 chains on ``clk`` within 5% of each other's length and a 32nd
chain of the ``clk_reg`` registers. In ``test_mode`` the reset synchronizers
and the region release registers are bypassed (the internal resets follow
``rst_n`` and ``rst_reg_n``) and the clock gates pass the clock while
``scan_en`` is high.

Clock gates are ``sg13g2_slgcp_1`` cells inside the ``clock_gate`` wrapper,
with the test enable driven by ``scan_en``.

Memory BIST
===========

``mbist_start`` is asynchronous. Its rising edge, synchronized into ``clk``,
starts a run when ``clk`` is out of reset and no run is active. A start input
that is already high when ``rst_n`` is released counts as a rising edge. A run tests
every macro with March C- (up: w0; up: r0 w1; up: r1 w0; down: r0 w1; down: r1
w0; either: r0) over all-zero and all-one words, through the macros' own BIST
ports. The 256-word macros and the 64-word macros run side by side, each over
its own depth, and the two-port macros repeat the final read element through
port B.

A run holds the ``clk``-domain data path in reset from start to finish, so
``tx_data`` carries control characters, ``aud_ready`` is low and
``clk``-domain register accesses wait until the run ends. The controller drives
``MEN`` and ``BIST_MEN`` low for one clock before ``BIST_EN`` rises and one
clock after it falls, as the macro datasheet requires; every SRAM wrapper
asserts this in simulation.

A run clears: the delay line fill counter, all buffer pointers and counts,
the scheduler, pending host slots, ``HOST_VALID``, the packet counters, the
log pointers and ``IRQ_STATUS`` but its BIST bit. It keeps ``CTRL``,
``IRQ_ENABLE``, ``LOG_CTRL``, ``OUT_CTRL``, ``HOST_LINE``, the rule tables and
``RULE_DEFAULT``. After a run the host reloads its host slots and sets
``HOST_VALID`` again.

A run takes eleven sweeps of 256 addresses (w0, four elements of a read and
a write, r0, and r0 through port B), 2,816 test clocks, and 8 more for entry
and exit, so the data path is held for exactly 2,824 clocks whatever the
number of outputs.

``mbist_done`` rises when a run ends and stays high until the next start or
``rst_n``.
``mbist_fail`` is high with it if any macro failed. ``BIST_RESULT`` gives one
fail bit per macro:

======  =================================
bit     macro
======  =================================
0       DL_A, delay line bits 31:0
1       DL_B, delay line bits 63:32
2       LOG, packet log
3+3k    AF k, audio FIFO of output k
4+3k    KB k, kept buffer of output k
5+3k    HS k, host store of output k
======  =================================

Budgets
=======

Memory ports
------------

Every single-port macro takes at most one access a clock. Per 16 clocks, the
time of one packet at the highest rate:

=============  =========================================  ===========================================  =====
memory         writes                                     reads                                        total
=============  =========================================  ===========================================  =====
delay line     16 on port A                               16 on port B                                 2 ports
kept buffer    at most 8 (bus words never in adjacent     8 on the clocks between (one packet)          16
               clocks)
audio FIFO     up to 16, less the read clocks             8 consecutive (one packet)                   16
host store     host writes, at most 1 per handshake       4 consecutive (one copy)                     <= 5
packet log     4 consecutive per logged packet            host reads, at most 1 per handshake          <= 5
=============  =========================================  ===========================================  =====

The kept buffer is the only memory that must sustain one packet in and one
out every 16 clocks, which the alternation of bus words and reads gives. The
audio link keeps at least 8 clocks in 16 even while an island sends only audio
packets.

Island capacity
---------------

Islands hold at most ``floor((F - 30 - a) / 32)`` packets in a horizontal
blank of ``F`` characters. The 30 characters are 4 control characters, the
8-character preamble, two 2-character guard bands and the 12-character
control period before the video guard band.

=============  ===========  =====  ============  =======================
format         line total   F      packets       lines per second
=============  ===========  =====  ============  =======================
640x480p60     800          160    4             31,469
1280x720p60    1650         370    10            45,000
1920x1080p60   2200         280    7             67,500
3840x2160p30   4400         560    16            67,500
=============  ===========  =====  ============  =======================

192 kHz 8-channel audio needs 192,000 audio sample packets a second, or 2.84
a line at 2160p30, well inside the 16 slots. Lines of the vertical blank carry
islands of up to 18 packets each, so 90 blank lines take 1,620 slots against
the 256 or so audio packets of one frame time.

Timing
------

The period is 5.882 ns, with 0.177 ns setup uncertainty (3%) and 5% derate
on cells and nets at the slow corner (1.08 V, 125 C). Release 1.0 was timed
at 6.666 ns with 0.2 ns, and every path loses about 0.76 ns against it. The
port budgets belong to the neighbours and do not change.

=====================================  ===========================================================  ==========
path                                   budget at 5.882 ns                                           plan
=====================================  ===========================================================  ==========
SRAM read to register                  clock-to-output 5.13 to 5.57 ns x 1.05 and the scan          lead 0.35 ns
                                       flop's setup of 0.32 to 0.34 ns exceed 5.882 - 0.177 ns;     (delay line),
                                       the macro is clocked ahead of its capture registers          0.2 ns others
register to SRAM input                 setup of address, data and enables 0.31 to 0.97 ns, less     lead charged
                                       the lead
input ``rx_data``                      3.0 ns outside; straight into the input port register         2.7 inside
output ``tx_data``                     3.6 ns outside; straight from the output port register        2.1 inside
``aud_valid`` and ``aud_data``         2.7 ns outside; straight into the link's input register      3.0 inside
data-path reset release                one register per region; recovery from its clock edge        one clock
                                       through the region's tree
crossings                              one clk period, 5.882 ns                                      as 1.0
=====================================  ===========================================================  ==========

The macros' input hold times are up to 1.03 ns at the slow corner and 0.40 ns
at the fast one, and the lead helps them. The timed lead of every macro and
its read and input slack are reported by ``make sram_leads``.

Power
-----

The peak workload is 2160p30 with every output rebuilding a 16-packet island
in every horizontal blank and every audio FIFO streaming. It is estimated at
150 to 250 mW. The requirement limits the static drop to 2% per rail at 1.25
times that power. Static drop scales with current, so at the workload's own
power, the figure that sign-off measures, the limit is 2% / 1.25 = 1.6%, or
19.2 mV of the 1.2 V supply.

The four-output part draws at most 120.0 mW at the workload from release
1.4 on, as the sign-off's power figure on the bench's power window (a goal
of ``signoff/vychegda_rpt4_170.toml``). Release 1.3 drew 131.4 mW, and run
P0 (``runs/P0.rst``) found 25.4 mW of it in the clock tree's leaves and
46.1 mW at the registers' clock pins, while about 2,100 registers changed in
under 3% of the clocks. Those groups sit behind clock gates from release 1.4
on:

=====  =====================================  ===========================================================
row    group                                  gate enable
=====  =====================================  ===========================================================
P0.1   read-capture registers of every        the wrapper's registered functional or BIST read
       single-port SRAM wrapper
P0.2   audio FIFO write and read state, tags  the write conditions and ``take``, and the read flags
P0.3   host store valid load, pending slots,  each group's load strobes, edges, takes and busy flags
       copy and access state
P0.4   kept buffer write state, counters,     the write conditions, ``packet_done``, ``take``, the drop
       drop counter, read tags                pulse and clear, the read flags
P0.5   editor register-port response          ``reg_sel`` and the response flags
P0.6   capture pair, result and held          the pair valid, packet end and event flags
       registers, log control
P0.7   register file access, configuration,   the access request and busy flag, and the event inputs
       status and counters
P0.8   bus fan-out word register and copies   the valid of each stage and of the stage before it
P0.9   scheduler event timers, vsync          the timer's armed flag or its event
       distance
P0.10  BIST sequencer                         the start edge and any state but idle
=====  =====================================  ===========================================================

Each gate is a ``clock_gate`` wrapper opened by ``scan_en`` in shift, takes
at least 8 registers, and is enabled from registers through a short path,
because its enable is checked against the gate's own clock, which arrives
about 1 ns before the registers'. Every enable is the OR of its group's own
update conditions, so each register holds exactly the value it would have on
the free clock. The bus fan-out words and the capture's held half-word are
the two exceptions: they load only while their valid is high and are read
only under that valid. Groups that change in most clocks stay on the free
clock: the output pipelines and encoders, the delay line, the front end,
the assembler's sub-packets, the held audio word, which loads whenever the
link is ready, and the kept buffer's read state, whose start comes from the
scheduler's comparators. The clk side of the register port (P0.11) stays
ungated too. Its 86 registers lie between the north edge and the register
file, and behind one gate their tree made the five-output part's latest tap
0.16 ns later than the next, which every other tap was padded up to.

Outline
-------

The 170 MHz part keeps release 1.0's die of 2318.88 x 1546.02 um and its
core of 2238.24 x 1462.86 um, so that it drops into the same place on the
chip. ``flow/floorplan.tcl`` reads the die from ``flow/interface_1.0.tsv``,
the list of release 1.0's die and port shapes, and ``flow/pins.tcl`` places
every signal pin as that list gives it; ``make check_interface`` fails on any
difference in the die, a pin or a supply tap. Its netlist of 12,184
registers fills the core to 62.7% at scan size (run U3). The derivation below
is release 1.0's.

The outline is sized from the synthesized netlist of the frozen RTL, at 62%
starting utilization of the core, with the die at an aspect ratio of 1.5,
because the die is what the chip top receives. Every register is counted at
the size of its scan twin (``sg13g2_sdfrbp_1``, 68.95 um2, against 52.62 um2
for ``sg13g2_dfrbp_1``), because the layout swaps all of them (11,927 in release 1.0) before
placement. Cell areas are LEF outlines (the synthesis report's Liberty area is
842,863 um2). The supply ring takes margins of m_x = 40.32 um (84 sites) and
m_y = 41.58 um (11 rows) on each side. The die height H solves
(1.5 H - 2 m_x)(H - 2 m_y) = A_core, and the core is then rounded to whole
rows (3.78 um) and sites (0.48 um). The areas are those that the floorplan
stage measures (``flow/floorplan.tcl``, run N1)::

   A_cells  = 843,019 um2 as synthesized, 1,037,782 um2 at scan size
   A_macros = 990,353 um2 (18 SRAMs)
   A_core   = (1,037,782 + 990,353) / 0.62 = 3,271,186 um2
   H        = 1545.3 um, core height 1545.3 - 83.16 = 1462.1 um, 387 rows = 1462.86 um
   H_die    = 1462.86 + 83.16 = 1546.02 um
   W_core   = 1.5 x 1546.02 - 80.64 = 2238.39 um, 4663 sites = 2238.24 um
   W_die    = 2238.24 + 80.64 = 2318.88 um

The core is 2238.24 x 1462.86 um (61.9% after rounding) and the die
2318.88 x 1546.02 um, 1.4999:1 and 3,585,035 um2, inside the outline goal
of 3,590,000 um2. Until run N1 the core, not the die, was held at 1.5:1
(die 2297.76 x 1561.14 um, 1.472:1). The derivation of the macro arrangement
inside the core is in ``doc/floorplan.rst``.

RTL freeze
----------

The RTL of release 1.5 is frozen at commit 575613b, the last commit that
changed ``rtl/``. It differs from release 1.0's in the changes below, each
with its reason. Releases 1.1 to 1.3 were frozen at commit df34f0e, after the
first three, and release 1.4 at commit bc269a0, before the last two.

=========================  ==============================================  =======================================
change                     reason                                          commit
=========================  ==============================================  =======================================
a release register per     239 reset pins missed recovery at 5.882 ns on   a8b66d4 (``rtl/reset_release.v``)
region of the data path    release 1.0's layout (run T170, SG-1)
an input register per      audio inputs reached the FIFO and its SRAM      a8b66d4 (``rtl/audio_fifo.v``)
audio link                 unregistered and missed (run T170, SG-3)
a host slot whose valid    the bench's ``rules_host`` run failed at        df34f0e (``rtl/host_store.v``)
bit clears is no longer a  5.882 ns: a clear in the clock of a choice
choice                     ended an island (``runs/signoff.rst``, B170)
clock gates on idle        release 1.3's four-output part drew 131.4 mW,   35d45fb, 8e65a08, 540a115, bc269a0
register groups            and about 2,100 registers were idle in over
                           97% of the clocks (run P0, rows P0.1 to P0.10)
removal of the cancelled-  unreachable, as ``make prove_host_cancel``      bc269a0 (``rtl/island_scheduler.v``,
copy branch and the store  proves                                          ``rtl/host_store.v``)
``cancel`` output
a control token on all     one flipped bit in the first trailing guard     575613b (``rtl/rx_frontend.v``)
three channels ends an     band sent about two lines of every output as
input island               control characters (design review DF-1)
the ``clk`` activity bit   ``clk`` at twice ``clk_reg`` read as stopped,   575613b (``rtl/reg_if.v``)
changes every fourth       and every ``clk``-domain access was refused
clock                      (design review DF-2)
=========================  ==============================================  =======================================

Release 1.0's RTL was frozen at commit f444e24.
At that point line coverage was 99.35% and branch coverage 99.21% (sign-off
run V1), both over the 90% bar, and coverage runs in CI from then on. Every
mutant of the last mutant run is caught but one, which ``tb/README.rst``
lists with its analysis. A later change of ``rtl/`` needs a reason from a
report, a review or a failing test, and is listed here with that reason.

Nothing is listed for the next change of ``rtl/``. The RTL of releases 1.1
to 1.3 keeps the cancelled-copy branch, because their layouts are frozen.

Verification
============

The reference model (``model/``) and the self-checking testbench (``tb/``)
are written from this specification. The testbench runs are listed in
``tb/README.rst``. The sustained workload prints these figures:

=========================  ===================================================================  =========
figure                     meaning                                                              bound
=========================  ===================================================================  =========
latency_clocks             input port register to output port register                          <= 272
latency_spread_clocks      largest difference between outputs                                   0
island_packets_min         fewest packets in the horizontal blank of any active line            >= 16
packet_clocks_max          most clocks between packet starts within an island                   <= 16
=========================  ===================================================================  =========
