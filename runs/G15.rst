=================================================================
G15 to G18: the layouts of the RTL after release 1.4, and their runs
=================================================================

Run G15 built both parts from commit 575613b, the RTL with the decoder's new
island end and the slower ``clk`` activity bit, with release 1.4's scripts,
in the default folders:

.. code-block:: sh

   make eco_gds PART=vychegda_rpt4_170
   make eco_gds

and then ran the sign-off's slack and electrical checks alone on each
finished layout (``signoff run ... --only slack,electrical``). Run G16 is
the same sequence with the scripts of commit ad5a5f9.

Five-output part, global route
==============================

The placement put 613 of capture's 639 registers, the log's aside, in the
strip between the log and the host store of output 1, and 136 more north of
the host stores of outputs 0 and 1, where release 1.4's placement had kept
capture east of the delay-line macros. The route stage refused the global
route::

   groute: 738 congested gcells
   groute: 506 congested gcells after repair
   route: 0 gcell edges short of real tracks, setup slack -0.741 ns on the global routes
   route: FAIL, the global route is not ready for detailed routing

On the worst path, from ``u_capture.bus_count_q[2]`` to
``u_capture.bus_word_q[20]``, a repair inverter at (155.0, 1205.8) um drove
0.353 pF to a second one at (67.2, 1436.4) um, on the far side of the host
store pair. The net ran round the east end of the pair, and the
``sg13g2_inv_1`` at its end took 1.377 ns. Such a buffer is placed by the
second repair pass and routed only when that pass's incremental route ends,
after the last repair.

Two more full repair passes while setup failed (a trial of ``groute.tcl``,
not kept) left the failure in other nets of the same kind: -0.674 ns before
the third pass, -0.982 ns before the fourth and -0.56 ns of TNS after it.
Holding capture's registers to a region at the height of the delay-line
macros and the log was tried twice at the placement stage and dropped. As a
fence it left 14,037 sites short for the other cells at the clock tree
stage. As a guide the placer still placed the region on its own, put the
rest of the design at 83% target density and left 6,040 congested gcells.

Commit 10d0b30 adds one last repair that sizes cells and moves none, where
setup still fails after the second pass. It adds no buffer that could land
across a macro, and only the resized cells' nets are routed again. The
four-output part meets setup after the second pass and skips it.

Four-output part, hold at sign-off
==================================

The four-output part routed and filled at +0.273 ns setup and +0.027 ns
hold, but the sign-off's slack check failed::

   fail hold/func/fast_1p32V_m40C: -0.025031 ns (at least 0), scan_in[5] to g_out[3].u_editor.u_host.u_ram.dout_q[51]$_DFF_PP0_/SCD
   fail hold/shift/fast_1p32V_m40C: -0.025031 ns (at least 0), scan_in[5] to g_out[3].u_editor.u_host.u_ram.dout_q[51]$_DFF_PP0_/SCD

The flow's finish stage read +0.030 ns on the same end. The read register's
clock comes 0.33 ns after the mean arrival, behind the host store's capture
gate, and sign-off reads capacitance at 1.12 times the extraction with the
fill in place, which moves that clock more than the data. Commit ad5a5f9
runs the hold repair after routing while hold is under 0.08 ns
(``route_hold_margin``) and aims at that margin.

Results
=======

==================================  ====================  ====================  ====================  ====================
figure                              4 out, G15            4 out, G16            5 out, G15            5 out, G16
==================================  ====================  ====================  ====================  ====================
setup on the global routes          +0.228 ns             +0.228 ns             -0.741 ns, refused    +0.230 ns
route, setup and hold, extracted    +0.255, +0.027 ns     +0.255, +0.080 ns     not routed            +0.260, +0.081 ns
nets routed again for hold          none                  10                    not routed            24
finish with the fill, setup, hold   +0.273, +0.027 ns     +0.273, +0.085 ns     not routed            +0.280, +0.066 ns
sign-off setup, hold                +0.272, -0.025 ns     +0.272, +0.034 ns     not routed            +0.276, +0.062 ns
==================================  ====================  ====================  ====================  ====================

In G15 the five-output part was also routed with the sizing step alone
(+0.260 ns setup, +0.053 ns hold after extraction, +0.276 and +0.057 ns at
sign-off). G16's layouts are the ones that the record runs rebuild.

Four-output part, clock skew
============================

The first record run of the four-output part, FS15 at d1dfffe, stopped after
``make check_clocks`` read 0.392 ns of skew against 0.3 ns::

   clk_insertion_ns   2.036 to 2.429, mean 2.129
   clk_skew_ns        0.392    FAIL   <= 0.3
     latest   2.429 ns at g_out[3].u_editor.u_host.u_ram.dout_q[48]$_DFF_PP0_/CLK

The balance target, the latest register tap, stood at 2.258 ns, and the
host stores' capture trees, four levels deep behind their gates, at up to
2.496 ns. Release 1.4's four-output layout, rebuilt from c6d9ebe, reads a
mean of 2.207 ns and a skew of 0.240 ns, its latest registers the log's
capture registers at 2.362 ns. Commit d3216f6 raises the target to the
latest capture middle less 0.1 ns where that is later. The four-output
part's target rises to 2.396 ns: skew 0.280 ns, mean 2.253 ns. The
five-output part's capture trees stay within the room, so its layout does
not change.

Record runs
===========

=====================================  ==========  ==========  ====================================
figure                                 S15         FT15        release 1.4 (R14, FR14)
=====================================  ==========  ==========  ====================================
commit                                 d1dfffe     d3216f6     5d6dedd
outputs                                5           4           5, 4
sign-off verdict                       PASS, 29    FAIL, 28    PASS, PASS
setup slack                            +0.276 ns   +0.284 ns   +0.251, +0.266 ns
hold slack                             +0.062 ns   -0.028 ns   +0.060, +0.057 ns
mean clk arrival, slow                 2.563 ns    2.368 ns    2.313, 2.301 ns (1.3: 2.366, 2.283)
mean clk arrival, typical              1.650 ns    1.532 ns    1.494, 1.477 ns (1.3: 1.522, 1.469)
mean clk arrival, fast                 1.141 ns    1.067 ns    1.034, 1.019 ns (1.3: 1.052, 1.016)
power at the workload                  133.3 mW    109.8 mW    132.1, 109.7 mW
IR drop, worst rail                    0.606%      0.534%      0.606%, 0.530%
mutants caught, all and control        93.3%, 85%  93.3%, 85%  93.3%, 85%
=====================================  ==========  ==========  ====================================

S15's ECO run SC15 and FT15's ECO run FTC15 ran in the same ``make
signoff``. FT15 failed on the hold of ``scan_in[4]`` into another read
register of output 3's host store, at -0.028 ns, where the route stage read
+0.081 ns after its repair. The port path shares no clock path with its
capture register, so the 1.12 times larger wires of sign-off's hold timing
fall on the late capture clock alone. Commit ecf90a2 repairs the
registers behind the data ports with a hold uncertainty of 0.17 ns after
routing. Run G18 built both parts with it and ran the sign-off's slack check
alone on each finished layout::

   vychegda_rpt_170    PASS  slack  39 of 39 items passed   setup_slack_ns=0.2764 hold_slack_ns=0.061507
   vychegda_rpt4_170   PASS  slack  39 of 39 items passed   setup_slack_ns=0.28379 hold_slack_ns=0.022205

The repair routed 916 nets again on the five-output part and 820 on the
four-output part, and both routes stayed clean.

Five-output part, clock arrival
===============================

S15's mean clk arrival is 0.197 ns after release 1.3's at the slow corner
and 0.128 ns at the typical corner, against the 0.1 ns that release 1.4
kept. Its west column's register taps come late: ``clk_tap_west_1`` at
2.570 ns and ``clk_tap_west_5`` at 2.474 ns set the balance target, where
release 1.4's latest register tap stood at 2.321 ns. Their tiles hold the
registers that the placement drew north of the log and of the host stores
(see above), and their leaves reach round those macros. Three attempts
missed, each judged at the clock tree or route stage (run G17):

========================================================  ==================  =========  ====================
attempt                                                   balance target      skew       mean, check_clocks
========================================================  ==================  =========  ====================
S15 as recorded                                           2.570 ns            0.205 ns   2.444 ns
one tap per strip between the west column's macros        2.546 ns            n/a        n/a
capture and its data logic fenced east of the delay line  2.446 ns            0.274 ns   2.348 ns
the same fence only where capture leaves the spine,       2.497 ns            0.292 ns   2.388 ns
with the capture room of d3216f6
========================================================  ==================  =========  ====================

One tap per strip left the spine, with 441 sinks, on a single tap. The
fence put the latest register tap at 2.317 ns, within 0.004 ns of release
1.4's, but the host stores' capture trees then stood at up to 2.597 ns, and
the capture room raised the target again. Applied to both parts it also
broke the four-output part's skew (0.593 ns). Scaled from the
``check_clocks`` means, the last attempt's sign-off arrival would come about
0.14 ns after release 1.3's at the slow corner. None was kept. What limits the
five-output part is the depth of the host stores' capture trees, four
levels and 0.63 to 0.71 ns behind their gates, against three levels and
0.48 ns for some of the same size.

