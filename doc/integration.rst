===========================
Integration of vychegda_rpt
===========================

``vychegda_rpt`` is delivered to the chip as one hard block in IHP SG13G2,
with its filled GDS, a LEF abstract, Liberty models at three corners in both
modes, the routed netlist, its parasitics and stand-alone constraints. Ports,
registers and the register protocol are in ``interface.rst``, the block's
behaviour in ``spec.rst`` and its floorplan in ``floorplan.rst``.

Runs
====

Every figure below names the run that made it. RL1 is the release run:
``make signoff RELEASE=1`` from a clean checkout of commit 6833a22 with an
empty ``build/``. It builds the frozen layout, runs its project checks, writes
its views and runs the targets of ``VIEWS_CHECKS`` on them, and ends with
``signoff run signoff/vychegda_rpt.toml --release``. RE1 is the ECO inside
the same ``make signoff``: the ECO made on RL1's layout, its checks, its views
and ``signoff run signoff/vychegda_rpt_eco.toml --release``
(``runs/signoff.rst``). The flow had not changed since commit a2490ec, on
which run Z4 made the same layout: RL1's GDS equals Z4's on every layer
(``make compare_gds``), and its DEF, netlist and every view but the copied
GDS equal those of Z4 and X2 byte for byte. The same holds for RE1 against the
ECO of Z4 (run EC2) and its views (run X4). Figures of X2 and X3, made on the
Z4 layout, therefore hold for the released layout.

===  ==========================================================================================
run  what ran
===  ==========================================================================================
RL1  ``make signoff RELEASE=1`` on a clean checkout of commit 6833a22, 4 threads for the
     flow and ``-j 6`` for sign-off: the frozen layout, its checks and views, and its
     release sign-off run
RE1  the ECO, its checks and views, and its release sign-off run, in the same
     ``make signoff`` as RL1
X2   ``make views`` and the targets of ``VIEWS_CHECKS`` (``check_liberty_model``,
     ``check_lef_pins``, ``check_views_sdc_bad``, ``check_liberty_model_bad``,
     ``check_lef_pins_bad``) on the Z4 layout inside its ``make signoff``, 4 threads, about
     3 minutes; RL1 wrote the same views and its checks passed again
X3   single sessions on the Z4 layout and the X2 views, for Liberty models written with set
     derates of 1.0, 0.95/1.05 and 0.9/1.1, the clock arrivals at the SRAM and register clock
     pins, and the TopMetal2 shapes of the GDS at the supply taps
===  ==========================================================================================

Views
=====

``make views`` writes the views of one finished layout into
``build/views/<VIEWS_NAME>/``. It reads the layout named by ``VIEWS_DB``,
``VIEWS_DEF`` and ``VIEWS_GDS`` (by default the finish stage and GDS of
``build/flow``) and builds nothing before it. The views of the ECO are written
the same way from ``build/eco`` (see `ECO of release 1.0`_ and `ECO of the 170 MHz part`_). Each step runs in a router
session of its own, and every Liberty model in a session with its corner
alone.

=================================  ===============================================================
file                               contents
=================================  ===============================================================
``vychegda_rpt.gds``               the merged and filled GDS, copied unchanged
``vychegda_rpt.lef``               abstract with the signal pins, the supply grid and taps as
                                   pins, obstructions and antenna figures on every signal pin
``vychegda_rpt_MODE_CORNER.lib``   one cell ``vychegda_rpt`` per mode (func, shift) and corner
                                   (slow, typ, fast), six files
``vychegda_rpt.v``                 routed netlist without filler and decap cells
``vychegda_rpt_CORNER.spef``       extracted parasitics, one file per corner
``vychegda_rpt_MODE.sdc``          constraints of each mode, flat and standing alone
=================================  ===============================================================

The corners are those of the kit's cell and SRAM views.

======  =========================  ===============================
corner  cells                      SRAMs
======  =========================  ===============================
slow    ``slow_1p08V_125C``        ``slow_1p08V_125C``
typ     ``typ_1p20V_25C``          ``typ_1p20V_25C``
fast    ``fast_1p32V_m40C``        ``fast_1p32V_m55C``
======  =========================  ===============================

Outline and pins
================

The block is 2318.88 x 1546.02 um (1.5:1) with its origin at the lower-left
corner (run X2, equal in LEF, DEF and GDS). Every signal pin is a rectangle
on the die edge, 0.20 um wide and reaching 0.72 um into the block, on Metal3
on the west and east edges and on Metal4 on the north and south edges.
Positions are pin centres along the edge, x for the north and south edges and
y for the west and east edges (run X2).

=====  ======  =======================================================  ====  ====================
edge   layer   ports                                                    pins  along the edge (um)
=====  ======  =======================================================  ====  ====================
west   Metal3  ``rx_data[59:0]``                                        60    636.30 to 772.38
west   Metal3  ``clk``                                                  1     795.06
west   Metal3  ``rst_n``                                                1     831.18
east   Metal3  ``tx_data[59:0]``, output 0                              60    1417.50 to 1467.06
east   Metal3  ``tx_data[119:60]``, output 1                            60    948.78 to 998.34
east   Metal3  ``tx_data[179:120]``, output 2                           60    822.78 to 872.34
east   Metal3  ``tx_data[239:180]``, output 3                           60    366.66 to 416.22
east   Metal3  ``tx_data[299:240]``, output 4                           60    79.38 to 128.94
north  Metal4  ``clk_reg``, ``rst_reg_n``, ``reg_*``                    86    825.60 to 1131.84
north  Metal4  ``aud_data[31:0]``, ``aud_valid[0]``, ``aud_ready[0]``   34    1443.84 to 1845.12
north  Metal4  ``aud_*`` of outputs 1 to 4                              136   1278.72 to 1442.88
south  Metal4  ``mbist_start``, ``test_mode``, ``mbist_done``,          5     502.08 to 824.64
               ``mbist_fail``, ``scan_en``
south  Metal4  ``scan_in[31:0]``, ``scan_out[31:0]``                    64    57.60 to 2261.28
=====  ======  =======================================================  ====  ====================

The scan pins stand in pairs about every 70.0 um along the south edge, each
``scan_out[k]`` 34.6 to 35.0 um east of ``scan_in[k]``. The audio links of
outputs 1 to 4 are interleaved over the east half of the corridor.

Supply
======

The block has one supply, VDD at 1.2 V, and its ground VSS. Its grid ends in
a ring of TopMetal1 and TopMetal2, VSS outside and VDD inside, with TopMetal1
stripes running north to south and TopMetal2 stripes running east to west
over the whole core (``floorplan.rst``, Power grid). The LEF gives every ring
side and stripe, and the ten taps, as pin shapes of VDD or VSS (run X2).

=========  ===  =========================================================  ======  ========
layer      net  shapes                                                     width   count
=========  ===  =========================================================  ======  ========
TopMetal2  VSS  ring sides at y 10.58 to 20.58 and 1525.44 to 1535.44,     10.0    7
                x 9.32 to 2309.56, in pieces that leave a gap at each
                VDD tap
TopMetal2  VDD  ring sides at y 26.58 to 36.58 and 1509.44 to 1519.44,     10.0    2
                x 25.32 to 2293.56
TopMetal1  VSS  ring sides at x 9.32 to 19.32 and 2299.56 to 2309.56       10.0    2
TopMetal1  VDD  ring sides at x 25.32 to 35.32 and 2283.56 to 2293.56      10.0    2
TopMetal1  VDD  stripes from x 62.32, every 100 um                         6.0     23
TopMetal1  VSS  stripes from x 112.32, every 100 um                        6.0     22
TopMetal2  VDD  stripes from y 76.58, every 150 um                         10.0    10
TopMetal2  VSS  stripes from y 151.58, every 150 um                        10.0    9
TopMetal2  VDD  taps                                                       20.0    5
TopMetal2  VSS  taps                                                       20.0    5
=========  ===  =========================================================  ======  ========

The taps stand at x equal to 0.1, 0.3, 0.5, 0.7 and 0.9 of the die width, and
each runs on TopMetal2 from its own ring to the die edge. A VDD tap passes
through a gap in the VSS ring, 5 um clear on each side, and the pieces of
the VSS ring on either side of a gap stay joined through the TopMetal1
stripes below them. The taps are the block's supply pins in the DEF and carry
the pin labels in the GDS.

=====  ===  ===================================  ===================
edge   net  centres, x (um)                      extent, y (um)
=====  ===  ===================================  ===================
north  VDD  231.9, 1159.4, 2087.0                1509.44 to 1546.02
north  VSS  695.7, 1623.2                        1525.44 to 1546.02
south  VSS  231.9, 1159.4, 2087.0                0 to 20.58
south  VDD  695.7, 1623.2                        0 to 36.58
=====  ===  ===================================  ===================

Every tap reaches the die edge, so the top can join both rails on TopMetal2
at the edge. In the LEF of X2 each of the five VDD tap shapes runs from the
inner edge of the VDD ring to the die edge, and no obstruction of TopMetal2
overlaps it. In the gap of the VSS ring beside a VDD tap, the LEF leaves
2.0 um clear next to the tap, obstructs the middle 1.0 um and leaves 2.0 um
clear next to the VSS ring. Along the north and south edges the LEF has no
TopMetal2 obstruction outside the VSS ring, which leaves a strip 10.58 um
deep in which only the taps stand. In the GDS, TopMetal2 covers each VDD tap
whole as one piece with the VDD ring, and the gaps beside it hold no
TopMetal2, drawn or fill (run X3). ``make check_lef_pins`` finds every supply
shape of the LEF on drawn metal of its net in the GDS (run X2).

Routing over the block
======================

The block routes its signals on Metal2 to Metal5, and uses Metal1 for the
rails and pin access. TopMetal1 and TopMetal2 carry the supply grid, and
metal fill covers every layer between the block's own shapes. The LEF
obstructs Metal1 to Metal5 over the whole outline but a strip of 0.32 to
1.41 um along the edges, which leaves at least the outer 0.32 um of every
signal pin clear. It obstructs TopMetal1 and TopMetal2 everywhere except
around the grid pins, one spacing wide (1.64 um on TopMetal1, 2.0 um on
TopMetal2), and in a strip of TopMetal2 along the die edges, 10.58 um deep on
the north and south and 3.9 to 4.0 um on the west and east, where the GDS
holds only the taps (runs X2 and X3). The top may therefore route no wire
over the block. Its wires end at the pins on the edge, and its supply straps may only
land on the block's grid pins.

Clocks
======

``clk`` enters on the west edge into a designed tree of a trunk, six
branches and 33 taps (run Z4), whose leaves the tree builder makes
(``spec.rst``, Clock tree). ``clk_reg`` enters on the north edge into a tree
of the tree builder alone. The Liberty models give the delay from each clock
pin to the block's registers and SRAMs as the earliest and latest clock tree
path. The table gives them at the pin slew that the constraints' driving
cell gives, from the released views of run RL1 (func models; the shift
models give the same). RL1's six Liberty files equal those of run X2 byte
for byte.

=======  ======  =====================  ==========
clock    corner  clock tree path (ns)   slew (ns)
=======  ======  =====================  ==========
clk      slow    1.7338 to 2.3727       0.0659
clk      typ     1.1011 to 1.5205       0.0431
clk      fast    0.7475 to 1.0310       0.0294
clk_reg  slow    0.4320 to 0.4505       0.1287
clk_reg  typ     0.2776 to 0.2906       0.0841
clk_reg  fast    0.1876 to 0.1978       0.0559
=======  ======  =====================  ==========

The paths carry no derate. The earliest clk paths are those of the SRAM
clock pins, which are planned ahead of the registers (``spec.rst``, Timing).
In the block's own timing at the slow corner, with the 5% derates and no
driving cell, the SRAM clock pins see 1.611 to 1.944 ns and the clk
registers 1.945 to 2.451 ns. The earliest and latest of these are 0.95 and
1.05 times the model's 1.695 and 2.334 ns at zero slew (run X3). A top that
balances its own registers against the block should aim at the mean of the
block's registers, which the port budgets count from (see `Port budgets`_).

Port budgets
============

The block was signed off with the budgets of ``constraints/func.sdc`` and
``constraints/shift.sdc``, counted from the mean clock arrival at the
block's port registers. Every input is driven by an ``sg13g2_buf_4`` and
every output carries 20 fF. Minimum delays are 0 throughout.

====================================================  =====  =======  ========  =========
ports                                                 dir    clock    func max  shift max
====================================================  =====  =======  ========  =========
``rx_data``                                           in     clk      3.0 ns    12.0 ns
``tx_data``                                           out    clk      3.6 ns    12.0 ns
``aud_data``, ``aud_valid``                           in     clk      2.7 ns    12.0 ns
``aud_ready``                                         out    clk      2.7 ns    12.0 ns
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``  in     clk_reg  8.0 ns    12.0 ns
``reg_ack``, ``reg_rdata``, ``reg_irq``               out    clk_reg  8.0 ns    12.0 ns
``scan_in[30:0]``                                     in     clk      2.0 ns    12.0 ns
``scan_out[30:0]``, ``mbist_done``, ``mbist_fail``    out    clk      2.0 ns    12.0 ns
``scan_in[31]``                                       in     clk_reg  6.0 ns    12.0 ns
``scan_out[31]``                                      out    clk_reg  6.0 ns    12.0 ns
====================================================  =====  =======  ========  =========

``rst_n``, ``rst_reg_n`` and ``mbist_start`` have no budget. Each is bounded
to one period of its mode (6.666 ns in func, 40 ns in shift) from the pin to
its registers, with no hold check. ``test_mode`` and ``scan_en`` are held by
case analysis, 0 in func and 1 in shift.

The delivered constraints name the register of each clock whose arrival the
budgets count from: ``g_out[3].u_editor.u_kept.tag2_word[2]$_DFF_PP0_/CLK``
for clk and ``u_regif.ack_q$_DFFE_PP0P_/CLK`` for clk_reg, in both modes. Its
arrival with the constraints' 5% derates is:

=======  ======  ==========  =========
clock    corner  early (ns)  late (ns)
=======  ======  ==========  =========
clk      slow    2.0459      2.3265
clk      typ     1.3042      1.4902
clk      fast    0.8847      1.0142
clk_reg  slow    0.4856      0.5512
clk_reg  typ     0.3103      0.3538
clk_reg  fast    0.2079      0.2381
=======  ======  ==========  =========

In the top's terms, with the clock edge at the block's clock pin, an input's
maximum delay is its budget plus the late arrival, and an output's maximum
delay is its budget less the early arrival. The minimum delays move by the
early arrival for inputs and the late one for outputs (run X2).

Resets
======

=============  ========  =======================================================  ==========
reset          domain    behaviour                                                min. length
=============  ========  =======================================================  ==========
``rst_n``      clk       asserted asynchronously, released through two stages     400 ns
``rst_reg_n``  clk_reg   asserted asynchronously, released through two stages     400 ns
=============  ========  =======================================================  ==========

Each reset can be applied alone, so neither needs the other before or after
it. ``clk`` may stop when the receive PHY loses lock, and the chip must hold
``rst_n`` asserted while the PHY is out of lock. A register access while
``clk`` is stopped or in reset is refused at once and never hangs the host bus
(``spec.rst``, Clocks and resets). In ``test_mode`` the reset synchronizers are bypassed and the
tester drives every register's reset from the pins and releases them one
shift period before the first shift edge.

Test
====

Every register of the block is a scan register, stitched into 32 chains:
chains 0 to 30 on ``clk`` with 381 to 382 registers each, and chain 31 on
``clk_reg`` with 108 (run Z4). Chain k runs from ``scan_in[k]`` to
``scan_out[k]``.

===============  ==========================================================================
port             hook-up
===============  ==========================================================================
``test_mode``    0 in use. 1 for scan, which bypasses the reset synchronizers and lets the
                 clock gates pass the clock while ``scan_en`` is high.
``scan_en``      0 in use. 1 while the chains shift. Both are static in each mode.
``scan_in``      chain inputs, from the tester or the chip's scan chains
``scan_out``     chain outputs, driven by the last register of each chain
``mbist_start``  asynchronous. A rising edge starts a memory BIST run of all 18 SRAMs when
                 ``clk`` is out of reset and no run is active. Tie it low if the chip has
                 no BIST controller.
``mbist_done``   high from the end of a run until the next start or ``rst_n``, on ``clk``
``mbist_fail``   high with ``mbist_done`` if a macro failed, on ``clk``
===============  ==========================================================================

Shift mode runs both clocks at 40 ns, with 12 ns budgets on every port. A
BIST run holds the ``clk`` domain for 2,824 clocks and reports one fail bit
per macro in ``BIST_RESULT`` (``spec.rst``, Memory BIST).

Power and IR drop
=================

The peak workload is the bench's workload run, 2160p30 with a 16-packet
island in every horizontal blank on every output and every audio link
streaming (``tb/README.rst``). Sign-off averages the power over the steady
state of that run, from 108,120 to 284,102 ns, and feeds each rail from its
five taps as ideal sources. In run RL1 the block takes 138.9 mW in func mode
at the typical corner, 35.5 mW of it in the clock network, and the static
drop is:

====  ===========  ========  ============
rail  drop         mV        limit
====  ===========  ========  ============
VDD   0.559%       6.71      1.6%
VSS   0.609%       7.31      1.6%
====  ===========  ========  ============

The requirement limits the drop to 2% per rail at 1.25 times the workload's
power, and the block's limit of 1.6% is that 2% scaled down to the
workload's own power (``spec.rst``, Power). The drop counts from the taps.
The chip's grid from its bumps or pads to the taps drops in series with it,
so the two add, and the chip's grid gets what the block leaves of the 2%.
Static drop scales with the current, so at 1.25 times the workload's power
(173.7 mW):

====  ====================  ===============  ==================================
rail  block at 1.25 times   share of the 2%  left for the chip's grid to the taps
====  ====================  ===============  ==================================
VDD   0.699% (8.38 mV)      35%              1.301% (15.6 mV)
VSS   0.762% (9.14 mV)      38%              1.238% (14.9 mV)
====  ====================  ===============  ==================================

The chip's grid must therefore drop no more than 1.238% (14.9 mV) on VSS and
1.301% (15.6 mV) on VDD between its supply and the block's taps at 1.25
times the workload power. The figures assume the five taps of each rail are
held at one voltage. A chip that feeds them unequally adds the difference
between its taps to the block's drop.

Timing views
============

The models are written by the router from the routed layout, the extracted
parasitics of their corner and the delivered constraints without their
``set_driving_cell`` lines, because a driving cell on the clock pins would be
counted into every arc. They keep the constraints' derates in the setup and
hold arcs of the inputs, and none in the clock-to-output arcs. Models written
with set derates of 1.0, 0.95/1.05 and 0.9/1.1 gave setup constraints of
-1.256, -1.122 and -0.988 ns at the smallest slews of the rising setup table
of ``rx_data[0]``, and the same clock-to-output tables of ``tx_data[0]`` each
time. The model at 0.95/1.05 equals the delivered slow func model in every
table of ``rx_data[0]`` (run X3). The top's own cell derate then applies to
the clock-to-output arcs. A model also holds no credit for clock paths that
launch and capture share inside the block, which is worth up to 0.222 ns at
the slow corner, 0.148 ns at typ and 0.104 ns at fast (run X2), so the top
times the block's ports up to that much more pessimistically than the
block's own timing does.

``make check_liberty_model`` compares each model with the routed block, at
its corner and in its mode. The block is timed flat from the routed
database, the delivered constraints and the parasitics of that corner,
without the shared-path credit. The model is timed in a wrapper with the same clocks,
derates, drive, load and exceptions, and the budgets turned into plain
delays from the reference arrivals of `Port budgets`_. The worst setup and
hold slack of every port with a budget must agree within 0.050 ns in either
direction. The model sees a port's wire as a capacitance on its pin, so its
driving cell works into a lumped load where the block has the wire's
resistance. The longest such wires are those of the north and south ports
(``aud_data[119]`` carries 165 fF), where the difference reaches 0.0195 ns at
the slow corner, and 0.050 ns holds that with a margin while an arc edited
by 0.1 ns still fails.

======  =====================  =====================  ===================
corner  worst setup (ns)       worst hold (ns)        ports over 0.050 ns
======  =====================  =====================  ===================
slow    -0.0195                +0.0197                0 of 1,356
typ     -0.0185                +0.0183                0 of 1,356
fast    -0.0179                +0.0163                0 of 1,356
======  =====================  =====================  ===================

The differences are model less block, and the same in both modes to 0.1 ps
(run X2). ``make check_liberty_model_bad`` feeds the check two bad models at
the slow corner in func mode, and both fail (run X2):

============================================  =========================================================
bad model                                     result
============================================  =========================================================
the fast model                                1,345 port slacks over, setup +2.569 ns, hold -2.226 ns
the slow model with both rising setup tables  ``rx_data[0]`` setup slack 2.1287 ns against 2.2275 ns
of ``rx_data[0]`` raised by 0.1 ns
============================================  =========================================================

The delivered constraints are the sign-off constraints read on the routed
layout at all three corners and written flat, because the originals source
a script of the sign-off installation that picks the reference registers.
``make views`` reads each one back alone on the delivered netlist and
parasitics and requires the worst setup and hold slack of every corner and
every port slack to equal those of the originals to 0.1 ps. Both modes do,
over 689 ports (run X2). ``make check_views_sdc_bad`` changes the maximum
delay of ``rx_data[0]`` from 3.0 to 3.5 ns in a copy, and the read-back
rejects it with that port's setup slack at 1.7275 ns against 2.2275 ns
(run X2).

Abstract
========

``make check_lef_pins`` compares the LEF with the GDS and the DEF. Every
signal pin must have the same name, layer and rectangle in all three, a label
of its name on its shape in the GDS, and lie on exactly one die edge. Every
supply tap of the GDS and the DEF must be a pin shape of its net in the LEF,
and every supply pin shape of the LEF must lie on drawn metal of its net in
the GDS.

==================  ==========================================================
figure              run X2
==================  ==========================================================
signal pins         687 in the LEF, the DEF, the GDS shapes and the GDS labels
rectangles          687, none differing
edges               west Metal3 62, east Metal3 300, north Metal4 256,
                    south Metal4 69
VDD                 5 taps, 42 LEF shapes on TopMetal1 and TopMetal2
VSS                 5 taps, 45 LEF shapes on TopMetal1 and TopMetal2
==================  ==========================================================

``make check_lef_pins_bad`` runs it on two copies of the LEF, one with
``rx_data[0]`` moved 0.2 um off the west edge and one with ``tx_data[0]``
renamed. The first fails on the rectangles and the edges, and the second on
the names in the DEF and both GDS layers, the rectangles and the label
(run X2).

The make targets of these checks and their bad inputs are listed in
``VIEWS_CHECKS`` of the Makefile.

ECO of release 1.0
==================

The metal-only ECO makes rule 3 of output 3 reset to 80000183h instead of 0,
so that output drops SPD InfoFrames (type 83h) from reset (``interface.rst``,
Metal-only ECO). At the ports, a read of 404Ch after ``rst_n`` returns
80000183h, and input SPD InfoFrames no longer appear in
``tx_data[239:180]``. A host write of ``RULE3`` replaces the value as before,
so a write of 0 gives the frozen behaviour back until the next ``rst_n``.
Every other register and output behaves as in the frozen design.

The five registers whose reset changes get their data through spare gates
that invert, their Q and Q_N loads are swapped, and the touched nets are
routed again on Metal1 to Metal5 of the routed and filled database
(``flow/eco.tcl``, ``eco/``). No cell is added, removed or moved, and the
base layers and the TopMetal1 and TopMetal2 shapes stay as they are, so the
outline, the pins and the supply grid of the views do not change. Sign-off
compares the ECO layout with the frozen one on these points. In run RE1 it
found the base layers, placement, pins, pin order, outline and top metal
wires of RL1's layout unchanged and no cell added, removed, resized or moved,
and its release run ended SIGNOFF PASS (``runs/signoff.rst``).

The ECO changes what test patterns must expect. The five registers,
``action_q[0]``, ``enable_q``, ``type_q[0]``, ``type_q[1]`` and ``type_q[7]``
of ``g_out[3].u_editor.u_rules.g_rule[3]``, keep their places in their scan
chains, and a shift still passes from each one's scan input to Q and on to
the next register, because the chain bypasses the spare gate on the data
input. Each register now holds the inverse of the value that the frozen
design holds there: the value shifted into it reaches the logic inverted,
through Q_N, and a capture loads the inverse of its functional next state.
Patterns generated on the frozen netlist therefore load and expect the wrong
value in these five bits. Test patterns and their expected responses must be
generated from the ECO netlist (``build/eco``, or the netlist of the
``vychegda_rpt_eco`` views). The chains' number, lengths and order are
unchanged, and ``make eco_scan_sim`` shifts every chain of the ECO's routed
netlist (run RE1).

The ECO is redone on the frozen layout of ``build/flow`` with ``make eco``,
which leaves its database in ``build/eco``, and ``make eco_gds``, which
merges its GDS. Its checks are ``make eco_equiv``, ``eco_equiv_routed``,
``eco_scan_sim``, ``eco_reset_sim``, ``eco_check_wells`` and
``check_base_layers``, and ``check_base_layers_bad`` must fail. Its sign-off
reads ``build/eco`` and compares it with ``build/flow``::

   signoff run signoff/vychegda_rpt_eco.toml

Its views are written with::

   make views VIEWS_DB=build/eco/eco.odb VIEWS_DEF=build/eco/eco.def \
       VIEWS_GDS=build/eco/vychegda_rpt.gds VIEWS_NAME=vychegda_rpt_eco

followed by the targets of ``VIEWS_CHECKS`` with the same variables. In run
RE1 the ECO's views were written and read back, and every check passed with
the same worst slacks, model differences and bad-input results as the views
of RL1. The ECO's LEF is the same file as the frozen layout's, byte for byte.
``make signoff`` runs all of these steps. ``runs/EC1.rst`` gives the change
and its register and spare table as first made on the earlier K1 layout.

What each view leaves out
=========================

=============  ==================================================================================
view           left out
=============  ==================================================================================
GDS            nothing of the block. The SRAMs are the kit's layouts, and the fill of every
               layer is in it.
LEF            every shape inside the block. Metal1 to Metal5 stand as obstruction over the
               whole outline, the fill of TopMetal1 and TopMetal2 as obstruction around the grid
               pins. There is no site, and the antenna figures are those the router writes.
Liberty        internal paths, credit for shared clock paths (up to 0.222 ns at slow), derates
               on the clock-to-output arcs, path exceptions with ``-through`` or ``-to``
               (which the router warns of), and power. Its area attribute (2,813,718 um2) is
               not the die area (3,585,035 um2).
netlist        66,917 filler and decap cells and every supply connection. It holds the 54,150
               logic, clock, tie, spare and antenna cells and the 18 SRAMs (run X2).
SPEF           nothing of the routed wires and fill. The kit has one set of extraction rules,
               so the three corner files hold the same values, 58,819 nets (run X2).
SDC            nothing of the originals. It serves the block itself, because its budgets count
               from internal register pins, and a top times the Liberty model with budgets in
               its own terms (`Port budgets`_). Driving cells name no library.
=============  ==================================================================================

The 170 MHz part
================

Main builds ``vychegda_rpt_170``, the speed grade of release 1.0 at a clk
period of 5.882 ns. It keeps the function, the testbench, the die, every pin
and the supply taps of release 1.0 (``make check_interface``), so its views
replace release 1.0's in the same place on the chip. It is release 1.1. Its
figures below come from run R11, the release run ``make signoff RELEASE=1``
of commit e35cd78 (``runs/signoff.rst``), whose report and views give the
same figures as the earlier run U3.

Power and static drop at the workload, 158.2 mW (39.1 mW in the clock
network), and at 1.25 times it (197.8 mW):

====  ==================  ====================  ===============  ==================================
rail  drop (R11)          block at 1.25 times   share of the 2%  left for the chip's grid to the taps
====  ==================  ====================  ===============  ==================================
VDD   0.632% (7.58 mV)    0.790% (9.48 mV)      39%              1.210% (14.5 mV)
VSS   0.686% (8.23 mV)    0.857% (10.28 mV)     43%              1.143% (13.7 mV)
====  ==================  ====================  ===============  ==================================

Clock tree paths of the func models of R11's views, from each clock pin to
the block's registers and SRAMs, at the smallest pin slew of the tables:

=======  ======  =====================
clock    corner  clock tree path (ns)
=======  ======  =====================
clk      slow    1.733 to 2.398
clk      typ     1.113 to 1.553
clk      fast    0.735 to 1.065
clk_reg  slow    0.578 to 0.608
clk_reg  typ     0.368 to 0.390
clk_reg  fast    0.246 to 0.266
=======  ======  =====================

The earliest clk paths are the SRAM clock pins, which run ahead of their
capture registers by 0.36 to 0.51 ns at the slow corner (``make
sram_leads``). The port budgets count from the mean arrival at the registers,
2.366 ns slow, 1.522 ns typical and 1.052 ns fast in R11's sign-off.

The added register stages change nothing at the ports. The data-path reset
leaves each region one clock later after ``rst_n`` or a BIST run, so
``aud_ready`` rises and live ``tx_data`` start one clock later than in
release 1.0; the 2,824 held clocks of a BIST run and ``mbist_done`` keep
their clocks. An audio word goes through the link's input register, so a
packet is counted in ``OUT_STATUS`` one clock after its last word is written,
or up to nine clocks later if that word waits out the scheduler's reads;
``aud_ready`` keeps its rule. A ``HOST_VALID`` write reaches the host store
two clocks after its strobe, still before the acknowledge. The latency of the
video path stays 272 clocks.

ECO of the 170 MHz part
=======================

Release 1.2 is the 170 MHz part of release 1.1 with the metal-only ECO of
release 1.0 made on its routed and filled layout. Rule 3 of output 3 resets
to 80000183h instead of 0, so that output drops SPD InfoFrames (type 83h)
from reset (``interface.rst``, Metal-only ECO). At the ports, a read of 404Ch
after ``rst_n`` returns 80000183h, and input SPD InfoFrames no longer appear
in ``tx_data[239:180]``. A host write of ``RULE3`` replaces the value as
before, so a write of 0 gives release 1.1's behaviour back until the next
``rst_n``. Every other port, register and output behaves as in release 1.1,
and the die, pins, supply taps and grid are release 1.1's.

The five registers whose reset changes (``action_q[0]``, ``enable_q``,
``type_q[0]``, ``type_q[1]`` and ``type_q[7]`` of
``g_out[3].u_editor.u_rules.g_rule[3]``) take their data through spare gates
that invert, 33.1 to 106.9 um away, and their Q and Q_N loads are swapped.
The scan path to the next register of each chain stays on Q, including the
hold buffer between ``action_q[0]`` and its successor (``runs/EC3.rst``). No
cell is added, removed, moved or resized, and only wires, vias and fill on
Metal1 to Metal5 change.

The ECO changes what test patterns must expect, as the ECO of release 1.0
did. The five registers keep their chains and places (chains 6, 7 and 9) and
every chain keeps its length and order, so the scan-in and scan-out
sequences keep their lengths and the chain map of release 1.1 still holds.
Each of the five registers now holds the inverse of the value that release
1.1 holds there: a value shifted into it reaches the logic inverted, through
Q_N, and a capture loads the inverse of its functional next state. Patterns
generated on release 1.1's netlist therefore load and expect the wrong value
in these five bits, and the patterns and their expected responses must be
generated again from the ECO's netlist (the netlist of the
``vychegda_rpt_170_eco`` views). ``make eco_scan_sim`` shifts every chain of
the ECO's routed netlist with release 1.1's chain list (run EC3).

The figures below come from run EC3, the ECO's sign-off with ``--record``.
The release run of release 1.2 (RE12, ``runs/signoff.rst``) rebuilt EC3's ECO
DEF byte for byte, and every figure of its report but the RTL simulation's
time equals EC3's. Power and static drop at the workload, against the part's
run R11:

=====================  ========================  ========================
figure                 ECO (EC3)                 part (R11)
=====================  ========================  ========================
power                  158.2 mW                  158.2 mW
power, clock network   39.1 mW                   39.1 mW
static drop, VDD       0.632% (7.58 mV)          0.632% (7.58 mV)
static drop, VSS       0.686% (8.23 mV)          0.686% (8.23 mV)
=====================  ========================  ========================

The ECO's power is 0.0006 mW above the part's (158.2233 against
158.2228 mW), with 619 um more wire (0.012%), and its drop equals the part's
to the last digit given. The shares of the 2% at 1.25 times the power under
`The 170 MHz part`_ therefore hold for release 1.2.

The ECO's views are written by ``make views`` with the variables of
``ECO_VIEWS`` in the Makefile into ``build/170/views/vychegda_rpt_170_eco/``,
and ``make signoff`` runs the targets of ``VIEWS_CHECKS`` on them as on the
part's views. In RE12 the ECO's LEF equals the part's byte for byte, and its
Liberty models differ from the part's by at most 0.67 ps in any table value.

The four-output part
====================

``vychegda_rpt4_170`` is the part for a chip with four transmitters. It is
release 1.2's part at ``NUM_OUTPUTS`` 4 (``VRPT_NUM_OUTPUTS=4`` in its
design file): the same RTL, constraints, clocks, port budgets, register map
and ECO, with four editors, 15 macros and 240 ``tx_data`` bits, in an outline
of its own (``floorplan.rst``, Four-output part). ``CONFIG`` reads 4, and
the windows, interrupt bits and BIST result bits of output 4 read zero
(``interface.rst``). Its figures below come from the sign-off run FS4 and
the views of the same layout, built by ``make views PART=vychegda_rpt4_170``
on commit d6f5639 (``runs/signoff.rst``); the release runs FR13 and FE13 of
release 1.3 gave the same recorded figures, and their GDS files equal those
that passed the kit's extra DRC rules in FS13 and FC13.

Die and pins. The block is 2143.20 x 1428.84 um (3,062,290 um2, 1.5:1),
against 2318.88 x 1546.02 um for the five-output part, and its 603 port
shapes are those of ``flow/interface_rpt4_170.tsv``, which ``make
check_interface PART=vychegda_rpt4_170`` holds every layout to. Pins keep the
form of the five-output part: 0.20 um wide, 0.72 um deep, on Metal3 on the
west and east edges and on Metal4 on the north and south. Positions are pin
centres along the edge:

=====  ======  =======================================================  ====  ====================
edge   layer   ports                                                    pins  along the edge (um)
=====  ======  =======================================================  ====  ====================
west   Metal3  ``rx_data[59:0]``, ``clk``, ``rst_n``                    62    716.94 to 892.50
east   Metal3  ``tx_data[59:0]``, output 0                              60    1263.78 to 1313.34
east   Metal3  ``tx_data[119:60]``, output 1                            60    754.74 to 804.30
east   Metal3  ``tx_data[179:120]``, output 2                           60    588.42 to 637.98
east   Metal3  ``tx_data[239:180]``, output 3                           60    82.74 to 132.30
north  Metal4  ``clk_reg``, ``rst_reg_n``, ``reg_*``                    86    825.60 to 1043.52
north  Metal4  ``aud_data[31:0]``, ``aud_valid[0]``, ``aud_ready[0]``   34    1319.04 to 1580.16
north  Metal4  ``aud_*`` of outputs 1 to 3                              102   1170.24 to 1267.20
south  Metal4  ``mbist_start``, ``test_mode``, ``mbist_done``,          5     667.20 to 824.64
               ``mbist_fail``, ``scan_en``
south  Metal4  ``scan_in[31:0]``, ``scan_out[31:0]``                    64    56.64 to 2086.56
=====  ======  =======================================================  ====  ====================

``clk`` stands at y = 727.02 um and ``rst_n`` at 854.70 um, among the
``rx_data`` pins.

Supply taps. Each rail keeps five TopMetal2 taps, 20 um wide, at 0.1, 0.3,
0.5, 0.7 and 0.9 of the narrower die, with the split of 3 and 2 and the ring
geometry of the five-output part (`Supply`_):

=====  ===  ===================================  ===================
edge   net  centres, x (um)                      extent, y (um)
=====  ===  ===================================  ===================
north  VDD  214.3, 1071.6, 1928.9                1392.26 to 1428.84
north  VSS  643.0, 1500.2                        1408.26 to 1428.84
south  VSS  214.3, 1071.6, 1928.9                0 to 20.58
south  VDD  643.0, 1500.2                        0 to 36.58
=====  ===  ===================================  ===================

Power and static drop at the workload, 131.4 mW (30.7 mW in the clock
network, 20.9 mW in the macros), and at 1.25 times it (164.3 mW), run FS4:

====  ==================  ====================  ===============  ==================================
rail  drop (FS4)          block at 1.25 times   share of the 2%  left for the chip's grid to the taps
====  ==================  ====================  ===============  ==================================
VDD   0.554% (6.65 mV)    0.692% (8.31 mV)      35%              1.308% (15.7 mV)
VSS   0.596% (7.15 mV)    0.745% (8.94 mV)      37%              1.255% (15.1 mV)
====  ==================  ====================  ===============  ==================================

The five-output part draws 158.2 mW and leaves the chip's grid 1.210% and
1.143% (`The 170 MHz part`_). The workload's power window at four outputs
holds 13 lines, from 82,463 to 250,688 ns, against 12 at five
(``tb/README.rst``).

Clock tree paths of the func models of the four-output views, from each
clock pin to the block's registers and SRAMs, earliest and latest of rise
and fall at the smallest pin slew of the tables:

=======  ======  =====================
clock    corner  clock tree path (ns)
=======  ======  =====================
clk      slow    1.651 to 2.358
clk      typ     1.048 to 1.535
clk      fast    0.697 to 1.067
clk_reg  slow    0.370 to 0.426
clk_reg  typ     0.242 to 0.279
clk_reg  fast    0.168 to 0.194
=======  ======  =====================

The port budgets count from the mean arrival at the registers, 2.283 ns
slow, 1.469 ns typical and 1.016 ns fast in FS4's sign-off; the earliest
paths are the SRAM clock pins, 0.365 to 0.533 ns ahead of their capture
registers at the slow corner (``make sram_leads``).

ECO. The four-output part carries the same metal-only ECO as the
five-output part, made on its own routed and filled layout from its own
spare cells and signed off with ``signoff/vychegda_rpt4_170_eco.toml`` (run
FE4, ``runs/FE4.rst``): rule 3 of output 3 resets to 80000183h and output 3
drops SPD InfoFrames from reset. The same five registers of
``g_out[3].u_editor.u_rules.g_rule[3]`` take their data through spare gates
13.3 to 90.7 um away. No cell is added, removed, moved or resized, and the
ECO's power and drop equal the part's to the digits given above (131.4 mW;
0.554% and 0.596%). The effect on test is that of the five-output ECO: the
five registers keep their chains (1, 2 and 3) and places, every chain keeps
its length and order, and each of the five holds the inverse of the frozen
layout's value, so patterns and their expected responses must be generated
from the ECO's netlist (the netlist of the ``vychegda_rpt4_170_eco`` views).
``enable_q`` now drives its logic and the scan path from Q and leaves Q_N
open.

Which part. A chip with four transmitters takes ``vychegda_rpt4_170_eco``,
the four-output part with its ECO, from release 1.3. It carries no fifth
editor, three fewer macros and 60 fewer output pins, and its die is 14.6%
smaller in area than the five-output part's (3,062,290 against
3,585,035 um2). A chip with five transmitters takes ``vychegda_rpt_170_eco``.

Release 1.4
===========

Release 1.4 puts the idle register groups of both parts behind clock gates
and sizes the clock tree's leaves (``doc/spec.rst``, Power, and run P0). Die,
pins, supply taps, constraints, port budgets, register map and function are
those of release 1.3. ``make check_interface`` holds each part to its
interface list, and every FIGURE line of the bench, the power window
included, equals release 1.3's. The figures below come from the sign-off
runs FS14 and FC14 (four-output part and ECO) and S14 and SC14 (five-output
part and ECO), and their views (``runs/signoff.rst``).

Power at the workload by class, in mW, from the sign-off's power check (P0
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

The register data rise because each register's clock pin share is
estimated from registers whose data stand still, and a gated register's
internal power is not split further. The delay line's two macros read and
write in every clock and are no lever (design review PW-2).

Clock arrival. The port budgets count from the mean arrival at the
registers, which the sign-off reports as the arrival at the register nearest
the mean, with its derates. Release 1.4 holds it within 0.1 ns of release
1.3's at every corner, on both clocks of both parts:

=======  ======  ===================  ===================  ===================  ===================
clock    corner  4 out, 1.3 (FR13)    4 out, 1.4 (FS14)    5 out, 1.3 (R13)     5 out, 1.4 (S14)
=======  ======  ===================  ===================  ===================  ===================
clk      slow    2.283                2.301 (+0.018)       2.366                2.313 (-0.053)
clk      typ     1.469                1.477 (+0.008)       1.522                1.494 (-0.028)
clk      fast    1.016                1.019 (+0.003)       1.052                1.034 (-0.018)
clk_reg  slow    0.536                0.510 (-0.026)       0.719                0.753 (+0.034)
clk_reg  typ     0.341                0.322 (-0.019)       0.447                0.468 (+0.021)
clk_reg  fast    0.231                0.216 (-0.015)       0.294                0.308 (+0.014)
=======  ======  ===================  ===================  ===================  ===================

Clock tree paths of the func models of the views, from each clock pin to the
block's registers and SRAMs, earliest and latest of rise and fall at the
smallest pin slew of the tables, against release 1.3's:

=======  ======  ==============  ==============  ==============  ==============
clock    corner  4 out, 1.3      4 out, 1.4      5 out, 1.3      5 out, 1.4
=======  ======  ==============  ==============  ==============  ==============
clk      slow    1.651 to 2.358  1.361 to 2.378  1.733 to 2.398  1.337 to 2.338
clk      typ     1.048 to 1.535  0.874 to 1.520  1.113 to 1.553  0.860 to 1.524
clk      fast    0.697 to 1.067  0.600 to 1.027  0.735 to 1.065  0.587 to 1.059
clk_reg  slow    0.370 to 0.426  0.362 to 0.389  0.578 to 0.608  0.685 to 0.717
clk_reg  typ     0.242 to 0.279  0.234 to 0.254  0.368 to 0.390  0.434 to 0.459
clk_reg  fast    0.168 to 0.194  0.163 to 0.176  0.246 to 0.266  0.291 to 0.309
=======  ======  ==============  ==============  ==============  ==============

The latest clk paths move by at most 0.06 ns. The earliest clk paths are the
SRAM clock pins, which come up to 0.40 ns earlier than in release 1.3 at the
slow corner, because the macro taps are no longer padded up to the latest
tap: their capture registers sit behind a gate and are later than the other
registers, and the balance of release 1.4 aims at the latest tap of
registers (``doc/spec.rst``, Clock tree). The five-output part's clk_reg
paths are up to 0.11 ns later at the tables' smallest slew, because a pad
now stands between the port and the tree's root. At the slew of the
constraints' driving cell, which the sign-off times, the mean arrival
moves by 0.034 ns (table above).

A chip that took release 1.3 must redo:

- Test patterns. The 82 new clock gates of the four-output part (100 of the
  five-output part) put about 1,900 more registers (2,300) behind gates,
  each wrapper gains a capture enable register, and the scan chains are
  stitched anew on the new placement, so chain order and the registers'
  places in it differ. Patterns and their expected responses
  are generated again from the release 1.4 netlist of the part (and of its
  ECO for the ECO part). Chain count, lengths within 5%, scan ports and
  ``scan_en``'s role are as before.
- Timing at the top, against the new Liberty views, netlist and SPEF. The
  clock arrival and port budgets hold, so no budget changes.
- The chip's power and supply-grid analysis, with the new power figure and
  per-instance currents. The block's own drop is lower than release 1.3's.
- The merge of the new GDS and the chip's DRC and LVS. The LEF abstract has
  the same outline, pins and obstructions' extent.

The register map, software, pin placement, supply taps and the metal-only
ECO's change (rule 3 of output 3) stay as they are.

Release 1.5
===========

Release 1.5 mends two defects of release 1.4's RTL and lays both parts out
again from the new netlists. Die, pins, supply taps, constraints, port
budgets and register map are those of release 1.4, and ``make
check_interface`` holds each part to its interface list. The block behaves
differently in two cases only (``doc/spec.rst``, Input decoding and Clock
activity; design review DF-1 and DF-2):

- An input island ends on a character with a control token on all three
  channels. With one flipped bit in an island's first trailing guard band
  character, release 1.4 sent about two lines of every output as control
  characters; release 1.5 sends the following control period, preambles and
  video at the fixed delay with their HSYNC and VSYNC.
- The ``clk`` activity bit changes every fourth clock. With ``clk`` near
  twice ``clk_reg``, release 1.4 read ``clk`` as stopped and refused every
  ``clk``-domain access; release 1.5 answers them as at any other rate. A
  ``clk`` that stops is still marked stopped after 64 ``clk_reg`` cycles
  without a change of the bit.

The figures below come from the release runs FR15 and FE15 (four-output part
and ECO) and R15 and RE15 (five-output part and ECO), and their views
(``runs/signoff.rst``). Power at the workload is 110.1 mW on the four-output
part (release 1.4: 109.7 mW, goal at most 120.0 mW) and 133.2 mW on the
five-output part (132.1 mW). The worst static drop is 0.549% (6.59 mV) and
0.607% (7.28 mV).

Clock arrival. The port budgets count from the mean arrival at the
registers, which the sign-off reports with its derates. Release 1.5 holds it
within 0.1 ns of release 1.3's at every corner, on both clocks of both parts:

=======  ======  ==========  ==========  =================  ==========  ==========  ================
clock    corner  4 out, 1.3  4 out, 1.4  4 out, 1.5 (FR15)  5 out, 1.3  5 out, 1.4  5 out, 1.5 (R15)
=======  ======  ==========  ==========  =================  ==========  ==========  ================
clk      slow    2.283       2.301       2.207 (-0.076)     2.366       2.313       2.417 (+0.051)
clk      typ     1.469       1.477       1.425 (-0.044)     1.522       1.494       1.562 (+0.040)
clk      fast    1.016       1.019       0.987 (-0.029)     1.052       1.034       1.084 (+0.032)
clk_reg  slow    0.536       0.510       0.547 (+0.011)     0.719       0.753       0.791 (+0.072)
clk_reg  typ     0.341       0.322       0.339 (-0.002)     0.447       0.468       0.491 (+0.044)
clk_reg  fast    0.231       0.216       0.224 (-0.007)     0.294       0.308       0.322 (+0.028)
=======  ======  ==========  ==========  =================  ==========  ==========  ================

The brackets give the change against release 1.3 (FR13, R13); release 1.4's
figures are those of FR14 and R14.

Clock tree paths of the func models of the views, from each clock pin to the
block's registers and SRAMs, earliest and latest of rise and fall at the
smallest pin slew of the tables (read from the Liberty files of FR15's and
R15's views), against release 1.4's:

=======  ======  ==============  ==============  ==============  ==============
clock    corner  4 out, 1.4      4 out, 1.5      5 out, 1.4      5 out, 1.5
=======  ======  ==============  ==============  ==============  ==============
clk      slow    1.361 to 2.378  1.536 to 2.237  1.337 to 2.338  1.706 to 2.464
clk      typ     0.874 to 1.520  0.980 to 1.450  0.860 to 1.524  1.090 to 1.597
clk      fast    0.600 to 1.027  0.669 to 1.004  0.587 to 1.059  0.742 to 1.123
clk_reg  slow    0.362 to 0.389  0.410 to 0.432  0.685 to 0.717  0.716 to 0.758
clk_reg  typ     0.234 to 0.254  0.263 to 0.280  0.434 to 0.459  0.454 to 0.485
clk_reg  fast    0.163 to 0.176  0.179 to 0.192  0.291 to 0.309  0.307 to 0.325
=======  ======  ==============  ==============  ==============  ==============

The earliest clk paths are the SRAM clock pins. They come up to 0.37 ns
later than in release 1.4 at the slow corner: each macro's timed lead before
the registers' mean is now 0.46 to 0.53 ns on both parts (``make
sram_leads`` in FR15 and R15), against 0.46 to 0.81 ns and 0.47 to 0.78 ns
in release 1.4 (FR14, R14), with the clock tree stage of release 1.5
(``doc/spec.rst``, Clock tree).
The latest clk path is 0.141 ns earlier on the four-output part and
0.126 ns later on the five-output part. The mean arrival at the registers,
which the port budgets count from, stays within 0.1 ns of release 1.3's
(table above).

A chip that took release 1.4 must redo:

- Its simulations and models of the block. The island end and the clock
  activity bit behave as above; register map, reset values and software
  are unchanged.
- Test patterns. The netlists are synthesized anew, and the scan chains are
  stitched anew on the new placement, so chain order and the registers'
  places in it differ. Patterns and expected responses are generated again
  from the release 1.5 netlist of the part (and of its ECO for the ECO
  part). Chain count, lengths within 5%, scan ports and ``scan_en``'s role
  are as before.
- Timing at the top, against the new Liberty views, netlist and SPEF. Clock
  arrival and port budgets hold, so no budget changes.
- The chip's power and supply-grid analysis, with the new power figures and
  per-instance currents.
- The merge of the new GDS and the chip's DRC and LVS. The LEF abstract has
  the same outline, pins and obstructions' extent.

The metal-only ECO's change (rule 3 of output 3) is made again by the same
scripts on each new layout; it takes five spare cells of that layout.

Open points
===========

- The models lack the shared clock path credit, so a top that closes outputs
  against them has up to 0.222 ns of pessimism at the slow corner.
- The IR figures hold each rail's five taps at one voltage. An unequal feed
  between taps comes on top of the block's drop (see `Power and IR drop`_).
- The sign-off's ``clock_skew_ns`` is the spread of the clk registers'
  arrivals with derates at the slow corner. Its latest register is always an
  SRAM capture register behind the macro's designed lead: 0.415 ns in FR13
  between ``g_out[2].u_editor.u_out.u_asm.packet[94]`` and the log's
  ``dout_q[63]``, 0.240 ns without the capture registers; 0.267 ns in FS14
  (0.239 ns without). On the five-output part it is 0.326 ns in R13 and
  0.363 ns in S14 (0.323 ns without the capture registers). In release 1.5
  it is 0.345 ns (FR15) and 0.445 ns (R15). ``make check_clocks``, without
  derates, reads 0.239 and 0.270 ns in release 1.5 against its 0.3 ns
  limit.
