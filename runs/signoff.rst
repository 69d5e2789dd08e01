===================
Sign-off excerpts
===================

Short excerpts of the sign-off command's reports. Each section names the
command and the commit it ran on. Z1, Z2, Z4 and EC2 are whole runs; the
others ran only the checks named in ``--only``.

W1: bench
=========

``signoff run signoff/vychegda_rpt.toml --only lock,design,bench`` on commit
6d7d214, verdict SIGNOFF PARTIAL (lock, design and bench pass)::

   pass  lock     0 of 1 locked files are missing or changed
   pass  design   14 of 14 items
   pass  bench    117.7 s, 11 runs, 31.7 s of simulation
     pass run/test=smoke          BENCH PASS
     pass run/test=bch            BENCH PASS
     pass run/test=rules_host     BENCH PASS
     pass run/test=audio          BENCH PASS
     pass run/test=vblank         BENCH PASS
     pass run/test=resets         BENCH PASS
     pass run/test=regport        BENCH PASS
     pass run/test=clkstop        BENCH PASS
     pass run/test=bist,sram_fault=g_out_0_.u_editor.u_kept  BENCH PASS
     pass run/test=workload       BENCH PASS
     pass run/test=edges          BENCH PASS
     pass clock/clk      period_ns is 6.666; the runs applied 6.666 ns
     pass clock/clk_reg  period_ns is 20.0; the runs applied 20.0, 20.1 ns
     pass reset          rst_n is low for 0.075 to 7.49% of a run
   figures: bench_latency_clocks=272 bench_latency_spread_clocks=0
            bench_island_packets_min=16 bench_packet_clocks_max=16

M1 and M2: mutants
==================

``signoff run signoff/vychegda_rpt.toml --only mutants -j 4``. M1 ran on
commit f444e24 and failed the draw over all modules (25 of 30, 83%), with 10
survivors in all. Each survivor got a better test (``tb/README.rst``). M2 ran
on the bench of commit 6d7d214, 430 s::

   pass all      100 % (at least 85), 30 of 30 caught
   pass control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   note: survivor 95 (control): rtl/island_scheduler.v:63:
         g_out[1].u_editor.u_sched.g_timer[0].armed is never reset

E1: early
=========

``signoff run signoff/vychegda_rpt.toml --early build/flow/spares.def`` on the
placed design of commit 59201a5, verdict SIGNOFF PARTIAL::

   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
         note: timed by set_max_delay alone, with no port budget:
               mbist_start, rst_n, rst_reg_n
   PASS  sdc          21 of 21 items passed
   figures: timed_endpoints=77056 exceptions=16 excepted_endpoints=24218

T1: timing on the routed design
===============================

``signoff run signoff/vychegda_rpt.toml --only timing -j 4`` on
``build/flow/route.def`` of run H2 (flow of commit 6e21601), both modes, slow
and fast corners, parasitics extracted by the sign-off command, verdict
SIGNOFF FAIL on one item::

   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 90 ports meet logic with no buffer or pad between:
              aud_data[127], aud_data[31], aud_data[63], aud_data[95],
              aud_ready[1] and 85 more
   PASS  parasitics   3 of 3 items passed
   PASS  corners      12 of 12 items passed
         note: IHP_rcx_patterns.rules is nominal only: max and min RC are its
               capacitance times 1.12 and 0.88
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   figures: period_ns=6.666 setup_slack_ns=0.17061 hold_slack_ns=0.053586
            timed_endpoints=77120 exceptions=16 excepted_endpoints=24218

V1: coverage and gate-level simulation
======================================

``signoff run signoff/vychegda_rpt.toml --only coverage,gatesim -j 8`` on
commit 65a8424, with the routed design of run H2 as the final netlist,
verdict SIGNOFF PARTIAL::

   PASS  coverage   3 of 3 items passed
     lines     99.351 % (at least 90), 1378 of 1387 covered
     branches  99.205 % (at least 90), 624 of 629 covered; not
               rtl/island_scheduler.v:227 (elsif), rtl/mbist.v:198 (case),
               rtl/reg_if.v:198 (else), rtl/sram_1p_64x64.v:85 (if)
   PASS  gatesim    22 of 22 items passed
     synth/test=smoke ... synth/test=edges   passes from seed1, seed2, seed3, ones
     final/test=smoke ... final/test=edges   passes from seed1, seed2, seed3, ones

Z1: first whole run
===================

``signoff run signoff/vychegda_rpt.toml -j 8`` on commit 2d242d3 with the
finish and GDS scripts of b10a186, on the K1 layout before the tap and fill
changes that followed it (the first fill, from ``density_fill``), verdict SIGNOFF FAIL, 27 checks passed, 1,801 s to
the last check but the DRC::

   PASS  lvs          12 of 12 items passed
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
               RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
   PASS  ir           2 of 2 items passed
     drop/VDD  0.44867 % (at most 1.6), 5.38 mV
     drop/VSS  0.48017 % (at most 1.6), 5.76 mV
   PASS  mutants      2 of 2 items passed
     all      100 % (at least 85), 30 of 30 caught
     control  95 % (at least 70), 19 of 20 caught
   FAIL  electrical   19 of 20 items passed
         fail pending/port_buffers: nothing fails under the pending row
              vychegda_rpt:electrical:port_buffers: remove the row
   FAIL  drc
     rule/M1.j ... rule/M5.j     1 each (global density under 35%)
     rule/M2Fil.h, M3Fil.h, M5Fil.h  11, 5, 2 (800 um windows)
     rule/NW.b1                  204
     rule/NBL.c, rule/NBL.d      82, 205
     rule/topmetal2_pin_Offgrid  32
   ERROR record   runs/signoff.csv has no row for vychegda_rpt
   figures: setup_slack_ns=0.71196 hold_slack_ns=0.055246 power_mw=110.08
            cell_area_um2=1.2234e+06 wire_length_um=5.0513e+06

Each failure got a fix or a row of ``signoff/pending``: the port-buffer row
was dropped, the taps were rounded to the grid, the lower metal fill was drawn
again from the merged layout (run G2), and the n-well and n-buried-layer
markers, which all lie on the edges of the black-boxed SRAMs, became 'tool:'
rows with ``make check_wells`` in their place.

Z2: whole run on the filled layout
==================================

``signoff run signoff/vychegda_rpt.toml -j 8 --record`` on commit 945babf,
on the layout of run K1, verdict SIGNOFF OPEN, 28 checks passed, about
80 minutes, most of it in the DRC's extra rules. ``runs/signoff.csv`` holds
the 17 figures that this run recorded; the sign-off command writes it with
``--record``::

   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  lvs          12 of 12 items passed
   PASS  ir           2 of 2 items passed
     drop/VDD  0.44867 % (at most 1.6), 5.38 mV
     drop/VSS  0.47933 % (at most 1.6), 5.75 mV
   PASS  power        4 of 4 items passed
     total  110.1 mW on the run test=workload, mode func, corner typ_1p20V_25C
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  drc          3 of 6 items passed
     rule/NW.b1   204 (pending, 'tool:')
     rule/NBL.c    82 (pending, 'tool:')
     rule/NBL.d   205 (pending, 'tool:')
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: setup_slack_ns=0.711958 hold_slack_ns=0.055246 power_mw=110.08
            placed_cells=52161 cell_area_um2=1223446 utilisation_pct=67.6
            wire_length_um=5051332 router_violations=0 ir_drop_pct=0.479

The density, offgrid, front-end, back-end and extra-rule tables found no
marker. The three open rules are sign-off reading the kit's SRAMs as black
boxes. The kit's own n-well and n-buried-layer tables on the whole merged
layout find no marker (``make check_wells``, run on the same GDS), and fail
with 3 markers on a copy with an unconnected n-well beside an SRAM (``make
check_wells_bad``).

Z4: make signoff from a clean checkout
======================================

``make signoff`` on a clean checkout of commit a2490ec with an empty
``build/``, 4 threads, which ran ``signoff run signoff/vychegda_rpt.toml
--out build/signoff/vychegda_rpt -j 6 --record`` once the GDS existed, beside
the project checks. Verdict SIGNOFF PASS, 29 checks passed, 82 minutes, most
of it in the DRC's extra rules::

   PASS  electrical   19 of 19 items passed, 672 s
   PASS  slack        39 of 39 items passed, 689 s
   PASS  lvs          12 of 12 items passed, 1528 s
   PASS  power        4 of 4 items passed, 1639 s
   PASS  ir           2 of 2 items passed, 1944 s
   PASS  gatesim      22 of 22 items passed, 3221 s
   PASS  mutants      2 of 2 items passed, 3897 s
   PASS  drc          3 of 3 items passed, 4925 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vychegda_rpt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures of its report (``report.json``):

===================================  ==================  ==================
figure                               func                shift
===================================  ==================  ==================
setup slack, slow corner             +0.226 ns           +23.254 ns
setup slack, typical corner          +1.925 ns           +24.673 ns
setup slack, fast corner             +2.398 ns           +25.475 ns
hold slack, slow corner              +0.307 ns           +0.307 ns
hold slack, typical corner           +0.164 ns           +0.164 ns
hold slack, fast corner              +0.076 ns           +0.076 ns
===================================  ==================  ==================

Power over the workload's steady state (108,120 to 284,102 ns) is 138.9 mW,
35.5 mW of it in the clock network, and the worst static drop is 0.61%
(7.31 mV on VSS, 0.56% on VDD) against 1.6%. The layout holds 54,150 placed
cells (1,295,962 um2) and 18 macros on a die of 2318.88 x 1546.02 um
(3,585,035 um2), with 5.11 m of wire and no router violation. The DRC's wells
table still lists the 230 n-well markers inside the packet log that run N1
showed (``runs/N1.rst``), and sign-off fails nothing under them. Coverage is
99.35% of lines and 99.21% of branches, and the mutants are 30 of 30 and 19
of 20 caught.

Of the project checks of the same ``make signoff``, only the trial route
failed (26 tracks over, listed in ``signoff/pending``). The ECO steps failed
because commit a2490ec predates the ECO's scripts; ``make`` then exited
with 2.

EC2: the ECO's sign-off on the Z4 layout
========================================

``signoff run signoff/vychegda_rpt_eco.toml --out build/signoff/vychegda_rpt_eco
-j 6 --record -D eco=build/eco -D frozen=build/flow`` in the tree of run Z4,
brought to commit 0835254, after ``make eco_gds`` and the ECO's checks (the
targets then listed in ``ECO_SIGNOFF_CHECKS`` of the Makefile, all passed).
Verdict SIGNOFF PASS, 30 checks passed, 78 minutes. A first run in the same tree was stopped by the
machine running out of memory after 27 checks had passed::

   PASS  frozen       9 of 9 items passed, 568 s
   PASS  slack        39 of 39 items passed, 460 s
   PASS  equiv        6 of 6 items passed, 2138 s
   PASS  drc          3 of 3 items passed, 4680 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS vychegda_rpt_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``frozen`` holds the base layers, placement, pins, pin order, outline and the
TopMetal wires of the Z4 layout, and the goals hold cells added, removed,
moved and resized at 0. Setup +0.226 ns and hold +0.076 ns, power 138.9 mW
and 0.61% IR drop are those of Z4. ``make check_base_layers`` found every
base layer of the ECO GDS equal to that of the Z4 GDS, and failed on a copy
with one cell moved.

RL1 and RE1: the release run
============================

``make signoff RELEASE=1`` on a clean checkout of commit 6833a22 with an
empty ``build/`` and an empty home folder, 4 threads for the flow
(``THREADS`` in ``tools/tools.mk``) and ``-j 6`` for sign-off. It ran
``scripts/signoff.sh``: the frozen layout to its GDS, then ``signoff run
signoff/vychegda_rpt.toml --release`` (run RL1) in the background beside the
frozen layout's project checks, the ECO and the ECO's checks; once RL1 had
ended, ``signoff run signoff/vychegda_rpt_eco.toml --release -D eco=build/eco
-D frozen=build/flow`` (run RE1) beside the views of both layouts and their
checks. Neither run had ``--record``, so the record check compared both with
``runs/signoff.csv``. ``make`` exited with 0 after 89 minutes, and its last
lines were::

   === signoff_eco passed in 2125 s
   failed steps: none
   listed misses: groute_trial
   34 passed, 0 failed, 1 listed miss

RL1, verdict SIGNOFF PASS, 30 checks passed, 34 minutes (the slowest checks,
and the record check)::

   PASS  routing      6 of 6 items passed, 1605 s
   PASS  power        4 of 4 items passed, 1606 s
   PASS  drc          3 of 3 items passed, 1828 s
   PASS  ir           2 of 2 items passed, 1831 s
   PASS  gatesim      22 of 22 items passed, 1909 s
   PASS  mutants      2 of 2 items passed, 2056 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS vychegda_rpt: 30 passed; not applicable: frozen, rebuilt, levels, faults

RE1, verdict SIGNOFF PASS, 31 checks passed, 39 minutes::

   PASS  frozen       9 of 9 items passed, 459 s
   PASS  equiv        6 of 6 items passed, 1880 s
   PASS  gatesim      22 of 22 items passed, 1898 s
   PASS  mutants      2 of 2 items passed, 2102 s
   PASS  drc          3 of 3 items passed, 2347 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS vychegda_rpt_eco: 31 passed; not applicable: rebuilt, levels, faults

Figures of both reports (``report.json``), equal in RL1 and RE1 but for the
wire length:

===================================  ==================  ==================
figure                               func                shift
===================================  ==================  ==================
setup slack, slow corner             +0.226 ns           +23.254 ns
setup slack, typical corner          +1.925 ns           +24.673 ns
setup slack, fast corner             +2.398 ns           +25.475 ns
hold slack, slow corner              +0.307 ns           +0.307 ns
hold slack, typical corner           +0.164 ns           +0.164 ns
hold slack, fast corner              +0.076 ns           +0.076 ns
===================================  ==================  ==================

Power over the workload's steady state (108,120 to 284,102 ns) is 138.9 mW,
35.5 mW of it in the clock network; the static drop is 0.559% on VDD
(6.71 mV) and 0.609% on VSS (7.31 mV) against 1.6%. The layout holds 54,150
placed cells (1,295,962 um2) and 18 macros on a die of 2318.88 x 1546.02 um
(3,585,035 um2), with 5.113 m of wire (5.114 m after the ECO) and no router
violation. The record check found all 21 recorded figures of each
configuration within their bounds, each equal to the figure recorded from
runs Z4 and EC2. RE1's ``frozen`` check found no change in the base layers,
placement, pins, pin order, outline, TopMetal1, TopVia1, TopMetal2 and
TopVia2, and its goals hold cells added, removed, moved and resized at 0.

Memory. ``scripts/mem_watch.py`` sampled every 5 seconds the resident memory
of each sign-off run's processes, summed, and the memory in use on the
machine (``build/signoff/*.memory``):

========================  ==========  =====================  ===================
what                      run time    peak of its processes  peak on the machine
========================  ==========  =====================  ===================
RL1 sign-off run          34.4 min    16.98 GiB              18.89 GiB
RE1 sign-off run          39.3 min    17.47 GiB              17.87 GiB
whole ``make signoff``    89.2 min    18.88 GiB              18.90 GiB
========================  ==========  =====================  ===================

RL1's peak came 22.6 minutes in, while the ECO's well check ran beside it.
The two runs' peaks add up to 34.5 GiB, before the flow and the project
checks beside them, which is why ``make signoff`` runs them one after the other
(``Makefile``, sign-off); one run and the flow stayed under 19 GiB of the
machine's 48 GiB.

The kit's extra DRC rules. A release of over 10,000 cells leaves them out:
RL1 and RE1 ran 590 KLayout rules, where runs Z4 and EC2, without
``--release``, ran 862 with the extra rules and passed. ``make compare_gds``
compared each released GDS with the GDS that Z4 or EC2 judged, kept from
those runs under ``/var/cache`` (they are not committed), on every layer of
every cell with KLayout's ``LayoutDiff``::

   compare_gds.py z4.gds build/flow/vychegda_rpt.gds
   compare_gds: 45 layers, 34673481 shapes: the layouts are equal
   compare_gds.py ec2.gds build/eco/vychegda_rpt.gds
   compare_gds: 45 layers, 34673616 shapes: the layouts are equal

The streams themselves differ in 4,120 bytes, all in the dates of their
BGNLIB and BGNSTR records (see RL3 and RE3 below); the layouts they hold are
equal. So the two released layouts are those that
passed the extra rules in Z4 and EC2; the extra rules were not run on the
released files themselves. ``make compare_gds_bad``, a step of the same
``make signoff``, compared RL1's GDS with a copy holding one more n-well
shape and found them different. Beside that, every input file that RL1's
report lists (RTL, bench, constraints, netlist, DEF) has the same hash as in
Z4's report, and the views of RL1 and RE1 equal those of X2 and X4 byte for
byte, but for the copied GDS.

RL2 and RE2: the failed repeat
==============================

``make signoff RELEASE=1`` as README gave it, on a clean clone of commit
cb87aac with an empty ``build/``, an empty home folder and no lock folder
beside the clone. ``make`` exited with 2 after 132.5 minutes, with 18.08 GiB
peak on the machine::

   === signoff_eco FAILED in 2842 s
   failed steps: signoff_eco
   listed misses: groute_trial
   33 passed, 1 failed, 1 listed miss

RL2 ended SIGNOFF PASS with 29 checks (the lock check had no lock folder to
read and was N/A), every figure equal to RL1's. RE2 ended SIGNOFF FAIL on
the equivalence alone, every other check passing, frozen and record
included::

   FAIL  equiv  4 of 6 items passed
     fail registers: 16 of 11927 registers' next states differ from the synthesised netlist:
          g_out[3].u_editor.rdata_q[0], rdata_q[1], rdata_q[31], rdata_q[7], rdata_q[8] and 11 more
     fail resets: 5 of 11927 registers' resets and sets differ from the synthesised netlist:
          g_out[3].u_editor.u_rules.g_rule[3].action_q[0], enable_q, type_q[0], type_q[1], type_q[7]

The five are the flip-flops that the ECO rewires, and the eleven others read
them. RE2's folder was not kept, so only the lines above and the input hashes
of its report are known.

Cause
-----

The inputs did not differ. RE2's report hashes ``eco.def`` (eeab0c1e90dd),
the ECO netlist (faad9bba099c), the frozen ``finish.def`` (53f11903fc28) and
the frozen netlist (67f18564c3fb) as RE1's did. The ECO rebuilt from clean in
a copy of RL1's tree (run ER1) and the ECO of RL3 wrote the same ``eco.def``
and ECO netlist again. Only the GDS differs between builds, and the
equivalence does not read it.

The reference did not name the rewired flip-flops as the layout builds them.
Synthesis names a flip-flop after its reset value, so in the ECO's netlist
the five are ``...type_q[0]$_DFF_PP1_`` and so on, each an
``sg13g2_dfrbp_1`` with ``Q_N`` on the register's net. The ECO keeps the
frozen flip-flops, named ``...$_DFF_PP0_``, and wires them the same way:
data inverted, ``Q_N`` on the register's net, reset to 0. Cell, reset and
phase agree; the names do not, so the check has to find the match itself.

``signoff run signoff/vychegda_rpt_eco.toml --only equiv`` on one unchanged
build (a copy of RL1's tree) gave these runs, beside the release run RL3 and
the layout runs of the 170 MHz part on the same machine unless marked alone.
With the former reference the command proves 13,006 registers, with the
renamed one 11,927; RE2 counted 11,927 with the former reference.

=========  ========================  ===========================  ========  =========  =======
runs       reference                 beside                       patience  registers  time
=========  ========================  ===========================  ========  =========  =======
EV1-EV3    synthesized names         RL3, layout runs             3         13,006     245-263 s
EV4-EV6    synthesized names         each other, RL3              3         13,006     259-284 s
EV7        synthesized names         RL3, layout runs             0.2       13,006     235 s
EV8        synthesized names         RL3, layout runs             1         13,006     233 s
EV9        synthesized names         RL3, layout runs             3         13,006     271 s
EV10       synthesized names         alone                        3         13,006     195 s
EV11-EV13  renamed                   RL3, layout runs             3         11,927     45-50 s
EV14-EV16  renamed                   each other, RL3              3         11,927     42-50 s
EV17       renamed                   alone                        3         11,927     40 s
RE1        synthesized names         the whole RE1 run            3         13,006     1,880 s
RE2        synthesized names         the whole RE2 run            3         11,927     FAIL
RE3        renamed                   the whole RE3 run            3         11,927     310 s
=========  ========================  ===========================  ========  =========  =======

Every run passed but RE2, with the former reference at every patience that
was tried, so a longer time-out is not what decided it, and the effort
figures of a failing run do not exist to compare. The same inputs gave
different verdicts: the command's own search for the renamed flip-flops took
a path in RE2 that it took in none of the other runs, and what chose that
path was not found. With the renamed reference the command pairs every
register by its name and proves all 11,927 in under a minute alone and in
5 minutes inside a whole run.

Fix
---

``scripts/eco_reference.py`` writes a copy of the ECO's netlist and of its
synthesis hints in which each flip-flop that the ECO rewires carries the name
that the frozen layout gives it (``make eco_reference``). It renames a
register only where its instance differs between the ECO's register list and
the frozen one, only if the ECO holds its complement where the frozen layout
holds its value, and only to a name that is free. Its ``check`` proves that
the copy equals the synthesized netlist line for line but for those names,
and ``eco_reference_bad`` sees that proof fail on a copy with one connection
changed. The ECO's equivalence with its RTL (``make eco_equiv``) and the
sign-off run both read the copy; ``make eco_equiv_routed`` still proves the
routed ECO netlist against the ECO RTL. Patience stays at 3.

RL3 and RE3: release 1.0.1
==========================

``make signoff RELEASE=1`` on a clean checkout of commit 633c4ea, started 4
minutes into a session, with an empty ``build/`` and an empty home folder,
4 threads for the flow and ``-j 6`` for sign-off, as RL1. ``make`` exited
with 0 after 111 minutes::

   === signoff_eco passed in 2309 s
   failed steps: none
   listed misses: groute_trial
   36 passed, 0 failed, 1 listed miss

The two steps more than RL1 are ``eco_reference`` and ``eco_reference_bad``.

RL3, verdict SIGNOFF PASS, 30 checks passed, 47 minutes::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 485 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS vychegda_rpt: 30 passed; not applicable: frozen, rebuilt, levels, faults

RE3, verdict SIGNOFF PASS, 31 checks passed, 43 minutes::

   PASS  equiv        6 of 6 items passed, 310 s
   PASS  frozen       9 of 9 items passed, 596 s
   PASS  gatesim      22 of 22 items passed, 1992 s
   PASS  mutants      2 of 2 items passed, 2396 s
   PASS  drc          3 of 3 items passed, 2570 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS vychegda_rpt_eco: 31 passed; not applicable: rebuilt, levels, faults

RE3's equivalence proved 11,927 of 11,927 registers' next states, clocks and
resets. Every figure of both reports equals RL1's and RE1's (setup +0.226 ns
and hold +0.076 ns in func, 138.93 mW, die 3,585,035 um2), and the record
check found all 21 figures of each configuration within their bounds.
``make compare_gds`` found RL3's GDS equal to RL1's on all 45 layers
(34,673,481 shapes) and RE3's equal to RE1's (34,673,616 shapes).

The GDS streams of RL3 and RL1 differ in 3,090 bytes, and those of RL1 and
Z4, and of RE1 and EC2, in 4,120. Read record by record, every differing byte
lies in the dates of the BGNLIB record and of the 514 BGNSTR records, which
the merge stamps with the time of the run.

Memory (``scripts/mem_watch.py``, 5 s samples): RL3's run 14.48 GiB of its
processes and 19.77 GiB on the machine, RE3's 16.75 and 17.90 GiB, the whole
``make signoff`` 20.0 GiB on the machine. The machine also ran the 170 MHz
part's layout and the runs EV1 to EV9 and EV11 to EV16 during RL3, which took
111 minutes against RL1's 89.

B170: the bench at 5.882 ns on release 1.0's RTL
================================================

``signoff run signoff/vychegda_rpt_170.toml --only lock,design,bench`` with
release 1.0's RTL, before any change for the 170 MHz part. Ten of the eleven
bench runs passed; ``rules_host`` failed::

   FAIL  bench        14 of 15 items passed, 135 s
           fail run/test=rules_host: BENCH FAIL, after: 227343000 ERROR: output 0 character 76754:
           island closed after 1 packets with room and an eligible packet

A ``HOST_VALID`` write that clears a slot crosses from ``clk_reg`` and lands
in some ``clk`` cycle. The scheduler chose output 0's host slot 0 for the
second packet of an island in the very clock in which the write cleared that
slot's valid bit, so the copy found the slot invalid in its first clock, was
cancelled, and the island closed with slot 1 and a kept packet still
eligible. ``rules_host`` moves the start of each slot update by 3 clocks a
line; at 6.666 ns that is one ``clk_reg`` period and the clears fall on a fixed
pattern of clocks that misses every choice, while at 5.882 ns they fall on
every offset. Over 13 seeds of the bench on release 1.0's RTL, the clears met
a choice 2 or 3 times a run at 5.882 ns and 6 runs failed, against none at
6.666 ns. The fault was in release 1.0's RTL and is fixed in the 170 MHz
part (commit df34f0e, ``doc/spec.rst``, RTL freeze): a slot whose valid bit
clears at the next edge is left out of the choice, and the write is held for
one clock in local registers so the choice reads it from nearby flip-flops.
With the fix every bench run passes at 5.882 ns and at 6.666 ns, the failing
seed and 12 more.

U3: make signoff of the 170 MHz part
====================================

``make signoff`` (``--record``) in the tree of commit fb831d0, the frozen RTL
of the 170 MHz part, with ``-j 6`` for sign-off. It built the layout from
synthesis to the merged GDS, ran every project check and the views, and ran
``signoff run signoff/vychegda_rpt_170.toml --record`` beside them. ``make``
exited with 0 after 99 minutes::

   === signoff passed in 3547 s
   failed steps: none
   listed misses: groute_trial
   23 passed, 0 failed, 1 listed miss

Verdict SIGNOFF PASS, 29 checks passed, 80 minutes (the slowest checks)::

   PASS  slack        39 of 39 items passed, 825 s
   PASS  routing      6 of 6 items passed, 3308 s
   PASS  ir           2 of 2 items passed, 3556 s
   PASS  gatesim      22 of 22 items passed, 3572 s
   PASS  mutants      2 of 2 items passed, 3816 s
   PASS  drc          3 of 3 items passed, 4779 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vychegda_rpt_170: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The DRC ran all 862 rules of the kit's deck, the extra rules included, and
found no marker. Figures of its report (``report.json``):

===================================  ==================  ==================
figure                               func                shift
===================================  ==================  ==================
setup slack, slow corner             +0.305 ns           +23.049 ns
setup slack, typical corner          +1.517 ns           +24.510 ns
setup slack, fast corner             +1.717 ns           +25.355 ns
hold slack, slow corner              +0.268 ns           +0.268 ns
hold slack, typical corner           +0.134 ns           +0.134 ns
hold slack, fast corner              +0.056 ns           +0.056 ns
===================================  ==================  ==================

Recovery at the data-path reset pins is +0.438, +2.506 and +3.659 ns at the
slow, typical and fast corners, and removal +0.696, +0.396 and +0.229 ns. The
worst setup path is an SRAM read (AF 4, ``A_DOUT[2]`` to ``dout_q[2]``). The
mutant run caught 30 of 30 mutants and 19 of 20 control mutants, the last
proved equivalent as before, and coverage is 99.36% of lines and 99.22% of
branches; the lines left uncovered include the cancelled-copy branch of the
island scheduler (``rtl/island_scheduler.v``, lines 227 to 229), which the
host store's choice no longer lets fire.

Power over the workload's steady state (95,404 to 250,688 ns) is 158.2 mW,
39.1 mW of it in the clock network and 21.0 mW in the SRAMs; the static drop
is 0.632% on VDD (7.58 mV) and 0.686% on VSS (8.23 mV) against 1.6%. The
layout holds 55,404 placed cells (1,321,848 um2) and 18 macros on release
1.0's die (3,585,035 um2), with 5.116 m of wire and no router violation.
The 19 figures of the record went to ``runs/signoff.csv``.

``make sram_leads`` on the finished layout gave every macro a timed lead of
0.363 to 0.508 ns (0.491 and 0.497 ns for DL_A and DL_B), read slacks of
+0.294 to +0.420 ns and input slacks of +0.450 ns or more. ``make
check_clocks`` gave a clk skew of 0.193 ns slow and 0.100 ns fast among the
registers; the sign-off command's own ``clock_skew_ns`` figure reads 0.326 ns
(0.289 ns in RL1), which its report does not break down. Memory: 18.49 GiB of
the run's processes, 18.60 GiB on the machine.

R11: release 1.1, the 170 MHz part
==================================

``make signoff RELEASE=1`` on a clean clone of commit e35cd78, started in the
first minute of a session, with an empty ``build/`` under ``/var/cache``, an
empty home folder, 4 threads for the flow and ``-j 6`` for sign-off. It built
the layout from synthesis to the merged GDS, ran every project check and the
views, and ran ``signoff run signoff/vychegda_rpt_170.toml --release``
beside them. ``make`` exited with 0 after 64 minutes::

   === signoff passed in 1455 s
   failed steps: none
   listed misses: groute_trial
   23 passed, 0 failed, 1 listed miss

Verdict SIGNOFF PASS, 30 checks passed, 45 minutes (the slowest checks)::

   PASS  slack        39 of 39 items passed, 478 s
   PASS  lvs          12 of 12 items passed, 1399 s
   PASS  drc          3 of 3 items passed, 1930 s
   PASS  ir           2 of 2 items passed, 2143 s
   PASS  routing      6 of 6 items passed, 2482 s
   PASS  gatesim      22 of 22 items passed, 2522 s
   PASS  mutants      2 of 2 items passed, 2667 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS vychegda_rpt_170: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared all 19 figures of ``runs/signoff.csv`` (U3's) and
found each within its bound. Of the 102 figures of the report, 101 equal
U3's; the one that differs is the time of the RTL simulation (35.7 s against
32.2 s). Setup and hold per corner and mode are therefore U3's: func setup
+0.305, +1.517 and +1.717 ns at the slow, typical and fast corners, hold
+0.268, +0.134 and +0.056 ns; shift setup +23.049, +24.510 and +25.355 ns,
with the same hold. The equivalence proved 12,184 of 12,184 registers' next
states, clocks and resets and 341 of 341 outputs against the synthesized
netlist. Power is 158.2 mW and the layout holds 55,404 placed cells. The
flow's route DEF has the same SHA-256 as U3's.

The DRC ran 590 rules of the kit's deck and found no marker; the command
leaves the kit's extra rules out of a release of over 10,000 cells. U3 ran
all 862 rules with the extra rules and found none. ``make compare_gds`` with
U3's GDS as the reference found R11's GDS equal on all 45 layers (34,750,411
shapes). The two streams differ in 3,096 bytes, and read record by record,
every differing byte lies in the dates of the BGNLIB record and of the 515
BGNSTR records. The released GDS is therefore the layout that passed the
extra rules in U3.

The project checks gave U3's figures again: clk skew 0.193 ns slow and
0.100 ns fast (``make check_clocks``), timed SRAM leads of 0.363 to
0.508 ns with DL_A and DL_B at 0.491 and 0.497 ns (``make sram_leads``), and
the trial global route 156 tracks over (listed, ``groute_trial``). Memory
(``scripts/mem_watch.py``, 5 s samples): the sign-off run 15.84 GiB of its
processes, the whole ``make signoff`` 16.11 GiB of its processes and
16.48 GiB on the machine. A clean-clone run of ``.ci/run`` on e35cd78 shared
the machine for the first 17 minutes.

EC3: the ECO of the 170 MHz part, with --record
===============================================

The ECO's sign-off run on R11's layout (``runs/EC3.rst``), with the command
line of ``make signoff`` and ``--record``, on commit 1422101. Verdict SIGNOFF
PASS, 30 checks passed, in 84.5 minutes, most of it in the DRC's extra
rules::

   PASS  equiv        6 of 6 items passed, 384 s
   PASS  frozen       9 of 9 items passed, 629 s
   PASS  bench        15 of 15 items passed, 571 s
   PASS  gatesim      22 of 22 items passed, 3380 s
   PASS  drc          3 of 3 items passed, 5059 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vychegda_rpt_170_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The equivalence took 384 s and proved 12,184 of 12,184 registers' next
states, clocks and resets, 341 of 341 outputs and 3,824 of 3,824 macro inputs
against the renamed reference. The frozen check found no change in the base
layers, placement, pins, pin order, outline, TopMetal1, TopVia1, TopMetal2 or
TopVia2 against R11's ``finish.def``, and the goals found 0 cells added,
removed, moved and resized; 25 nets were rerouted. The bench passed every run
on the patched RTL, and the gate-level check every run on the reference and
the routed netlist from all four starts. The DRC ran all 862 rules with the
extra rules and found no marker.

Against R11 the figures differ only where the ECO touched: 25 rerouted nets,
31 more vias, 619 um more wire, 16 fewer synthesized cells in the patched
netlist (35,159) and power 0.0006 mW higher. Setup and hold are R11's to the
picosecond or less: func setup +0.305, +1.517 and +1.717 ns, hold +0.268,
+0.134 and +0.056 ns; shift setup +23.049, +24.510 and +25.355 ns. Power is
158.2 mW (39.1 mW in the clock network), and the static drop 0.632% on VDD
(7.58 mV) and 0.686% on VSS (8.23 mV).

Memory (``scripts/mem_watch.py``, 5 s samples): 23.17 GiB of the run's
processes and 23.36 GiB on the machine, at 29 minutes, while run EF3 shared
the machine.

R12 and RE12: release 1.2, the part and its ECO
===============================================

``make signoff RELEASE=1`` on a clean checkout of commit 73a637c, started 104
minutes into a session with an empty ``build/`` under ``/var/cache`` and an
empty home folder, 4 threads for the flow and ``-j 6`` for sign-off. It built
the part, ran its project checks and views, made the ECO on the part's
finished database and ran the ECO's checks and views, with the two sign-off
runs one after the other. ``make`` exited with 0 after 109.5 minutes::

   === signoff passed in 419 s
   === signoff_eco passed in 2499 s
   failed steps: none
   listed misses: groute_trial
   42 passed, 0 failed, 1 listed miss

R12, the part, verdict SIGNOFF PASS, 30 checks passed, 45.1 minutes::

   PASS  drc          3 of 3 items passed, 1982 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS vychegda_rpt_170: 30 passed; not applicable: frozen, rebuilt, levels, faults

Of the 102 figures of R12's report, 101 equal R11's; the other is the time of
the RTL simulation (35.3 s against 35.7 s). The route DEF has R11's SHA-256
(356b5584...37e3e3). ``make compare_gds`` with U3's GDS as the reference
found R12's GDS equal on all 45 layers (34,750,411 shapes), and the 3,096
differing bytes lie in the dates of the BGNLIB record and the 515 BGNSTR
records.

RE12, the ECO, verdict SIGNOFF PASS, 31 checks passed, 43.8 minutes::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       9 of 9 items passed, 438 s
   PASS  bench        15 of 15 items passed, 504 s
   PASS  equiv        6 of 6 items passed, 539 s
   PASS  gatesim      22 of 22 items passed, 2401 s
   PASS  drc          3 of 3 items passed, 2501 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS vychegda_rpt_170_eco: 31 passed; not applicable: rebuilt, levels, faults

The equivalence took 539 s and proved 12,184 of 12,184 registers' next
states, clocks and resets against the renamed reference. Of the 107 figures
of RE12's report, 106 equal EC3's; the other is the time of the RTL
simulation (29.9 s against 34.7 s). The ECO's DEF has EC3's SHA-256
(6b36ff12...846d87d7), its rewired registers, spares and the table of
``make eco_paths`` equal EC3's, and the frozen check and goals found no change
of base layers, placement, pins, pin order, outline or top metal and 0 cells
added, removed, moved and resized. The DRC ran 590 rules without the extra
rules and found no marker. ``make compare_gds`` with EC3's GDS as the
reference found RE12's GDS equal on all 45 layers (34,750,537 shapes); the
3,096 differing bytes lie in the same dates. The released ECO GDS is
therefore the layout that passed all 862 rules in EC3.

The project's own equivalence checks of the ECO in the same ``make``
were both equivalent: ``make eco_equiv`` (the renamed reference against the
patched RTL) in 15 s and ``make eco_equiv_routed`` (the ECO's routed netlist
against the patched RTL) in 22 s, each with 12,352 sequential outputs of the
RTL reference in its proof and the registers free rather than paired.

The ECO's LEF equals the part's byte for byte. Its six Liberty models differ
from the part's by at most 0.67 ps in any table value, and every check of
``VIEWS_CHECKS`` passed on both. Memory (``scripts/mem_watch.py``, 5 s
samples): R12's sign-off run 14.53 GiB of its processes, RE12's 15.77 GiB,
the whole ``make signoff`` 17.60 GiB of its processes and 16.13 GiB on the
machine. A clean-clone run of ``.ci/run`` on 73a637c shared the machine for
the first 22 minutes.

FS4 and FE4: the four-output part and its ECO, with --record
=============================================================

The four-output part's layout FL4 (``make gds PART=vychegda_rpt4_170``) and
its ECO (``make eco_gds PART=vychegda_rpt4_170``) were judged by two
sign-off runs with ``--record`` side by side, on commit d6f5639, each with
``-j 6``, as ``make signoff PART=vychegda_rpt4_170`` runs them but at the same
time. Both ran every check, the kit's extra DRC rules included, and wrote
their figures to ``runs/signoff.csv``.

FS4, the part, verdict SIGNOFF PASS, 29 checks passed, 76.2 minutes::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 264 s
   PASS  slack        39 of 39 items passed, 374 s
   PASS  bench        15 of 15 items passed, 469 s
   PASS  clocks       16 of 16 items passed, 843 s
   PASS  power        4 of 4 items passed, 1567 s
   PASS  lvs          12 of 12 items passed, 1879 s
   PASS  ir           2 of 2 items passed, 2371 s
   PASS  gatesim      22 of 22 items passed, 3562 s
   PASS  mutants      2 of 2 items passed, 3840 s
   PASS  drc          3 of 3 items passed, 4562 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vychegda_rpt4_170: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The DRC ran 862 rules with density and found no marker; LVS compared 103,374
instances, 56,051 nets and 595 ports. Static drop is 0.554% on VDD and
0.596% on VSS against 1.6%, at 131.4 mW. Setup slack is +0.273 ns (func,
slow) and hold slack +0.021 ns (func, fast). The die is 3,062,290 um2 against
the goal of at most 3,070,000, with 44,857 placed cells and 28,230 cells
(buffers and ties aside) against 92,000. The command's clock figure
``clock_skew_ns`` reads 0.415 ns (0.326 ns for the five-output part); its
port-skew items, at most 0.205 ns at the slow corner, and the project's
``make check_clocks``, 0.223 ns slow and 0.125 ns fast, pass.

FE4, the ECO, verdict SIGNOFF PASS, 30 checks passed, 75.0 minutes::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 341 s
   PASS  frozen       9 of 9 items passed, 442 s
   PASS  slack        39 of 39 items passed, 537 s
   PASS  bench        15 of 15 items passed, 637 s
   PASS  clocks       16 of 16 items passed, 975 s
   PASS  power        4 of 4 items passed, 1502 s
   PASS  lvs          12 of 12 items passed, 2174 s
   PASS  ir           2 of 2 items passed, 2590 s
   PASS  gatesim      22 of 22 items passed, 3204 s
   PASS  mutants      2 of 2 items passed, 3647 s
   PASS  drc          3 of 3 items passed, 4486 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vychegda_rpt4_170_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found no change of base layers, placement, pins, pin order,
outline or top metal, and the goals 0 cells added, removed, moved and
resized, with 23 nets rerouted. Setup slack is +0.226 ns and hold slack
+0.021 ns; power and drop equal FS4's. Memory (``scripts/mem_watch.py``):
17.87 GiB for FS4's processes and 17.86 GiB for FE4's, 33.2 GiB on the
machine with both and the project checks.
