=======================================
N1, N2: die at 1.5:1 and well keep-outs
=======================================

N1 is the flow through ``make gds`` in a scratch folder (``FLOW_DIR=build/n1``)
on commit 9ae4f38, and N2 the flow through routing on commit b6622e9 in
``build/n2``, both at 4 threads on the netlist of the frozen RTL. N1 moves
the outline to a die at 1.5:1 and the macros and rows to the well keep-outs.
N2 adds the review's corrections of the keep-outs (R3-1 to R3-7), the supply
taps that reach the die edge, the decap pattern and the designed clk tree.

Outline
=======

The floorplan stage held the core at 1.5:1 up to K1, so the die was
2297.76 x 1561.14 um (1.472:1). It now solves for the die::

   floorplan: cells 1037782 um2 (flops at scan size), macros 990353 um2
   floorplan: core 2238.24 x 1462.86 um, die 2318.88 x 1546.02 um (1.4999:1, 3585035 um2), utilization 61.9%

Well rules
==========

Run Z1 on the K1 layout had 204 NW.b1, 82 NBL.c and 205 NBL.d markers along
the SRAM edges. The SRAMs' n-well reaches their side and upper edges, the
pairs stood 0.96 um apart and the rows two sites short of a macro, which kept
only the same-net spacing (NW.b, 0.62 um). Sign-off reads the SRAMs as black
boxes, so their wells lose the ties inside them and count as nets of their
own, and the different-net rules then apply. The floorplan now keeps the
different-net distances (``doc/floorplan.rst``, Well keep-outs)::

   macros: pair gap 1.92 um, row keep-outs 2.10 um beside and 2.415 um above and below

Sign-off's DRC alone on the filled N1 layout (``signoff run --only drc``,
4,755 s at 4 jobs) passed::

   PASS  drc          3 of 3 items passed, 4755 s
           note: nothing fails under the pending row vychegda_rpt:drc:rule/NW.b1 in signoff 1.6d: remove the row if its fault is mended
           note: nothing fails under the pending row vychegda_rpt:drc:rule/NBL.c in signoff 1.6d: remove the row if its fault is mended
           note: nothing fails under the pending row vychegda_rpt:drc:rule/NBL.d in signoff 1.6d: remove the row if its fault is mended

Its n-well table still lists 230 NW.b1 markers, all inside the packet log
(``u_capture.u_log.u_ram.u_macro``) along its lower 18.9 um, between the
macro's own n-well strips 1.66 um apart. Sign-off's checked layout keeps
those strips of that one macro and no others, and does not count them. The
merged layout has the same strips in every 64x64 macro, tied inside it.

Supply taps
===========

The views of the K1 layout showed that the VDD taps lay on the inner ring,
behind the VSS ring, where the chip top cannot reach them. From N2 each tap
runs from its ring to the die edge, and the VSS ring opens 5 um clear around
each VDD tap. Both grids pass ``check_power_grid``, and the floorplan check
now fails a tap that stops short of the edge (it fails N1).

Figures
=======

=====================================  ================  ================  ================
figure                                 K1                N1                N2
=====================================  ================  ================  ================
die (um)                               2297.76 x         2318.88 x         2318.88 x
                                       1561.14           1546.02           1546.02
trial route, tracks over               21                19                26
trial route, edges short of tracks     13                6                 16
placement WNS (ns)                     +0.38             not kept          -1.50
route violations, antenna nets         0, 0              0, 0              0, 0
setup, hold after extraction (ns)      +0.680, +0.040    +0.448, +0.030    +0.436, +0.064
clk skew slow, fast (ns)               0.318, 0.197      0.216, 0.083      0.203, 0.092
zone densities against the mean        62.0 to 64.8,     62.1 to 65.5,     62.1 to 65.7,
(%)                                    63.1              63.2              63.6
spare cells, worst distance (um)       146.2             135.3             145.2
windows of logic without decap         201               not run           0
sign-off DRC                           491 markers (Z1)  pass              see Z3
=====================================  ================  ================  ================

The N1 placement log was written again by a later partial run in its folder,
so its placement WNS is not kept. The N2 placement misses by 1.50 ns on the
BIST compare of KB4 (``fail_q``), whose register was placed far from its
macro, and the clock-tree stage repairs it (setup +0.386 ns on the global
routes). Placement slack swings by over a nanosecond between runs that differ
in small floorplan details (run DO of ``doc/floorplan.rst``, Decap, and the
scratch runs behind it).

The trial route stays a listed miss (DR-7). The die at 1.5:1 is 21 um wider
and 15 um lower than K1's, and the west column still holds 602 um of macros
in a 1463 um core, so it opened no new arrangement, and no further attempt
was made.
