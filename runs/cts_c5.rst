=====================
C5: clock tree of S5
=====================

Run C5 builds the clock trees of the stitched S5 database with
``flow/cts.tcl``, times them at the slow (1.08 V, 125 C) and fast (1.32 V,
-40 C, SRAMs at -55 C) corners and repairs setup and hold. It is part of the
make run of S5, and the stage takes about 65 s on 4 threads.

Tree settings
=============

The kit's fanout limit of 8 binds every level of the tree, so the leaves are
clustered by 8. A distance between buffers of 160 um, which the stock flow
needs at the root on this kit, more than doubled the latency here, because
the tree builder already buffers long clock wires. The trials below built the
``clk`` tree alone on an earlier S5 database, with the SRAMs as ordinary sinks
except in the first row, where their clock pins were left out.

============================================  ========  ======  ==============  =========
tree settings                                 buffers   levels  latency (ns)    skew (ps)
============================================  ========  ======  ==============  =========
distance 160 um, max skew 0.25, span 60 um    5,060     41      4.31 to 4.41    100
distance 160 um                               3,748     44      2.31 to 3.44    1,129
distance 160 um, max skew 0.4                 3,480     37      3.17 to 3.41    247
distance 300 um, max skew 0.3                 3,345     20      2.04 to 2.26    221
no distance                                   3,143     13      1.02 to 2.18    1,167
no distance, max skew 0.3                     2,247     11      1.50 to 1.83    328
============================================  ========  ======  ==============  =========

Latency and skew are the tree builder's own figures at the slow corner. Without
a skew limit the builder spends skew on data paths, which would put port
registers outside the port skew window of sign-off, so the stage uses no
distance and a limit of 0.3 ns. The clock wire is about 320 mm in every row.

Early SRAM clock
================

The SRAM clocks are planned 0.4 ns ahead of the register tree. Two methods
were tried on the earlier database.

=====================================================  ====================================
method                                                 SRAM clock pins against the
                                                       register mean, slow corner (ns)
=====================================================  ====================================
clock pins left out of the tree, each macro port       -0.13 to -0.64
then fed by a buffer of its own from the tree net
of the nearest arrival within 400 um
the same with taps up to 800 um and three rounds of    -1.16 to +0.66, and the latest
correction from measured arrivals                      register moved from 2.34 to 3.27
pin latency of -0.4 ns on the SRAM clock pins, built   -0.33 to -0.46
as skew by the tree builder
=====================================================  ====================================

A tap far from its macro slows the other loads of its net, so hand taps
could not hold the lead without disturbing the register tree. The stage uses
the pin latency, with the tree options listed in ``tools/README.rst``.

Result
======

====================================  ====================  ================
figure                                slow corner           fast corner
====================================  ====================  ================
clk clock buffers                     2,376 in 14 levels
clk register latency (ns)             1.937 to 2.107        0.760 to 0.932
clk register mean (ns)                1.997                 0.816
clk SRAM clock pins (ns)              1.528 to 1.678
clk SRAM lead (ns)                    0.315 to 0.465
clk_reg clock buffers                 23 in 3 levels
clk_reg register latency (ns)         0.671 to 0.690        0.244 to 0.280
report_clock_skew, clk (ns)           1.10                  0.66
report_clock_skew, clk_reg (ns)       0.70                  0.67
====================================  ====================  ================

Latencies are read after repair. The skew report takes the worst pair with a
check between them, which for ``clk`` is a register against the clock pin of
a clock gate in ``g_out[3].u_editor.u_out.u_asm``, with uncertainty and
derates. The tree reaches the clock gates up to 0.81 ns before the last
register. For ``clk_reg`` it holds the 0.6 ns setup uncertainty.

After the tree the constraints are read again, so the port budgets count from
the mean register arrival. Repair then ran with a setup margin of 0.05 ns and
a hold margin of 0.1 ns, the margin that the SRAM inputs need.

====================================  ==================  ==================
figure                                before repair       after repair
====================================  ==================  ==================
setup WNS, slow (ns)                  -0.624              +0.346
setup TNS (ns)                        -45.8 (241 ends)    0
setup WNS, fast (ns)                                      +2.31
hold WNS (ns)                         -0.667              +0.100
hold TNS (ns)                         -59.4               0
cells added by repair                                     1,834 buffers, 1,888
                                                          hold buffers
standard cell and macro area                              2,185,814 um2 (67%)
====================================  ==================  ==================

The worst setup end before repair was
``g_out[4].u_editor.rule_action_q[0]``, as after placement, and the worst
hold end was ``g_out[0].u_editor.u_audio.u_ram.u_macro/A_DIN[24]``, an audio
FIFO input fed straight from ``aud_data``. After repair the worst setup end
is ``g_out[0].u_editor.u_audio.write_slot[4]`` from ``aud_data[31]``, and the
worst hold ends are ``A_DIN[2]`` of the audio FIFO of output 3 at the slow
corner and a shift path into ``SCD`` at the fast one (+0.100 ns each). Most
hold buffers sit on shift paths, which the functional constraints still time.
No slew, load or fanout limit is missed after repair, and the floorplan check
passes on ``cts.def``.

Repair is sensitive to small changes. On the earlier database, which differed
by one register upsized to ``sg13g2_sdfrbp_2``, setup repair needed 153
buffers and ended at +0.187 ns, against 1,834 and +0.346 ns here.

Not checked
===========

Timing is on placement estimates, not on routes or extraction. The shift mode
was not timed, and sign-off's clock and port skew checks were not run.
