=========================================
R3: lower density in the northern strips
=========================================

R3 is R1 with the rest of the two strips north of the spine (the top strip
and the strip between the log and HS1) also held to a maximum cell density of
40% in global placement, from the west edge of the core to the mouth boxes,
on the netlist of F5.

The nets that overflow the margin in R1 join the top strip to the strip
under HS1. Most of the logic in these strips is editor logic that the placer
puts there at the density of the bands, and not the logic at the pins of HS0
and HS1. With less room in the strips, that logic was expected to move into
the corridor, where it has no need to cross the pair.

=============================  ========================  ========================
figure                         R1                        R3
=============================  ========================  ========================
trial overflow (tracks)        46                        49
gcell edges over               28                        27
congested gcells               21                        17
tightest gcell                 (806.4, 187.2) um, 100%   (878.4, 187.2) um, 97%
setup WNS (ns)                 -0.02                     -0.41
setup TNS (ns)                 -0.02                     -2.02
zone densities (%)             61.1, 62.5, 63.0,         57.6, 65.7, 66.1,
                               62.4, 62.6, 65.2          65.6, 65.7, 68.1
core mean (%)                  62.0                      61.8
=============================  ========================  ========================

The north cleared but for one gcell at the east end of the log. The margin
beside HS2 now overflows in the same way (x 0 to 43 um, y 201 to 288 um),
with 15 of the 17 gcells. The logic pushed out of the west zone raised every
editor band, and band 4 missed the zone rule (68.1% against a mean of 61.8%,
``check_floorplan`` with one miss). Placement missed timing by 0.41 ns, more
than the 0.33 ns allowed, from the BIST (``u_mbist.active_q``). R3 was
dropped.
