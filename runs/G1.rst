=====================================
G1: filler cells, metal fill and GDS
=====================================

Run G1 takes the routed database of run H2 (commit 6e21601, the same
``route.def`` as the default folder) into a scratch folder
(``FLOW_DIR=build/g1/flow``) and runs the two stages after routing:

.. code-block:: sh

   make FLOW_DIR=build/g1/flow -o build/g1/flow/route.odb finish gds

Only ``route.odb``, ``route.def`` and ``route.sha256`` were copied in, and
``-o`` keeps make from rebuilding the route from the floorplan.

Stages
======

``flow/finish.tcl`` fills every empty site with ``sg13g2_fill_8``, ``_4``,
``_2`` and ``_1`` (no decap cell, because decap placed after routing breaks
M1.b), connects the supplies, checks the placement, and adds metal fill
with ``density_fill`` and the platform's ``fill.json`` over the whole die,
so that the core margins are filled too. The database and the DEF are
written with the fill, which is then extracted with ``rcx_patterns.rules``.
The stage fails on negative slack, as the route stage does.

``scripts/gds_merge.py`` reads ``finish.def`` with the platform's
technology LEF, the cell LEF and the three SRAM LEFs, through the reader
options of the platform's ``sg13g2.lyt`` and its ``sg13g2.map``. Every path
is given whole, because the technology's paths count from the DEF's folder.
Each of the 62 masters is replaced by its layout from the kit, the DEF's
fill is kept in the top cell, and front-end fill is added. The script
fails on a master without a layout, an empty or missing input, and any
shape of the DEF or LEF that the map cannot place (the reader only warns of
those). Placement blockages have no layer and are not written.

Front-end fill
==============

The fill is drawn in tiles of 5.0 x 5.0 um, each with a 3.4 um
Activ:filler square (1/22) and a 0.7 x 3.4 um GatPoly:filler bar (5/22)
0.4 um beside it. The bar never crosses the square, so no dummy gate is
formed. Tiles lie wholly inside the die less 1 um, outside every
standard-cell outline grown by 2 um and every SRAM outline grown by 3 um.
The cells' NWell reaches 0.39 um past their outlines, and GFil.e asks
1.1 um from NWell, so 1.5 um would do for the cells. The free area is the
core margins and the channels under the placement blockages between the
SRAM rows.

Result
======

::

   [INFO DPL-0001] Placed 68922 filler instances.
   finish: setup slack 0.314 ns at slow, hold slack 0.054 ns at fast with the fill
   gds: 62 masters replaced by their layouts in 14 s
   gds: 0 pin shapes copied to drawn metal
   gds: front-end fill of 23122 tiles in 0.669 mm2 free, 23122 Activ and 23122 GatPoly shapes, in 5 s

==============  ============
fill            shapes
==============  ============
filler cells    68,922
Metal1          12,176
Metal2          26,077
Metal3          22,761
Metal4          48,312
Metal5          59,248
TopMetal1       21,278
TopMetal2       24,150
Activ           23,122
GatPoly         23,122
==============  ============

The global densities below are over the die (3.587 mm2), first with the
drawn shapes alone and then with all fill, as the script reports them. The
kit's density deck measures the same area.

==========  =========  =========  ==========
layer       drawn (%)  fill (%)   bar (%)
==========  =========  =========  ==========
Activ       30.1       37.6       35 to 55
GatPoly     16.8       18.3       15 or more
Metal1      28.6       32.0       35 to 60
Metal2      15.0       22.3       35 to 60
Metal3      21.0       27.3       35 to 60
Metal4      18.7       32.2       35 to 60
Metal5      12.8       29.3       35 to 60
TopMetal1   12.9       42.6       25 to 70
TopMetal2   15.1       48.8       25 to 70
==========  =========  =========  ==========

The fill leaves Metal1 to Metal5 under the kit's global minimum of 35%.
The platform's rules place 5 x 2 um shapes 1.0 um from any other metal, so
they find little room among the standard cells, and none over the SRAMs. A
trial second pass of ``density_fill`` on ``finish.odb``, with shapes down to
1 um and 0.6 um of space, would add 14.2, 15.8, 11.4, 19.8 and 26.8 points
on Metal1 to Metal5. That still leaves Metal2 at about 31% and Metal3 at
about 32%, and the Metal1 shapes among the cells would rest on the cell
LEF's view of their Metal1. It was not kept.

=========================================  ==========  ==========
timing                                     H2 route    G1 finish
=========================================  ==========  ==========
setup WNS clk, slow (ns)                   +0.41       +0.31
setup WNS clk_reg, slow (ns)               +8.33       +8.30
hold WNS clk, fast (ns)                    +0.05       +0.05
hold WNS clk_reg, fast (ns)                +0.08       +0.09
=========================================  ==========  ==========

The worst setup end is ``g_out[3].u_editor.rdata_q[14]`` in both runs, so
the metal fill costs that path about 0.1 ns.

DRC
===

The kit's ``run_drc.py`` was run on the GDS twice, side by side: once with
``--density_only`` and once on the main rules with ``--disable_extra_rules
--no_density --mp=4``. The density deck reads the die as the chip area
(3,587,125 um2) and agrees with the figures above to within one point.

::

   Activ      Density % = 37.58%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 18.29%  [Min = 15.00%]
   Metal1     Density % = 32.00%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 23.21%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 27.78%  [Min = 35.00%,  Max = 60.00%]

==========  =======  ==============================================================
rule        markers  where
==========  =======  ==============================================================
M1.j        1        global, 32.0%
M2.j        1        global, 23.2%
M3.j        1        global, 27.8%
M4.j        1        global, 32.2%
M5.j        1        global, 29.3%
M2Fil.h     11       800 um windows over the middle and east of the die, down to 20.4%
M3Fil.h     4        800 um windows from x = 400 to 1600 um, down to 23.4%
M4Fil.h     1        window (800, 400) to (1600, 1200) um, 25.0%
M5Fil.h     2        windows (400, 400) and (800, 400) to 800 um further, 24.2%
M1.b        505      the five lines where AF and KB abut, x = 1840.8 um
NW.b        1016     row ends beside the SRAMs' sides
==========  =======  ==============================================================

Activ, GatPoly and their filler rules (AFil.c to AFil.j, GFil.d to GFil.i)
have no marker, and neither do TopMetal1 and TopMetal2.

Each SRAM of the kit draws Metal1 to 0.06 um inside its left and right
edges. Where AF and KB abut side by side, their Metal1 lies 0.12 um apart,
against the 0.18 um of M1.b, so every such pair carries 101 to 104 markers
along its shared edge, and the four corners where two pairs meet carry 2 to
6 more. The abutments along the halves of the double rows (AF0 and AF1, KB0
and KB1, AF2 and AF3, KB2 and KB3) and HS0 against HS1 have no marker of
their own, since the SRAMs' top and bottom edges keep their Metal1 clear.
A gap of at least 0.06 um between AF and KB would clear M1.b.

The NW.b markers are 0.24 um notches in NWell. The rows stop one site
(0.48 um) short of the SRAMs' sides, and every cell's NWell reaches 0.24 um
past its outline, which leaves 0.24 um to the SRAM's NWell against 0.62 um.
Of the 1,016 notches, 537 lie beside logic cells already placed at a row
end in the routed DEF, and the rest beside the filler cells of this stage.
Rows ending two sites short of the SRAMs, or no cell on the last site,
would clear them.

Run times
=========

=======================================  ==========
step                                     wall
=======================================  ==========
finish stage                             15 s
gds stage, with the density report       3 min 0 s
DRC, density deck                        13 min 0 s
DRC, main rules, 4 processes             over 19 min
=======================================  ==========

The finish stage extracts in 9 s. Most of the gds stage is the density
report, which counts every layer flat over 200 um tiles in four threads.
The gds time was taken while the DRC ran beside it.

Not checked
===========

The main rules had finished 24 of their 38 tables (front end, Metal1, the
top metals, pads and latch-up among them) when this record was written, so
their marker list is not complete; Metal2 to Metal5 and the vias were still
running.

The kit's extra rules, which hold the filler width and space rules (AFil.a
to AFil.b, GFil.a to GFil.c), were not run; the tiles meet them by
construction. LVS and sign-off were not run. The route holds no decap
cells yet, so the stage was not tried with them. The pin datatype of this
kit is 2 and its drawn datatype 0, and the map already draws the DEF's pins
on 0, so no pin shape had to be copied. The default folder ``build/flow``
was not used, since its route stage had been rerun on a newer placement
and stopped at the global-route gate.
