=========
Floorplan
=========

``vychegda_rpt`` is placed as one flat level. The outline is sized from the
measured area of the synthesized netlist, and the macros follow the data flow
of the specification. The stream enters at the west edge, is written into the
delay line on a horizontal spine, and leaves through a corridor to the output
editors, which are stacked along the east edge in transmitter order with
output 0 at the north. The register port and the audio links enter from the
north, and test and BIST from the south.

The stages are scripts in ``flow/``, one per stage, each reading the database
of the stage before. ``make floorplan`` runs ``floorplan.tcl``, ``macros.tcl``,
``pins.tcl``, ``scan_swap.tcl`` and ``pdn.tcl``, ``make groute_trial`` routes a
trial placement of that floorplan, and ``make place`` runs ``place.tcl`` and
``spares.tcl``. ``make check_floorplan`` holds the result to the rules of
`Checks`_. The tools that run each stage are listed in ``tools/README.rst``.

Runs
====

Every figure below names the run that made it. The reference runs are F5, F4
and F2, each ``make floorplan groute_trial place check_floorplan`` on the RTL
of commit 59201a5 with 4 threads. F5 uses the default folders
(``NUM_OUTPUTS=5``). F4 and F2 add ``NUM_OUTPUTS``,
``SYNTH_DIR=build/flow/nN/synth`` and ``FLOW_DIR=build/flow/nN`` to the command
line. Every run, including the trials that led to this arrangement, is listed
in ``runs/runs.rst``.

===  ===========  ==================  =============
run  NUM_OUTPUTS  databases           netlist cells
===  ===========  ==================  =============
F5   5            ``build/flow``      34,188
F4   4            ``build/flow/n4``   28,352
F2   2            ``build/flow/n2``   16,861
===  ===========  ==================  =============

Views
=====

The flow reads the standard cells and SRAMs of the kit under ``$PDK_ROOT``,
and the technology LEF of the ihp-sg13g2 platform of OpenROAD-flow-scripts
under ``$FLOW_HOME``, because sign-off reads that one. The two technology LEFs
name the top via rules differently, so a DEF made with the kit's own cannot be
read back by sign-off. Wire parasitics before extraction use the platform's
per-layer values (``setRC.tcl``), and timing uses the slow Liberty views
(1.08 V, 125 C) of the cells and SRAMs.

Outline
=======

The die, which the chip top receives, is held at an aspect ratio of 1.5, and
the core inside it is sized for 62% starting utilization. The supply ring
takes margins of m_x = 40.32 um and m_y = 41.58 um on each side (whole sites
and whole rows, both on the track grid). The core height is rounded to whole
rows (3.78 um) and the core width to whole sites (0.48 um)::

   A_core = (A_cells + A_macros) / 0.62
   (1.5 H_die - 2 m_x)(H_die - 2 m_y) = A_core
   H_core = H_die - 2 m_y, rounded to rows
   W_core = 1.5 (H_core + 2 m_y) - 2 m_x, rounded to sites

``A_cells`` counts every register at the size of ``sg13g2_sdfrbp_1``
(68.95 um2) rather than ``sg13g2_dfrbp_1`` (52.62 um2), because every
register is swapped to its scan twin before placement. The runs up to K1 held
the core rather than the die at 1.5:1. Run N1 holds the die, with the same
netlist as F5: core 2238.24 x 1462.86 um, die 2318.88 x 1546.02 um (1.4999:1,
3,585,035 um2).

=======================================  ===============  ===============  ===============
figure                                   F5               F4               F2
=======================================  ===============  ===============  ===============
standard cells, netlist (um2)            842,863          698,808          410,545
registers                                11,927           9,872            5,762
standard cells, at scan size (um2)       1,037,782        860,142          504,710
macros (um2)                             990,353          840,887          541,955
core (um)                                2217.12 x        2029.92 x        1593.12 x
                                         1477.98          1353.24          1062.18
die (um)                                 2297.76 x        2110.56 x        1673.76 x
                                         1561.14          1436.40          1145.34
utilization after rounding               61.9%            61.9%            61.9%
=======================================  ===============  ===============  ===============

F5 places 45,030 cells against the 95,000 of the plan, while the macros keep
their size. The 18 macros therefore take 30.2% of the core instead of the 20%
the plan assumed, and the west column below carries 596 um of macros in a
core 1478 um high (602 um with the stack gaps in a core 1463 um high in N1).

Macro arrangement
=================

Every SRAM of the kit has all its signal pins on its lower edge and its supply
pins on Metal4 at its east end. A macro is placed R0 with its pins facing down
or MX with its pins facing up, so that the pins face the logic they serve.
Macros are found in the netlist by master and RTL path, and the number of
editor bands is the number of kept buffers found. Every macro lies on the
manufacturing grid and on the site grid, with one horizontal edge on a row
boundary. Rows under macros are cut. A rail ending on a macro's edge shorts to
the SRAM's Metal1 obstruction, which covers the whole macro (run D6), and the
wells set how far rows keep off a macro (see `Well keep-outs`_).

No two macros abut. Every SRAM draws Metal2 within 0.025 um of its horizontal
edges, so two macros back to back break the 0.21 um Metal2 spacing (M2.b) all
along the seam, and two masters with different strap pitches would also join
their Metal4 supply straps. Side by side, each SRAM's Metal1 lies 0.06 um
inside its edge, 0.12 um apart against the 0.18 um rule (M1.b). The Metal1 and
Metal2 rules were found by the kit's DRC on the first merged layout (run G1).
The upper macro of a stack starts on the first row boundary at least 1.8 um
above the lower one, plus 0.225 um for each pin edge that faces the gap, which
leaves gaps of 2.89 to 3.78 um in run N1, and the audio FIFO and the kept
buffer of a row stand four sites (1.92 um) apart. Both gaps are set by the
n-wells.
The gaps inside a pair are obstructed on Metal1 to Metal4, so the router
treats the pair as one block.

Well keep-outs
--------------

The n-well of each SRAM is tied inside the macro, and the n-well of the cells
is tied by the cells, so the two are different nets, and so are the n-wells of
two SRAMs. The kit's rules between wells of different nets are 1.8 um of
p-well between n-wells (NW.b1), 3.2 um between n-buried-layer regions (NBL.c)
and 2.2 um between an n-buried-layer region and an n-well (NBL.d). The
n-buried layer is generated from every n-well wider than 2.99 um, shrunk by
1.0 um. The drawn wells, read from the kit's layouts of the three SRAM
masters and the cells, are:

===================================  =========================================================
shape                                extent
===================================  =========================================================
SRAM n-well                          reaches the side edges and the upper edge, and 0.225 um
                                     below the lower (pin) edge, in all three masters
SRAM generated n-buried layer        1.0 um inside the side edges, 7.285 um above the lower
                                     edge, 3.845 to 4.920 um below the upper edge
SRAM drawn n-buried layer            none
cell n-well                          up to 0.30 um past a side (``sg13g2_slgcp_1``; 0.24 um
                                     in most cells), from 1.6 to 1.75 um above the rail to
                                     0.39 um past the upper edge of the row (R0)
cell generated n-buried layer        only where two rows share an n-well, 1.0 um inside it
===================================  =========================================================

The n-well spacing binds everywhere, because the generated layers lie 1 um
inside their wells and NBL.c and NBL.d then need less than NW.b1::

   macro beside macro     gap >= 1.8                          -> 4 sites = 1.92 um
   macro above macro      gap >= 1.8 + 0.225 per facing pin edge
   row beside a macro     keep-out >= 1.8 + 0.30              =  2.10 um
   row above or below     keep-out >= 1.8 + 0.225 + 0.39      =  2.415 um
   NBL.c beside a macro   1.0 + gap + 1.0 >= 3.2 needs gap >= 1.2
   NBL.d beside a macro   1.0 + gap >= 2.2 needs gap >= 1.2

``flow/settings.tcl`` holds the four well extents and ``flow/macros.tcl``
derives the gaps and the row keep-outs from them (``cut_rows -halo_width_x
2.10 -halo_width_y 2.415``). ``scripts/check_floorplan.tcl`` measures the
least gap between macros and the distance of every row from every macro
against them. Up to run K1 pairs stood two sites (0.96 um) apart and rows
stopped two sites short of a macro's side, which kept only the same-net
spacing (NW.b, 0.62 um), and sign-off's DRC found 204 NW.b1, 82 NBL.c and 205
NBL.d markers along SRAM edges (run Z1). Sign-off reads the SRAMs as black
boxes, so their wells lose the ties inside them. A layout that keeps the
different-net distances is clean whether a checker sees those ties or not.

West part
---------

The two delay-line macros face a spine of logic, DL_A above it in R0 and DL_B
below it in MX. The spine holds the input register, the decoder, capture and
the delay-line registers, and the west pins enter it. Its height is the area of
those units (``u_frontend``, ``u_capture``, ``u_delay``, ``u_bus_fanout``) at
the average cell density, spread over the width from the west edge of the core
to the rows, plus a halo for each delay-line macro. The spine opens into the
corridor over its whole height, so its logic is not held to the width of the
macros. A cell that synthesis left unnamed is counted with the nearest named
cell over nets of at most 20 pins.

From release 1.5 on, placement checks where capture went. Where more than
half of capture's registers lie outside the height of the delay-line macros
and the log, as on the five-output part with release 1.5's netlist, global
placement runs again with those registers and the logic of their data
inputs fenced to the corridor east of the delay-line macros at the spine's
height (``flow/place.tcl``). The fence binds global placement alone. Without
it, the placer drew capture into the strip north of the log and across the
host stores, where repair buffers were routed round the stores (runs G15 and
G17).

The host stores of the northern editors (output k with k < NUM_OUTPUTS / 2,
integer division) stand above the spine as back-to-back pairs, MX over R0 with
the pinless edges facing each other. The host stores of the other editors stand below
the spine, each MX with its pins facing north, and the lowest stands at the
south edge of the core. Each of these bands lies north of its store, so a
store facing north sends its read data towards its own editor. The store of
an odd last editor leaves the column (see `East part`_).

The log stands back to back with a delay-line macro, because capture writes it four
words at a time. It goes on the half with fewer host stores, and on a tie on
the south half, which keeps the strips by the register block in the north to
one pin edge each. The store on the south edge counts for the south half.
Every pin edge other than
those of the spine gets an equal share of the remaining height, and at least
one halo depth. The west macros are flush with the west edge of the core, so
each strip of logic opens to the east.

For NUM_OUTPUTS 5 the heights in run N1 are (stack gaps included)::

   macros   = 2 x 136.97 + 5 x 64.36 + 2.89 + 3.68        = 602.3 um
   spine    = 170,494 um2 / (0.554 x 1403.04 um) + 2 x 40 = 299.3 um
   share    = (1462.86 - 602.3 - 299.3 - 5 x 40) / 5      = 72.3 um

==================================  ===========  ===========================================
west column in N1, north to south   height (um)  contents
==================================  ===========  ===========================================
strip                               113.3        HS0 pin edge
HS0 (MX) and HS1 (R0)               132.4        host stores of outputs 0 and 1
strip                               222.9        HS1 and LOG pin edges
LOG (MX) and DL_A (R0)              204.2        packet log, delay line bits 31:0
spine                               297.7        input, decoder, capture, read registers
DL_B (MX)                           137.0        delay line bits 63:32
strip                               113.3        HS2 pin edge
HS2 (MX)                            64.4         host store of output 2
strip                               113.3        HS3 pin edge
HS3 (MX)                            64.4         host store of output 3, on the south edge
==================================  ===========  ===========================================

In F4 the log goes south on the tie (two stores in each half), and each of the
five strips besides the spine holds 47.1 um of cells over its halo. In F2 the
only northern store HS0 stands MX at the top with DL_A directly below it, and
HS1 stands at the south edge under the log.

East part
---------

The editors take equal bands from north to south in transmitter order. The
audio FIFO and the kept buffer of an editor stand side by side, AF west of
KB, with their pinless side edges facing each other. The rows of editors 0 and
1 form a double row at the boundary between their bands, MX above R0 with the
pinless edges facing each other, so that each row's pins face its own editor's
logic. Editors 2
and 3 form the second double row. An odd last editor gets a single R0 row at
the top of its band. The rows are flush with the east edge of the core, which
leaves the whole width between them and the west macros to the corridor.
The pins of each output lie on the east edge within its band and clear of
its row, so that its encoder and output registers sit beside them.

The host store of an odd last editor stands MX on the south edge of the core,
in its own band, with its east end under the east end of its audio FIFO. It
reaches 368 um west into the corridor, where nothing has to pass below it, and
leaves the kept buffer facing open rows at the east edge, where the encoder
of that output sits. In the corridor its pins face the logic of its own
editor.

======  =======  =======  ======  =====================================
macro   x (um)   y (um)   orient  position in N1
======  =======  =======  ======  =====================================
HS0     40.32    1326.78  MX      north pair, upper
HS1     40.32    1258.74  R0      north pair, lower
LOG     40.32    971.46   MX      back to back with DL_A
DL_A    40.32    831.60   R0      above the spine
DL_B    40.32    396.90   MX      below the spine
HS2     40.32    219.24   MX      south half, upper
HS3     40.32    41.58    MX      south half, on the south edge
HS4     1075.20  41.58    MX      south edge, under AF4
AF0     1443.36  1213.38  MX      first double row, upper
KB0     1861.92  1213.38  MX      first double row, upper
AF1     1443.36  1090.82  R0      first double row, lower
KB1     1861.92  1090.82  R0      first double row, lower
AF2     1443.36  627.48   MX      second double row, upper
KB2     1861.92  627.48   MX      second double row, upper
AF3     1443.36  504.92   R0      second double row, lower
KB3     1861.92  504.92   R0      second double row, lower
AF4     1443.36  213.86   R0      single row at the top of band 4
KB4     1861.92  213.86   R0      single row at the top of band 4
======  =======  =======  ======  =====================================

Coordinates are the lower-left corners of the macros in the die.

Channels and halos
==================

A halo is a placement blockage 40 um deep along the pin edge of a macro, as
wide as the macro. Pinless edges get none. The halo leaves room for the pin
escapes of up to 375 signal pins along one edge. In an earlier arrangement,
20 um halos raised the trial overflow from 172 to 2,427 tracks. In the
arrangement of P4, on a later netlist, halos of 30 and 50 um gave 252 and 179
tracks against 70 at 40 um, so 40 um stays.

The corridor between the west macros and the rows is 599.4 um wide in F5
beside the rows of outputs 0 and 4, and 681.0 um beside the row of output 3,
where the west column has the narrower DL_B. Beside the rows of outputs 1
and 2 the west column has only strips, so the rows face the strip of HS1 and
the log and the spine directly. The corridor carries the fan-out from the
spine to the editors, the register writes and reads, and the audio links of
outputs 1 to 4, and it holds editor and capture logic as well.

Zones
=====

Zones are derived from the macro arrangement. The west zone runs from the
west edge of the core to the middle of the corridor, which lies halfway
between the macros flush with the west edge and the rows (x = 1124.48 um in
F5). A store on the south edge does not move it. The rest of the core is cut
into one band per editor of equal height, which each contain that editor's
row. Free area is row area without halos. The density of a zone is the area
of the standard cells whose centres lie in it, over its free area, after
placement and spare cells.

===========  ==============  ============  ===========  ===========
zone in F5   free (um2)      free rows     density      core mean
===========  ==============  ============  ===========  ===========
west         924,418         225.6         62.1%        61.8%
editor 0     198,601         46.4          61.1%        61.8%
editor 1     198,601         46.4          60.9%        61.8%
editor 2     202,883         47.4          61.4%        61.8%
editor 3     195,451         45.6          61.3%        61.8%
editor 4     122,785         28.7          63.5%        61.8%
===========  ==============  ============  ===========  ===========

Free rows are the free area over the zone width and the row height. Band 4
has the fewest free rows, because the east part of HS4 and its halo lie in
it. In F4 the zones read 62.4%, 61.0%, 60.7%, 61.5% and 61.4% against 61.7%,
and in F2 61.4%, 60.0% and 59.3% against 60.3%.

Pins
====

Signal pins are on Metal3 on the west and east edges and on Metal4 on the
north and south edges, at least two tracks apart.

=====  =====================================================  =====  ===========  ==========================================
edge   ports                                                  F5     length (um)  placed along
=====  =====================================================  =====  ===========  ==========================================
west   ``clk``, ``rst_n``, ``rx_data``                        62     1561.14      the spine, between DL_B and DL_A
east   ``tx_data``                                            300    1561.14      each output's band, clear of its row,
                                                                                  output 0 northmost
north  ``clk_reg``, ``rst_reg_n``, ``reg_*``                  86     2297.76      west half of the corridor
north  ``aud_*`` of output 0                                  34     2297.76      over AF0
north  ``aud_*`` of outputs 1 to N-1                          136    2297.76      east half of the corridor
south  ``test_mode``, ``scan_en``, ``mbist_*``                5      2297.76      under the west column
south  ``scan_in``, ``scan_out``                              64     2297.76      evenly along the core, 34.6 um apart
=====  =====================================================  =====  ===========  ==========================================

The corridor is taken between the macros flush with the west edge and the
rows. The register port sits over the corridor rather than over the west
column. With its pins over the west column, the register block settled at the
mouth of the strip by HS1, and the placed design overflowed there. With the
register port over the east half of the corridor and the audio links over the
west half, the trial route of F5's netlist improved, but placement missed
timing by 0.73 ns (run Q44 in ``runs/runs.rst``), so the register port stays
over the west half. If the corridor is narrower than 1 um for each of these
pins, as in F2, the register port goes over the west column and all audio
links over the FIFO rows.

The scan ports are placed by hand because nothing joins them until the
chains are stitched. In F5 about 23 of them lie under HS4, and their wires
will run around it in the margin between the core and the die edge.

Power grid
==========

=================  ==================================================  ===========  ====================================
layer              use                                                 width (um)   pitch (um)
=================  ==================================================  ===========  ====================================
Metal1             rails along the rows                                0.44         every row boundary
Metal5             stripes over every SRAM, joined to its Metal4       1.2          15, VDD and VSS 7.5 apart
                   supply pins and to TopMetal1
TopMetal1          vertical stripes, joined to the rails by via        6.0          100, VDD and VSS 50 apart
                   stacks
TopMetal2          horizontal stripes                                  10.0         150, VDD and VSS 75 apart
TopMetal1/2        ring, 5 um outside the core, VDD and VSS 6 um       10.0
                   apart
=================  ==================================================  ===========  ====================================

Metal5 runs parallel to the rails in this kit, so over standard cells it
would join nothing and only take signal tracks. It is therefore drawn over
the macros alone, where it carries the supply from the macros' Metal4 pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``) up to TopMetal1. The stripes are narrow
because Metal5 is the only routing layer over a macro. ``VDD!`` and
``VDDARRAY!`` both join VDD.

Each rail enters at five taps on TopMetal2, 20 um wide, at x equal to 0.1,
0.3, 0.5, 0.7 and 0.9 of the die width. The north edge carries VDD, VSS,
VDD, VSS, VDD from west to east and the south edge VSS, VDD, VSS, VDD, VSS,
so each rail has three taps on one edge and two on the other. The taps are
the block's supply pins, and each runs from its own ring to the die edge, so
that the chip top joins it there. VDD is the inner ring, so a VDD tap passes
through a gap in the VSS ring, 5 um clear on each side. The VSS ring stays
joined on both sides of each gap through the TopMetal1 stripes below it,
and the VSS vias inside the gap are left out. Until run N1 the taps were
drawn on the rings alone, and the VDD taps could not be reached from outside
the block.

TopMetal2 lines wider than 5 um must keep 5 um apart where they run side by
side for more than 50 um. The closest such lines are the two ring wires,
6.00 um apart in F5, F4 and F2.

Scan and spare cells
====================

Every register is swapped to ``sg13g2_sdfrbp_1`` by ``scan_swap.tcl`` before
the grid is built, because ``scan_replace`` crashes once the grid exists.
The swap keeps the instance name and every connection, drives ``SCE`` from
``scan_en``, and ties ``SCD`` to the register's own output until the chains
are stitched after the first global placement. F5 swapped 11,927 registers.
Placement may resize cells but not registers, since every other register
cell is kept from use there.

A spare group holds one each of ``sg13g2_sdfrbp_1``, ``sg13g2_mux2_1``,
``sg13g2_nand2_1``, ``sg13g2_nor2_1`` and ``sg13g2_inv_1``, with every input
on a ``sg13g2_tielo`` of its own. Groups are placed at the centres of a grid of
at most 125 um and then legalized. All but the flop are ``dont_touch``,
because a ``dont_touch`` flop stops the clock tree builder.

===================================  ==========  ==========  ==========
spare cells                          F5          F4          F2
===================================  ==========  ==========  ==========
groups                               216         187         117
grid (um)                            123.2 x     119.4 x     122.5 x
                                     123.2       123.0       118.0
farthest logic cell (um, Manhattan)  142.3       129.6       121.7
===================================  ==========  ==========  ==========

Decap
=====

Decap is placed in two steps. Before global placement,
``flow/decap_pattern.tcl`` sets down fixed ``sg13g2_decap_4`` cells that
placement cannot crowd out. After the clock tree, ``flow/decap.tcl`` fills
free sites until every 50 um tile holds 6% of its logic area, the pattern
included. The pattern puts a cell at each end of every row that faces a macro
or a halo. Every stretch of a row with no free row directly above or below it
(beside a halo, a macro, a macro gap or the core edge) gets a cell at each end
and cells on a grid of pitch p between them. One row in k gets cells at its
ends and on the same grid, which starts at the core origin. For a window of
side L = 100 um, a cell width w = 1.92 um and rows of h = 3.78 um::

   k = floor((L - h) / h)                     = 25 rows (94.50 um)
   p = L - 2 w, rounded down to 0.48 um sites = 96.00 um

Every window then spans a whole row of the grid. Along any row of the pattern
it holds a whole cell, because the cells stand at most L - w apart even where
a grid cell gives way to an end or edge cell. The row-end cells keep every
logic cell farther from a macro side than the pattern cell, so a window that
takes in only a few um of row ends still holds one, and the edge rows do the
same for a window that takes in only the rows beside a halo. The cells are
fixed and joined to the supply by ``global_connect``, and they keep their
places from placement through routing.

``scripts/check_decap.tcl`` counts cells by their centres in 100 um windows
whose lower-left corners lie on a 10 um grid from the core origin. It fails if
decap is under 4% of the logic area over the core, or if any window that
holds logic holds no decap. The decap layout of run K1 fails it with 201 such
windows. On the floorplan of commit 9ae4f38 in a scratch folder (run DO,
``make route`` at 4 threads), the pattern held 961 cells (6,975 um2, 0.38% of
the free rows), decap after routing was 6.47% of logic, no window of 22,885
lacked decap, and the least share of a window was 0.38%, in a window that
catches only packed rows beside a halo.

The 170 MHz part takes every signal pin from release 1.0's layout instead
(``flow/interface_1.0.tsv``), at the same layer, position and size, so the
chip top sees the same pins; ``make check_interface`` compares the die, the
pins and the supply taps of a stage with that list.

Placement
=========

Global placement is timing driven and routability driven, at a target
density 6 points over the mean of the free rows, so that no zone is filled
while another stays empty. ``repair_design`` and detailed placement follow.
Timing is read at the slow corner (1.08 V, 125 C) with release 1.0's
``constraints/func.sdc`` (the 170 MHz part's ``constraints/func_170.sdc``)
and ideal clocks.

=================================  ===========  ===========  ===========
figure                             F5           F4           F2
=================================  ===========  ===========  ===========
target density                     0.62         0.62         0.61
placed standard cells              45,030       37,232       22,053
placed utilization                 65.0%        65.0%        64.8%
setup WNS (ns)                     +0.16        +0.05        +0.47
setup TNS (ns)                     0            0            0
=================================  ===========  ===========  ===========

Placed cells include repair buffers, tie cells and spare groups. In F5
repair inserted 769 buffers and resized 336 cells. The worst path in F5 runs
inside the island scheduler of output 3 (``seq_state[0]`` to
``slot_count[3]``). The worst paths in F4 and F2 are SRAM reads into the
registers at the macro pins (HS2 to ``dout_q[34]`` in F4, DL_A to
``b_dout_q[2]`` in F2).

In the 170 MHz part the SRAM clock pins carry the floor of their lead as a
latency while the placement is timed, every register that captures an SRAM's
read data is moved after global placement to the halo edge in front of its
``DOUT`` bit, and setup is repaired on the placement with the port buffers
held. The figures at 5.882 ns:

=================================  ======================  ======================
figure                             U2                      U3
=================================  ======================  ======================
setup WNS (ns)                     +0.12                   +0.12
setup TNS (ns)                     0                       0
=================================  ======================  ======================

Release 1.0's placement read -1.50 ns on the BIST compare of KB4 at
6.666 ns, whose register the placer had put far from its macro.

The arrangement decides timing as well as routing. With the log north of the
spine at NUM_OUTPUTS 4, the write enable from the scheduler of output 0 to
HS0 missed by 1.01 ns (run Q35), against +0.05 ns with the log south in F4.
With the store of output 4 under its whole row at NUM_OUTPUTS 5, the BIST
compare of KB4 missed by 0.84 ns (run Q5).

Trial global route
==================

The trial places the floorplan of ``make floorplan`` for wire length alone and
routes it globally on Metal2 to Metal5, with capacity held back by 0.65 on
Metal2, 0.2 on Metal3 and 0.15 on Metal4 and Metal5. Any gcell in the
router's congestion report fails it.

===  ================================  ==========================================
run  over the adjusted capacity        tightest gcell
===  ================================  ==========================================
F5   81 tracks on 72 gcell edges       (777.6, 1296.0) um, 189% of what detailed
                                       routing can fill
F4   30 tracks on 31 gcell edges       (705.6, 504.0) um, 166%
F2   1,364 tracks on 533 gcell edges   (748.8, 288.0) um, 221%
===  ================================  ==========================================

None of the three is clean. In F5 the congested gcells lie at the east end of
the north pair, over HS1 and HS0 and in the corridor beside them, where the
traffic of the top strip and the host logic of output 0 leave for the east.
In F4 they lie at the east ends of DL_B and the log, next to the mouth of
the strip between the log and HS2. In F2 the core is 1593 um wide, so the
double row stands beside the delay-line macros with a 57 um corridor, and
the rows block the east edge over their height.

The arrangement reached F5 in the steps below. Two netlists were used,
because the overflow moves with small changes of the netlist. P5 is the
netlist of run P5 (RTL of 10fab7d, 34,208 cells), and 59201a5 that of F5.
Figures are tracks over the adjusted capacity.

=======================================================================  ==========  ==========
change                                                                   P5          59201a5
=======================================================================  ==========  ==========
arrangement of P4 and P5                                                 310         111
host-store pairs beside their double rows, column between them (Q1)      9,298
host stores moved east against the rows (Q2)                             6,062
store of output 4 on the south edge under its row, log south (Q3, Q5)    183         478
log north of the spine (Q6)                                              76
stores south of the spine facing north (Q7, Q8)                          267         69
spine spread over the width up to the rows (Q18, Q19)                    80          46
store of output 4 under its FIFO, reaching into the corridor             19          81
(Q23, Q24, F5)
=======================================================================  ==========  ==========

Several other changes were tried on both netlists and dropped: the north
pair beside its double row with a channel above the west column (670 and
1,257, and 1,529 and 159 with the register and audio pins moved over the
west), the store of output 4 beside HS3 (236 and 169), an equal share for
the spine (132 and 412), the store of output 2 north of the spine (147 and
130), an extra share for the top strip (708 and 76), a 20 um gap west of the
column (22 and 79), the log at the top of the column (990 and 336), and HS3
MX on the pinless top of the row of output 4, which leaves four pin edges in
the column with 121 um of cells each (117 and 141). Halos as deep as the
share on the stores and the log of the column gave 29 and 31, but placement
missed timing by 1.14 ns, and the same change gave 113 tracks at
NUM_OUTPUTS 4. The log south of the spine at NUM_OUTPUTS 5 gave 95 and 127. ``runs/runs.rst`` lists each run
with its figures.

Three later attempts on the F5 arrangement, each from the congestion report
of F5, are recorded as R1 to R3 in ``runs/``. Holding the strip mouths to 40%
cell density during global placement (R1) brought the trial to 46 tracks but
made the global route of the placed design worse (1,333 tracks against 375)
and the trial at NUM_OUTPUTS 4 worse (48 against 30), so it was dropped.
Moving the north pair 30 um east with a channel beside it (R2) gave 412, and
emptying the strips north of the spine as well (R3) gave 49 and missed the
zone rule. The flow keeps F5.

What limits the result
----------------------

The west column holds the two delay-line macros, the log and, at
NUM_OUTPUTS 4 and 5, four host stores, 596 um of macros in a core 1353 to
1478 um high. The outline is fixed by the 62% utilization and the 1.5 aspect
ratio, and the macros keep their size while the logic came out at half the
planned count, so every strip is left with 47 to 76 um of cells over its
halo. The better arrangements tried leave 19 to 130 tracks over at the
mouth of one strip or another, and which strip overflows changes with the
netlist. Taller strips alone do not clear it. With HS3 on the row of output 4
every strip held 121 um of cells (runs Q48 and Q49), and the north pair
stayed congested. The likely cause is that the trial fills the
strips with editor logic at the density of the bands, and each strip sends
the traffic of that logic through its mouth.

A host store cannot stand beside its own double row at NUM_OUTPUTS 4 or 5.
A store, a delay-line macro and a row take 784 + 703 + 834 um, more than the
2217 um of the widest core, so a store beside its row must sit above or below
the whole west column. There it closes the corridor, or leaves one channel
through which every wire from the north edge must pass (runs Q1 and Q12 to
Q15). The south edge is the only place outside the column with nothing to
pass below it, and it has room for one store beside HS3.

Checks
======

``scripts/check_floorplan.tcl`` reads the placed DEF of ``make place`` and the
settings in ``flow/settings.tcl``, prints every figure and exits with 1 on any
miss. ``make check_floorplan`` runs it on ``build/170/flow/spares.def``.

=========================================  =================================================
check                                      rule
=========================================  =================================================
aspect ratio of the die                    1.5 within 0.2%
utilization setting                        0.62
placed utilization                         at most 70%, which leaves room for the clock tree
                                           and timing repair
macro orientation                          R0 or MX
macro position                             on the manufacturing and site grids, one
                                           horizontal edge on a row boundary or on another
                                           macro
well keep-outs                             macros 1.8 um apart, plus 0.225 um for each
                                           facing pin edge; rows 2.10 um beside and
                                           2.415 um above and below a macro
halos                                      a blockage of the halo depth on every pin edge
                                           (less where the core ends), none on a pinless edge
cells in blockages                         none
zone density                               within 5 points of the core mean, with zones
                                           as in `Zones`_
port edges                                 as in the port table of the interface document
transmit order                             every pin of output k north of every pin of
                                           output k+1
supply taps                                5 per rail on TopMetal2 reaching the die edge, 3 on
                                           one of the north and south edges and 2 on the other
TopMetal2 spacing                          5 um between lines wider than 5 um that run side
                                           by side for more than 50 um
routing layers                             signal layers within Metal1 to Metal5 with
                                           Metal5 on top, no signal pin or wire above it
registers                                  every register is ``sg13g2_sdfrbp_1``
spare cells                                every logic cell within 150 um (Manhattan) of a
                                           complete spare group
=========================================  =================================================

F5, F4 and F2 pass every check. The check fails as it should on a copy of
the F5 DEF in which DL_A is turned R90 (orientation ``N`` changed to ``W`` in
its COMPONENTS line), with ``macro_orientation_misses 1`` and
``macro_off_row 1``. The supply nets of F5 pass ``check_power_grid`` with
every shape connected.

Open points
===========

* The trial route of the macro arrangement is not clean (26 tracks over the
  adjusted capacity in runs N2 and Z4, 17 at best in F7), so DR-7 stays open.
  Clearing it probably needs fewer macros in the west column or a larger
  outline, and both are fixed by the requirements. Every placed design has
  routed clean in detail.
* Moving the store of an odd last editor to the south edge, and placing the
  southern stores singly rather than in back-to-back pairs, depart from the
  first plan. The later reviews worked cases through the arrangement as it
  stands (rows R3-1 to R3-7 of ``doc/design_review.rst``).

Four-output part
================

The part ``vychegda_rpt4_170`` (``make PART=vychegda_rpt4_170``) has four
outputs and 15 macros, and an outline and pins of its own. Its outline and
pins were derived once, from its first netlist, by ``make derive_interface
PART=vychegda_rpt4_170`` (run FD4): the floorplan stage sizes the outline by
the rule of `Outline`_ (``derive_utilization`` and ``derive_aspect_ratio`` in
``flow/settings.tcl``), the macros take the arrangement of `Macro
arrangement`_, ``flow/pins_derive.tcl`` places the pins by the rules of
`Pins`_, and the grid stage adds the supply taps. ``scripts/interface.py``
then wrote the die and all 603 port shapes to ``flow/interface_rpt4_170.tsv``,
the part's interface list. Every later run reads the outline and pins from
that list, as the five-output part reads ``flow/interface_1.0.tsv``, and
``make check_interface PART=vychegda_rpt4_170`` holds the layout to it (its
bad-input run moves one pin by a track and must fail). The target refuses to
write the list again while it exists: the core height comes to 355.92 rows
before rounding, so about 80 more registers at scan size would round it to
357 rows and a die of about 3,078,600 um2, over the limit of 3,070,000 um2,
and a list derived from each netlist would move the pins under a chip
integration. A second derivation from the same netlist into another folder
gave the same 603 shapes.

=======================================  ====================  ====================
figure                                   four outputs, FD4     five outputs, N1
=======================================  ====================  ====================
netlist cells (macros, registers)        29,135 (15, 10,078)   34,188 (18, 11,927)
standard cells, at scan size (um2)       879,265               1,037,782
macros (um2)                             840,887               990,353
core area at 62% (um2)                   2,774,439
core height before rounding (rows)       355.92
core (um)                                2062.56 x 1345.68     2238.24 x 1462.86
                                         (356 rows)
die (um)                                 2143.20 x 1428.84     2318.88 x 1546.02
die area (um2)                           3,062,290             3,585,035
utilization after rounding               62.0%                 61.9%
=======================================  ====================  ====================

The four-output netlist is that of release 1.2's RTL with
``VRPT_NUM_OUTPUTS=4``, synthesized by ``make synth PART=vychegda_rpt4_170``.
The five-output column is the outline of release 1.0, which the five-output
part keeps.

Macros. The west column keeps the order of the arrangement: HS0 and HS1 back
to back over the spine, DL_A on the spine's north side, DL_B and the log on a
tie on its south side, and HS2 and HS3 singly below, each facing north. With
an even number of outputs no store goes to the south edge. The two double
rows stand flush with the east edge, AF0/KB0 over AF1/KB1 in the north half
and AF2/KB2 over AF3/KB3 in the south half.

=====  ======  ========  ========  ==========================================
macro  orient  x (um)    y (um)    position in FD4
=====  ======  ========  ========  ==========================================
HS0    MX      40.32     1236.06   west column, top, pins up
HS1    R0      40.32     1168.02   back to back under HS0, pins down
DL_A   R0      40.32     945.00    north side of the spine, pins down
DL_B   MX      40.32     495.18    south side of the spine, pins up
LOG    R0      40.32     427.14    back to back under DL_B, pins down
HS2    MX      40.32     192.78    pins up
HS3    MX      40.32     41.58     south edge of the core, pins up
AF0    MX      1267.68   1050.84   north double row, upper, pins up
KB0    MX      1686.24   1050.84
AF1    R0      1267.68   928.28    north double row, lower, pins down
KB1    R0      1686.24   928.28
AF2    MX      1267.68   378.00    south double row, upper, pins up
KB2    MX      1686.24   378.00
AF3    R0      1267.68   255.44    south double row, lower, pins down
KB3    R0      1686.24   255.44
=====  ======  ========  ========  ==========================================

The west column holds 603.1 um of macros in a core 1345.68 um high, against
602 um in 1462.86 um at five outputs, which leaves the spine 314.5 um and
each of the five other pin faces 45.6 um beyond its halo. The corridor beside
each double row is 442.9 um wide (524.5 um beside output 1's row).

Trial route. ``make groute_trial PART=vychegda_rpt4_170`` (run FL4) ends
with 57 tracks over the adjusted capacity on 39 gcell edges, one of them
short of real tracks, and 27 congested gcells in its report, against 156
tracks, 146 edges and 261 gcells for the five-output part in run U3. 24 of
the 27 gcells lie in the 40 um margin west of the west column, level with the
gaps between its macros (y about 180 to 260, 930 and 1080 um): nets from the
strips between the west macros, such as the register port's captured write
data and the delay line's write data, turn north or south there because the
macros block every other vertical track. The other three lie in the corridor
near x = 750 to 864 um. The cause is the one of DR-7: the west column keeps
its seven macros, and the core is 117 um lower. The step is listed in
``signoff/pending`` as ``rpt4_groute_trial``. The placed design routed clean
in detail in FL4, as the five-output part does.

Zones. ``make check_floorplan PART=vychegda_rpt4_170`` on FL4's placed
design passes every check:

===========  ==============  ===========  ===========
zone in FL4  free (um2)      density      core mean
===========  ==============  ===========  ===========
west         675,781         63.7%        63.0%
editor 0     219,495         62.2%        63.0%
editor 1     216,328         63.2%        63.0%
editor 2     219,495         61.5%        63.0%
editor 3     216,328         62.5%        63.0%
===========  ==============  ===========  ===========

Placed utilization is 65.4%. 187 spare groups leave every logic cell within
122.9 um of a complete group (150 um allowed), and the supply taps keep
their split of 3 and 2 per rail, at 0.1, 0.3, 0.5, 0.7 and 0.9 of the
narrower die (x = 214.3, 643.0, 1071.6, 1500.2 and 1928.9 um), with the ring
wires 6.00 um apart on TopMetal2.

Pins. The rules of `Pins`_ place ``clk``, ``rst_n`` and 60 ``rx_data`` pins
on the west edge along the spine, 240 ``tx_data`` pins on the east edge in
transmitter order within each output's band, the register port (86 pins)
and the four audio links (136 pins) on the north edge, the five test and
BIST pins and the 64 scan ports on the south edge, and the ten taps. The
signal pins count 593 and the port shapes 603.
