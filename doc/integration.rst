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

Every figure below names the run that made it. K1 is the routed and filled
layout of commit 945babf (``runs/runs.rst``), and Z2 the whole sign-off run
on it (``runs/signoff.rst``). X1 reads copies of the K1 database, DEF and
GDS, and X2 copies of the ECO's.

===  ==========================================================================================
run  what ran
===  ==========================================================================================
X0   single sessions on the K1 layout, for Liberty models written with set derates of 1.0,
     0.95/1.05 and 0.9/1.1, the clock arrivals at the SRAM and register clock pins, and the
     TopMetal1 and TopMetal2 shapes of the GDS between the supply taps and the die edge
X1   ``make views check_liberty_model check_lef_pins check_views_sdc_bad
     check_liberty_model_bad check_lef_pins_bad THREADS=2`` with ``VIEWS_DB``, ``VIEWS_DEF``
     and ``VIEWS_GDS`` set to the copies of the K1 files, about 3 minutes
X2   ``make views check_liberty_model check_lef_pins VIEWS_NAME=vychegda_rpt_eco THREADS=2``
     on copies of the ECO's database, DEF and GDS as ``build/eco`` held them then
===  ==========================================================================================

Views
=====

``make views`` writes the views of one finished layout into
``build/views/<VIEWS_NAME>/``. It reads the layout named by ``VIEWS_DB``,
``VIEWS_DEF`` and ``VIEWS_GDS`` (by default the finish stage and GDS of
``build/flow``) and builds nothing before it. The views of the ECO are written
the same way from ``build/eco`` (see `ECO`_). Each step runs in a router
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

The block is 2297.76 x 1561.14 um with its origin at the lower-left corner
(run X1, equal in LEF, DEF and GDS). Every signal pin is a rectangle on the
die edge, 0.20 um wide and reaching 0.72 um into the block, on Metal3 on the
west and east edges and on Metal4 on the north and south edges. Positions
are pin centres along the edge, x for the north and south edges and y for
the west and east edges (run X1).

=====  ======  =======================================================  ====  ====================
edge   layer   ports                                                    pins  along the edge (um)
=====  ======  =======================================================  ====  ====================
west   Metal3  ``rx_data[59:0]``                                        60    641.34 to 779.94
west   Metal3  ``clk``                                                  1     802.62
west   Metal3  ``rst_n``                                                1     838.74
east   Metal3  ``tx_data[59:0]``, output 0                              60    1430.10 to 1479.66
east   Metal3  ``tx_data[119:60]``, output 1                            60    955.50 to 1005.06
east   Metal3  ``tx_data[179:120]``, output 2                           60    823.62 to 873.18
east   Metal3  ``tx_data[239:180]``, output 3                           60    369.18 to 418.74
east   Metal3  ``tx_data[299:240]``, output 4                           60    66.78 to 116.34
north  Metal4  ``clk_reg``, ``rst_reg_n``, ``reg_*``                    86    825.60 to 1123.20
north  Metal4  ``aud_data[31:0]``, ``aud_valid[0]``, ``aud_ready[0]``   34    1423.68 to 1824.96
north  Metal4  ``aud_*`` of outputs 1 to 4                              136   1245.12 to 1422.72
south  Metal4  ``mbist_start``, ``test_mode``, ``mbist_done``,          5     494.40 to 824.64
               ``mbist_fail``, ``scan_en``
south  Metal4  ``scan_in[31:0]``, ``scan_out[31:0]``                    64    57.60 to 2240.16
=====  ======  =======================================================  ====  ====================

The scan pins stand in pairs about every 69.3 um along the south edge, each
``scan_out[k]`` about 34.6 um east of ``scan_in[k]``. The audio links of
outputs 1 to 4 are interleaved over the east half of the corridor.

Supply
======

The block has one supply, VDD at 1.2 V, and its ground VSS. Its grid ends in
a ring of TopMetal1 and TopMetal2, VSS outside and VDD inside, with TopMetal1
stripes running north to south and TopMetal2 stripes running east to west
over the whole core. The LEF gives every ring side and stripe, and the ten
taps, as pin shapes of VDD or VSS (run X1).

=========  ===  =========================================================  ======  ========
layer      net  shapes                                                     width   count
=========  ===  =========================================================  ======  ========
TopMetal2  VSS  ring sides at y 10.58 to 20.58 and 1540.56 to 1550.56,     10.0    2
                x 9.32 to 2288.44
TopMetal2  VDD  ring sides at y 26.58 to 36.58 and 1524.56 to 1534.56,     10.0    2
                x 25.32 to 2272.44
TopMetal1  VSS  ring sides at x 9.32 to 19.32 and 2278.44 to 2288.44       10.0    2
TopMetal1  VDD  ring sides at x 25.32 to 35.32 and 2262.44 to 2272.44      10.0    2
TopMetal1  VDD  stripes from x 62.32, every 100 um                         6.0     22
TopMetal1  VSS  stripes from x 112.32, every 100 um                        6.0     22
TopMetal2  VDD  stripes from y 76.58, every 150 um                         10.0    10
TopMetal2  VSS  stripes from y 151.58, every 150 um                        10.0    10
=========  ===  =========================================================  ======  ========

The taps are 20 x 10 um pieces of the TopMetal2 ring sides, at x equal to
0.1, 0.3, 0.5, 0.7 and 0.9 of the die width. They are the block's supply pins
in the DEF and carry the pin labels in the GDS.

=====  ===  ===================================  ===================
edge   net  centres, x (um)                      ring side, y (um)
=====  ===  ===================================  ===================
north  VDD  229.8, 1148.9, 2068.0                1524.56 to 1534.56
north  VSS  689.3, 1608.4                        1540.56 to 1550.56
south  VSS  229.8, 1148.9, 2068.0                10.58 to 20.58
south  VDD  689.3, 1608.4                        26.58 to 36.58
=====  ===  ===================================  ===================

The VSS taps and the VSS ring sides of TopMetal2 face the die edge and can
be reached there on TopMetal2. The VDD taps lie on the inner ring, behind the
VSS ring, so a top wire on TopMetal2 would cross VSS. The way in beneath the
VSS ring is on TopMetal1, where the block has TopMetal1 fill. The GDS holds
105 um2 of it in the 20 um wide path from each north VDD tap to the die edge,
and 239 um2 at the south ones (run X0). The LEF shows that fill as
obstruction, so no VDD shape of the abstract can be reached from outside the
outline (run X1). See `Open points`_.

Routing over the block
======================

The block routes its signals on Metal2 to Metal5, and uses Metal1 for the
rails and pin access. TopMetal1 and TopMetal2 carry the supply grid, and
metal fill covers every layer between the block's own shapes. The LEF
obstructs Metal1 to Metal5 over the whole outline but a margin of about 1 um
along the edges, where the pins stand, and obstructs TopMetal1 and TopMetal2
everywhere except the grid pins and one spacing around them (1.64 um on
TopMetal1, 2.0 um on TopMetal2). The top may therefore route no wire over the
block. Its wires end at the pins on the edge, and its supply straps may only
land on the block's grid pins.

Clocks
======

``clk`` enters on the west edge and ``clk_reg`` on the north edge, each into
a clock tree of the block's own. The Liberty models give the delay from each
clock pin to the block's registers and SRAMs as the earliest and latest
clock tree path. The table gives them at the pin slew that the constraints'
driving cell gives (run X1, func models, the shift models give the same).

=======  ======  =====================  ==========
clock    corner  clock tree path (ns)   slew (ns)
=======  ======  =====================  ==========
clk      slow    1.493 to 2.166         0.121
clk      typ     0.960 to 1.443         0.078
clk      fast    0.648 to 1.016         0.052
clk_reg  slow    0.565 to 0.585         0.107
clk_reg  typ     0.359 to 0.372         0.069
clk_reg  fast    0.242 to 0.251         0.046
=======  ======  =====================  ==========

The paths carry no derate. The earliest clk paths are those of the SRAM
clock pins, which are planned ahead of the registers (``spec.rst``, Timing).
In the block's own timing at the slow corner, with the 5% derates and no
driving cell, the SRAM clock pins see 1.357 to 1.657 ns and the clk
registers up to 2.206 ns, which are 0.95 and 1.05 times the model's 1.428
and 2.101 ns at zero slew (run X0). A top that balances its own registers
against the block should aim at the mean of the block's registers, which the
port budgets count from (see `Port budgets`_).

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
budgets count from: ``g_out[4].u_editor.u_out.u_enc.g_channel[1].field_1[15]$_DFF_PP0_/CLK``
for clk and ``u_regif.cmd_addr[1]$_DFFE_PP0P_/CLK`` for clk_reg, in both
modes. Its arrival with the constraints' 5% derates is:

=======  ======  ==========  =========
clock    corner  early (ns)  late (ns)
=======  ======  ==========  =========
clk      slow    1.863       2.092
clk      typ     1.204       1.357
clk      fast    0.826       0.934
clk_reg  slow    0.601       0.679
clk_reg  typ     0.380       0.431
clk_reg  fast    0.253       0.288
=======  ======  ==========  =========

In the top's terms, with the clock edge at the block's clock pin, an input's
maximum delay is its budget plus the late arrival, and an output's maximum
delay is its budget less the early arrival. The minimum delays move by the
early arrival for inputs and the late one for outputs (run X1).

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
``clk_reg`` with 108 (run K1). Chain k runs from ``scan_in[k]`` to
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
``mbist_done``   high from the end of a run until the next start, on ``clk``
``mbist_fail``   high with ``mbist_done`` if a macro failed, on ``clk``
===============  ==========================================================================

Shift mode runs both clocks at 40 ns, with 12 ns budgets on every port. A
BIST run holds the ``clk`` domain for 2,824 clocks and reports one fail bit
per macro in ``BIST_RESULT`` (``spec.rst``, Memory BIST).

Power and IR drop
=================

On the bench's workload run, 2160p30 with a 16-packet island in every
horizontal blank on every output and every audio link streaming
(``tb/README.rst``), the block takes 110.1 mW in func mode at the typical
corner (run Z2). Sign-off feeds each
rail from its five taps as ideal sources. The static drop is then:

====  ===========  ========  ============
rail  drop         mV        limit
====  ===========  ========  ============
VDD   0.449%       5.38      1.6%
VSS   0.479%       5.75      1.6%
====  ===========  ========  ============

The limit of 1.6% is the requirement's 2% at 1.25 times the workload power
(``spec.rst``, Power). It counts from the taps, so the drop in the top's grid
up to the taps is not part of it and must be budgeted by the chip.

Timing views
============

The models are written by the router from the routed layout, the extracted
parasitics of their corner and the delivered constraints without their
``set_driving_cell`` lines, because a driving cell on the clock pins would be
counted into every arc. They keep the constraints' derates in the setup and
hold arcs of the inputs, and none in the clock-to-output arcs. Models written
with set derates of 1.0, 0.95/1.05 and 0.9/1.1 gave setup margins of -0.890,
-0.773 and -0.656 ns on ``rx_data[0]`` and the same clock-to-output tables of
``tx_data[0]`` each time (run X0). The top's own cell derate then applies to
the clock-to-output arcs. A model also holds no credit for clock paths that
launch and capture share inside the block, which is worth up to 0.204 ns at
the slow corner, 0.136 ns at typ and 0.097 ns at fast (run X1), so the top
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
(``aud_data[159]`` carries 196 fF), where the difference reaches 0.038 ns at
the slow corner, and 0.050 ns holds that with a margin while an arc edited
by 0.1 ns still fails.

======  =====================  =====================  ===================
corner  worst setup (ns)       worst hold (ns)        ports over 0.050 ns
======  =====================  =====================  ===================
slow    -0.0378                +0.0301                0 of 1,356
typ     -0.0339                +0.0273                0 of 1,356
fast    -0.0309                +0.0243                0 of 1,356
======  =====================  =====================  ===================

The differences are model less block, and the same in both modes (run X1).
``make check_liberty_model_bad`` feeds the check two bad models at the slow
corner in func mode, and both fail (run X1):

============================================  =========================================================
bad model                                     result
============================================  =========================================================
the fast model                                1,311 port slacks over, setup +2.458 ns, hold -2.096 ns
the slow model with both rising setup tables  ``rx_data[0]`` setup slack 2.0958 ns against 2.1903 ns
of ``rx_data[0]`` raised by 0.1 ns
============================================  =========================================================

The delivered constraints are the sign-off constraints read on the routed
layout at all three corners and written flat, because the originals source
a helper of the sign-off installation that picks the reference registers.
``make views`` reads each one back alone on the delivered netlist and
parasitics and requires the worst setup and hold slack of every corner and
every port slack to equal those of the originals to 0.1 ps. Both modes do,
over 689 ports (run X1). ``make check_views_sdc_bad`` changes the maximum
delay of ``rx_data[0]`` from 3.0 to 3.5 ns in a copy, and the read-back
rejects it with that port's setup slack at 1.6903 ns against 2.1903 ns
(run X1).

Abstract
========

``make check_lef_pins`` compares the LEF with the GDS and the DEF. Every
signal pin must have the same name, layer and rectangle in all three, a label
of its name on its shape in the GDS, and lie on exactly one die edge. Every
supply tap of the GDS and the DEF must be a pin shape of its net in the LEF,
and every supply pin shape of the LEF must lie on drawn metal of its net in
the GDS.

==================  ==========================================================
figure              run X1
==================  ==========================================================
signal pins         687 in the LEF, the DEF, the GDS shapes and the GDS labels
rectangles          687, none differing
edges               west Metal3 62, east Metal3 300, north Metal4 256,
                    south Metal4 69
VDD                 5 taps, 41 LEF shapes on TopMetal1 and TopMetal2
VSS                 5 taps, 41 LEF shapes on TopMetal1 and TopMetal2
==================  ==========================================================

``make check_lef_pins_bad`` runs it on two copies of the LEF, one with
``rx_data[0]`` moved 0.2 um off the west edge and one with ``tx_data[0]``
renamed. The first fails on the rectangles and the edges, and the second on
the names in the DEF and both GDS layers, the rectangles and the label
(run X1).

The make targets of these checks and their bad inputs are listed in
``VIEWS_CHECKS`` of the Makefile.

ECO
===

The metal-only ECO changes one reset value of output 3's rule table on the
routed and filled database of ``build/flow`` by rewiring spare gates, and
routes the touched nets again (``flow/eco.tcl``, ``eco/``). It is redone with
``make eco eco_gds``, which leaves the layout in ``build/eco``, and its views
are written with::

   make views VIEWS_DB=build/eco/eco.odb VIEWS_DEF=build/eco/eco.def \
       VIEWS_GDS=build/eco/vychegda_rpt.gds VIEWS_NAME=vychegda_rpt_eco

followed by the targets of ``VIEWS_CHECKS`` with the same variables. On the
ECO layout that ``build/eco`` held at run X2, the views were written and read
back, and both checks passed with the same worst slacks and model
differences as on K1. The ECO's own record gives its change, figures and
sign-off.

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
Liberty        internal paths, credit for shared clock paths (up to 0.204 ns at slow), derates
               on the clock-to-output arcs, path exceptions with ``-through`` or ``-to``
               (which the router warns of), and power. Its area attribute (2,815,708 um2) is
               not the die area (3,587,130 um2).
netlist        72,474 filler and decap cells and every supply connection. It holds the 52,161
               logic, clock, tie, spare and antenna cells and the 18 SRAMs (run X1).
SPEF           nothing of the routed wires and fill. The kit has one set of extraction rules,
               so the three corner files hold the same values, 56,824 nets (run X1).
SDC            nothing of the originals. It serves the block itself, because its budgets count
               from internal register pins, and a top times the Liberty model with budgets in
               its own terms (`Port budgets`_). Driving cells name no library.
=============  ==================================================================================

Open points
===========

- No VDD shape of the block can be reached from outside the outline (see
  `Supply`_). The VDD taps lie behind the VSS ring, and the block's own
  TopMetal1 fill blocks the way beneath it in the GDS and the LEF. The fill
  needs a keep-out between each VDD tap and the die edge, or VDD needs taps
  the top can reach, before a top can join the block's VDD.
- The views describe the K1 layout. The floorplan is to be rebuilt, and the
  views and every figure here are to be made again on the new layout.
- The models lack the shared clock path credit, so a top that closes outputs
  against them has up to 0.204 ns of pessimism at the slow corner.
