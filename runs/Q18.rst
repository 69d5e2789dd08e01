==========================================
Q18 and Q19: spine over the corridor width
==========================================

Up to Q8 the spine was sized for its logic at the average density over the
width of the west macros (784 um), which gave 472.6 um and left 41.9 um of
cells for each of the five other pin edges. The spine opens into the corridor
over its whole height, and its registers spread there in every placement, so
Q18 and Q19 size it over the width from the west edge to the rows
(1383.84 um)::

   spine = 170,494 um2 / (0.553 x 1383.84 um) + 2 x 40 um = 302.6 um
   share = (1477.98 - 595.7 - 302.6 - 5 x 40) / 5       = 75.9 um

=====  ========  ================  ==========================
run    netlist   trial overflow    tightest gcell
=====  ========  ================  ==========================
Q7     10fab7d   267               (691.2, 216.0) um, 238%
Q18    10fab7d   80                (633.6, 432.0) um, 184%
Q8     59201a5   69                (792.0, 216.0) um, 161%
Q19    59201a5   46                (475.2, 835.2) um, 115%
=====  ========  ================  ==========================

Both netlists improved. An equal share for the spine and the strips (252.1 um
and 86.0 um, runs Q9 and Q10) gave 132 and 412, so the spine keeps the height
its logic needs. The remaining gcells of Q19 lay at the east edge of band 4,
in the 31 um band between HS4 and the row of output 4.
