===============================
Q6: log north of the spine
===============================

With HS4 on the south edge the halves of the west column tie at two stores,
and the rule of P4 put the log south of the spine. In Q3 the south strips
were the tightest, so Q6 put the log back to back with DL_A, on the side of
the register port that reads it. It ran ``make floorplan groute_trial`` on the
netlist of P5.

=====  ================  ==========================
run    trial overflow    tightest gcell
=====  ================  ==========================
Q3     183               (763.2, 216.0) um, 221%
Q6     76                (72.0, 432.0) um, 120%
=====  ================  ==========================

The congestion left the strips of HS2 and HS3 and moved to the west end of
DL_B and to the mouth of the spine. At NUM_OUTPUTS 4 the same rule cost
1.01 ns of setup (Q35), so the final rule counts the store on the south edge
for the south half, which puts the log north at NUM_OUTPUTS 5 and south on the
tie at 4.
