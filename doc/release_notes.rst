=============
Release notes
=============

Each release below is one commit, which builds it alone with ``git checkout
COMMIT`` and ``make signoff RELEASE=1`` (``PART=vychegda_rpt4_170`` for the
four-output part). The README and Makefile of that commit apply to it. The
current release is in ``README.rst``.

Release 1.4: lower power at the workload
========================================

Release 1.4 lowers the power of both parts at the workload and changes
neither their function nor their interface. About 1,900 idle registers of
the four-output part (2,300 of the five-output part) sit behind 82 new clock
gates (100), each opened by the OR of its group's own update conditions, and
the clock tree's leaves are sized down, with the tree's mean arrival at the
registers held to release 1.3's (``doc/spec.rst``, Power and Clock tree).
The four-output part draws 109.7 mW against its goal of at most 120.0 mW,
and the five-output part 132.1 mW.

=====================  ======================  ======================  ======================
part                   release 1.3             release 1.4             change
=====================  ======================  ======================  ======================
``vychegda_rpt4_170``  131.4 mW (FR13)         109.7 mW (FR14)         -21.7 mW, -16.5%
``vychegda_rpt_170``   158.2 mW (R13)          132.1 mW (R14)          -26.2 mW, -16.5%
=====================  ======================  ======================  ======================

Power by class, in mW, from the sign-off's power check at the workload (P0
for release 1.3, ``runs/P0.rst``):

===========================  ===============  =================  ===============  ================  =============  =============
class                        4 out, 1.3 (P0)  4 out, 1.4 (FS14)  5 out, 1.3 (P0)  5 out, 1.4 (S14)  change, 4 out  change, 5 out
===========================  ===============  =================  ===============  ================  =============  =============
designed tree, root to taps  3.5              3.6                4.5              4.7               +0.1           +0.2
leads and pads               1.4              1.1                2.0              1.4               -0.3           -0.7
leaves                       25.4             16.0               32.2             21.0              -9.5           -11.1
clock gates                  0.3              0.6                0.4              0.7               +0.2           +0.3
register clock pins          46.1             32.5               55.6             39.3              -13.6          -16.3
register data                26.2             27.6               33.0             35.0              +1.4           +1.9
logic                        7.5              7.5                9.5              9.1               -0.0           -0.4
macros, delay line           20.5             20.5               20.5             20.5              +0.0           +0.0
macros, the others           0.3              0.3                0.4              0.4               +0.0           -0.0
total                        131.4            109.7              158.2            132.1             -21.7          -26.2
===========================  ===============  =================  ===============  ================  =============  =============

The register data column rises because the clock pin's share of each
register is estimated from a register whose data stand still, and a gated
register's pin still carries some internal power on its data. The changes
were judged one by one at the clock tree stage (``runs/P1.rst``).

The release run. ``make signoff RELEASE=1`` and ``make signoff RELEASE=1
PART=vychegda_rpt4_170`` ran side by side on one clean checkout of commit
5d6dedd, with an empty ``build/`` and an empty home folder, 4 threads each
for the flow and ``-j 6`` for each sign-off run (``runs/signoff.rst``, FR14,
FE14, R14 and RE14). The four-output part exited with 0 after 61.1 minutes
and the five-output part after 75.0 minutes, each on ``42 passed, 0 failed,
1 listed miss`` (the trial route, DR-7). Each release GDS equals its record
run's on every layer (``make compare_gds``).

Release 1.4 is commit 5d6dedd. Each part builds from a checkout of that
commit, the two side by side if wanted::

   git checkout 5d6dedd
   make signoff RELEASE=1
   make signoff RELEASE=1 PART=vychegda_rpt4_170

CI (``.ci/run``) on 5d6dedd, beside the two release runs, took 19.3 minutes
and ended ``23 passed, 0 failed, 0 listed misses`` (five outputs) and ``21
passed, 0 failed, 0 listed misses`` (four outputs).

Targets of both parts against the release runs FR14 and FE14 (four-output
part and ECO) and R14 and RE14 (five-output part and ECO), all from commit
5d6dedd. The kit's extra DRC rules ran in the record runs FS14, FC14 and S14,
whose GDS ``make compare_gds`` found equal to the release runs', and the
frozen bench on the ECOs' netlists in FF14 and EF14. Each figure names its
run in ``runs/runs.rst`` or ``runs/signoff.rst``.

=================================================  ============================  ====================================  ==========  ====================================  ==========
target                                             limit                         four-output part                      run         five-output part                      run
=================================================  ============================  ====================================  ==========  ====================================  ==========
sign-off verdict, part                             SIGNOFF PASS, ``--release``   SIGNOFF PASS, 30 passed               FR14        SIGNOFF PASS, 30 passed               R14
sign-off verdict, ECO                              SIGNOFF PASS, ``--release``   SIGNOFF PASS, 31 passed               FE14        SIGNOFF PASS, 31 passed               RE14
record check, part and ECO                         within 2% of the record       19 of 19 figures equal FS14's,        FR14, FE14  19 of 19 equal S14's, SC14's          R14, RE14
                                                                                 FC14's
power at the workload                              at most 120.0 mW (4 outputs)  109.7 mW (release 1.3: 131.4)         FR14        132.1 mW (release 1.3: 158.2)         R14
mean clk arrival, slow, typ, fast                  within 0.1 ns of release 1.3  2.301, 1.477, 1.019 ns (FR13: 2.283,  FR14        2.313, 1.494, 1.034 ns (R13: 2.366,   R14
                                                                                 1.469, 1.016)                                     1.522, 1.052)
mean clk_reg arrival, slow, typ, fast              within 0.1 ns of release 1.3  0.510, 0.322, 0.216 ns (FR13: 0.536,  FR14        0.753, 0.468, 0.308 ns (R13: 0.719,   R14
                                                                                 0.341, 0.231)                                     0.447, 0.294)
cells, buffers and ties aside                      at most 92,000 (4 outputs)    28,424                                FR14        34,295 (no limit set)                 R14
die area                                           at most 3,070,000 um2 (4      3,062,290 um2, 2143.20 x 1428.84 um   FR14        3,585,035 um2 (release 1.0's die)     R14
                                                   outputs)
placed cells                                       none set                      44,932                                FR14        56,215                                R14
SRAM macros                                        15 at 4 outputs               15                                    FR14        18                                    R14
clock gates                                        none set                      205 (release 1.3: 123)                FR14        253 (153)                             R14
latency, input to output register                  at most 272 clocks            272                                   FR14        272                                   R14
latency spread between outputs                     0                             0                                     FR14        0                                     R14
packets in a 2160p30 horizontal blank              at least 16                   16                                    FR14        16                                    R14
clocks between packet starts                       at most 16                    16                                    FR14        16                                    R14
mutants caught                                     85% all, 70% control          93.3%, 85% (5 listed survivors)       FR14        93.3%, 85% (5 listed survivors)       R14
line and branch coverage                           90% each                      99.6% lines, 99.2% branches           FR14        99.6% lines, 99.2% branches           R14
bench on RTL; on synthesized and routed netlists   every run                     15 of 15; 22 of 22                    FR14        15 of 15; 22 of 22                    R14
equivalence with the RTL                           proved                        proved, synthesized and routed        FR14        proved, synthesized and routed        R14
                                                                                 netlists                                          netlists
die, pins and supply taps                          the part's interface list     equal, 595 pins, 603 shapes (make     FR14        equal to release 1.0's (make          R14
                                                                                 check_interface)                                  check_interface)
trial global route of the floorplan                no overflow                   72 tracks over (open,                 FR14        149 tracks over (open, DR-7)          R14
                                                                                 ``rpt4_groute_trial``)
zone densities                                     within 5 points of the mean   62.0 to 64.2% against 63.4%           FR14        63.5 to 67.3% against 65.0%           R14
scan chains                                        31 within 5%, 1 on clk_reg    31 up to 323, 108; shift passes       FR14        31 up to 391, 108; shift passes       R14
clock skew, clk registers                          at most 0.3 ns (make          0.240 ns slow, 0.091 ns fast          FR14        0.254 ns slow, 0.132 ns fast          R14
                                                   check_clocks)
SRAM clock lead, timed                             0.35 ns delay line, 0.2 ns    0.460 to 0.590 ns; 0.459 to 0.813 ns  FR14        0.468 to 0.482 ns; 0.589 to 0.776 ns  R14
                                                   others
detailed route                                     no violations                 0                                     FR14        0                                     R14
setup and hold, both modes, three corners          no negative slack             setup +0.266 ns, hold +0.057 ns       FR14        setup +0.251 ns, hold +0.060 ns       R14
recovery and removal, three corners                no negative slack             +0.626 ns and +0.261 ns               FR14        +0.446 ns and +0.210 ns               R14
slew, capacitance, fanout, port buffers            met                           met                                   FR14        met                                   R14
decap                                              4% and in every 100 um        6.45%; no window without decap        FR14        6.39%; no window without decap        R14
                                                   window
spare cells within 150 um of logic                 every cell                    131.6 um worst                        FR14        145.2 um worst                        R14
TopMetal2 wide lines                               at least 5 um apart           6.00 um                               FR14        6.00 um                               R14
well keep-outs                                     1.8 um gap, rows clear        1.920 um; no row in a keep-out        FR14        1.920 um; no row in a keep-out        R14
antenna                                            clean                         clean                                 FR14        clean                                 R14
IR drop at the workload's power                    at most 1.6% per rail         0.530% VSS (6.36 mV), 0.487% VDD      FR14        0.606% VSS (7.28 mV), 0.574% VDD      R14
DRC and density, LVS                               no marker, clean              none (590 rules); clean               FR14        none (590 rules); clean               R14
DRC, extra rules                                   no marker                     none (862 rules); FR14 and FE14 GDS   FS14, FC14  none (862 rules); R14 GDS equal to    S14
                                                                                 equal to FS14 and FC14 GDS (make                  S14 GDS; not run on the ECO
                                                                                 compare_gds)
four-state reset                                   no unknown output             none unknown                          FR14        none unknown                          R14
ECO cells added, removed, moved, resized           0 each                        0, 0, 0, 0                            FE14        0, 0, 0, 0                            RE14
ECO base layers against the part's GDS             every base layer equal        equal, 12 layers, 1,353,284 texts     FE14        equal, 12 layers, 1,604,736 texts     RE14
ECO spares, distance to the register               none set                      33.2 to 63.6 um, five spares          FE14        43.6 to 113.9 um, five spares         RE14
ECO rewired-path slack, three corners, both modes  no negative slack             setup +1.142 ns, hold +0.102 ns       FE14        setup +1.248 ns, hold +0.091 ns       RE14
frozen bench on the ECO's netlists                 fails in regport              fails in regport alone, 20 of 22      FF14        fails in regport alone, 20 of 22      EF14
hand-off views, part and ECO                       GDS, LEF, Liberty, netlist,   built, model and LEF checks pass      FR14, FE14  built, model and LEF checks pass      R14, RE14
                                                   SPEF, SDC
=================================================  ============================  ====================================  ==========  ====================================  ==========

A limit marked "(4 outputs)" is set by the four-output part's locked limits
alone. The mean arrival rows hold the sign-off's ``clock_arrival`` figures,
with derates, against release 1.3's FR13 and R13.


Release 1.3: the five-output and four-output parts with their ECOs
==================================================================

Release 1.3 holds the two parts of the 170 MHz speed grade, each with release
1.2's metal-only ECO made on its own routed and filled layout (rule 3 of
output 3 resets to 80000183h, so that output drops SPD InfoFrames from
reset; ``doc/interface.rst``, Metal-only ECO):

- ``vychegda_rpt_170`` and ``vychegda_rpt_170_eco``: release 1.2 as it was,
  the same RTL, constraints, layout and ECO;
- ``vychegda_rpt4_170`` and ``vychegda_rpt4_170_eco``: release 1.2's RTL at
  ``NUM_OUTPUTS`` 4, set by the define ``VRPT_NUM_OUTPUTS`` in the part's
  design file ``designs/vychegda_rpt4_170.json`` (5 where the define is
  absent), in an outline derived once from its first netlist at 62% starting
  utilization and 1.5:1 and held to the interface list
  ``flow/interface_rpt4_170.tsv`` (``doc/floorplan.rst``, Four-output part).

A new chip integration with four transmitters takes
``vychegda_rpt4_170_eco``, the four-output part with the ECO: it carries no
fifth editor, three fewer macros and 60 fewer output pins, its die is 14.6%
smaller (3,062,290 against 3,585,035 um2) and it draws 131.4 mW at the
workload against 158.2 mW. One with five transmitters takes
``vychegda_rpt_170_eco``. Die, pins, supply taps, power, the drop budget
and the ECO's effect on test patterns of the four-output part are in
``doc/integration.rst``, The four-output part.

The release run. ``make signoff RELEASE=1`` and ``make signoff RELEASE=1
PART=vychegda_rpt4_170`` ran side by side on one clean checkout of commit
377249f, started two minutes into a session with an empty ``build/`` and an
empty home folder, 4 threads each for the flow and ``-j 6`` for each
sign-off run (``runs/signoff.rst``, R13, RE13, FR13 and FE13):

- five-output part: exited with 0 after 57 minutes on ``42 passed, 0 failed,
  1 listed miss`` (``groute_trial``, DR-7); R13 ``SIGNOFF PASS
  vychegda_rpt_170: 30 passed`` and RE13 ``SIGNOFF PASS vychegda_rpt_170_eco:
  31 passed``. The route DEF has R11's SHA-256 (356b5584...37e3e3) and the
  ECO's DEF EC3's (6b36ff12...846d87d7), and the 19 figures that
  ``runs/signoff.csv`` records for each came out equal, as in R12 and RE12;
- four-output part: exited with 0 after 46 minutes on ``42 passed, 0
  failed, 1 listed miss`` (``rpt4_groute_trial``); FR13 ``SIGNOFF PASS
  vychegda_rpt4_170: 30 passed`` and FE13 ``SIGNOFF PASS
  vychegda_rpt4_170_eco: 31 passed``, every recorded figure equal to FS4's
  and FE4's.

The release runs leave out the kit's extra DRC rules, as the command does
for a release of over 10,000 cells. For the four-output part and its ECO
they ran in FS13 and FC13, ``--record`` runs on the part and its ECO built
from the same commit in a second clean checkout (their figures are not
written back to ``runs/signoff.csv``; the committed rows are FS4's and
FE4's), over all 862 rules with no marker, and ``make compare_gds`` found
FR13's GDS equal to FS13's and FE13's equal to FC13's on every layer
(``runs/signoff.rst``, FS13 and FC13). For the five-output part they ran in
U3 and EC3, whose GDS release 1.2 compared with R12's and RE12's; R13 and
RE13 rebuilt the same route DEF and ECO DEF.

Release 1.3 is commit 1639170, which adds these records to 377249f; between
the two, only ``doc/``, ``runs/`` and README.rst differ (``git diff --stat
377249f 1639170``). Each part builds from a checkout of that commit, the
two side by side if wanted::

   git checkout 1639170
   make signoff RELEASE=1
   make signoff RELEASE=1 PART=vychegda_rpt4_170

Releases 1.2, 1.1, 1.0.1 and 1.0 build from their own commits, 4aa7942,
cbe2e21, 15d1fb9 and 0c03ffa, with ``git checkout COMMIT`` and ``make
signoff RELEASE=1`` as their sections below say; the README and Makefile of
each commit apply. Those commits were not rebuilt for release 1.3; R13 on
377249f rebuilt release 1.2's route DEF and ECO DEF byte for byte.

CI on commit 1639170 (a clean clone, ``.ci/run``, both parts side by side at
4 threads each, the machine otherwise idle) took 10.3 minutes and ended
``23 passed, 0 failed, 0 listed misses`` for the five-output part and ``21
passed, 0 failed, 0 listed misses`` for the four-output part; README.rst alone
changed after it. With the same counts it took 11.0 minutes on commit 377249f
beside the sign-off run FC13, and 22.0 minutes on commit 5df8974 beside two
sign-off runs (DV-3).

Targets of the four-output part against its release runs FR13 and FE13,
beside the five-output part's R13 and RE13, all from commit 377249f, except
the extra DRC rules (FS13 and FC13, and U3 and EC3 for the five-output part) and the
frozen bench on the ECO's netlists, which is run once (FF4 and EF3). The
project checks' figures come from the steps of the same ``make signoff``.
Each figure names its run in ``runs/runs.rst`` or ``runs/signoff.rst``.

=================================================  ==========================  ==================================  ==========  ==================================  ==========
target                                             limit                       four-output part                    run         five-output part                    run
=================================================  ==========================  ==================================  ==========  ==================================  ==========
sign-off verdict, part                             SIGNOFF PASS,               SIGNOFF PASS, 30 passed             FR13        SIGNOFF PASS, 30 passed             R13
                                                   ``--release``
sign-off verdict, ECO                              SIGNOFF PASS,               SIGNOFF PASS, 31 passed             FE13        SIGNOFF PASS, 31 passed             RE13
                                                   ``--release``
record check, part and ECO                         within 2% of the record     19 of 19 figures equal FS4's,       FR13, FE13  19 of 19 equal R12's, RE12's        R13, RE13
                                                                               FE4's
cells, buffers and ties aside                      at most 92,000 (4 outputs)  28,230                              FR13        34,106 (no limit set)               R13
die area                                           at most 3,070,000 um2 (4    3,062,290 um2, 2143.20 x 1428.84    FR13        3,585,035 um2 (release 1.0's die)   R13
                                                   outputs)                    um
placed cells                                       none set                    44,857                              FR13        55,404                              R13
SRAM macros                                        15 at 4 outputs             15                                  FR13        18                                  R13
latency, input to output register                  at most 272 clocks          272                                 FR13        272                                 R13
latency spread between outputs                     0                           0                                   FR13        0                                   R13
packets in a 2160p30 horizontal blank              at least 16                 16                                  FR13        16                                  R13
clocks between packet starts                       at most 16                  16                                  FR13        16                                  R13
mutants caught                                     85% all, 70% control        100%, 95% (survivor 92)             FR13        100%, 95% (survivor 92)             R13
line and branch coverage                           90% each                    99.4% lines, 99.2% branches         FR13        99.4% lines, 99.2% branches         R13
bench on RTL; on synthesized and routed netlists   every run                   15 of 15; 22 of 22                  FR13        15 of 15; 22 of 22                  R13
equivalence with the RTL                           proved                      10,078 of 10,078 registers          FR13        12,184 of 12,184 registers          R13
die, pins and supply taps                          the part's interface list   equal, 595 pins, 603 shapes (make   FR13        equal to release 1.0's (make        R13
                                                                               check_interface)                                check_interface)
trial global route of the floorplan                no overflow                 57 tracks over (open,               FR13        156 tracks over (open, DR-7)        R13
                                                                               ``rpt4_groute_trial``)
zone densities                                     within 5 points of the      61.5 to 63.7% against 63.0%         FR13        63.4 to 67.7% against 64.7%         R13
                                                   mean
scan chains                                        31 within 5%, 1 on clk_reg  321 to 322, 108; shift passes       FR13        389 to 390, 108; shift passes       R13
clock skew, clk registers                          at most 0.3 ns (make        0.223 ns slow, 0.125 ns fast        FR13        0.193 ns slow, 0.100 ns fast        R13
                                                   check_clocks)
SRAM clock lead, timed                             0.35 ns delay line, 0.2 ns  0.482 and 0.487 ns; 0.365 to 0.533  FR13        0.491 and 0.497 ns; 0.363 to 0.508  R13
                                                   others                      ns                                              ns
detailed route                                     no violations               0                                   FR13        0                                   R13
setup and hold, both modes, three corners          no negative slack           setup +0.273 ns, hold +0.021 ns     FR13        setup +0.305 ns, hold +0.056 ns     R13
recovery and removal, three corners                no negative slack           +1.045 ns and +0.243 ns             FR13        +0.438 ns and +0.229 ns             R13
slew, capacitance, fanout, port buffers            met                         met                                 FR13        met                                 R13
decap                                              4% and in every 100 um      6.49%; no window without decap      FR13        6.38%; no window without decap      R13
                                                   window
spare cells within 150 um of logic                 every cell                  122.9 um worst, 187 groups          FR13        149.3 um worst                      R13
TopMetal2 wide lines                               at least 5 um apart         6.00 um                             FR13        6.00 um                             R13
well keep-outs                                     1.8 um gap, rows clear      1.920 um; no row in a keep-out      FR13        1.920 um; no row in a keep-out      R13
antenna                                            clean                       clean                               FR13        clean                               R13
power at the workload (steady state)               none                        131.4 mW                            FR13        158.2 mW                            R13
IR drop at the workload's power                    at most 1.6% per rail       0.596% VSS (7.15 mV), 0.554% VDD    FR13        0.686% VSS (8.23 mV), 0.63% VDD     R13
DRC and density, LVS                               no marker, clean            none (590 rules); clean             FR13        none (590 rules); clean             R13
DRC, extra rules                                   no marker                   none (862 rules); FR13 and FE13     FS13, FC13  none (862 rules); R12 and RE12 GDS  U3, EC3,
                                                                               GDS equal to FS13 and FC13 GDS                  equal to U3 and EC3 GDS             R12
                                                                               (make compare_gds)
four-state reset                                   no unknown output           none unknown                        FR13        none unknown                        R13
ECO cells added, removed, moved, resized           0 each                      0, 0, 0, 0                          FE13        0, 0, 0, 0                          RE13
ECO base layers against the part's GDS             every base layer equal      equal, 12 layers, 1,353,230 texts   FE13        equal, 12 layers, 1,604,700 texts   RE13
ECO spares, distance to the register               none set                    13.3 to 90.7 um, five spares        FE13        33.1 to 106.9 um, five spares       RE13
ECO rewired-path slack, three corners, both modes  no negative slack           setup +1.151 ns, hold +0.089 ns     FE13        setup +1.311 ns, hold +0.104 ns     RE13
frozen bench on the ECO's netlists                 fails in regport            fails in regport alone, 20 of 22    FF4         fails in regport alone, 20 of 22    EF3
hand-off views, part and ECO                       GDS, LEF, Liberty,          built, model and LEF checks pass    FR13, FE13  built, model and LEF checks pass    R13, RE13
                                                   netlist, SPEF, SDC
=================================================  ==========================  ==================================  ==========  ==================================  ==========

A limit marked "(4 outputs)" is set by the locked limits of the four-output
part alone.


Release 1.2: the 170 MHz part with its ECO
==========================================

Release 1.2 is the 170 MHz part of release 1.1 and the metal-only ECO made on
its routed and filled layout, which makes rule 3 of output 3 reset to
80000183h so that output drops SPD InfoFrames (type 83h) from reset
(``doc/interface.rst``, Metal-only ECO). The part's RTL, constraints, layout
scripts and settings are release 1.1's, and ``make signoff`` builds the part,
judges it, makes the ECO on its finished database from spare cells and
judges the ECO with its own configuration,
``signoff/vychegda_rpt_170_eco.toml``.

``make signoff RELEASE=1`` on a clean checkout of commit 73a637c, started
104 minutes into a session with an empty ``build/`` and an empty home folder,
exited with 0 after 110 minutes on ``42 passed, 0 failed, 1 listed miss``
(the listed miss is ``groute_trial``, DR-7). Its two sign-off runs ended
under ``--release``:

- the part, run R12: ``SIGNOFF PASS vychegda_rpt_170: 30 passed``, with
  R11's route DEF byte for byte, 101 of its 102 figures equal to R11's (the
  other is the RTL simulation's time) and its record check passed;
- the ECO, run RE12: ``SIGNOFF PASS vychegda_rpt_170_eco: 31 passed``, with
  run EC3's ECO DEF byte for byte, 106 of its 107 figures equal to EC3's and
  its record check passed against EC3's 19 figures (``runs/signoff.rst``,
  R12 and RE12).

The ECO's configuration freezes the part's ``finish.def`` (the sign-off's
frozen check takes one start, a DEF or a netlist), and ``make
check_base_layers`` compares the ECO's GDS with the part's GDS on every
base layer. The spares, the rewired-path slack per corner and mode, and the
effect on the scan chains and test patterns are in ``runs/EC3.rst`` and
``doc/integration.rst``.

The release runs leave out the kit's extra DRC rules, as the command does
for a release of over 10,000 cells. They ran in U3 for the part and in EC3
for the ECO, ``--record`` runs over all 862 rules with no marker, and ``make
compare_gds`` found R12's GDS equal to U3's and RE12's equal to EC3's on
every layer; the streams differ only in the dates that the merge stamps on
the library and its cells.

Release 1.2 is commit 4aa7942, which adds these records to 73a637c, the
commit that R12 and RE12 ran; between the two, only ``doc/``, ``runs/`` and
README.rst differ (``git diff --stat 73a637c 4aa7942``). It builds from a
checkout of that commit::

   git checkout 4aa7942
   make signoff RELEASE=1

Targets of the ECO against run RE12 (commit 73a637c); the part's targets are
those of release 1.1, which R12 gave again. Each figure names its run in
``runs/runs.rst`` or ``runs/signoff.rst``.

=======================================  ===========================  =================================  ====
target                                   limit                        measured                           run
=======================================  ===========================  =================================  ====
ECO sign-off verdict                     SIGNOFF PASS, ``--release``  SIGNOFF PASS, 31 passed            RE12
ECO record check                         within 2% of EC3             all 19 figures, 21 of 21 items     RE12
base layers identical to the part's      every base layer             equal on 12 layers and 1,604,700   RE12
                                                                      texts (make check_base_layers)
placement, pins, pin order, outline,     unchanged                    no change (frozen check against    RE12
top metal                                                             R12's finish.def)
cells added, removed, moved, resized     0 each                       0, 0, 0, 0                         RE12
rewired-path slack, three corners, both  no negative slack            setup +1.311 ns (func, slow),      RE12
modes                                                                 hold +0.104 ns (func, fast)
spare-cell distance to its register      none set                     33.1 to 106.9 um, five spares      RE12
equivalence with the renamed reference   proved                       12,184 of 12,184 registers, 539 s  RE12
bench on the ECO's RTL and netlists      every run                    15 of 15; 22 of 22                 RE12
frozen bench on the ECO's netlists       fails in regport             fails in regport alone, 20 of 22   EF3
                                                                      pass
scan chains                              order and lengths kept       32 chains, 12,184 registers shift  RE12
                                                                      (make eco_scan_sim)
DRC, extra rules                         no marker                    none (862 rules); RE12's GDS       EC3
                                                                      equal to EC3's (make compare_gds)
power, static drop                       1.6% per rail                158.2 mW; 0.632% VDD, 0.686% VSS   RE12
hand-off views                           GDS, LEF, Liberty, netlist,  built, model and LEF checks pass   RE12
                                         SPEF, SDC
=======================================  ===========================  =================================  ====

CI on commit 73a637c (a clean clone, ``.ci/run``, 22 minutes, beside R12)
ended ``23 passed, 0 failed, 0 listed misses``.

Release 1.3 holds release 1.2 unchanged beside the four-output part, so a new
chip integration takes release 1.3, and the five-output part of it where the
chip has five transmitters. Release 1.2 was the first release to hold
both the host-store fix of the 170 MHz part, whose fault is latent in
releases 1.0 and 1.0.1, and the ECO with its sign-off, which the hand-off
asks for. It is timed at 170 MHz and so covers 150 MHz, and its die, pins,
supply taps and grid are those of releases 1.0 and 1.1, so its views take
their place on the chip. Its test patterns must be generated from its own
netlist, because the five rewired registers hold the inverse of release
1.1's values (``doc/integration.rst``, ECO of the 170 MHz part).

Release 1.1: the 170 MHz part
=============================

Release 1.1 is the 170 MHz part. ``make signoff RELEASE=1`` on a clean
checkout of commit e35cd78, started in the first minute of a session with an
empty ``build/``, exited with 0 after 64 minutes on ``23 passed, 0 failed, 1
listed miss`` (the listed miss is ``groute_trial``, DR-7). Its sign-off run,
R11, ended ``SIGNOFF PASS vychegda_rpt_170: 30 passed`` under
``--release``, and its record check found all 19 figures of
``runs/signoff.csv`` within their bounds (``runs/signoff.rst``, R11). Against
release 1.0 the part has a clock tap for each SRAM shared with its capture
registers, which stand at its DOUT pins, a register per region on the
data-path reset release, an input register on each audio link, and a fix of
the host store's slot choice that the faster clock exposed (``doc/spec.rst``,
RTL freeze; ``runs/T170.rst`` gives the table that decided each change).

The release run's sign-off runs the kit's DRC deck without its extra rules,
as the command does for a release of over 10,000 cells. The extra rules ran
in run U3, ``make signoff`` with ``--record`` on commit fb831d0, over all 862
rules with no marker, and ``make compare_gds`` found R11's GDS equal to U3's
on all 45 layers; the streams differ only in the dates that the merge stamps
on the library and its cells. Between fb831d0 and e35cd78 the scripts
changed only in a label of ``make check_clocks`` and in the form of
``flow/groute.tcl``, and R11 rebuilt U3's route DEF byte for byte.

Release 1.1 is commit cbe2e21, which adds these records to e35cd78; between
the two, only ``doc/``, ``runs/`` and README.rst differ (``git diff --stat
e35cd78 cbe2e21``). It builds from a checkout of that commit::

   git checkout cbe2e21
   make signoff RELEASE=1

Targets against run R11 (commit e35cd78), except the extra DRC rules (U3,
commit fb831d0). Each figure names its run in ``runs/runs.rst`` or
``runs/signoff.rst``; the peak memory of R11 was 16.5 GiB on the machine.

=======================================  ===========================  =================================  ======
target                                   limit                        measured                           run
=======================================  ===========================  =================================  ======
latency, input to output register        at most 272 clocks           272                                R11
latency spread between outputs           0                            0                                  R11
packets in a 2160p30 horizontal blank    at least 16                  16                                 R11
clocks between packet starts             at most 16                   16                                 R11
mutants caught                           85% all, 70% control         30 of 30, 19 of 20                 R11
line and branch coverage                 90% each                     99.4% lines, 99.2% branches        R11
bench on the synthesized and routed      every run                    22 of 22                           R11
netlists
equivalence of the synthesized and       proved                       both proved (make equiv,           R11
routed netlists with the RTL                                          equiv_routed)
placed cells                             at most 104,000              55,404                             R11
die, pins and supply taps                release 1.0's                equal (make check_interface)       R11
trial global route of the floorplan      no overflow                  156 tracks over (open, DR-7)       R11
zone densities                           within 5 points of mean      63.4 to 67.7% against 64.7%        R11
scan chains                              31 within 5%, 1 on clk_reg   389 to 390, 108; shift simulation  R11
                                                                      passes on the routed netlist
clock skew, clk registers                at most 0.3 ns (tree bound)  0.193 ns slow, 0.100 ns fast       R11
SRAM clock lead, timed                   0.35 ns delay line, 0.2 ns   0.491 and 0.497 ns; 0.363 to       R11
                                         others                       0.508 ns
detailed route                           no violations                0                                  R11
setup and hold, both modes, three        no negative slack            setup +0.305 ns (func, slow),      R11
corners, sign-off                                                     hold +0.056 ns (fast)
recovery and removal, three corners      no negative slack            +0.438 ns and +0.229 ns worst      R11
slew, capacitance, fanout, port buffers  met                          met                                R11
decap                                    4% and in every 100 um       6.38%; no window without decap     R11
                                         window of logic
spare cells within 150 um of logic       every cell                   149.3 um worst                     R11
TopMetal2 wide lines                     at least 5 um apart          6.00 um                            R11
well keep-outs                           1.8 um gap, rows clear       1.920 um; no row in a keep-out     R11
antenna                                  clean                        clean                              R11
power at the peak workload (steady       none                         158.2 mW                           R11
state)
IR drop at the workload's power          at most 1.6% per rail        0.69% (8.23 mV, VSS), 0.63% VDD    R11
DRC and density                          no marker                    none (590 rules)                   R11
DRC, extra rules                         no marker                    none (862 rules); R11's GDS equal  U3
                                                                      to U3's (make compare_gds)
LVS                                      clean                        clean, SRAMs as black boxes        R11
four-state reset                         no unknown output            none unknown                       R11
hand-off views                           GDS, LEF, Liberty, netlist,  built, model and LEF checks pass   R11
                                         SPEF, SDC
=======================================  ===========================  =================================  ======

CI on commit e35cd78 (a clean clone, ``.ci/run``, 16 minutes, beside R11)
ended ``17 passed, 0 failed, 0 listed misses``.

Release 1.0.1
=============

Release 1.0.1 is release 1.0 with a sign-off reference for the ECO that names
its rewired flip-flops as the layout keeps them. A repeat of release 1.0's
``make signoff RELEASE=1`` from a clean checkout of cb87aac (runs RL2 and
RE2) ended ``33 passed, 1 failed, 1 listed miss``: the ECO's sign-off
equivalence failed at the five rewired flip-flops and eleven registers that
read them, on inputs with the same hashes as the passing run RE1. Synthesis
names a flip-flop after its reset value, so the resynthesized netlist and the
layout named those five differently, and the sign-off command had to find the
match itself. It found it in every other run of the check (ten repeats,
alone and beside other work, at patience 0.2, 1 and 3, and RE1), but not in
RE2, so the same inputs gave different verdicts (``runs/signoff.rst``, RL2 and RE2).
``scripts/eco_reference.py`` now gives the check a copy of the ECO's netlist
with the frozen names, proves that the copy differs in those names alone, and
the check then pairs every register by name and proves them in under a
minute alone.

Against release 1.0 the Makefile, ``scripts/signoff.sh``, the ECO's sign-off
configuration and the new ``scripts/eco_reference.py`` changed, and the
locked 170 MHz limits were added; the RTL, constraints, layout scripts and
layouts did not. ``make signoff RELEASE=1`` on a clean checkout of commit
633c4ea, started in the first half hour of a session with an empty
``build/``, exited with 0 after 111 minutes on ``36 passed, 0 failed, 1
listed miss`` (two steps more than release 1.0: ``eco_reference`` and
``eco_reference_bad``). Both sign-off runs ended SIGNOFF PASS under
``--release``: RL3 with 30 checks and RE3 with 31, the equivalence proving
11,927 of 11,927 registers. Every figure of both equals release 1.0's, and
``make compare_gds`` found both released GDS files equal to release 1.0's on
all 45 layers; the streams differ only in the dates that the merge stamps on
the library and its cells. The peak memory was 20.0 GiB on the machine.

Release 1.0.1 is commit 15d1fb9, which adds these records to 633c4ea;
between the two, only ``doc/``, ``runs/`` and README.rst differ
(``git diff --stat 633c4ea 15d1fb9``). It builds from a checkout of that
commit, whose README and Makefile apply::

   git checkout 15d1fb9
   make signoff RELEASE=1

Release 1.0 and 1.0.1 carry a fault of the host store that the 170 MHz part
found and fixed: a ``HOST_VALID`` clear that lands in the clock in which the
scheduler chooses that slot ends the island early, with an eligible packet
left (``runs/signoff.rst``, B170). At 150 MHz the locked bench never lands a
clear on a choice; in use, the clear's clock depends on the ratio of ``clk``
to ``clk_reg``. It builds
with ``make signoff RELEASE=1`` from that commit, and the table of targets
below holds for it with runs RL3 and RE3 in place of RL1 and RE1.

Release 1.0
===========

Release 1.0 builds from a checkout of commit 0c03ffa with ``make signoff
RELEASE=1``, as that commit's README says. The rest of this section is the
record of its release run.


Release 1.0 is the block and its metal-only ECO as ``make signoff
RELEASE=1`` builds and judges them from commit 6833a22. That run (RL1 for
the frozen layout, RE1 for the ECO) started from a clean checkout with an
empty ``build/`` and ran synthesis, the whole layout to the filled and
merged GDS, every project check, the ECO and its checks, the views of both
layouts and their checks, and ``signoff run --release`` on both
configurations, one after the other:

- ``signoff/vychegda_rpt.toml`` (RL1): SIGNOFF PASS, 30 checks passed, its
  figures within the record of ``runs/signoff.csv``.
- ``signoff/vychegda_rpt_eco.toml`` (RE1): SIGNOFF PASS, 31 checks passed,
  the frozen base layers, placement, pins and top metal unchanged and no cell
  added, removed, moved or resized.
- ``make`` exited with 0 after 89 minutes on ``34 passed, 0 failed, 1 listed
  miss``. The listed miss is the trial global route of the macro arrangement
  (DR-7, ``signoff/pending``); the placed design routes clean.

The release bars leave the kit's extra DRC rules out at this size. Run Z4
(commit a2490ec) and run EC2 (its ECO, with the scripts of commit 0835254)
ran them and passed, and ``make compare_gds``
found both released GDS files equal to the GDS files of those runs on every
layer (``runs/signoff.rst``, RL1 and RE1). Release 1.0 is commit 0c03ffa, which
adds these records to 6833a22; between the two, only ``doc/``, ``runs/`` and
README.rst differ (``git diff --stat 6833a22 0c03ffa``), and the commits after it
changed only the README. The RTL is frozen at commit f444e24 (``doc/spec.rst``).

Targets against the release run. Each figure names its run in
``runs/runs.rst`` or ``runs/signoff.rst``; RL1 and RE1 both come from commit
6833a22.

=======================================  ===========================  =================================  ======
target                                   limit                        measured                           run
=======================================  ===========================  =================================  ======
latency, input to output register        at most 272 clocks           272                                RL1
latency spread between outputs           0                            0                                  RL1
packets in a 2160p30 horizontal blank    at least 16                  16                                 RL1
clocks between packet starts             at most 16                   16                                 RL1
every outgoing packet valid, every       all                          all, in every bench run            RL1
uncorrectable input packet dropped
mutants caught                           85% all, 70% control         30 of 30, 19 of 20                 RL1
line and branch coverage                 90% each                     99.4% lines, 99.2% branches        RL1
bench on the synthesized and routed      every run                    22 of 22                           RL1
netlists
equivalence of the synthesized and       proved                       both proved (make equiv,           RL1
routed netlists with the RTL                                          equiv_routed)
placed cells                             about 52,000 (corrected      54,150 (NUM_OUTPUTS 5)             RL1
                                         plan)
outline                                  1.5:1, die at most           die 2318.88 x 1546.02 um,          RL1
                                         3,590,000 um2                1.4999:1, 3,585,035 um2; core
                                                                      2238.24 x 1462.86 um
trial global route of the floorplan      no overflow                  26 tracks over (open, DR-7)        RL1
zone densities                           within 5 points of mean      62.1 to 65.7% against 63.6%        RL1
scan chains                              31 within 5%, 1 on clk_reg   381 to 382, 108; shift simulation  RL1
                                                                      passes on the routed netlist
clock skew, clk                          at most 0.3 ns (tree bound)  0.218 ns slow, 0.092 ns fast       RL1
detailed route                           no violations                0                                  RL1
setup and hold, both modes, three        no negative slack            setup +0.226 ns (func, slow),      RL1
corners, sign-off                                                     hold +0.076 ns (fast)
slew, capacitance, fanout, port buffers  met                          met                                RL1
decap                                    4% and in every 100 um       6.43%; 0 of 22,887 windows         RL1
                                         window of logic              without decap
spare cells within 150 um of logic       every cell                   145.2 um worst                     RL1
antenna                                  clean                        clean                              RL1
power at the peak workload (steady       none                         138.9 mW, between the steady-      RL1
state)                                                                state marks at 108,120 and
                                                                      284,102 ns
IR drop at the workload's power          at most 1.6% per rail        0.61% (7.31 mV, VSS), 0.56% VDD    RL1
metal and front-end density              the kit's rules              met                                RL1
DRC                                      no marker                    none                               RL1
LVS                                      clean                        clean, SRAMs as black boxes        RL1
four-state reset                         no unknown output            none unknown                       RL1
metal-only ECO                           base layers identical to     identical (make                    RE1
                                         the frozen GDS               check_base_layers); SIGNOFF PASS,
                                                                      31 checks
hand-off views                           GDS, LEF, Liberty, netlist,  built, model within 0.05 ns of     RL1, RE1
                                         SPEF, SDC                    the block, LEF pins match
=======================================  ===========================  =================================  ======

CI on commit 6833a22 (a clean clone, ``.ci/run``, 14 minutes) ended
``16 passed, 0 failed, 0 listed misses``. The runs are listed in ``runs/runs.rst``, the
sign-off excerpts are in ``runs/signoff.rst``, and the open items in
``signoff/pending``.
