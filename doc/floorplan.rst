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

Every figure below names the run that made it. Each run is
``make floorplan groute_trial place check_floorplan`` on the RTL of commit
10fab7d, with 4 threads. Runs P2 and P5 add ``NUM_OUTPUTS``,
``SYNTH_DIR=build/flow/nN/synth`` and ``FLOW_DIR=build/flow/nN`` to the command
line.

===  ===========  ==================  =============
run  NUM_OUTPUTS  databases           netlist cells
===  ===========  ==================  =============
P4   4            ``build/flow``      28,362
P2   2            ``build/flow/n2``   16,827
P5   5            ``build/flow/n5``   34,208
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

The core is sized for 62% utilization at an aspect ratio of 1.5, with the
height rounded to whole rows (3.78 um) and the width to whole sites (0.48 um)::

   A_core = (A_cells + A_macros) / 0.62
   H      = sqrt(A_core / 1.5)
   W      = 1.5 H

``A_cells`` counts every register at the size of ``sg13g2_sdfrbp_1``
(68.95 um2) rather than ``sg13g2_dfrbp_1`` (52.62 um2), because every
register is swapped to its scan twin before placement. The die adds 40.32 um
in x and 41.58 um in y on each side (whole sites and whole rows, both on the
track grid), which holds the supply ring.

=======================================  ===============  ===============  ===============
figure                                   P4               P2               P5
=======================================  ===============  ===============  ===============
standard cells, netlist (um2)            698,517          410,195          843,248
registers                                9,871            5,761            11,926
standard cells, at scan size (um2)       859,837          504,343          1,038,151
macros (um2)                             840,887          541,955          990,353
core (um)                                2029.92 x        1593.12 x        2217.12 x
                                         1353.24          1062.18          1477.98
die (um)                                 2110.56 x        1673.76 x        2297.76 x
                                         1436.40          1145.34          1561.14
utilization after rounding               61.9%            61.8%            61.9%
=======================================  ===============  ===============  ===============

P4 places 36,886 cells against the 95,000 of the plan, while the macros keep
their size. The macros therefore take 30.6% of the core in P4 instead of the
20% the plan assumed, and the west column below is packed tight.

Macro arrangement
=================

Every SRAM of the kit has all its signal pins on its lower edge and its supply
pins on Metal4 at its east end. A macro is placed R0 with its pins facing down
or MX with its pins facing up, so that the pins face the logic they serve.
Macros are found in the netlist by master and RTL path, and the number of
editor bands is the number of kept buffers found. Every macro lies on the
manufacturing grid and on the site grid, with one horizontal edge on a row
boundary or on the edge of the macro it abuts. Rows under macros and rows that
touch them are cut.

West part
---------

The two delay-line macros face a spine of logic, DL_A above it in R0 and DL_B
below it in MX. The spine holds the input register, the decoder, capture and
the delay-line registers, and the west pins enter it. Its height is the area of
those units (``u_frontend``, ``u_capture``, ``u_delay``, ``u_bus_fanout``) at
the average cell density, spread over the width of the west part. That width
is the width of the west macros, or the width at which the west and east parts
would reach the same density if that is larger. A cell that synthesis left
unnamed is counted with the nearest named cell over nets of at most 20 pins.

The host stores stand in back-to-back pairs, MX over R0 with the pinless edges
abutted, HS0/HS1 north of the spine and HS2/HS3 south of it. A pair goes to
the half that faces its editors, and a single store (odd NUM_OUTPUTS) is
placed R0. The log abuts a delay-line macro back to back, on the half with
fewer host stores, and on a tie on the south half. That keeps the strips by
the register block in the north to one pin edge each. Every pin edge other
than those of the spine gets an equal share of the remaining height, and at
least one halo depth. The west macros are flush with the west edge of the
core, so each strip of logic opens to the east.

=================================  ================  ====================================
west column in P4, north to south  height (um)       contents
=================================  ================  ====================================
strip                              79.2              HS0 pin edge
HS0 (MX) and HS1 (R0)              128.7             host stores of outputs 0 and 1
strip                              78.5              HS1 pin edge
DL_A (R0)                          137.0             delay line bits 31:0
spine                              358.1             input, decoder, capture, read registers
DL_B (MX)                          137.0             delay line bits 63:32
LOG (R0)                           64.4              packet log
strip                              158.6             LOG and HS2 pin edges
HS2 (MX) and HS3 (R0)              128.7             host stores of outputs 2 and 3
strip                              83.2              HS3 pin edge
=================================  ================  ====================================

Each strip holds 40 um of cells (about 10 rows) for every pin edge besides
the halos. The spine is centred 74 um north of the core's mid-height, because
the south half carries the log.

East part
---------

The editors take equal bands from north to south in transmitter order. The
audio FIFO and the kept buffer of an editor stand side by side, AF west of
KB, with their pinless side edges abutted. The rows of editors 0 and 1 form a
double row at the boundary between their bands, MX above R0 with the pinless
edges abutted, so that each row's pins face its own editor's logic. Editors 2
and 3 form the second double row. An odd last editor gets a single R0 row at
the top of its band. The rows are flush with the east edge of the core, which
leaves the whole width between them and the west macros to the corridor.
The pins of each output lie on the east edge within its band and clear of
its row, so that its encoder and output registers sit beside them.

======  =======  =======  ======  =============================
macro   x (um)   y (um)   orient  position in P4
======  =======  =======  ======  =============================
HS0     40.32    1251.28  MX      north pair, upper
HS1     40.32    1186.92  R0      north pair, lower
DL_A    40.32    971.46   R0      above the spine
DL_B    40.32    476.38   MX      below the spine
LOG     40.32    412.02   R0      under DL_B
HS2     40.32    189.10   MX      south pair, upper
HS3     40.32    124.74   R0      south pair, lower
AF0     1236.96  1058.40  MX      first double row, upper
KB0     1653.60  1058.40  MX      first double row, upper
AF1     1236.96  939.62   R0      first double row, lower
KB1     1653.60  939.62   R0      first double row, lower
AF2     1236.96  378.00   MX      second double row, upper
KB2     1653.60  378.00   MX      second double row, upper
AF3     1236.96  259.22   R0      second double row, lower
KB3     1653.60  259.22   R0      second double row, lower
======  =======  =======  ======  =============================

Coordinates are the lower-left corners of the macros in the die.

Channels and halos
==================

A halo is a placement blockage 40 um deep along the pin edge of a macro, as
wide as the macro. Pinless edges get none. The halo leaves room for the pin
escapes of up to 375 signal pins along one edge. In an earlier arrangement,
20 um halos raised the trial overflow from 172 to 2,427 tracks. On the later
netlist of `Trial global route`_, halos of 30 and 50 um gave 252 and 179
tracks against 70 at 40 um, so 40 um stays.

The corridor between the west macros and the double rows is 412.2 um wide in
P4 (493.8 um beside the row of output 1, where the west column has the
narrower DL_A). It carries the fan-out from the spine to the editors, the
register writes and reads, and the audio links of outputs 1 to 3, and it
holds editor and capture logic as well.

Zones
=====

Zones are derived from the macro arrangement. The west zone runs from the
west edge of the core to the middle of the corridor (x = 1030.88 um in P4).
The rest of the core is cut into one band per editor of equal height, which
each contain that editor's row. Free area is row area without halos. The
density of a zone is the area of the standard cells whose centres lie in it,
over its free area, after placement and spare cells.

===========  ==============  ============  ===========  ===========
zone in P4   free (um2)      free rows     density      core mean
===========  ==============  ============  ===========  ===========
west         672,410         179.6         61.9%        61.1%
editor 0     214,999         54.7          60.2%        61.1%
editor 1     217,370         55.3          61.2%        61.1%
editor 2     218,149         55.5          59.7%        61.1%
editor 3     214,220         54.5          60.9%        61.1%
===========  ==============  ============  ===========  ===========

Free rows are the free area over the zone width and the row height. In P2 the
zones read 61.9%, 59.8% and 59.6% against 60.5%, and in P5 62.0%, 61.1%,
62.0%, 60.8%, 62.0% and 60.9% against 61.7%.

Pins
====

Signal pins are on Metal3 on the west and east edges and on Metal4 on the
north and south edges, at least two tracks apart.

=====  =====================================================  =====  ===========  ==========================================
edge   ports                                                  P4     length (um)  placed along
=====  =====================================================  =====  ===========  ==========================================
west   ``clk``, ``rst_n``, ``rx_data``                        62     1436.40      the spine, between DL_B and DL_A
east   ``tx_data``                                            240    1436.40      each output's band, clear of its row,
                                                                                  output 0 northmost
north  ``clk_reg``, ``rst_reg_n``, ``reg_*``                  86     2110.56      west half of the corridor
north  ``aud_*`` of output 0                                  34     2110.56      over AF0
north  ``aud_*`` of outputs 1 to N-1                          102    2110.56      east half of the corridor
south  ``test_mode``, ``scan_en``, ``mbist_*``                5      2110.56      under the west column
south  ``scan_in``, ``scan_out``                              64     2110.56      evenly along the core, 31.7 um apart
=====  =====================================================  =====  ===========  ==========================================

The register port sits over the corridor rather than over the west column.
With its pins over the west column, the register block settled at the mouth
of the strip by HS1, and the placed design overflowed there (see `Trial
global route`_). If the corridor is narrower than 1 um for each of these
pins, as in P2, the register port goes over the west column and all audio
links over the FIFO rows. The scan ports are placed by hand because nothing joins them until
the chains are stitched.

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

Each rail enters at five taps on the TopMetal2 ring, 20 um long, at x equal
to 0.1, 0.3, 0.5, 0.7 and 0.9 of the die width. The north edge carries
VDD, VSS, VDD, VSS, VDD from west to east and the south edge VSS, VDD, VSS,
VDD, VSS, so each rail has three taps on one edge and two on the other. The
taps are the block's supply pins.

TopMetal2 lines wider than 5 um must keep 5 um apart where they run side by
side for more than 50 um. The closest such lines are the two ring wires,
6.00 um apart in P4, P2 and P5.

Scan and spare cells
====================

Every register is swapped to ``sg13g2_sdfrbp_1`` by ``scan_swap.tcl`` before
the grid is built, because ``scan_replace`` crashes once the grid exists.
The swap keeps the instance name and every connection, drives ``SCE`` from
``scan_en``, and ties ``SCD`` to the register's own output until the chains
are stitched after the first global placement. P4 swapped 9,871 registers.
Placement may resize cells but not registers, since every other register
cell is kept from use there.

A spare group holds one each of ``sg13g2_sdfrbp_1``, ``sg13g2_mux2_1``,
``sg13g2_nand2_1``, ``sg13g2_nor2_1`` and ``sg13g2_inv_1``, with every input
on a ``sg13g2_tielo`` of its own. Groups are placed at the centres of a grid of
at most 125 um and then legalized. All but the flop are ``dont_touch``,
because a ``dont_touch`` flop stops the clock tree builder.

===================================  ==========  ==========  ==========
spare cells                          P4          P2          P5
===================================  ==========  ==========  ==========
groups                               187         117         216
grid (um)                            119.4 x     122.5 x     123.2 x
                                     123.0       118.0       123.2
farthest logic cell (um, Manhattan)  134.6       122.9       126.4
===================================  ==========  ==========  ==========

Placement
=========

Global placement is timing driven and routability driven, at a target
density 6 points over the mean of the free rows, so that no zone is filled
while another stays empty. ``repair_design`` and detailed placement follow.
Timing is read at the slow corner (1.08 V, 125 C) with ``constraints/func.sdc``
and ideal clocks.

=================================  ===========  ===========  ===========
figure                             P4           P2           P5
=================================  ===========  ===========  ===========
target density                     0.62         0.61         0.62
placed standard cells              36,886       22,348       44,800
placed utilization                 64.8%        64.9%        64.9%
setup WNS (ns)                     +0.445       +0.467       +0.084
setup TNS (ns)                     0            0            0
=================================  ===========  ===========  ===========

Placed cells include repair buffers, tie cells and spare groups. In P4
repair inserted 550 buffers and resized 195 cells. The worst paths in P4 and
P2 are SRAM reads into the registers at the macro pins (DL_A ``A_DOUT[9]`` to
``a_dout_q[9]`` in P4, 5.55 ns of clock to output). The worst path in P5 is
the BIST compare of the log (``expected_check_q`` to ``fail_q``).

Trial global route
==================

The trial places the floorplan of ``make floorplan`` for wire length alone and
routes it globally on Metal2 to Metal5, with capacity held back by 0.65 on
Metal2, 0.2 on Metal3 and 0.15 on Metal4 and Metal5. Any gcell in the
router's congestion report fails it.

===  ==============================  ===============  ==========================================
run  over the adjusted capacity      over the tracks  tightest gcell
===  ==============================  ===============  ==========================================
P4   23 tracks on 18 gcell edges     1 edge           (806, 374) um, 96% of what detailed
                                                      routing can fill
P2   2,280 tracks                    several          (58, 691) um, 170%
P5   310 tracks                      several          (792, 144) um, 174%
===  ==============================  ===============  ==========================================

In P4 the remaining gcells lie at the east ends of the west strips, where all
the traffic of a strip leaves for the corridor. The tightest is the mouth of
the strip between the log and HS2, which has two pin edges. In P2 the core is
1593 um wide, so the double row stands beside the delay-line macros with a
57 um corridor, and the rows block the east edge over their height. In P5
the west column holds nine macros and every strip is at its minimum.

The arrangement reached P4 in the following steps, on the same netlist. The
last column is a global route of the placed design of ``place.tcl`` with the
same capacities, which is not a stage of the flow.

==================================================================  ==========  ==========
change                                                              trial       placed
==================================================================  ==========  ==========
double rows flush east, register port over the west column,         84          1,025
Metal3 held back by 0.3, Metal5 stripes over macros 2.5 um
register port over the corridor                                     127         358
Metal5 stripes over macros 1.6 um                                   90          341
Metal3 held back by 0.2                                             47          329
Metal5 stripes over macros 1.2 um                                   25          136
log south of the spine on a tie (P4)                                23          77
==================================================================  ==========  ==========

Figures are tracks over the adjusted capacity. Three other changes made
matters worse and were dropped: a log with a strip of its own (569 and
2,170), a partial placement blockage over the corridor beside the double rows
(39 and 3,043), and a 100 um routing channel west of the core (102 and 567).
A log at the south edge of the core gave 2,306 in the trial.

The remaining overflow moves with small changes of the netlist. A netlist
synthesized later from the working tree after commit 556ac0f (28,332 cells,
one scheduler file edited) gave 70 tracks on 46 gcell edges with the same
scripts, and 98 in the placed design.

Checks
======

``scripts/check_floorplan.tcl`` reads the placed DEF of ``make place`` and the
settings in ``flow/settings.tcl``, prints every figure and exits with 1 on any
miss. ``make check_floorplan`` runs it on ``build/flow/spares.def``.

=========================================  =================================================
check                                      rule
=========================================  =================================================
aspect ratio of the core                   1.5 within 1%
utilization setting                        0.62
placed utilization                         at most 70%, which leaves room for the clock tree
                                           and timing repair
macro orientation                          R0 or MX
macro position                             on the manufacturing grid, one horizontal edge on
                                           a row boundary or on another macro
halos                                      a blockage of the halo depth on every pin edge
                                           (less where the core ends), none on a pinless edge
cells in blockages                         none
zone density                               within 5 points of the core mean
port edges                                 as in the port table of the interface document
transmit order                             every pin of output k north of every pin of
                                           output k+1
supply taps                                5 per rail on TopMetal2, 3 on one of the north and
                                           south edges and 2 on the other
TopMetal2 spacing                          5 um between lines wider than 5 um that run side
                                           by side for more than 50 um
routing layers                             signal layers within Metal1 to Metal5 with
                                           Metal5 on top, no signal pin or wire above it
registers                                  every register is ``sg13g2_sdfrbp_1``
spare cells                                every logic cell within 150 um (Manhattan) of a
                                           complete spare group
=========================================  =================================================

P4, P2 and P5 pass every check. The check fails as it should on a copy of
the P4 DEF in which DL_A is turned R90 (orientation ``N`` changed to ``W`` in
its COMPONENTS line), with ``macro_orientation_misses 1``. The early sign-off
run on the P4 DEF passes lock, sdc, constrained and exceptions, for a verdict
of SIGNOFF PARTIAL. The supply nets of P4 pass ``check_power_grid`` with every
shape connected.

Open points
===========

* The trial route of P4 is 23 tracks over the adjusted capacity, so the
  outline is not yet proven. The west column, sized in the plan for about
  twice the logic, leaves 40 um of cells per pin edge. Moving a host-store
  pair into the east bands beside its editors would relieve it, but changes
  the plan and needs its review.
* P2 does not fit the arrangement with a usable corridor, and P5 overflows by
  310 tracks.
* Chain stitching, the clock tree, hold repair and detailed routing are later
  stages. The 550 repair buffers in P4 were placed with ideal clocks.
