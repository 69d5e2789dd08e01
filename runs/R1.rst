=====================================
R1: lower density at the strip mouths
=====================================

R1 is F5 with partial placement blockages over the mouths of the strips in
the west column, on the same netlist (59201a5, 34,188 cells) with 4 threads.

In the trial of F5 the congested gcells lie over the east end of HS1 and HS0,
between x 680 and 825 um and y 1296 and 1332 um. Global placement had left 42
cells on top of the pair (29 over HS1 and 13 over HS0), up to 32 um inside
the macros. The congested nets join cells at x 769 to 833 um there, host
logic of output 0 that also reaches the read registers of HS0 in the top
strip and the scheduler of output 0 in the corridor. Over the macros only
Metal5 runs horizontally, so the edges have 11 to 15 tracks::

   violation type: Horizontal congestion
       comment: capacity:15 usage:18 congestion:3
       bbox = (792.0000, 1310.4000) - (799.2000, 1317.6000) on Layer -

The mouths of the four strips besides the spine are held to a maximum cell
density of 40% during global placement, from 100 um inside the west column to
60 um into the corridor. The blockages are removed again before repair and
detailed placement. In the trial the cell density of the four boxes fell from
52 to 59% to 23 to 26%, and the east end of the pair cleared, although 26
cells still lie over the pair.

=============================  ========================  ========================
figure                         F5                        R1
=============================  ========================  ========================
trial overflow (tracks)        81                        46
gcell edges over               72                        28
congested gcells               56                        21
tightest gcell                 (777.6, 1296.0) um, 189%  (806.4, 187.2) um, 100%
setup WNS (ns)                 +0.16                     -0.02
setup TNS (ns)                 0                         -0.02
zone densities (%)             62.1, 61.1, 60.9,         61.1, 62.5, 63.0,
                               61.4, 61.3, 63.5          62.4, 62.6, 65.2
core mean (%)                  61.8                      62.0
placed utilization             65.0%                     65.1%
farthest logic cell from a     142.3                     143.5
spare group (um)
=============================  ========================  ========================

The trial of F5 was repeated with the same figures. Zone densities are west
and editors 0 to 4. ``check_floorplan`` reports no miss. The worst path runs from ``u_delay.u_ram_hi.port_b_check_q`` to
``u_delay.u_ram_hi.fail_q``.

The trial is still not clean. Eleven of the 21 gcells lie in the margin
between the core and the die edge beside the north pair (x 0 to 43 um, at
y 1260 to 1274 and 1397 to 1411 um), where nets that cross the pair turn
round its west end. They are the write data of the host stores
(``u_regif.cap_wdata``, shared by all five), the read registers of HS0
(``line_q``) and the audio counters of output 0 between the top strip and the
strip under HS1, and ``rst_n``, ``clk`` and ``test_mode``. The others are
single gcells at the east ends of DL_B, DL_A and the log, and at the west
edge of AF1::

   [INFO GRT-9038] Overflow: 46 tracks on 28 gcell edges, 0 edges short of tracks.

The same scripts were run at NUM_OUTPUTS 4 and 2 on the netlists of F4 and
F2. Both pass ``check_floorplan``.

=============================  ====================  ====================
figure                         N = 4 (F4 / R1)       N = 2 (F2 / R1)
=============================  ====================  ====================
trial overflow (tracks)        30 / 48               1,364 / 1,115
tightest gcell                 (705.6, 504.0) um,    (748.8, 288.0) um,
                               166% / 126%           221% / (777.6,
                                                     446.4) um, 120%
setup WNS (ns)                 +0.05 / -0.22         +0.47 / +0.53
=============================  ====================  ====================

At NUM_OUTPUTS 4 the mouths make the trial worse. A version that boxed only
gaps at least a halo deep also lost the box of the 39.3 um strip at
NUM_OUTPUTS 2, and placement there missed timing by 1.13 ns. It was not kept.

A global route of the placed design, which is not a stage of the flow, gave
1,333 tracks against 375 for the placed design of F5. Both are tightest at the
mouth of the strip between DL_B and HS2 and in the west margin, and R1 has
more there and further inside that strip (x 600 to 700 um), which suggests
that the blockage pushes the logic of that strip deeper into it. This figure is not a rule of the floorplan, but it should be read before the
change is relied on.

Decision
========

R1 was not kept in the flow. A global route of the placed R1 design, which is
not a flow stage, gave 1,333 tracks of overflow against 375 for the placed F5
design, both tightest at the mouth of the strip between DL_B and HS2, and at
NUM_OUTPUTS 4 the trial got worse (48 tracks against 30, WNS -0.22 ns against
+0.05 ns). A setting that clears the trial while the real route gets worse
proves nothing about the arrangement, so the flow stays at F5.
