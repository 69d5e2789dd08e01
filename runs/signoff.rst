FR15, FE15, R15 and RE15: release 1.5, both parts and their ECOs
================================================================

``make signoff RELEASE=1`` and ``make signoff RELEASE=1 PART=vychegda_rpt4_170``
ran side by side on one clean checkout of commit 425b330, with an empty
``build/`` under ``/var/cache`` and an empty home folder, 4 threads for each
flow and ``-j 6`` for each sign-off run. Both ``make`` commands exited with 0
(time and the sequence's peak memory from ``build/*/signoff/signoff.memory``;
the machine peaked at 31.5 GiB in use)::

   four-output part, 100.7 min, 15.5 GiB
   === rpt4_signoff_eco passed in 2182 s
   failed steps: none
   listed misses: rpt4_groute_trial
   42 passed, 0 failed, 1 listed miss

   five-output part, 124.6 min, 17.4 GiB
   === signoff_eco passed in 2921 s
   failed steps: none
   listed misses: groute_trial
   42 passed, 0 failed, 1 listed miss

FR15, the four-output part::

   PASS  drc          3 of 3 items passed, 2092 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS vychegda_rpt4_170: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

FE15, its ECO::

   PASS  gatesim      22 of 22 items passed, 2002 s
   PASS  mutants      2 of 2 items passed, 2367 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS vychegda_rpt4_170_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

R15, the five-output part::

   PASS  drc          3 of 3 items passed, 2786 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS vychegda_rpt_170: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

RE15, its ECO::

   PASS  gatesim      22 of 22 items passed, 2788 s
   PASS  mutants      2 of 2 items passed, 3045 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS vychegda_rpt_170_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check was not applicable in all four runs because the locked limits
it compares against lie outside the repository and the checkout had none
beside it. With them placed beside the same checkout after the runs,
``signoff run signoff/CONFIG.toml --only lock`` passed for each of the four
configurations (3 of 3 items for each part, 2 of 2 for each ECO), and
``signoff lock`` passes on 425b330.

The release runs leave out the kit's extra DRC rules, as the command does
for a release of over 10,000 cells; their DRC ran 590 rules with no marker.
The record check found every recorded figure of the four runs equal to the
rows of ``runs/signoff.csv`` (FV16, FC16, S16 and SD16) within its 2%: setup
+0.067 and +0.182 ns, hold +0.088 and +0.031 ns, power 110.1 and 133.2 mW.
Every goal held, the four-output power goal of at most 120.0 mW among them,
and the mean clk and clk_reg arrivals stay within 0.1 ns of release 1.3's
(README.rst, Targets and results).

The route DEFs and ECO DEFs have the SHA-256 of the record runs' (four
outputs 48ce424d... and f950d18f..., five outputs d0df021f... and
c7b17a0c...), and ``make compare_gds`` found each release GDS equal on every
layer to its record run's; FV16, FC16 and S16 ran the kit's extra rules, SD16
did not::

   compare_gds: 45 layers, 29323191 shapes: the layouts are equal     FR15 against FV16
   compare_gds: 45 layers, 29323305 shapes: the layouts are equal     FE15 against FC16
   compare_gds: 45 layers, 34936705 shapes: the layouts are equal     R15 against S16
   compare_gds: 45 layers, 34936793 shapes: the layouts are equal     RE15 against SD16

The five-output ECO sign-off (RE15) is the first full sign-off of that ECO
since the ECO script's mend in 876be21.

FF15 and EF15 ran the gate-level check of each ECO's configuration with the
part's own design file, so that the frozen bench runs on the ECO's
netlists, once each, in the release checkout after the runs::

   signoff run signoff/vychegda_rpt4_170_eco.toml --out build/rpt4_170/signoff/eco_frozen_bench \
       -j 4 --only gatesim -D design=designs/vychegda_rpt4_170.json
   signoff run signoff/vychegda_rpt_170_eco.toml --out build/170/signoff/eco_frozen_bench \
       -j 4 --only gatesim -D design=designs/vychegda_rpt_170.json

Each failed as it must, in the ``regport`` run alone, on both netlists and
from every start, and every other run passed. FF15 took 695 s and EF15
886 s::

   FAIL  gatesim      20 of 22 items passed, 695 s
           fail synth/test=regport: fails from seed1, seed2, seed3, ones: %Error: reg_bfm.svh:102:
           Assertion failed in vychegda_rpt_tb.reg_expect: read 404c = 80000183, expected 00000000
           (mask ffffffff)
           fail final/test=regport: fails from seed1, seed2, seed3, ones: (the same read)

404Ch is ``RULE3`` of output 3, which the ECO resets to 80000183h.


S16, FV16, FC16 and SD16: record runs of release 1.5's layouts
==============================================================

``make signoff`` (five outputs, S16) and ``make signoff PART=vychegda_rpt4_170``
(four outputs, FV16) ran side by side on clean checkouts of 73cbd85, the
clock tree of ``runs/G19.rst``, each with ``--record``, the kit's extra DRC
rules, an empty ``build/`` under ``/var/cache`` and an empty home folder,
while CI ran on a third clone of the same commit. Both route DEFs have the
SHA-256 of G19's kept layouts (d0df021f... and 48ce424d...).

S16, the five-output part::

   PASS  mutants      2 of 2 items passed, 4487 s
   PASS  drc          3 of 3 items passed, 5106 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS vychegda_rpt_170: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

FV16, the four-output part::

   PASS  mutants      2 of 2 items passed, 3894 s
   PASS  drc          3 of 3 items passed, 4280 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS vychegda_rpt4_170: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==================================  ====================  ====================  ======================
figure                              S16 (five outputs)    FV16 (four outputs)   release 1.3 (R13, FR13)
==================================  ====================  ====================  ======================
setup slack                         +0.182 ns             +0.067 ns
hold slack                          +0.031 ns             +0.088 ns
mean clk arrival, slow              2.417 ns              2.207 ns              2.366, 2.283 ns
mean clk arrival, typical           1.562 ns              1.425 ns              1.522, 1.469 ns
mean clk arrival, fast              1.084 ns              0.987 ns              1.052, 1.016 ns
mean clk_reg arrival, slow          0.791 ns              0.547 ns              0.719, 0.536 ns
mean clk_reg arrival, typical       0.491 ns              0.339 ns              0.447, 0.341 ns
mean clk_reg arrival, fast          0.322 ns              0.224 ns              0.294, 0.231 ns
power at the workload               133.2 mW              110.1 mW
IR drop, worst rail                 0.607% (7.28 mV)      0.549% (6.59 mV)
placed cells                        56,538                44,732
mutants caught, all and control     93.3%, 85%            93.3%, 85%
==================================  ====================  ====================  ======================

FC16, FV16's ECO, made on 73cbd85::

   PASS  gatesim      22 of 22 items passed, 2784 s
   PASS  mutants      2 of 2 items passed, 3170 s
   PASS  drc          3 of 3 items passed, 3660 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS vychegda_rpt4_170_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The four-output sequence ended ``42 passed, 0 failed, 1 listed miss``
(``rpt4_groute_trial``). FC16's ECO took five spares; no delay cell stood on
the Q nets of its five rewired registers in FV16's layout, which a probe of
the finished database read, so the mend of 876be21 below leaves that ECO as
it is.

Every project check of both sequences passed but the listed trial routes and,
on the five-output part, ``eco_scan_sim``: the ECO had moved a hold repair
delay cell on the scan path of output 3's rule 3 ``type_q[1]`` to Q_N, and
the chain was inverted from there on (91 register misses). Commit 876be21
mends the ECO script. S16's ECO sign-off run was stopped.

SD16 made the ECO again on S16's layout in the same checkout, moved to
876be21. Every ECO check of the project passed (``eco_scan_sim``: 32 chains,
12,202 registers, 0 misses; ``check_base_layers``, ``eco_paths`` and the
routed equivalence among them), and the ECO took the same five spares as
before. To fit the session, its sign-off run took only the checks that make
the recorded figures, with ``--record``, so it is no sign-off::

   PASS  slack        39 of 39 items passed, 299 s
   PASS  bench        15 of 15 items passed, 310 s
   PASS  power        4 of 4 items passed, 820 s
   PASS  routing      6 of 6 items passed, 936 s
   SIGNOFF PARTIAL vychegda_rpt_170_eco (not signed off): 8 passed; not applicable: record; not run: lock, design, coverage, mutants, gatesim, equiv, rtl, structure, crossings, frozen, macros, grid, antenna, ir, drc, lvs, corners, parasitics, clocks, electrical, sdc, rebuilt, levels, goals, faults

Its figures (setup +0.182 ns, hold +0.031 ns, 133.2 mW) and those of S16,
FV16 and FC16 are the rows of ``runs/signoff.csv`` for their four names. The five-output
ECO has no full sign-off run on 876be21 yet, and no run of the kit's extra
DRC rules.


S15, SC15, FT15 and FTC15: record runs of the RTL after release 1.4
===================================================================

``make signoff`` (five outputs) ran on a clean checkout of d1dfffe and ``make
signoff PART=vychegda_rpt4_170`` on one of d3216f6, each with ``--record``,
the kit's extra DRC rules, an empty ``build/`` under ``/var/cache`` and an
empty home folder. S15 ran first beside FS15, a four-output run on d1dfffe
that was stopped after ``make check_clocks`` failed on its layout
(``runs/G15.rst``), and then beside FT15.

S15, the five-output part::

   PASS  mutants      2 of 2 items passed, 4024 s
   PASS  drc          3 of 3 items passed, 4382 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS vychegda_rpt_170: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

FT15, the four-output part::

   FAIL  slack        37 of 39 items passed, 547 s
           fail hold/func/fast_1p32V_m40C: -0.027926 ns (at least 0), scan_in[4] to g_out[3].u_editor.u_host.u_ram.dout_q[40]$_DFF_PP0_/SCD; 2 of 22247 endpoints miss, by 0.03385 ns in all
   PASS  drc          3 of 3 items passed, 3620 s
   SIGNOFF FAIL vychegda_rpt4_170 (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

SC15 and FTC15, the ECOs, failed in bench and in every check that runs the
bench, because the ECO's bench did not build::

   ERROR bench        0 of 1 items passed, 4 s
           error run: the bench does not build: %Error: build/rpt4_170/eco/tb/tests_control.svh:1088:16: Missing argument on non-defaulted argument 'i' in function call to FUNC 'rule_reset_value'
   SIGNOFF FAIL vychegda_rpt_170_eco (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: rebuilt, levels, faults, record

The new ``clkstop`` phase called the bench's rule reset function, whose
signature the ECO's bench patch changes, and the patch did not cover the
call. Commit 5560c5c patches it, and the ECO's design and bench checks then
pass on the four-output part. Every ECO check of the project passed in both
sequences: the ECO took five spares 12.4 to 92.6 um from their registers on
the five-output part, ``check_base_layers`` found every base layer equal,
and ``eco_paths`` passed.

FU15 repeated the four-output sequence on a clean checkout of ecf90a2, with
the hold repair behind the data ports, beside CI. Every project check passed
but the listed trial route, and the part signed off::

   PASS  mutants      2 of 2 items passed, 2963 s
   PASS  drc          3 of 3 items passed, 3380 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS vychegda_rpt4_170: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.284 ns, hold +0.022 ns, 109.9 mW, IR 0.535%, mean clk arrival
2.368, 1.532 and 1.067 ns at the slow, typical and fast corners (release
1.3: 2.283, 1.469 and 1.016 ns). Its ECO's run, from the same checkout,
carries the bench patch from before 5560c5c, and was not waited for.

Both DRC runs took 862 rules with no marker, and the bench's 15 runs passed
in both (the five-output runs took 42 s in all under the load of both
sequences, over the 40 s that the command advises). S15's mean clk arrival
misses release 1.4's 0.1 ns from release 1.3's, and FT15's hold failure is
mended in ecf90a2 (``runs/G15.rst``). Neither part's rows are written to
``runs/signoff.csv``, which keeps release 1.4's.


FR14, FE14, R14 and RE14: release 1.4, both parts and their ECOs
================================================================

``make signoff RELEASE=1`` and ``make signoff RELEASE=1 PART=vychegda_rpt4_170``
ran side by side on one clean checkout of commit 5d6dedd, with an empty
``build/`` under ``/var/cache`` and an empty home folder, 4 threads for each
flow and ``-j 6`` for each sign-off run, while CI ran on another clone of the
same commit. Both ``make`` commands exited with 0::

   four-output part, 61.1 min
   === rpt4_signoff_eco passed in 1405 s
   failed steps: none
   listed misses: rpt4_groute_trial
   42 passed, 0 failed, 1 listed miss

   five-output part, 75.0 min
   === signoff_eco passed in 1814 s
   failed steps: none
   listed misses: groute_trial
   42 passed, 0 failed, 1 listed miss

FR14, the four-output part::

   PASS  drc          3 of 3 items passed, 1354 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS vychegda_rpt4_170: 30 passed; not applicable: frozen, rebuilt, levels, faults

FE14, its ECO::

   PASS  gatesim      22 of 22 items passed, 1230 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS vychegda_rpt4_170_eco: 31 passed; not applicable: rebuilt, levels, faults

R14, the five-output part::

   PASS  drc          3 of 3 items passed, 1544 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS vychegda_rpt_170: 30 passed; not applicable: frozen, rebuilt, levels, faults

RE14, its ECO::

   PASS  mutants      2 of 2 items passed, 1895 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS vychegda_rpt_170_eco: 31 passed; not applicable: rebuilt, levels, faults

The release runs leave out the kit's extra DRC rules, as the command does
for a release of over 10,000 cells; their DRC ran 590 rules with no marker.
Every recorded figure of the four runs equals the record runs' rows of
``runs/signoff.csv`` within the record check's 2%.

The route DEFs and ECO DEFs have the SHA-256 of the record runs' (four
outputs ca07183c... and 9bfe6e5c..., five outputs ff5c5cc7... and
8b3b081a...), and ``make compare_gds`` found each release GDS equal on every
layer to its record run's, whose sign-off ran the kit's extra rules (FS14,
FC14 and S14; SC14 ran without them)::

   compare_gds: 45 layers, 29331996 shapes: the layouts are equal     FR14 against FS14
   compare_gds: 45 layers, 29332219 shapes: the layouts are equal     FE14 against FC14
   compare_gds: 45 layers, 34914093 shapes: the layouts are equal     R14 against S14
   compare_gds: 45 layers, 34914201 shapes: the layouts are equal     RE14 against SC14

CI (``.ci/run``) on a clean clone of 5d6dedd, beside the two release runs,
took 19.3 minutes and ended ``23 passed, 0 failed, 0 listed misses`` for the
five-output part and ``21 passed, 0 failed, 0 listed misses`` for the
four-output part.
