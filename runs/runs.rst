====
Runs
====

Every flow run of the layout is listed here once. Repeats with the same
scripts and netlist, which gave the same figures, are left out, and so is one
run whose folder was written by a second run at the same time. A run that
changed a decision has a record of its own, ``runs/<run>.rst``. Overflow is the number
of tracks over the adjusted capacity in the trial global route of
``make groute_trial``. WNS and TNS are setup figures after placement at the
slow corner with ideal clocks. Area is the placed design area (standard cells
and macros) from the placement report. Hold and DRC counts do not exist before
routing, and the P runs recorded placed utilization rather than area (64.9%,
64.8% and 64.9% for P2, P4 and P5).

N is ``NUM_OUTPUTS``. The RTL column names the commit whose RTL was
synthesized. The 10fab7d netlist at N = 5 is that of run P5 (34,208 cells),
and the 59201a5 netlists have 34,188, 28,352 and 16,861 cells at N = 5, 4
and 2. Each run is listed with the arrangement it tried in the second table. R1 was
run at three values of N with the same scripts and was not kept (``runs/R1.rst``).
S5, C5 and G5 continue the committed 59201a5 flow at N = 5 past placement, with
the stages of ``flow/scan_stitch.tcl``, ``cts.tcl`` and ``groute.tcl``. Their
hold figures are at the fast corner, and their area is the standard-cell area.
S6, C6 and G6 are the same stages on the F5 arrangement as committed, and D6
routes G6 in detail in a scratch folder with the gate of ``flow/route.tcl``
lifted, because G6 overflows the adjusted capacity but leaves no gcell edge
short of real tracks. D6 stopped after 6 rounds with 239 violations, 113 of
them shorts, at the west edge of the east double rows and along one Metal4
line at y = 976 um, in 18 s on 8 threads. Its timing is read after
extraction (setup at the slow corner, hold at the fast one). D7 routes clean
once the causes of ``runs/D6.rst`` are fixed, and H2 repairs the last hold
misses after routing. The sign-off timing group on H2 found 90 ports with no
buffer. B1 put a buffer on every port at placement (153 inputs, 341 outputs,
all ``sg13g2_buf_1``), and setup on the global routes fell to -0.61 ns, on a
register read from ``u_regif.cap_addr[9]`` to ``g_out[3].u_editor.rdata_q[20]``
whose ``nor2_1`` drives 175 fF with a 2.2 ns slew. The route gate stopped it,
and the change was not kept. B2 put the buffers in before global placement,
so the placer saw them, and gave -0.60 ns at global route, from
``g_out[3].u_editor.host_request_q`` to ``g_out[3].u_editor.rdata_q[9]``.
Both runs end at the register read data of an editor (``rdata_q``), whose
paths are long and move with every change of placement. B3 repairs them on
the global routes (``runs/B3.rst``). G1 and G2 add fill and the GDS
(``runs/G1.rst``, ``runs/G2.rst``); their DRC counts are markers of the kit's
tables that were run, density included for G1 and metal tables alone for G2.
K0 and K1 take the floorplan clear of those markers and the flow to a filled
GDS (``runs/K1.rst``); the sign-off runs on K1 are Z1 and Z2 in
``runs/signoff.rst``. From B3 on, WNS and hold are read after extraction at
the last stage reached, and the overflow is that of the trial route of the
same floorplan.

====  ==========  =============  =  ==================  ========  ========  ======  ========  =========  ==========
run   date        commit or RTL  N  stage reached       WNS (ns)  TNS (ns)  hold    overflow  DRC count  area (um2)
====  ==========  =============  =  ==================  ========  ========  ======  ========  =========  ==========
P2    2026-12-25  10fab7d        2  floorplan check     +0.467    0         n/a     2,280     n/a        n/a
P4    2026-12-25  10fab7d        4  floorplan check     +0.445    0         n/a     23        n/a        n/a
P5    2026-12-25  10fab7d        5  floorplan check     +0.084    0         n/a     310       n/a        n/a
Q1    2026-12-25  10fab7d        5  trial route         n/a       n/a       n/a     9,298     n/a        n/a
Q2    2026-12-25  10fab7d        5  trial route         n/a       n/a       n/a     6,062     n/a        n/a
Q3    2026-12-25  10fab7d        5  trial route         n/a       n/a       n/a     183       n/a        n/a
Q4    2026-12-25  10fab7d        5  trial route         n/a       n/a       n/a     1,002     n/a        n/a
Q5    2026-12-25  59201a5        5  floorplan check     -0.84     -0.97     n/a     478       n/a        2,108,633
Q6    2026-12-25  10fab7d        5  trial route         n/a       n/a       n/a     76        n/a        n/a
Q7    2026-12-25  10fab7d        5  trial route         n/a       n/a       n/a     267       n/a        n/a
Q8    2026-12-25  59201a5        5  trial route         n/a       n/a       n/a     69        n/a        n/a
Q9    2026-12-25  10fab7d        5  trial route         n/a       n/a       n/a     132       n/a        n/a
Q10   2026-12-25  59201a5        5  trial route         n/a       n/a       n/a     412       n/a        n/a
Q11   2026-12-25  59201a5        4  trial route         n/a       n/a       n/a     42        n/a        n/a
Q12   2026-12-25  10fab7d        5  trial route         n/a       n/a       n/a     670       n/a        n/a
Q13   2026-12-25  59201a5        5  trial route         n/a       n/a       n/a     1,257     n/a        n/a
Q14   2026-12-25  10fab7d        5  trial route         n/a       n/a       n/a     1,529     n/a        n/a
Q15   2026-12-25  59201a5        5  trial route         n/a       n/a       n/a     159       n/a        n/a
Q16   2026-12-25  10fab7d        5  trial route         n/a       n/a       n/a     236       n/a        n/a
Q17   2026-12-25  59201a5        5  trial route         n/a       n/a       n/a     169       n/a        n/a
Q18   2026-12-25  10fab7d        5  trial route         n/a       n/a       n/a     80        n/a        n/a
Q19   2026-12-25  59201a5        5  trial route         n/a       n/a       n/a     46        n/a        n/a
Q20   2026-12-25  10fab7d        5  trial route         n/a       n/a       n/a     183       n/a        n/a
Q21   2026-12-25  10fab7d        5  trial route         n/a       n/a       n/a     147       n/a        n/a
Q22   2026-12-25  59201a5        5  trial route         n/a       n/a       n/a     130       n/a        n/a
Q23   2026-12-25  10fab7d        5  trial route         n/a       n/a       n/a     19        n/a        n/a
Q24   2026-12-25  59201a5        5  trial route         n/a       n/a       n/a     81        n/a        n/a
Q25   2026-12-25  59201a5        4  trial route         n/a       n/a       n/a     40        n/a        n/a
Q26   2026-12-25  10fab7d        5  trial route         n/a       n/a       n/a     708       n/a        n/a
Q27   2026-12-25  59201a5        5  trial route         n/a       n/a       n/a     76        n/a        n/a
Q28   2026-12-25  10fab7d        2  trial route         n/a       n/a       n/a     2,400     n/a        n/a
Q29   2026-12-25  10fab7d        5  trial route         n/a       n/a       n/a     127       n/a        n/a
Q30   2026-12-25  59201a5        5  trial route         n/a       n/a       n/a     26        n/a        n/a
Q31   2026-12-25  59201a5        4  trial route         n/a       n/a       n/a     34        n/a        n/a
Q32   2026-12-25  10fab7d        5  trial route         n/a       n/a       n/a     22        n/a        n/a
Q33   2026-12-25  59201a5        5  trial route         n/a       n/a       n/a     79        n/a        n/a
Q34   2026-12-25  59201a5        5  floorplan check     +0.16     0         n/a     81        n/a        2,104,349
Q35   2026-12-25  59201a5        4  floorplan check     -1.01     -5.05     n/a     40        n/a        1,760,327
Q36   2026-12-25  59201a5        2  floorplan check     -0.51     -0.51     n/a     1,772     n/a        1,085,262
Q37   2026-12-25  59201a5        5  floorplan check     -0.29     -0.88     n/a     111       n/a        2,108,219
Q38   2026-12-25  59201a5        4  floorplan check     +0.37     0         n/a     72        n/a        1,763,941
Q39   2026-12-25  10fab7d        5  trial route         n/a       n/a       n/a     990       n/a        n/a
Q40   2026-12-25  59201a5        5  trial route         n/a       n/a       n/a     336       n/a        n/a
Q41   2026-12-25  10fab7d        5  trial route         n/a       n/a       n/a     95        n/a        n/a
Q42   2026-12-25  59201a5        5  placement           -0.10     -0.78     n/a     127       n/a        2,106,697
Q43   2026-12-25  59201a5        4  placement           +0.05     0         n/a     30        n/a        1,763,970
Q44   2026-12-25  59201a5        5  placement           -0.73     -6.51     n/a     26        n/a        2,101,764
Q45   2026-12-25  10fab7d        5  placement           -1.61     -6.75     n/a     127       n/a        2,102,535
Q46   2026-12-25  59201a5        4  placement           -0.09     -0.15     n/a     45        n/a        1,758,795
Q47   2026-12-25  59201a5        2  floorplan (failed)  n/a       n/a       n/a     n/a       n/a        n/a
Q48   2026-12-25  10fab7d        5  trial route         n/a       n/a       n/a     117       n/a        n/a
Q49   2026-12-25  59201a5        5  placement           +0.11     0         n/a     141       n/a        2,107,704
Q50   2026-12-25  10fab7d        5  trial route         n/a       n/a       n/a     29        n/a        n/a
Q51   2026-12-25  59201a5        5  placement           -1.14     -5.21     n/a     31        n/a        2,105,026
Q52   2026-12-25  59201a5        4  placement           +0.15     0         n/a     113       n/a        1,760,125
F5    2026-12-25  59201a5        5  floorplan check     +0.16     0         n/a     81        n/a        2,104,349
F4    2026-12-25  59201a5        4  floorplan check     +0.05     0         n/a     30        n/a        1,763,970
F2    2026-12-25  59201a5        2  floorplan check     +0.47     0         n/a     1,364     n/a        1,082,428
R1    2026-12-25  59201a5        5  floorplan check     -0.02     -0.02     n/a     46        n/a        2,108,677
R1    2026-12-25  59201a5        4  floorplan check     -0.22     -0.22     n/a     48        n/a        1,762,963
R1    2026-12-25  59201a5        2  floorplan check     +0.53     0         n/a     1,115     n/a        1,081,793
R2    2026-12-25  59201a5        5  floorplan check     -1.44     -2.71     n/a     412       n/a        2,109,337
R3    2026-12-25  59201a5        5  check (1 miss)      -0.41     -2.02     n/a     49        n/a        2,105,380
S5    2026-12-25  59201a5        5  scan stitch         -0.45     -1.89     n/a     n/a       n/a        n/a
C5    2026-12-25  59201a5        5  clock tree, repair  +0.346    0         +0.100  n/a       n/a        2,185,814
G5    2026-12-25  59201a5        5  global route        -1.77     -1.81     -1.13   1,153     n/a        2,185,814
S6    2026-12-25  0d4d1cd        5  scan stitch         +0.16     0         n/a     n/a       n/a        n/a
C6    2026-12-25  0d4d1cd        5  clock tree, repair  >= 0      0         0       n/a       n/a        2,186,217
G6    2026-12-25  0d4d1cd        5  global route        +0.20     0         -0.18   1,092     n/a        2,186,217
D6    2026-12-25  0d4d1cd        5  detailed route      +0.55     0         -0.01   n/a       239        2,186,217
S7    2026-12-25  0d4d1cd        5  scan stitch         -0.87     -1.68     n/a     n/a       n/a        n/a
C7    2026-12-25  0d4d1cd        5  clock tree, repair  +0.36     0         +0.10   n/a       n/a        2,187,440
G7    2026-12-25  0d4d1cd        5  global route        -0.16     -0.17     -0.02   296       n/a        2,187,440
D7    2026-12-25  0d4d1cd        5  detailed route      +0.54     0         -0.02   n/a       0          2,187,440
G8    2026-12-25  0d4d1cd        5  global route        +0.52     0         0.00    353       n/a        n/a
F7    2026-12-25  0d4d1cd        5  trial route         n/a       n/a       n/a     17        n/a        n/a
H1    2026-12-25  0d4d1cd        5  detailed route      +0.41     0         -0.02   n/a       0          2,188,795
H2    2026-12-25  0d4d1cd        5  route, hold repair  +0.41     0         +0.05   n/a       0          n/a
B1    2026-12-25  0d4d1cd        5  global route        -0.61     n/a       n/a     n/a       n/a        n/a
B2    2026-12-25  0d4d1cd        5  global route        -0.60     n/a       n/a     n/a       n/a        n/a
B3    2026-12-25  fd44bd6        5  route, hold repair  +0.674    0         +0.071  33        0          n/a
G1    2026-12-25  6e21601        5  fill, GDS           +0.31     0         +0.05   n/a       1,544      n/a
G2    2026-12-25  fd44bd6        5  fill, GDS           +0.592    0         +0.079  n/a       4,385      n/a
K0    2026-12-25  5e37314        5  fill, GDS           +0.430    0         +0.066  160       725        n/a
K1    2026-12-25  945babf        5  fill, GDS           +0.681    0         +0.051  21        see Z2     2,117,520
PW1   2026-12-25  945babf        5  power, IR on K1     n/a       n/a       n/a     n/a       n/a        n/a
N1    2026-12-25  9ae4f38        5  fill, GDS           not kept  not kept  +0.030  19        0          n/a
DO    2026-12-25  9ae4f38        5  route, decap        -0.23     n/a       +0.011  n/a       0          n/a
T7    2026-12-25  K1 placement   5  route, clock tree   +0.38     0         +0.028  21        0          n/a
N2    2026-12-25  b6622e9        5  route               -1.50     -2.01     +0.064  26        0          2,117,821
X1    2026-12-25  9de3dca        5  views of K1         n/a       n/a       n/a     n/a       n/a        n/a
Z3    2026-12-25  080becf        5  sign-off (stopped)  -1.50     -2.01     +0.064  26        0          2,117,821
Z4    2026-12-25  a2490ec        5  sign-off, clean     -1.50     -2.01     +0.049  26        0          2,117,821
X2    2026-12-25  a2490ec        5  views of Z4         n/a       n/a       n/a     n/a       n/a        n/a
EC2   2026-12-25  0835254        5  ECO sign-off, Z4    +0.226    0         +0.076  n/a       0          2,117,821
X4    2026-12-25  0835254        5  views of EC2        n/a       n/a       n/a     n/a       n/a        n/a
EC1   2026-12-25  eco/rtl.patch  5  metal-only ECO, K1  +0.681    0         +0.051  n/a       491        2,117,520
RL1   2026-12-26  6833a22        5  release sign-off    -1.50     -2.01     +0.049  26        0          2,117,821
RE1   2026-12-26  6833a22        5  ECO release, RL1    +0.226    0         +0.076  n/a       0          2,117,821
RL2   n/a         cb87aac        5  release sign-off    -1.50     -2.01     +0.049  26        0          2,117,821
RE2   n/a         cb87aac        5  ECO release (FAIL)  +0.226    0         +0.076  n/a       0          2,117,821
ER1   2026-12-26  633c4ea        5  ECO rebuilt, RL1    n/a       n/a       n/a     n/a       n/a        n/a
RL3   2026-12-26  633c4ea        5  release sign-off    -1.50     -2.01     +0.049  26        0          2,117,821
RE3   2026-12-26  633c4ea        5  ECO release, RL3    +0.226    0         +0.076  n/a       0          2,117,821
T170  2026-12-26  6833a22        5  RL1 at 5.882 ns     -0.566    n/a       0 fail  n/a       n/a        n/a
U1    2026-12-26  9d73063 (a)    5  route at 5.882 ns   +0.12     0         +0.044  n/a       0          n/a
U2    2026-12-26  a8b66d4        5  route at 5.882 ns   +0.12     0         +0.033  n/a       0          n/a
U3    2026-12-26  fb831d0        5  sign-off, 170 MHz   +0.12     0         +0.051  156       0          2,138,465
R11   2026-12-26  e35cd78        5  release 1.1         +0.12     0         +0.051  156       0          2,138,465
EC3   2026-12-26  1422101        5  ECO sign-off, R11   +0.305    0         +0.056  n/a       0          2,138,465
EF3   2026-12-26  1422101        5  frozen bench, EC3   n/a       n/a       n/a     n/a       n/a        n/a
R12   2026-12-26  73a637c        5  release 1.2, part   +0.12     0         +0.051  156       0          2,138,465
RE12  2026-12-26  73a637c        5  release 1.2, ECO    +0.305    0         +0.056  n/a       0          2,138,465
FD4   2026-12-26  76e1119 (b)    4  interface derived   n/a       n/a       n/a     n/a       n/a        n/a
FL4   2026-12-26  76e1119        4  fill, GDS           +0.223    0         +0.080  57        0          1,787,924
FS4   2026-12-26  d6f5639        4  sign-off, N = 4     +0.273    0         +0.021  57        0          1,787,924
FE4   2026-12-26  d6f5639        4  ECO sign-off, FL4   +0.226    0         +0.021  n/a       0          1,787,924
FF4   2026-12-26  d6f5639        4  frozen bench, FE4   n/a       n/a       n/a     n/a       n/a        n/a
R13   2026-12-26  377249f        5  release 1.3, part   +0.12     0         +0.051  156       0          2,138,465
RE13  2026-12-26  377249f        5  release 1.3, ECO    +0.305    0         +0.056  n/a       0          2,138,465
FR13  2026-12-26  377249f        4  release 1.3, part   +0.273    0         +0.021  57        0          1,787,924
FE13  2026-12-26  377249f        4  release 1.3, ECO    +0.226    0         +0.021  n/a       0          1,787,924
FS13  2026-12-26  377249f        4  record, extra DRC   +0.273    0         +0.021  57        0          1,787,924
FC13  2026-12-26  377249f        4  ECO record, FS13    +0.226    0         +0.021  n/a       0          1,787,924
P0    2026-12-27  824aecd        4  power breakdown     n/a       n/a       n/a     n/a       n/a        n/a
PC0   2026-12-27  824aecd        4  tree-stage power    n/a       n/a       n/a     n/a       n/a        n/a
PC1   2026-12-27  (c)            4  tree-stage power    n/a       n/a       n/a     n/a       n/a        n/a
PC2   2026-12-27  (c)            4  tree-stage power    n/a       n/a       n/a     n/a       n/a        n/a
PC3   2026-12-27  8bc74aa        4  tree-stage power    n/a       n/a       n/a     n/a       n/a        n/a
PC4   2026-12-27  9505b62        4  tree-stage power    n/a       n/a       n/a     n/a       n/a        n/a
FS14  2026-12-27  4b09e3f        4  record, extra DRC   +0.266    0         +0.057  72        0          1,795,401
FC14  2026-12-27  4b09e3f        4  ECO record, FS14    +0.266    0         +0.057  n/a       0          1,795,401
S14   2026-12-27  42819fc        5  record, extra DRC   +0.251    0         +0.060  149       0          2,143,947
SC14  2026-12-27  42819fc        5  ECO record, S14     +0.251    0         +0.060  n/a       0          2,143,947
FR14  2026-12-27  5d6dedd        4  release 1.4, part   +0.266    0         +0.057  72        0          1,795,401
FE14  2026-12-27  5d6dedd        4  release 1.4, ECO    +0.266    0         +0.057  n/a       0          1,795,401
R14   2026-12-27  5d6dedd        5  release 1.4, part   +0.251    0         +0.060  149       0          2,143,947
RE14  2026-12-27  5d6dedd        5  release 1.4, ECO    +0.251    0         +0.060  n/a       0          2,143,947
G15   2026-12-27  575613b        4  finish, sign-off    +0.272    0         -0.025  n/a       0          1,795,896
G15   2026-12-27  575613b        5  global route        -0.741    -0.80     n/a     n/a       n/a        2,145,814
G16   2026-12-27  575613b        4  finish, sign-off    +0.272    0         +0.034  n/a       0          1,795,896
G16   2026-12-27  575613b        5  finish, sign-off    +0.276    0         +0.062  n/a       0          2,145,814
FS15  2026-12-27  575613b        4  record, stopped     +0.272    0         +0.034  83        0          1,795,896
S15   2026-12-27  575613b        5  record, extra DRC   +0.276    0         +0.062  71        0          2,145,814
FT15  2026-12-27  575613b        4  record, extra DRC   +0.284    0         -0.028  83        0          1,795,896
G17   2026-12-27  575613b        5  clock tree, route   +0.266    0         +0.082  n/a       0          2,145,814
G18   2026-12-27  575613b        5  finish, sign-off    +0.276    0         +0.062  n/a       0          2,145,814
G18   2026-12-27  575613b        4  finish, sign-off    +0.284    0         +0.022  n/a       0          1,795,896
FU15  2026-12-27  575613b        4  record, extra DRC   +0.284    0         +0.022  83        0          1,795,896
G19   2026-12-28  575613b        5  finish, sign-off    +0.182    0         +0.031  n/a       0          2,148,220
G19   2026-12-28  575613b        4  finish, sign-off    +0.067    0         +0.088  n/a       0          1,795,896
S16   2026-12-28  73cbd85        5  record, extra DRC   +0.182    0         +0.031  71        0          2,148,220
FV16  2026-12-28  73cbd85        4  record, extra DRC   +0.067    0         +0.088  83        0          1,795,896
FC16  2026-12-28  73cbd85        4  ECO record, FV16    +0.067    0         +0.088  n/a       0          1,795,896
SD16  2026-12-28  876be21        5  ECO figures, S16    +0.182    0         +0.031  n/a       n/a        2,148,220
FR15  2026-12-28  425b330        4  release 1.5, part   +0.067    0         +0.088  83        0          1,795,896
FE15  2026-12-28  425b330        4  release 1.5, ECO    +0.067    0         +0.088  n/a       0          1,795,896
R15   2026-12-28  425b330        5  release 1.5, part   +0.182    0         +0.031  71        0          2,148,220
RE15  2026-12-28  425b330        5  release 1.5, ECO    +0.182    0         +0.031  n/a       0          2,148,220
FF15  2026-12-28  425b330        4  frozen bench, FE15  n/a       n/a       n/a     n/a       n/a        n/a
EF15  2026-12-28  425b330        5  frozen bench, RE15  n/a       n/a       n/a     n/a       n/a        n/a
====  ==========  =============  =  ==================  ========  ========  ======  ========  =========  ==========

=============  ===============================================================================
run            arrangement
=============  ===============================================================================
P2, P4, P5     arrangement of the first layout flow, all stores and the log in the west column
Q1             host-store pairs beside their double rows, the west column between them
Q2             the stores of the west column moved east against the rows
Q3             store of output 4 on the south edge under its whole row
Q4             as Q3 with the store beside the west column
Q5             Q3 on the 59201a5 netlist, placed
Q6             Q3 with the log north of the spine
Q7, Q8         Q6 with the stores south of the spine single and facing north
Q9, Q10        Q7 with an equal share for the spine
Q11            Q7 at N = 4
Q12, Q13       north pair beside its double row, a channel above the west column
Q14, Q15       Q12 with the register and audio pins over the west passage
Q16, Q17       Q7 with the store of output 4 beside HS3
Q18, Q19       Q7 with the spine spread over the width up to the rows
Q20            Q18 with the store of output 4 beside HS3
Q21, Q22       Q18 with the store of output 2 north of the spine
Q23, Q24       Q18 with the store of output 4 under its FIFO
Q25            Q18 at N = 4
Q26, Q27       Q23 with an extra share for the top strip
Q28            Q18 at N = 2 on the netlist of P2
Q29, Q30, Q31  Q23 with the register port over the east half of the corridor
Q32, Q33       Q23 with a 20 um gap between the west column and the core edge
Q34, Q35, Q36  Q23 placed, log always north, at N = 5, 4 and 2
Q37, Q38       arrangement of P5 and P4 on the 59201a5 netlists, placed
Q39, Q40       Q23 with the log at the top of the west column
Q41, Q42, Q43  Q23 with the log south of the spine, placed for Q42 and Q43
Q44, Q45, Q46  Q29 with the final log rule, placed
Q47            final scripts at N = 2 before units could abut, stopped at the macro step
Q48, Q49       Q23 with HS3 MX on the pinless top of the row of output 4
Q50, Q51, Q52  Q23 with halos as deep as the share on the stores and the log
F5, F4, F2     final arrangement
R1             F5 with the strip mouths held to 40% cell density in global placement
R2             R1 with the north pair 30.24 um east of the core edge and a blockage in the gap
               (a first run with the mouths taken wrongly gave 680)
R3             R1 with the strips north of the spine held to 40% as well
S5, C5, G5     arrangement of P5 (the flow as committed before F5), scan chains, clock tree, global route
S6, C6, G6     F5 arrangement through scan chains, clock tree and global route
D6             G6 routed in detail with the gate of route.tcl lifted, in a scratch folder
S7, C7, G7     F5 with rows cut one site short of macro sides and LOG on the first row clear of DL_A
D7             G7 routed in detail by ``make route``
G8             C7 with setup repair on the global routes (not kept)
F7             trial route of the S7 floorplan
H1             F5 as D7 with SRAM inputs repaired to 0.2 ns of hold in the clock-tree stage
H2             H1 with hold repaired after routing in the route stage
B1             H2 with buffer_ports on every input and output at placement (not kept)
B2             B1 with the port buffers put in before global placement (not kept)
B3             B2 with timing and antenna repair on the global routes, with and without decap
G1             H2 with filler cells, metal fill and the GDS merge
G2             B3 with the lower metal fill drawn from the merged layout
K0             B3 with the macro pairs one site apart and rows two sites short of a macro side
K1             K0 with side-by-side pairs two sites apart, repair slews held to 1 ns, taps on grid
PW1            K1 layout, power and IR over the workload's steady state (``runs/PW1.rst``)
N1             die at 1.5:1, macros and rows at the well keep-outs, sign-off DRC alone (``runs/N1.rst``)
DO             N1 floorplan with the fixed decap pattern, in a scratch folder (``doc/floorplan.rst``)
T7             K1 placement with the designed clk tree (``doc/spec.rst``, Clock tree)
N2             N1 with the review's keep-outs, taps to the die edge, decap pattern and clk tree
X1             hand-off views and their checks on copies of the K1 layout (``doc/integration.rst``)
EC1            metal-only ECO on copies of the K1 layout (``runs/EC1.rst``)
Z3             N2 through ``make signoff`` from a clean checkout, stopped at sign-off's electrical miss (``runs/Z3.rst``)
Z4             Z3 with the capacitance margin and buffer-keeping repairs, ``make signoff`` from a clean checkout
X2             hand-off views and their checks on the Z4 layout (``doc/integration.rst``)
EC2            metal-only ECO on the Z4 layout, in the Z4 tree (``runs/signoff.rst``)
X4             hand-off views and their checks on the EC2 layout (``doc/integration.rst``)
RL1            ``make signoff RELEASE=1`` from a clean checkout; 89 min in all, 18.9 GiB peak
               on the machine; its sign-off run 34 min, 17.0 GiB peak (``runs/signoff.rst``)
RE1            the ECO of RL1 in the same ``make signoff``; its sign-off run 39 min,
               17.5 GiB peak (``runs/signoff.rst``)
RL2            ``make signoff RELEASE=1`` repeated from a clean checkout of cb87aac without
               the lock folder; 132.5 min, 18.08 GiB peak on the machine
RE2            the ECO of RL2; SIGNOFF FAIL on the equivalence alone (``runs/signoff.rst``)
ER1            the ECO rebuilt from clean in a copy of RL1's tree; ``eco.def`` and the ECO
               netlist equal RE1's
RL3            ``make signoff RELEASE=1`` from a clean checkout of 633c4ea, release 1.0.1;
               111 min in all, 20.0 GiB peak on the machine; its sign-off run 47 min
RE3            the ECO of RL3, checked against the renamed reference; its sign-off run
               43 min, 17.9 GiB peak (``runs/signoff.rst``)
T170           RL1's routed layout timed at 5.882 ns by endpoint class (``runs/T170.rst``)
U1             the 170 MHz part's flow on release 1.0's RTL, with macro feeds, capture
               registers at the DOUT pins and two global-route repair passes; (a) before
               the west column's macro branch
U2             U1 with the region reset release and the audio input registers
U3             ``make signoff`` (``--record``) of the 170 MHz part with its frozen RTL
               (``runs/signoff.rst``)
R11            ``make signoff RELEASE=1`` of the 170 MHz part from a clean checkout of
               e35cd78, release 1.1; 64 min in all, 16.5 GiB peak on the machine; its
               sign-off run 45 min; route DEF and figures equal U3's (``runs/signoff.rst``)
EC3            the metal-only ECO on R11's layout and its sign-off run with ``--record``,
               85 min, 23.2 GiB peak beside EF3 (``runs/EC3.rst``, ``runs/signoff.rst``)
EF3            the gate-level check of the ECO's configuration with the frozen design
               file and bench, run once; fails in ``regport`` alone, as it must
               (``runs/EC3.rst``)
R12            ``make signoff RELEASE=1`` from a clean checkout of 73a637c, release 1.2:
               the part, 110 min in all with the ECO, 16.1 GiB peak on the machine; its
               sign-off run 45 min; route DEF and figures equal R11's (``runs/signoff.rst``)
RE12           the ECO of R12 in the same ``make signoff``; its sign-off run 44 min; ECO
               DEF equal to EC3's, figures equal EC3's (``runs/signoff.rst``)
FD4            ``make derive_interface PART=vychegda_rpt4_170``: the four-output outline and
               pins from the first four-output netlist, written to
               ``flow/interface_rpt4_170.tsv`` (``doc/floorplan.rst``, Four-output part);
               (b) the scripts as committed in 76e1119, run before that commit, and run again
               into another folder with the same 603 shapes
FL4            ``make gds PART=vychegda_rpt4_170`` and ``make groute_trial``, 4 threads: the
               four-output layout, routed clean with 0 violations; the trial route 57 tracks
               over on 39 edges (``signoff/pending``, ``rpt4_groute_trial``)
FS4            ``signoff run signoff/vychegda_rpt4_170.toml --record -j 6`` on FL4, beside
               FE4: SIGNOFF PASS, 29 checks, 862 DRC rules, 76 min, 17.9 GiB peak of its
               own (``runs/signoff.rst``)
FE4            the ECO on FL4's layout and its sign-off run with ``--record``, beside FS4:
               SIGNOFF PASS, 30 checks, 75 min, 17.9 GiB peak of its own
               (``runs/FE4.rst``, ``runs/signoff.rst``)
FF4            the gate-level check of FE4's configuration with the part's own design file
               and bench, run once; fails in ``regport`` alone, as it must (``runs/FE4.rst``)
R13            ``make signoff RELEASE=1`` of the five-output part from a clean checkout of
               377249f, side by side with FR13 in the same checkout, release 1.3: 57 min in
               all with the ECO; its sign-off run 24.5 min; route DEF and recorded figures
               equal R12's (``runs/signoff.rst``)
RE13           the ECO of R13 in the same ``make signoff``; its sign-off run 24.1 min; ECO
               DEF and recorded figures equal RE12's (``runs/signoff.rst``)
FR13           ``make signoff RELEASE=1 PART=vychegda_rpt4_170`` from the same checkout as
               R13, beside it: 46 min in all with the ECO; its sign-off run 19.5 min;
               recorded figures equal FS4's (``runs/signoff.rst``)
FE13           the ECO of FR13 in the same ``make signoff``; its sign-off run 19.9 min;
               recorded figures equal FE4's (``runs/signoff.rst``)
FS13           ``make gds PART=vychegda_rpt4_170`` in a second clean checkout of 377249f
               and ``signoff run signoff/vychegda_rpt4_170.toml --record -j 6`` on it, with
               the kit's extra DRC rules: SIGNOFF PASS, 29 checks, 32 min; route DEF equal
               to FR13's, GDS compared with FR13's by ``make compare_gds``
               (``runs/signoff.rst``)
FC13           ``make eco_gds`` and ``make eco_reference`` with ``PART=vychegda_rpt4_170``
               in FS13's checkout and the ECO's sign-off run with ``--record`` and the
               extra rules: SIGNOFF PASS, 30 checks, 31 min; GDS compared with FE13's
               (``runs/signoff.rst``)
P0             the sign-off's power check alone on release 1.3's four-output layout rebuilt
               from 824aecd, and on the five-output one in a checkout of its own; power by
               class and unit (``runs/P0.rst``)
PC0 to PC4     ``make cts_power`` on the tree stage of the four-output part before and
               after each change of release 1.4; (c) is bc269a0's RTL with or without
               8e65a08 and 8bc74aa's tree without its buf_4 leaves (``runs/P1.rst``)
FS14           ``make signoff PART=vychegda_rpt4_170`` (``--record``) from a clean checkout of
               4b09e3f, with the kit's extra DRC rules: SIGNOFF PASS, 29 checks
               (``runs/signoff.rst``)
FC14           the ECO of FS14 in the same ``make signoff``, with the extra rules
               (``runs/signoff.rst``)
S14            ``make signoff`` (``--record``) from a clean checkout of 42819fc, with the
               extra rules: SIGNOFF PASS, 29 checks (``runs/signoff.rst``)
SC14           the ECO of S14, its sign-off run started by hand without the extra rules
               (``runs/signoff.rst``)
FF14, EF14     the gate-level check of FC14's and SC14's configurations with each part's
               own design file and bench, run once; each fails in ``regport`` alone, as it
               must (``runs/signoff.rst``)
FR14, FE14     ``make signoff RELEASE=1 PART=vychegda_rpt4_170`` from a clean checkout of
               5d6dedd, release 1.4, beside R14: SIGNOFF PASS for the part and its ECO;
               route DEF, ECO DEF and GDS equal to FS14's and FC14's (``runs/signoff.rst``)
R14, RE14      ``make signoff RELEASE=1`` from the same checkout, beside FR14: SIGNOFF PASS
               for the part and its ECO; route DEF, ECO DEF and GDS equal to S14's and
               SC14's (``runs/signoff.rst``)
G15, G16       both parts built with ``make eco_gds`` from 575613b's RTL, with the
               scripts of 575613b and of ad5a5f9, and the sign-off's slack and electrical
               checks alone on each finished layout (``runs/G15.rst``)
FS15           ``make signoff PART=vychegda_rpt4_170`` (``--record``) from a clean checkout of
               d1dfffe, stopped after ``make check_clocks`` failed at 0.392 ns of skew
               (``runs/G15.rst``)
S15, SC15      ``make signoff`` (``--record``) from a clean checkout of d1dfffe, with the
               extra rules: the part SIGNOFF PASS, 29 checks (``runs/signoff.rst``)
FT15, FTC15    ``make signoff PART=vychegda_rpt4_170`` (``--record``) from a clean checkout of
               d3216f6, with the extra rules: the part SIGNOFF FAIL on hold alone
               (``runs/signoff.rst``)
G17            three trials on the five-output part's clock arrival, each judged at the
               clock tree stage or after routing, none kept (``runs/G15.rst``)
G18            both parts built from ecf90a2 and the sign-off's slack check alone on each
               finished layout (``runs/G15.rst``)
FU15           ``make signoff PART=vychegda_rpt4_170`` (``--record``) from a clean checkout of
               ecf90a2, with the extra rules: the part SIGNOFF PASS, 29 checks; its ECO's run
               was not waited for (``runs/signoff.rst``)
G19            seven trials on the clock tree stage of both parts, each built to the GDS in a
               folder of its own; the last, kept, with the sign-off's clocks and slack checks
               alone on each finished layout (``runs/G19.rst``)
S16, FV16      ``make signoff`` and ``make signoff PART=vychegda_rpt4_170`` (``--record``)
               from clean checkouts of 73cbd85, with the extra rules, side by side: both parts
               SIGNOFF PASS, 29 checks; S16's ECO broke a scan chain and its sign-off run was
               stopped (``runs/signoff.rst``)
FC16           FV16's ECO sign-off run (``runs/signoff.rst``)
SD16           the five-output ECO made again on S16's layout from 876be21, its project checks
               and the sign-off checks of its recorded figures (``--only``, ``--record``)
               (``runs/signoff.rst``)
FR15, FE15     ``make signoff RELEASE=1 PART=vychegda_rpt4_170`` from a clean checkout of
               425b330, release 1.5, beside R15: SIGNOFF PASS for the part and its ECO;
               route DEF, ECO DEF and GDS equal to FV16's and FC16's (``runs/signoff.rst``)
R15, RE15      ``make signoff RELEASE=1`` from the same checkout, beside FR15: SIGNOFF PASS
               for the part and its ECO; route DEF, ECO DEF and GDS equal to S16's and
               SD16's (``runs/signoff.rst``)
FF15, EF15     the gate-level check of FE15's and RE15's configurations with each part's
               own design file and bench, run once in the release checkout
               (``runs/signoff.rst``)
=============  ===============================================================================
