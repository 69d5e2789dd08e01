=================================================
D7: detailed route with rows and seams off macros
=================================================

Run D7 is ``make route`` with 4 threads in a scratch folder
(``FLOW_DIR=build/f6/flow``) on the netlist of G6, with the causes found in
``runs/D6.rst`` removed. It reruns every stage from the floorplan, and S7, C7
and G7 are its scan, clock-tree and global-route stages. The route has no
violation from round 8 of 11 on::

   [INFO DRT-0199]   Number of violations = 925.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   route: 0 violations after detailed routing
   route: setup slack 0.537 ns, hold slack -0.042 ns after extraction

Changes
=======

=====================  ===========================================================================
file                   change
=====================  ===========================================================================
``flow/macros.tcl``    Rows are cut 0.48 um (one site) short of every macro side edge, so no rail
                       or cell reaches the Metal1 obstruction.
``flow/macros.tcl``    In a unit of two masters, the upper macro starts on the first row boundary
                       at least the Metal4 spacing (0.21 um) above the lower one. LOG moves from
                       y = 976.13 to 979.02 um, 2.89 um above DL_A. Every other macro keeps its
                       place, order and orientation.
``flow/route.tcl``     The gate counts gcell edges whose demand exceeds the real tracks of their
                       layers, and allows setup down to -0.22 ns on the global routes.
``flow/route.tcl``     The database and DEF are written before extraction, the extraction is read
                       back as SPEF before timing, and the stage fails on any violation left.
=====================  ===========================================================================

The rails of ``pdn.def`` now end at x = 1423.68 um west of the AF macros and
start at x = 1841.28 um east of HS4. ``make check_floorplan`` reports no miss
and the scan shift simulation passes. The trial route of ``make groute_trial``
still overflows, by 17 tracks against 81 in F5.
The free row area of the west zone falls from 924,418 to 921,115 um2, and the
zone densities read 62.3, 61.2, 60.9, 61.4, 61.5 and 64.0% against a core
mean of 62.0%.

Gate
====

The real capacity of an edge is the sum of the tracks of its layers in the
gcell grid of the database (for example 15 on Metal2 and 17 on Metal3 in a
7.2 um gcell). On G6 the gate finds 550 edges over the adjusted capacity and
none over the real tracks, the fullest at 86% of them, in agreement with the
global router.

Setup on the global routes is pessimistic on these layouts. It read 0.35 ns
worse than the extracted route in D6 and 0.70 ns worse in D7, where the worst
path (``u_regif.cap_addr[9]`` to ``g_out[3].u_editor.rdata_q[20]``) drives
nets of 0.14 to 0.20 pF. The former limit of -0.13 ns would have stopped D7 at
-0.163 ns, although it extracts to +0.54 ns. The limit is now -0.22 ns, which
leaves 0.13 ns (2% of the period) after extraction at the smaller of the two
differences.

Result
======

==========================================  ===================  ===================
figure                                      D6                   D7
==========================================  ===================  ===================
overflow over adjusted capacity             1,092 tracks on      296 tracks on
                                            735 edges            264 edges
edges short of real tracks                  0                    0
crowded edges in the congestion report      550                  191
setup WNS on the global routes, slow (ns)   +0.20                -0.16
violations after detailed routing           239                  0
detailed routing, wall                      18 s on 8 threads    31 s on 4 threads
setup WNS extracted, slow (ns)              +0.55                +0.54
hold WNS extracted, fast (ns)               -0.01                -0.02
hold WNS extracted, slow (ns)               -0.01                -0.04
hold TNS extracted (ns)                     -0.06                -0.11
wire length (m)                             5.16                 5.07
vias                                        460,960              460,215
==========================================  ===================  ===================

D6 was extracted again for this table, because its own log printed estimates.
The whole run took 2 min 25 s wall, of which the route stage took 43 s and
extraction 4 s. A second run with the final scripts gave the same figures. Antenna repair found 345
nets and placed 21 diodes. The router's checker, run again on ``route.odb``,
reports no marker. The worst hold ends are data inputs of the audio FIFOs
(``A_DIN[17]`` and ``A_DIN[24]`` of AF4).

Run G8 tried a setup repair on the global routes of the C7 database, with an
incremental global route after it, in a scratch copy of ``flow/groute.tcl``.
It inserted 752 buffers and resized 1,979 cells, repaired hold as well, and
reached setup +0.52 ns and hold 0.00 ns on the global routes, with 353 tracks
of overflow on 314 edges. It was not kept, because it works against estimates
that read 0.35 to 0.70 ns worse than the extracted route.

Not checked
===========

Hold repair after routing was not run, and no sign-off was run on D7.
The default folder ``build/flow`` was not rerun.

Fourteen pairs of macros still abut: AF and KB side by side in each row, the
halves of both double rows, and HS0 on HS1. The router marks nothing there,
but its checker warns that their pins or obstructions meet. In the kit's GDS
of these masters, Metal1 comes within 0.06 um of the side edges and Metal3
reaches them. Metal2 comes within 0.025 um of the pinless edge, and Metal4
reaches it. The abutted edges can therefore break spacing in
the merged GDS, which only the sign-off DRC will show.
