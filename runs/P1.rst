=============================================
P1: power at the tree stage, change by change
=============================================

Release 1.4's changes were judged at the clock tree stage, where the tree is
built and the leaves carry their share of each gated register, and not at
placement, where the clock is ideal (design review PW-4). Each run below is
the ``cts.odb`` of a four-output build, and ``make cts_power`` estimated its
power on the workload's power window with placement parasitics, the built
tree and the typical corner::

   make cts_power PART=vychegda_rpt4_170 POWER_DB=DIR/cts.odb POWER_DIR=DIR/power_cts \
       POWER_WINDOW="82463 250688"

``POWER_WINDOW`` is the window that the bench prints (82,463 to 250,688 ns),
which every run's FIGURE lines repeat, so the first netlist run that finds it
was left out. Every pin got activity from the dump in every run.
``scripts/power_breakdown.py`` then split each run's instance table with the
run's ``cts.def``.

====  ==========================================================================
run   database
====  ==========================================================================
PC0   release 1.3's tree stage, the build of P0 (commit 824aecd)
PC1   gates of P0.1, P0.3 and P0.5 to P0.11, each capture gate in place of its
      macro's lead buffer, gated trees without inverters, taps balanced to the
      latest register tap
PC2   PC1 with the gates of P0.2 and P0.4 (audio FIFOs, kept buffers)
PC3   PC2 with every leaf a buf_4 (P0.12), commit 8bc74aa
PC4   PC3 with the capture gates' trees of the tree builder's own cells, commit
      9505b62
====  ==========================================================================

PC1 is the RTL of bc269a0 without the change of 8e65a08 (kept buffers and
audio FIFOs), and PC2 the RTL of bc269a0, both with the tree of 8bc74aa but
its buf_4 leaves. PC2 and PC4 ran ``flow/cts.tcl`` in a folder of their own
on PC3's placement, since the stages before the tree read none of the
changed settings.

By class
========

Power in mW at the tree stage.

=====================  =======  =======  =======  =======  =======
class                  PC0      PC1      PC2      PC3      PC4
=====================  =======  =======  =======  =======  =======
tree root              0.040    0.041    0.041    0.041    0.041
tree trunk             0.080    0.081    0.081    0.081    0.081
tree hub               0.082    0.079    0.086    0.086    0.086
tree branches          0.746    0.684    0.696    0.693    0.692
tree feeds             0.913    0.942    0.952    0.941    0.939
tree taps              1.609    1.713    1.761    1.737    1.748
tree leads             0.206    0.023    0.036    0.060    0.060
tree pads              1.216    1.019    0.866    0.922    0.880
tree leaves            26.205   19.848   19.970   16.607   16.220
clock gates            0.323    0.492    0.561    0.568    0.567
register clock pins    23.010   17.178   15.994   15.947   15.934
register data          35.247   35.203   35.193   35.043   35.141
logic                  7.465    7.696    7.618    7.702    7.654
macros, delay line     20.554   20.554   20.554   20.554   20.554
macros, the other 13   0.342    0.342    0.342    0.342    0.342
total                  118.038  105.895  104.751  101.324  100.939
=====================  =======  =======  =======  =======  =======

The gates of PC1 took 12.1 mW, 6.4 mW of it in the leaves and 5.8 mW at the
clock pins. Those of PC2 took 1.1 mW more, and the buf_4 leaves of PC3
3.4 mW. PC4's capture trees cost nothing against PC3. The estimate
charges a register's clock pin 3.67 uW, half the sign-off's 7.34 uW on the
routed layout (P0), and puts PC0 13.4 mW under P0's 131.4 mW, so a saving
here is a lower bound. Release 1.3's lead buffers (0.21 mW) went with PC1,
because the capture gates took their place.

By unit
=======

The gated units, with their registers and the share of the leaves and gates
above them, in mW. The last two columns are PC4's registers and those behind
a gate.

====================================  =====  =====  =====  =====  =====  =========  =====
unit                                  PC0    PC1    PC2    PC3    PC4    registers  gated
====================================  =====  =====  =====  =====  =====  =========  =====
host store wrappers (P0.1)            2.732  0.339  0.468  0.404  0.403  280        256
kept buffer wrappers (P0.1)           1.491  0.412  0.438  0.403  0.433  152        128
audio FIFO wrappers (P0.1)            1.345  0.243  0.284  0.257  0.252  152        128
log wrapper (P0.1)                    0.695  0.093  0.088  0.082  0.108  70         64
audio FIFOs (P0.2)                    2.300  2.196  1.303  1.216  1.215  284        148
host stores (P0.3)                    1.856  0.404  0.457  0.528  0.400  336        328
kept buffers (P0.4)                   1.838  2.060  0.718  0.645  0.611  228        192
editors (P0.5)                        1.474  0.447  0.503  0.443  0.420  228        200
capture (P0.6)                        1.626  0.810  0.750  0.749  0.764  633        633
log (P0.6)                            0.142  0.019  0.012  0.047  0.015  18         18
register file (P0.7)                  0.942  0.061  0.068  0.085  0.069  124        123
bus fan-out copies (P0.8)             1.138  0.304  0.274  0.293  0.312  132        132
bus fan-out word register (P0.8)      0.287  0.082  0.074  0.073  0.074  33         33
scheduler timers (P0.9)               1.027  0.410  0.522  0.398  0.365  116        116
scheduler, vsync and state (P0.9)     0.686  0.358  0.393  0.343  0.381  172        168
BIST controller (P0.10)               0.389  0.034  0.036  0.023  0.027  52         51
register port, not kept (P0.11)       1.103  0.271  0.290  0.272  0.290  183        86
====================================  =====  =====  =====  =====  =====  =========  =====

Each row's own change is the step from PC0 to PC1, or from PC1 to PC2 for
P0.2 and P0.4. The register port's clk side (P0.11) is gated in PC1 to PC4
and saved 0.813 mW there, but release 1.4 leaves it on the free clock
(commit bb16a37), because on the five-output part its tree was the latest of
every tap's and moved clk's mean arrival by 0.133 ns. Every row saved more than the 0.3 mW under which a change
would have been left out, except the log's 18 control registers
(0.12 mW), which were gated with the capture's registers in one change
(P0.6, 0.94 mW together). The held audio word (33 registers an output) and
the kept buffers' read state (9) stay on the free clock and are most of
what the two rows still draw.

Tree
====

At the tree stage the clk registers' mean arrival was 2.333 ns slow and
0.906 ns fast in PC0, 2.349 and 0.917 ns in PC1, 2.246 and 0.877 ns in PC2,
2.333 and 0.910 ns in PC3 and 2.328 and 0.907 ns in PC4 (the ``cts:`` lines of
each log). PC1 put 144 balance pads, PC3 119 and PC4 122, against 161 in
PC0.
