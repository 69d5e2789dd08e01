=================================================
P0: where the four-output part's power goes
=================================================

P0 breaks the power of release 1.3's four-output part at the workload down by
class and by unit, before any change of release 1.4. The layout was rebuilt
from commit 824aecd with ``make gds PART=vychegda_rpt4_170`` (4 threads). Its
route DEF has FR13's SHA-256 (f0e7d269...). The sign-off's power check then
ran alone on it::

   signoff run signoff/vychegda_rpt4_170.toml --only power --out build/p0_power -v

::

   PASS  power        4 of 4 items passed, 249 s
           pass total: 131.4 mW on the run test=workload, mode func, corner typ_1p20V_25C
           note: activity is counted from 82463 to 250688 ns of the run's 395755
   figures: power_mw=131.42 internal_power_mw=110.12 switching_power_mw=21.284 clock_power_mw=30.68
            sequential_power_mw=72.303 combinational_power_mw=7.5449 macro_power_mw=20.893

The tables below come from the run's per-instance power (``power/instances.tsv``)
and its per-pin activity, read by ``scripts/power_breakdown.py`` together with
the routed DEF::

   python3 scripts/power_breakdown.py --instances build/p0_power/power/instances.tsv \
       --def build/rpt4_170/flow/route.def --activity build/p0_power/activity/activity.tcl --units 30

The script classes the designed tree by the names that ``flow/clock_trunk.tcl``
gives its cells, takes the tree builder's cells (``clkbuf_*``) as leaves, and
splits each register's power into its clock pin and the rest. A register whose
clock runs free and whose D and Q stand still draws 7.25 to 7.37 uW (1,029
registers, median 7.341 uW), which is taken as the clock pin's share at 170 MHz
and scaled by the activity of each register's own clock pin. The leaves and
gates above a register are shared out evenly among the registers below them.
Some idle groups show a small negative data share, because a register that
holds 1 draws a little less at its clock pin than one that holds 0.

By class
========

=========================  ======  =======
class                      cells   mW
=========================  ======  =======
tree root                  1       0.039
tree trunk                 2       0.080
tree hub                   1       0.081
tree branches              12      0.775
tree feeds                 30      0.924
tree taps                  37      1.576
tree leads                 15      0.212
tree pads                  161     1.227
tree leaves                2043    25.442
clock gates                123     0.324
register clock pins        10265   46.074
register data              10265   26.228
logic                      90669   7.545
macro delay line, low      1       10.313
macro delay line, high     1       10.233
macros, the other 13       13      0.347
total                      103374  131.421
=========================  ======  =======

The clock network is the 30.68 mW of the sign-off's clock figure: the designed
tree from the root to the taps, leads and pads takes 4.9 mW, and the tree
builder's leaves 25.4 mW. The leaves under the taps are buf_8 (417 cells,
8.6 mW) and buf_4 (201, 2.7 mW) at the registers, with buf_16 above them (89,
3.5 mW). The 10,265 registers (spares included) take 72.3 mW, 46.1 of it at
their clock pins. The two delay-line macros take 20.5 mW, their write and
read in every clock. The other 13 macros take 0.35 mW together, because each
enables only on an access (design review PW-2).

By unit
=======

Registers by unit, summed over the outputs. "gated" counts the registers
behind a clock gate, "clock share" is the mean activity at their clock pins
against the free clock, and "Q toggles" the mean toggles of Q in a clock.
The power columns are in mW.

==========================================  =========  =====  ===========  =========  ==========  ======  ======  =====  ======
unit                                        registers  gated  clock share  Q toggles  clock pins  data    leaves  gates  sum mW
==========================================  =========  =====  ===========  =========  ==========  ======  ======  =====  ======
g_out[*].u_editor.u_out                     1468       0      1.000        0.4167     10.777      9.751   4.285   0.000  24.814
g_out[*].u_editor.u_out.u_enc.g_channel[*]  1200       0      1.000        0.4565     8.809       9.760   4.099   0.000  22.669
u_delay.g_out[*]                            488        0      1.000        0.3440     3.582       2.552   1.787   0.000  7.922
u_frontend                                  265        0      1.000        0.2927     1.945       1.429   1.037   0.000  4.412
g_out[*].u_editor.u_host.u_ram              276        0      1.000        0.0034     2.026       0.021   1.679   0.000  3.726
g_out[*].u_editor.u_audio                   284        0      1.000        0.0053     2.085       -0.081  1.109   0.000  3.114
g_out[*].u_editor.u_host                    336        128    0.619        0.0006     1.527       0.001   1.049   0.020  2.597
u_delay                                     139        0      1.000        0.3305     1.020       0.819   0.622   0.000  2.461
g_out[*].u_editor.u_out.u_asm.g_sub[*]      128        0      1.000        0.4639     0.940       0.951   0.536   0.000  2.426
g_out[*].u_editor.u_kept                    228        0      1.000        0.0088     1.674       -0.167  0.906   0.000  2.412
g_out[*].u_editor                           228        64     0.719        0.0002     1.204       -0.002  0.858   0.010  2.070
u_capture                                   633        496    0.248        0.0218     1.153       0.245   0.660   0.009  2.066
g_out[*].u_editor.u_kept.u_ram              148        0      1.000        0.0264     1.086       -0.145  0.790   0.000  1.731
g_out[*].u_editor.u_audio.u_ram             148        0      1.000        0.0044     1.086       -0.280  0.762   0.000  1.569
u_regif                                     183        0      0.630        0.0077     0.846       0.031   0.649   0.000  1.526
u_bus_fanout.g_copy[*]                      132        0      1.000        0.0225     0.969       -0.094  0.546   0.000  1.422
u_delay.u_ram_lo                            71         0      1.000        0.1845     0.521       0.440   0.438   0.000  1.400
g_out[*].u_editor.u_sched.g_timer[*]        116        0      1.000        0.0241     0.852       0.009   0.510   0.000  1.371
u_csr                                       124        0      1.000        0.0001     0.910       -0.042  0.479   0.000  1.347
g_out[*].u_editor.u_out.u_asm               1044       992    0.057        0.0257     0.435       0.477   0.293   0.011  1.216
u_delay.u_ram_hi                            71         0      1.000        0.1110     0.521       0.201   0.393   0.000  1.115
u_capture.u_log.u_ram                       69         0      1.000        0.0000     0.507       0.010   0.436   0.000  0.953
g_out[*].u_editor.u_sched                   172        120    0.390        0.0065     0.492       0.042   0.372   0.014  0.920
g_out[*].u_editor.u_sched.g_stage[*]        992        992    0.008        0.0037     0.059       0.278   0.246   0.086  0.669
u_mbist                                     52         0      1.000        0.0000     0.382       0.003   0.190   0.000  0.575
g_out[*].u_editor.u_rules.g_rule[*]         960        960    0.000        0.0000     0.000       0.007   0.344   0.164  0.515
u_bus_fanout                                33         0      1.000        0.0225     0.242       0.001   0.114   0.000  0.357
g_out[*].u_editor.u_out.u_enc               24         0      1.000        0.0009     0.176       0.001   0.080   0.000  0.257
u_capture.u_log                             18         0      1.000        0.0000     0.132       -0.001  0.074   0.000  0.205
==========================================  =========  =====  ===========  =========  ==========  ======  ======  =====  ======

Idle groups
===========

The output pipelines, encoders, delay line, front end and assembler
sub-packets toggle in 11% to 46% of the clocks and stay ungated. The groups
that follow are clocked in every clock while their data toggle in under 3% of
the clocks, and they are release 1.4's gating rows. Each RTL change of
release 1.4 names its row.

====  =============================================  =========  =========  ======
row   registers                                      registers  Q toggles  mW
====  =============================================  =========  =========  ======
P0.1  SRAM wrappers' read-capture ``dout_q``          576       0.0034 to  7.979
      (host stores, kept buffers, audio FIFOs, log)             0.0264
P0.2  audio FIFOs                                     284       0.0053     3.114
P0.3  host stores, ungated part                       208       0.0006     about 1.6
P0.4  kept buffers                                    228       0.0088     2.412
P0.5  editors' own ungated registers                  164       0.0002     about 1.5
P0.6  capture, ungated part, and the log's control    155       0.0218     about 0.7
P0.7  configuration and status (``u_csr``)            124       0.0001     1.347
P0.8  bus fan-out, word register and copies           165       0.0225     1.779
P0.9  scheduler timers and vsync distance             164       0.0241     about 1.6
P0.10 BIST controller (``u_mbist``)                    52       0.0000     0.575
P0.11 register port, clk side (``u_regif``)            87       0.0077     about 0.7
P0.12 clock-tree leaves under the taps                2043 cells           25.442
====  =============================================  =========  =========  ======

The rows "about" are shares of a unit's row above by register count. Release
1.4 gates rows P0.1 to P0.10 and sizes the leaves of P0.12. P0.11 was gated
too and then left on the free clock, because its tree set the five-output
part's clock arrival (``doc/spec.rst``, Power). P0.12 is
the tree builder's leaves, which the gating of P0.1 to P0.11 thins out and
which the tree stage sizes.

Five-output part
================

The same breakdown of the five-output part, for release 1.4's tables beside
it: commit 824aecd rebuilt with ``make gds`` in a checkout of its own, whose
route DEF has R13's SHA-256 (356b5584...), and ``signoff run
signoff/vychegda_rpt_170.toml --only power`` on it, 158.2 mW as R13. The
same units are idle as in the four-output part.

=========================  ======  =======
class                      cells   mW
=========================  ======  =======
tree root                  1       0.042
tree trunk                 2       0.084
tree hub                   1       0.089
tree branches              14      0.938
tree feeds                 42      1.310
tree taps                  49      2.068
tree leads                 18      0.317
tree pads                  252     1.705
tree leaves                2373    32.158
clock gates                153     0.403
register clock pins        12400   55.596
register data              12400   33.046
logic                      104673  9.503
macro delay line, high     1       10.233
macro delay line, low      1       10.313
macros, the other 16       16      0.417
total                      119996  158.223
=========================  ======  =======
