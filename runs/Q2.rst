========================================
Q2: west stores moved against the rows
========================================

Q2 kept the stacking order of P5 but moved every host store of the west
column east until it touched the rows (x = 639.68 um), so that each strip
would open both ways. It ran ``make floorplan groute_trial`` on the netlist of
P5.

At the heights of the north pair the stores then reached the audio FIFO of
output 0, and the corridor was closed over the height of each store. The
trial route gave 6,062 tracks, with the tightest gcell at (1411.2, 1310.4) um,
289%, where HS1 meets AF0::

   macros: corridor beside the row of output 0 is 0.0 um

=====  ================
run    trial overflow
=====  ================
P5     310
Q2     6,062
=====  ================

The corridor must stay open over the full height of the core, so the stores of
the west column stay flush with the west edge. Placement was not run.
