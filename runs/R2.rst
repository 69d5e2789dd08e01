===================================================
R2: channel west of the north pair, with the mouths
===================================================

R2 is R1 with HS0 and HS1 moved 30.24 um east of the west edge of the core, and
a placement blockage in the gap beside them, on the netlist of F5.

In R1 the largest group of congested gcells lies in the margin beside the
west end of the north pair, where nets between the top strip and the strip
under HS1 turn round the pair. The gcells of the margin have 3 to 15 tracks.
The gap was meant to give those nets a vertical channel of about 75 tracks
on Metal2 and Metal4.

In the first run the mouths were taken only between macros flush with the
west edge, so a single box covered the whole north part from the log to the
top of the core (x 724.8 to 884.8 um, y 1080.5 to 1519.6 um). The second run
takes the moved pair into the column, and its four boxes lie as in R1.

=============================  ========================  ========================  ========================
figure                         R1                        R2, first run             R2
=============================  ========================  ========================  ========================
trial overflow (tracks)        46                        680                       412
congested gcells               21                        479                       269
tightest gcell                 (806.4, 187.2) um, 100%   (316.8, 1368.0) um, 338%  (475.2, 1339.2) um, 243%
setup WNS (ns)                 -0.02                                               -1.44
setup TNS (ns)                 -0.02                                               -2.71
zone densities (%)             61.1, 62.5, 63.0,                                   61.3, 62.8, 63.1,
                               62.4, 62.6, 65.2                                    62.6, 62.8, 65.1
core mean (%)                  62.0                                                62.2
=============================  ========================  ========================  ========================

Five congested gcells remain in the margin, and 241 of the others lie over
HS0 (y 1339 to 1396 um) along its whole length, in both directions. No cell
of the trial lies over HS0 or HS1. The nets named are the read data and read registers of
HS0 (``dout_q``, ``line_q``, ``valid_q``) and the write data
``u_regif.cap_wdata``. The cause was not traced further. Placement missed
timing from the BIST address (``u_mbist.addr_q[7]``) to HS0.
``check_floorplan`` reports no miss. R2 was dropped.
