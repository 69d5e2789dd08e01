===================================
F2: reference run at NUM_OUTPUTS 2
===================================

F2 is ``make NUM_OUTPUTS=2 SYNTH_DIR=build/flow/n2/synth FLOW_DIR=build/flow/n2
floorplan groute_trial place check_floorplan`` on the RTL of commit 59201a5
(16,861 cells).

The first attempt (Q47) stopped at the macro step. With a single northern
store, HS0 stands MX at the top of the west column and DL_A directly below it
with no strip between. Rounding DL_A to the nearest row moved it 0.9 um into
HS0, and the macro placer refused it. The stacking now moves a unit one row down where rounding would push it into
the unit above, which changes nothing at NUM_OUTPUTS 4 and 5, where every
unit has a strip above it.

=====  ================  ==========================  ========
run    trial overflow    tightest gcell              WNS (ns)
=====  ================  ==========================  ========
P2     2,280                                         +0.467
Q36    1,772             (777.6, 662.4) um, 134%     -0.51
F2     1,364             (748.8, 288.0) um, 221%     +0.47
=====  ================  ==========================  ========

The trial route stays far from clean. The core is 1593 um wide, so the
double row of outputs 0 and 1 stands at mid-height beside the delay-line
macros with a 57 um corridor, and the rows block the east edge over their
height. The zones read 61.4%, 60.0% and 59.3% against 60.3%, and
``check_floorplan`` reports no miss.
