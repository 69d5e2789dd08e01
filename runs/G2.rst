=========================================
G2: metal fill to the kit's density rules
=========================================

Run G2 takes the routed database of the default folder (``route.sha256``
dc3bf5eb) into a scratch folder and runs the two stages after routing:

.. code-block:: sh

   make FLOW_DIR=build/g2/flow -o build/g2/flow/route.odb finish gds

Only ``route.odb``, ``route.def``, ``route.sha256`` and ``route.spef`` were
copied in, and ``-o`` keeps make from rebuilding the route.

Cause
=====

In run G1 the metal fill came from ``density_fill`` with the platform's
``fill.json``. Its 5 x 2 um shapes keep 1.0 um from the LEF views of the
cells and SRAMs, and the die reached only 22 to 32% on Metal1 to Metal5
against the kit's global minimum of 35% (M1.j to M5.j). Four layers also
had 800 um windows under 25% (M2Fil.h to M5Fil.h). The kit asks much less
of a filler shape than the platform's rules give:

==========  ====================================================  ========
rule        meaning                                               value
==========  ====================================================  ========
MxFil.a1    minimum width of a filler shape                       1.0 um
MxFil.a2    maximum width of a filler shape (merged)              5.0 um
MxFil.b     minimum space between filler shapes                   0.42 um
MxFil.c     minimum space from filler to drawn metal              0.42 um
MxFil.d     minimum space from filler to TRANS                    1.0 um
Mx.j, Mx.k  global density of drawn metal with filler             35 to 60%
MxFil.h, k  density of every 800 um window (step 400 um)          25 to 75%
==========  ====================================================  ========

The design holds no TRANS, so MxFil.d does not apply.

Method
======

``flow/finish.tcl`` still runs ``density_fill`` over the whole die, which
gives TopMetal1 and TopMetal2 their fill, and then deletes its Metal1 to
Metal5 shapes. It writes a DEF of the database with the filler cells and
calls ``scripts/metal_fill.py`` in KLayout's Python. That script merges the
DEF with the kit's cell and SRAM layouts through ``scripts/gds_merge.py``,
so the fill sees the real metal of every cell, filler cell and SRAM, and
not their LEF views. The rectangles come back in a text file and are added
to the database with ``odb::dbFill_create``, so ``finish.odb``,
``finish.def``, the extraction and the GDS all carry the same fill.

For each layer the free area is the die less 1 um at its edge, less all
drawn and pin metal grown by 0.42 um. It is filled in tiles of 200 um by
four processes. Each tile keeps its fill 0.21 um inside its edges, so
shapes of two tiles are never closer than 0.42 um. Within the free area
boxes of falling size are placed on a grid, at four offsets per size, and
each pass shrinks the free area around its shapes by its own space:

========  ============================  ==============================
pass      Metal1, Metal4, Metal5 (um)   Metal2, Metal3 (um)
========  ============================  ==============================
1         4.0 x 4.0 at 1.4              4.5 x 4.5 at 0.5
2         5.0 x 1.6 at 0.6              5.0 x 1.6 at 0.42
3         5.0 x 1.0 at 0.42             5.0 x 1.0 at 0.42
4         2.0 x 1.0 at 0.42             2.0 x 1.0 at 0.42
5         1.0 x 1.0 at 0.42             1.0 x 1.0 at 0.42
========  ============================  ==============================

The long side lies along the routing direction of the layer (Metal2 and
Metal4 vertical). The first pass sets the density of open areas, 55% with
the sparse set and 81% with the dense one. Metal2 and Metal3 need the
dense set to reach 35%. The others stay sparse, because Metal5 over the
SRAMs and Metal4 in the halos are wide open areas, and a window over 75%
or a die over 60% would fail. Metal1 fill can also land in the filler
cells between the rails, since only the real metal is kept clear.

The script prints the density of every layer over the die and over the
same 800 um windows as the kit's deck, both of drawn metal alone and with
the fill.

Result
======

::

   metal_fill: 480 tiles filled in 826 s
   metal_fill: layer       shapes        global   lowest window  highest window
   metal_fill: Metal1       73140   29.4   41.8    32.8    40.1    28.2    42.5
   metal_fill: Metal2      143701   15.9   36.0    12.6    29.0    19.8    39.6
   metal_fill: Metal3       82155   21.2   36.8    16.8    29.2    24.3    41.1
   metal_fill: Metal4      124389   18.8   43.6    15.0    33.2    23.7    52.4
   metal_fill: Metal5      109169   12.9   39.2    12.1    33.6    13.2    43.4
   finish: setup slack 0.592 ns at slow, hold slack 0.079 ns at fast with the fill

==========  ==========  ==========
fill        G1 shapes   G2 shapes
==========  ==========  ==========
Metal1      12,176      73,140
Metal2      26,077      143,701
Metal3      22,761      82,155
Metal4      48,312      124,389
Metal5      59,248      109,169
TopMetal1   21,278      21,278
TopMetal2   24,150      24,150
==========  ==========  ==========

The densities before are those of run G1 (``density_fill`` on the route of
run H2) as the kit's deck gave them, with the lowest window taken from its
MxFil.h markers. The densities after are this run's, from the script and
from the deck.

==========  ========  ========  ==========  ==========  ==========  ==========  ==========
layer       G1 die    G1 low    G2 die      G2 die      G2 low      G2 high     bar (%)
            (deck)    window    (script)    (deck)      window      window
==========  ========  ========  ==========  ==========  ==========  ==========  ==========
Metal1      32.0      25+       41.8        41.80       40.1        42.5        35 to 60
Metal2      23.2      20.4      36.0        36.00       29.0        39.6        35 to 60
Metal3      27.8      23.4      36.8        36.84       29.2        41.1        35 to 60
Metal4      32.2      25.0      43.6        43.64       33.2        52.4        35 to 60
Metal5      29.3      24.2      39.2        39.21       33.6        43.4        35 to 60
TopMetal1   42.6                42.6        42.57                               25 to 70
TopMetal2   48.8                48.8        48.80                               25 to 70
==========  ========  ========  ==========  ==========  ==========  ==========  ==========

All figures are in percent. The window bar is 25 to 75%. G1 had no Metal1
window marker, so its lowest Metal1 window was 25% or more. The deck's
run on the GDS of this run passed with no marker, and its global figures
agree with the script's to the last digit it prints:

::

   Metal1     Density % = 41.80%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 36.00%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 36.84%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 43.64%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 39.21%  [Min = 35.00%,  Max = 60.00%]
   KLayout DRC Check Passed: No DRC violations detected in the layout.

Activ (37.86%) and GatPoly (18.21%) pass as in G1. Metal2 passes with the
least margin, 1.0 point over the global minimum.

Timing
======

The stage extracts the database with the fill and fails on negative slack.
For the same route, the finish stage with the fill of ``density_fill`` was
also run, before the change.

=========================================  ==========  ==============  ==========
timing                                     route       density_fill    G2 fill
=========================================  ==========  ==============  ==========
setup WNS, slow (ns)                       +0.674      +0.631          +0.592
hold WNS, fast (ns)                        +0.071      +0.075          +0.079
=========================================  ==========  ==============  ==========

The worst setup end with the fill is
``g_out[0].u_editor.rule_action_q[0]`` (clk, 0.59 ns), and the worst hold
end ``u_capture.packet_q[113]`` (clk, 0.08 ns). The denser fill at 0.42 um
from the wires costs about 0.04 ns of setup over that of ``density_fill``.

DRC
===

The kit's ``run_drc.py`` was run twice on the GDS, side by side: with
``--density_only --density_thr=4`` (above), and on the Metal1, Metaln and
Metaln:filler tables with ``--table=metal1 --table=metaln
--table=metalnfiller --disable_extra_rules --no_density --mp=4``.

==============================  =======  ================================================
rule                            markers  where
==============================  =======  ================================================
M1Fil.c to M5Fil.c              0
M1Fil.a2 to M5Fil.a2            0
M1.a, e, f, g, i                0
M2.a to M5.a, e, f, g, i        0
M3.b, M4.b, M5.b                0
M1.b                            505      AF against KB, x = 1840.8 um, as in G1
M2.b                            3,880    SRAMs abutted top to bottom, 0.05 um apart
==============================  =======  ================================================

Both remaining rules check drawn metal only, and neither marker touches the
fill. The M2.b markers lie on the three lines where two SRAMs abut with
their top or bottom edges: AF0 against AF1 and KB0 against KB1
(y = 1224.72 um, 1,296 markers), AF2 against AF3 and KB2 against KB3
(y = 631.26 um, 1,296) and HS0 against HS1 (y = 1338.22 um, 1,288). Each SRAM draws Metal2 0.025 um inside those
edges, which leaves 0.05 um against the 0.21 um of M2.b. Run G1 did not
reach the Metal2 table, so these are not new. A gap of at least 0.16 um
between the SRAMs of each such pair would clear them.

The kit's filler width and space rules (MxFil.a1 and MxFil.b) are extra
rules, which this run leaves off. A tiled KLayout check of the same GDS in
four threads (width 1.0 um, space 0.42 um, space 0.42 um to drawn metal,
merged width 5.0 um, and no overlap with drawn metal) found no marker on
Metal1 to Metal5. Every fill coordinate is on the 5 nm grid, and every
shape is 1.0 to 5.0 um wide.

Run times
=========

=========================================  ==========
step                                       wall
=========================================  ==========
finish stage                               14 min 46 s
  of which the metal fill, in 4 processes  14 min 11 s
gds stage, with the density report         3 min 0 s
DRC, density deck                          10 min 57 s
DRC, metal tables, 4 processes             6 min 34 s
filler rule check, 4 threads               1 min 30 s
=========================================  ==========

The fill script reads and merges the layouts in 25 s and fills its 480
tiles (96 per layer) in 826 s. The import into the database takes about
1 s. The DRC runs went side by side, and other jobs shared the machine, so
all times are upper bounds.

Not checked
===========

The kit's offgrid, via and front-end tables were not run, and neither
were its extra rules, LVS or sign-off. No equivalence or decap check was
repeated on this finish database, and the parasitics were not compared
with and without the fill beyond the slack. The route was copied from the
default folder before the floorplan there changed again, so this run does
not tell how the fill fares on the next floorplan. Its Metal2 margin of one
point may shrink if the SRAM rows grow denser.
