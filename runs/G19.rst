===============================================================
G19: the clock tree of release 1.5, and the five-output arrival
===============================================================

The five-output part's mean ``clk`` arrival at the slow corner came 0.197 ns
after release 1.3's in S15, and three attempts missed (``runs/G15.rst``,
G17). G19 is a fourth series of trials on the clock tree stage, run on both
parts with 575613b's RTL, each in a build folder of its own with ``make gds
check_clocks`` (4 threads), and the sign-off's ``clocks`` and ``slack``
checks alone on the finished layouts of the kept variant
(``signoff run ... --only clocks,slack``). The figures of ``make
check_clocks`` are its mean and spread of the register arrivals at the slow
corner, without derates; the sign-off's ``clock_arrival`` figures are those
of the README's targets table.

Causes
======

The clock tree stage's balance target is the middle of the latest register
tap, or the latest capture registers less 0.1 ns where those are later.
Every other tap is padded up to it, so the mean arrival follows the latest
tap. In S15's layout two kinds of tree set it:

- The host stores' capture trees. The tree builder gave each host store's 64
  capture registers, which line the 784 um pin edge of their macro, a chain
  of one or two single buffers and two more levels: 0.65 to 0.88 ns from
  the gate's clock pin to the registers. One host store's gate (output 2)
  stood on the far side of its macro, 125 um from its registers, where the
  placer had put it by its enable logic.
- The tree behind the mbist gate, whose 54 registers lie in three strips
  between the west column's macros. The tree builder put one of its branch
  buffers at (810, 960) um, at the east end of a host store, 450 um east of
  the registers, and padded the rest of its tap (``clk_tap_west_1``) up to
  that branch with chains of single buffers: seven levels under the tap, and
  the tap's middle at 2.455 ns against 2.39 ns for the next register tap.

Trials
======

Each row is one set of scripts, judged on both parts. Means and spreads are
those of ``make check_clocks`` after routing unless marked CTS (the clock tree
stage's own estimate); S15's layout reads a mean of 2.444 ns and a spread of
0.205 ns there.

=======  ==============================================================  =====================================  =====================================
variant  change                                                          five outputs                           four outputs
=======  ==============================================================  =====================================  =====================================
V1       capture trees built by hand (a root beside the gate, a leaf     CTS target 2.455 ns, set by the mbist  CTS target 2.279 ns
         for each 8 registers), capture gates moved to the middle of     tap; capture leads 0.45 to 0.50 ns
         their registers, capture fenced where it leaves the spine
V2       every gated tree built by hand, every gate moved                CTS spread 0.331 ns: the bus copies'   not routed
                                                                         33 registers lie up to 1,700 um apart
                                                                         and their leaves 0.28 ns apart
A        V1, every gate moved                                            mean 2.278, spread 0.264 ns; setup     mean 2.161, spread 0.409 ns (FAIL)
                                                                         +0.135 ns after extraction
GR       A, with the taps timed on a global route and no pad where a     mean 2.439, spread 0.288 ns            mean 2.299, spread 0.296 ns
         tap is short by less than half a pad
B        A, no pad under half a pad, the west macro branch placed on     route refused: setup -0.052 ns after   mean 2.168, spread 0.344 ns (FAIL)
         the clear leg east of the column                                extraction, at an editor's rdata_q
C        B, with a repeater on each macro tap's feed                     mean 2.249, spread 0.256 ns; setup     mean 2.164, spread 0.350 ns (FAIL)
                                                                         +0.208 ns
D        C, with only the capture gates moved                            mean 2.350, spread 0.207 ns; sign-off  mean 2.119, spread 0.183 ns; sign-off
                                                                         arrival 2.472 ns (+0.106)              arrival 2.225 ns (-0.058)
E        D, and a gate also moved where its registers lie across two     mean 2.298, spread 0.270 ns; setup     mean 2.105, spread 0.239 ns; setup
         or more macros                                                  +0.145 ns                              +0.206 ns
=======  ==============================================================  =====================================  =====================================

A's four-output failure came from the west column's macro taps: the macro
branch stood in the middle of the column, at x = 445 um, with every macro
tap at the middle of its macro's pin edge, so that every feed ran round a
macro's east end. Estimated by the pins' span, those taps read 0.27 ns
earlier than routed, and one of them had a pad for a shortfall of 0.005 ns.
B puts the branch where ``branch_point`` finds the longest path round the
macros shortest, by searching the clear legs as well as the taps' box, and
pads a tap only where it is short by more than half a pad. C gives each
macro tap a repeater on its feed, on the path round the macros, as the
register taps have. Timing the taps on a global route (GR) saw the west
column's detours, but padded every tap up to them, and the means came out
0.16 and 0.14 ns later than A's.

With every gate moved and the macro feeds mended (C), the four-output part's
latest register was behind one of output 3's rule gates, whose 15 registers
lie on both sides of a host store; with the gates where the placer put them
(D), the five-output part's mbist tree came back. E moves a gate only where its registers lie
across two or more macros: the mbist gate and two of output 0's gates on the
five-output part, and three gates on the four-output part.

Kept: variant E
===============

E is kept. The sign-off's ``clocks`` and ``slack`` checks alone, on each
part's finished layout (``signoff run ... --only clocks,slack -j 4``)::

   five outputs   PASS  slack   39 of 39 items passed
                  PASS  clocks  16 of 16 items passed
                  setup_slack_ns=0.18216 hold_slack_ns=0.031172
   four outputs   PASS  slack   39 of 39 items passed
                  PASS  clocks  16 of 16 items passed
                  setup_slack_ns=0.067093 hold_slack_ns=0.088151

=========================  =======================  =======================  =======================  =======================
mean arrival, ns           5 out, 1.3 (R13)         5 out, E                 4 out, 1.3 (FR13)        4 out, E
=========================  =======================  =======================  =======================  =======================
clk, slow                  2.366                    2.417 (+0.051)           2.283                    2.207 (-0.076)
clk, typical               1.522                    1.562 (+0.040)           1.469                    1.425 (-0.044)
clk, fast                  1.052                    1.084 (+0.032)           1.016                    0.987 (-0.029)
clk_reg, slow              0.719                    0.791 (+0.072)           0.536                    0.547 (+0.011)
clk_reg, typical           0.447                    0.491 (+0.044)           0.341                    0.339 (-0.002)
clk_reg, fast              0.294                    0.322 (+0.028)           0.231                    0.224 (-0.007)
=========================  =======================  =======================  =======================  =======================

D had put the five-output part's slow ``clk`` arrival at 2.472 ns, 0.106 ns
after release 1.3's, with the mbist tap setting its balance target at
2.451 ns; E's target is 2.392 ns. The four-output part's setup slack falls
from FU15's +0.284 ns to +0.067 ns at sign-off, and its mean arrival comes
0.076 ns before release 1.3's, inside the 0.1 ns. The record runs FV16 and
S16 rebuild both layouts from the commit that holds E (``runs/signoff.rst``).
