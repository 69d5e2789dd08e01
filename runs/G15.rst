=====================================================
G15 and G16: the first layouts of release 1.5's RTL
=====================================================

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
