=========================================================
Q12 to Q15: north pair beside its double row
=========================================================

Q12 to Q15 moved the north pair beside the double row of outputs 0 and 1 and
let the west column stop a full strip below it, so that a channel of
pin-edge depth runs between the top of the column and HS1. The column then
holds DL_A, DL_B, the log, HS2 and HS3, and the spine kept 331.8 um. Q12 and
Q13 kept the pins as they were. Q14 and Q15 moved the register port and the
audio links of outputs 1 to 4 over the passage west of the pair.

=====  ========  =============================  ================
run    netlist   pins                           trial overflow
=====  ========  =============================  ================
Q12    10fab7d   register port over corridor    670
Q13    59201a5   register port over corridor    1,257
Q14    10fab7d   over the west passage          1,529
Q15    59201a5   over the west passage          159
=====  ========  =============================  ================

Every wire between the north edge and the rest of the core must pass west of
the pair and then east through the channel above the column, which is
162 um high. The congestion report of Q14 lists the audio links in most of the
tightest gcells, at x = 700 to 900 um and y = 1000 to 1100 um::

   violation type: Horizontal congestion
   	comment: capacity:23 usage:29 congestion:6

The channel would need to be about twice as high, which the column cannot
spare, so the stores stay west of the corridor. Placement was not run.
