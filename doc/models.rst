================
Protocol models
================

Two Murphi models check the island framing and the host-slot handshake of an
output editor ahead of their RTL. They are checked with Rumur, and
``model/murphi/run.sh`` builds and runs both into ``build/model/``. The script
fails when either model finds an error or runs for more than five minutes.

Island framing
==============

``model/murphi/island_framing.m`` advances one clock (two characters) per
step. In each step the stream, the scheduler and the output path exchange
messages, and a monitor checks the output characters against the island
rules.

=============  ===================================================================
process        behaviour
=============  ===================================================================
stream         video of 24 clocks, then a blank with its start, an HSYNC leading
               edge and the video guard band, each on character 0 or 1. A
               vertical blank carries the VSYNC leading edge on its HSYNC edge.
               The blank's events are sent to the scheduler when the video before
               it starts, which stands for the delay line's lookahead.
scheduler      opportunities, the choice for each slot 16 clocks before it, the
               room and packet limits, the packet order, the prefetch into the
               staging buffer and the island end
output path    preamble, leading guard band, packets, trailing guard band and
               control. It takes the staging buffer at the first clock of each
               packet. A message that its state does not expect is an error.
sources        a host slot that becomes pending, and complete audio and kept
               packets, arriving in any clock
=============  ===================================================================

The prefetch ends in the staging buffer two clocks after the last read. Host
reads take clocks 1 to 4 after the choice, audio reads clocks 1 to 8, and the
General Control Packet lands two clocks after the choice. Kept reads are issued
on alternate clocks starting ``KEPT_READ_AHEAD`` clocks before the choice, and a
kept packet is eligible if it was complete when its reads began.

Size
----

The character counts of rules 1 to 4 are kept (8, 2, 32, 2, 4 and 12
characters). An island holds at most 3 packets. The VSYNC bounds are scaled from
384 and 660 to 100 and 140 characters. A short blank lasts 40 clocks (room for
one packet), a long one 72 clocks (three packets), and a vertical blank 108 or
132 clocks. The HSYNC edge lies 4 or 28 clocks after the blank start. Each source
holds at most one complete packet.

Checks
------

* Rule 1: 8-character preamble on character 0, 2-character guard bands, 1 to
  3 packets.
* Rule 2: every island character is in the blank, at least 4 control
  characters come before the first island of a blank, at least 12 between
  islands and at least 12 before the video guard band.
* Rule 3: every preamble starts at an opportunity that the monitor computes on
  its own from the stream events.
* Rule 4: the GCP is first in its island, no island character lies in the
  keep-out after VSYNC, and every VSYNC edge is followed by a GCP before
  ``e + 100``.
* Rule 5 and order: the island ends at the packet limit, on room or when
  nothing is eligible. Every slot sends the packet chosen for it, in the order
  GCP, host, audio, kept.
* Staging buffer: no word lands before the output path took the previous
  packet, and every packet is complete when its slot starts.
* Liveness: from every state the output path can return to control. Deadlock
  detection (``stuck``) is on.

Left out
--------

The model leaves out the second HSYNC edge of a vertical blank line, the
encoder, the packet contents and the audio link. Lookahead is taken as
reaching across the whole blank, which is short of the truth only at 2160p30
(280 clocks of blank against 256 of delay). A middle HSYNC position (12
clocks) and two packets per source were checked without error but took 317 s,
so they were cut from the committed model.

Host slot
=========

``model/murphi/host_slot.m`` models two host slots and the single-port host
store cycle by cycle. Every slot has a valid bit and a pending bit and four
memory words of two halves, each holding one of two data generations.

The scheduler decides for the lowest pending slot at most once every 16 clocks.
The copy starts in the next clock if the slot is valid then, reads the four
words in four consecutive clocks, and the data land two clocks after each
read. Pending bits are set on an HSYNC or VSYNC edge for a valid slot, cleared
by the decision, and cleared with the valid bit.

The host updates one slot at a time by clearing ``HOST_VALID``, writing the
eight halves and setting ``HOST_VALID``. The register handshake lets one access
through at a time and acknowledges a store write only after it was performed.
A store write waits while the copy reads. The host may take any number of
clocks between accesses.

Checks
------

* Data: every sent packet holds one generation in all eight halves.
* Ownership: a copy starts only on a valid slot and never overlaps another.
* Order: host writes land in the order written.
* Completion: a store write waits at most 4 clocks, and from every state the
  host can return to idle (liveness).

Left out
--------

Host reads of the store, the replace rules as a source of pending bits (they
act like an edge), and the ``clk_reg`` side beyond its serialization.

Results
=======

Measured with 4 threads:

===============  ==========  =============  ==========  ======
model            states      rules fired    time        result
===============  ==========  =============  ==========  ======
island_framing   1,039,181   11,730,912     181-218 s   pass
host_slot        25,910      238,851        1-2 s       pass
===============  ==========  =============  ==========  ======

Both cover points of ``host_slot.m`` are hit: a decided copy that does not
start, and a store write that waits the full 4 clocks.

Decisions
=========

* The choice for the first slot of the next island can arrive while the
  output path still sends the last packet of the previous island, because it
  comes 11 clocks before the preamble and only 14 characters need to separate
  the islands. The output path therefore holds it apart from the next-slot
  decision of the running island.
* A packet taken from the staging buffer and a word landing in it on the same
  clock edge do not conflict, because the output path samples before the load.
* A host slot whose copy does not start leaves its slot unsent, and the model
  does not say what the island sends instead.

Counterexamples
===============

Kept prefetch after the choice
------------------------------

With ``KEPT_READ_AHEAD = 0`` the model stops with "packet started before its
load finished" (23,819 states). In a long blank the island starts at character
4 with a host packet and an audio packet. The third slot is chosen at clock 23
for a kept packet, its reads fall on clocks 24 to 38, and its last word reaches
the staging buffer at clock 40, one clock after the slot starts at clock 39.

The specification has the kept reads follow the choice on eight alternate
clocks, which needs 17 clocks against the 16 of the lead. It must either start
kept reads at least one clock before the choice and judge kept eligibility when
they begin, as the committed model does, or choose kept packets a clock
earlier.

GCP missed behind a blank-start island
--------------------------------------

With ``RESERVE_VSYNC = false`` the model stops with "no General Control Packet
after the VSYNC edge" (97,249 states). A vertical blank starts on character 0
and its HSYNC and VSYNC edges fall at character 8. A kept packet is chosen for
the blank-start opportunity, and that island runs from character 4 to 56. The
VSYNC opportunity at character 12 is skipped under rule 2, and no GCP follows
the edge.

Rule 4 binds only the island taken at the VSYNC opportunity, and rule 3 lets
that opportunity be skipped, so the specification allows a frame without a
GCP. The committed model keeps a known VSYNC opportunity clear for other
islands, like the video guard band under rule 2. Standard progressive timings
put the VSYNC edge several lines after the last active line, so it is not hit
there.

Careless host update
--------------------

In ``host_slot.m`` with ``HOST_CLEARS_VALID = false`` the model stops with
"packet sent half old and half new". A slot is rewritten while valid, an edge
makes it pending, and its copy reads old and new halves. The specification
settles this by requiring the host to clear the valid bit first.
