========================================================
Q7 and Q8: southern stores single and facing north
========================================================

In Q6 the south pair stood MX over R0, so HS3 faced the south edge while its
band lies above it, and its read data left the bottom strip through the
mouth and turned north. Q7 and Q8 placed every store south of the spine as a
single MX macro facing north, with the lowest at the south edge. The number
of pin edges is the same as with the pair, and the bottom strip disappears.
Q7 ran on the netlist of P5 and Q8 on that of 59201a5.

=====  ========  ================  ==========================
run    netlist   trial overflow    tightest gcell
=====  ========  ================  ==========================
Q6     10fab7d   76                (72.0, 432.0) um, 120%
Q7     10fab7d   267               (691.2, 216.0) um, 238%
Q8     59201a5   69                (792.0, 216.0) um, 161%
=====  ========  ================  ==========================

The two netlists disagreed by a factor of four. In both the tightest gcells
lay at the east end of HS2, where the read data of HS3 (``dout_q``) leave the
strip below it. The change was kept for the order of the
bands, and the strips were widened next (Q18).
