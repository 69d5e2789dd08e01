=====================================
T170: release 1.0 timed at 5.882 ns
=====================================

The routed and filled layout of release 1.0 (run RL1, ``finish.odb`` and
``finish.spef`` of commit 6833a22) was timed against
``constraints/func_170.sdc`` by ``scripts/endpoint_classes.tcl``, once with
the slow libraries alone and once with the fast ones, and every endpoint
within 1 ns of failing was put in one class by its start and end. The table
decides what changes where for the 170 MHz part; each change names its row.

At the slow corner 264 endpoints fail (6,525 lie within 1 ns). At the fast
corner none fails, because hold does not follow the period.

========================  =======  ========  ======  ==================================
class                     failing  worst ns  within  change
========================  =======  ========  ======  ==================================
data-path reset recovery  239      -0.257    4,839   SG-1, a release register per region
SRAM read, KB 4           6        -0.566    32      SG-4, macro feeds and capture
                                                     registers at the DOUT pins
SRAM read, AF 4           1        -0.247    32      SG-4
SRAM read, HS 2           3        -0.189    64      SG-4
SRAM read, HS 1           1        -0.009    64      SG-4
SRAM read, DL_A           5        -0.006    64      SG-4
SRAM read, LOG            2        -0.005    64      SG-4
SRAM read, 12 others      0        +0.020    32-64   SG-4 (worst DL_B)
audio links               7        -0.122    77      SG-3, a register per link
macro inputs              0        +0.040    1-18    lead charged to them (AF 1 worst)
BIST drive                0        +0.584    25      none
BIST compare              0        +0.697    3       none
BIST controller outputs   0        +0.161    2       none
editor logic              0        +0.084    427     synthesis at the new period
west column logic         0        +0.003    33      synthesis at the new period
register block            0        +0.031    46      none
rx and tx ports           0        +0.707    166     none
scan and status ports     0        > 1.0     0       none
crossings                 0        > 1.0     0       none
========================  =======  ========  ======  ==================================

Every failing reset pin starts at ``u_mbist.active_q``, whose data-path
reset runs through ``rst_dp_n`` and its buffer tree across the die. The worst
SRAM read (KB 4, ``A_DOUT[10]`` to ``dout_q[10]``) had its capture register
two bands away from the macro, clocked from another tap, with 0.47 ns of
inverters on the read wire and a 0.456 ns setup at the slow input slew; its
macro ran only 0.14 ns ahead of the register. The audio misses run from
``aud_data`` and ``aud_valid`` to ``write_slot`` of the FIFO.

The BIST rows (SG-2, SG-5) and the macro inputs do not fail, so the
controller keeps its one drive register and the wrappers their compare as in
release 1.0; the routed figures of the 170 MHz part are read against this
table in ``doc/design_review.rst``.

The table was made with ``make endpoint_classes CLASSES_FLOW=<RL1 flow folder>``
(``scripts/endpoint_classes.tcl``, one corner a session), whose reports list
the three worst paths of each class beside the counts.
