=====================================================
Q3 and Q5: store of output 4 on the south edge
=====================================================

At NUM_OUTPUTS 5 the west column of P5 held nine macros, and the lone store of
output 4 had a strip of its own at the bottom. That strip was the tightest in
P5, at (792.0, 144.0) um. The south edge is the one place outside the column
where nothing has to pass below a macro, so Q3 moved HS4 there, MX with its
pins facing its own band, under the row of output 4 (x = 1424.16 um). The west
column lost one macro and one strip, which gave the spine its full height of
472.6 um and every other pin edge 41.9 um of cells.

=====  ========  ================  ==========================  ========
run    netlist   trial overflow    tightest gcell              WNS (ns)
=====  ========  ================  ==========================  ========
P5     10fab7d   310               (792.0, 144.0) um, 174%     +0.084
Q3     10fab7d   183               (763.2, 216.0) um, 221%
Q5     59201a5   478               (662.4, 172.8) um, 365%     -0.84
=====  ========  ================  ==========================  ========

Q5 ran the same scripts through placement on the 59201a5 netlist. The worst
paths were the BIST compare and the read registers of KB4, which faced a
31 um band of cells between the halos of the row and of HS4::

   Startpoint: g_out[4].u_editor.u_kept.u_ram.expected_check_q$_DFF_PP0_
   Endpoint: g_out[4].u_editor.u_kept.u_ram.fail_q$_DFFE_PP0P_
                                       -0.840   slack (VIOLATED)

The floorplan check of Q5 also failed on the density of band 4
(``density_editor_4_pct 74.0 ... FAIL``), because the check took the corridor
to end at the east edge of HS4 and left band 4 with 16,813 um2 of free rows.
The check now takes the corridor from the macros at the west edge of the core.
The store was later moved under the audio FIFO alone (Q23).
