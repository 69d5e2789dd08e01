=============================================
B3: port buffers with repair on global routes
=============================================

Sign-off's electrical check found 90 ports of the routed H2 layout that meet
logic with no buffer (run T1). B1 and B2 put a buffer on every port, after and
before global placement, and setup on the global routes fell to -0.61 and
-0.60 ns on the register read data of an editor (``rdata_q``). Neither was
kept, because the flow had no timing repair between the clock tree and
detailed routing, so every path that the placement estimates understated
reached the route gate unrepaired.

B3 keeps the port buffers of B2 and adds a repair on the global routes. It was
run in a scratch folder (``FLOW_DIR=build/me/flow``, 4 threads) on the
netlist of the frozen RTL, first without decap and then with the decap stage
in front of the global route.

Change
======

``flow/place.tcl`` runs ``buffer_ports -inputs -outputs`` ahead of global
placement (276 input and 341 output buffers). ``flow/groute.tcl`` then opens
an incremental global route after the first one and runs ``repair_design``,
``repair_timing -setup`` with a 0.05 ns margin and ``repair_timing -hold``
with the clock-tree stage's margins (0.1 ns, 0.2 ns at the SRAM inputs),
legalizes, closes the incremental route and repairs antennas with diodes.

Result
======

The paths of B2 come back at global route and are repaired there::

   Iter | ... |    WNS   |    TNS     |  Viol  |  Worst
      0 | ... |   -0.595 |       -1.8 |      6 | g_out\[3\].u_editor.rdata_q\[9\]$_DFFE_PP0P_/D
     1s | ... |    0.104 |        0.0 |      0 | g_out\[0\].u_editor.rdata_q\[7\]$_DFFE_PP0P_/D
   [INFO RSZ-0032] Inserted 885 hold buffers.
   [INFO GRT-0015] Inserted 51 diodes.
   route: 0 violations after detailed routing
   route: setup slack 0.674 ns, hold slack 0.071 ns after extraction
   route: 0 nets break the antenna rules

======================================  ==============  ==============  ==============
figure                                  H2              B3, no decap    B3, decap
======================================  ==============  ==============  ==============
port buffers                            none            617             617
setup at global route, before repair    -0.14 ns        -0.595 ns       -0.595 ns
setup at global route, after repair     n/a             +0.572 ns       +0.424 ns
hold buffers at global route            n/a             901             885
router violations                       0               0               0
antenna nets after routing              not checked     0               0
setup after extraction (slow)           +0.409 ns       +0.581 ns       +0.674 ns
hold after extraction (fast)            +0.053 ns       +0.068 ns       +0.071 ns
======================================  ==============  ==============  ==============

``signoff run --only timing`` on the B3 route without decap passed every
item (setup +0.164 ns, hold +0.084 ns over both modes and corners), and
``electrical/port_buffers`` passed. The hold margin at global route pads many
ends that a later extraction would pass, at a cost of 885 buffers, which was
accepted because area is not a limit here.
