==========================================
Q1: host stores beside their double rows
==========================================

Q1 took the obvious step against the 310 tracks of P5 and moved the host-store
pairs of outputs 0 and 1 and of outputs 3 and 4 out of the west column to stand
beside their own double rows, with the rows regrouped as (0, 1), 2 and (3, 4).
It ran ``make floorplan groute_trial`` on the netlist of P5.

A store, a delay-line macro and a row are 784, 703 and 834 um wide, 2321 um
together, while the core is 2217 um wide. A pair beside its row therefore
starts at x = 639.68 um and overlaps the west column by 185 um, so the column
had to fit between the two pairs with no strip above or below it. The halos of
HS2 and the log coincided with those of HS1 and HS3::

   macros: widest passage beside the row of output 1 is 0.0 um
   macros: widest passage beside the row of output 3 is 0.0 um

Every wire from the north edge to the south had to pass a 40 um gap between
HS2 and HS1, and the route failed everywhere around it. The tightest gcell was
at (878.4, 1180.8) um, at 266%.

=====  ================  ==================================
run    trial overflow    tightest gcell
=====  ================  ==================================
P5     310               (792.0, 144.0) um, 174%
Q1     9,298             (878.4, 1180.8) um, 266%
=====  ================  ==================================

Host stores cannot stand beside their rows at NUM_OUTPUTS 5 unless the west
column gives up the height of a full strip above and below it, which Q12 to
Q15 tried. Placement was not run.
