==============================================
FE4: metal-only ECO of the four-output part
==============================================

FE4 is release 1.2's metal-only ECO made on the routed and filled layout of
the four-output part ``vychegda_rpt4_170`` (run FL4). ``make eco_gds
PART=vychegda_rpt4_170`` ran on commit d6f5639 with 4 threads, and the ECO's
sign-off ran with ``--record``, beside the part's own sign-off run FS4::

   signoff run signoff/vychegda_rpt4_170_eco.toml --out build/rpt4_170/signoff/vychegda_rpt4_170_eco \
       -j 6 --record -D eco=build/rpt4_170/eco -D frozen=build/rpt4_170/flow \
       -D design=build/rpt4_170/eco/design.json

which is the command line of ``make signoff PART=vychegda_rpt4_170``. The
change is that of ``runs/EC1.rst`` and ``runs/EC3.rst``: rule 3 of output 3
resets to 80000183h and drops SPD InfoFrames (type 83h) on that output from
reset. ``eco/rtl.patch`` and ``eco/bench.patch`` apply to the part's RTL and
bench as they do to the five-output part's; output 3 is the recording output
in both parts.

Registers and spares
====================

Synthesis of the patched RTL at four outputs renames the same five
registers of ``g_out[3].u_editor.u_rules.g_rule[3]`` from ``$_DFF_PP0_`` to
``$_DFF_PP1_``, and no other (``make eco_reference``: 5 instance names). Of
the 561 free spare gates that invert, ``flow/eco.tcl`` took the nearest to
each register, counting a nor2 10 um and a nand2 20 um farther than it lies.
Distances are Manhattan, between the cells' origins.

===============  ======================  ==============  ======  ========  =====================
register         spare                   cell            inputs  distance  scan chain, position
===============  ======================  ==============  ======  ========  =====================
``action_q[0]``  ``spare_2_2_inverter``  sg13g2_inv_1    A       62.0 um   3, 24 of 322
``enable_q``     ``spare_1_2_inverter``  sg13g2_inv_1    A       35.5 um   1, 311 of 322
``type_q[0]``    ``spare_1_2_nor``       sg13g2_nor2_1   A       90.7 um   2, 24 of 322
``type_q[1]``    ``spare_1_2_nand``      sg13g2_nand2_1  A, B    13.3 um   1, 297 of 322
``type_q[7]``    ``spare_2_2_nor``       sg13g2_nor2_1   A       40.4 um   2, 298 of 322
===============  ======================  ==============  ======  ========  =====================

The spares lie 13.3 to 90.7 um from their registers, against 33.1 to
106.9 um on the five-output layout (EC3).

``enable_q`` drives only the scan path from Q
=============================================

The first ECO of this layout stopped with one net unrouted::

   eco: g_out\[3\].u_editor.u_rules.g_rule\[3\].enable_q has no wire
   eco: FAIL, the routed eco is not clean or changed cells

Here synthesis drives every functional load of ``enable_q`` from Q_N, and Q
feeds only the scan input of the next register of chain 1. The ECO keeps the
scan path on Q and swaps the other loads, so the old Q net was left holding
the Q_N pin alone, with nothing to route. ``flow/eco.tcl`` now takes such a
net out and leaves Q_N open (commit d6f5639); the five-output ECO never
meets the case, and its ECO DEF is unchanged. With that::

   eco: g_out[3].u_editor.u_rules.g_rule[3].enable_q drives only the scan path, so Q_N is left open
        and g_out\[3\].u_editor.u_rules.g_rule\[3\].enable_q is taken out
   eco: 21 nets touched
   eco: 0 violations after detailed routing
   eco: 0 nets break the antenna rules
   eco: cells added 0, removed 0, moved or changed 0
   eco: fill of 3 tiles drawn again, 18072 shapes in place of 18091

After the ECO the flip-flop stores the inverse of ``enable_q``, so the
functional loads, which took the inverse from Q_N, take it from Q, beside the
scan input that Q has always fed.

Timing of the rewired paths
===========================

``make eco_paths PART=vychegda_rpt4_170`` times the five spares' inputs and
outputs and the five registers' D, Q and Q_N pins on the ECO database, one
corner and mode a session, with the nominal extraction that the ECO wrote
(``build/rpt4_170/eco/eco.spef``). The worst slack over the 25 pins:

=====  ======  ==============  =============
mode   corner  setup (ns)      hold (ns)
=====  ======  ==============  =============
func   slow    +1.151          +0.293
func   typ     +2.824          +0.172
func   fast    +3.830          +0.089
shift  slow    +34.246         +0.293
shift  typ     +35.919         +0.172
shift  fast    +36.925         +0.089
=====  ======  ==============  =============

The worst setup is the data path into ``type_q[7]`` through its spare nor2,
40.4 um away, and the worst hold is Q of ``type_q[7]``. Q_N of ``enable_q``
drives nothing and has no slack. Per register at the slow corner in func
mode:

===============  =================  =================  =================
register         D setup / hold     Q setup / hold     Q_N setup / hold
===============  =================  =================  =================
``action_q[0]``  +1.324 / +3.257    +4.985 / +0.325    +3.663 / +0.822
``enable_q``     +3.385 / +1.435    +1.642 / +0.430    open
``type_q[0]``    +2.131 / +2.578    +1.670 / +0.360    +1.644 / +0.599
``type_q[1]``    +1.741 / +2.654    +1.326 / +0.351    +1.393 / +0.674
``type_q[7]``    +1.151 / +3.240    +1.775 / +0.293    +1.575 / +1.543
===============  =================  =================  =================

The worst setup and hold slack (ns) over each register's pins, at every
corner in both modes:

===============  =====  =================  =================  =================
register         mode   slow               typ                fast
===============  =====  =================  =================  =================
``action_q[0]``  func   +1.324 / +0.325    +2.950 / +0.184    +3.892 / +0.101
                 shift  +34.419 / +0.325   +36.045 / +0.184   +36.987 / +0.101
``enable_q``     func   +1.642 / +0.430    +3.166 / +0.245    +4.016 / +0.140
                 shift  +34.737 / +0.430   +36.261 / +0.245   +37.111 / +0.140
``type_q[0]``    func   +1.644 / +0.360    +3.159 / +0.207    +4.017 / +0.116
                 shift  +34.739 / +0.360   +36.254 / +0.207   +37.112 / +0.116
``type_q[1]``    func   +1.326 / +0.351    +2.964 / +0.200    +3.894 / +0.111
                 shift  +34.421 / +0.351   +36.059 / +0.200   +36.989 / +0.111
``type_q[7]``    func   +1.151 / +0.293    +2.824 / +0.172    +3.830 / +0.089
                 shift  +34.246 / +0.293   +35.919 / +0.172   +36.925 / +0.089
===============  =====  =================  =================  =================

``make eco_paths_bad PART=vychegda_rpt4_170`` fails on the copy of the
constraints with 10 ns of setup uncertainty, as it must (``eco_paths: FAIL,
24 negative slacks``; the 25th pin is Q_N of ``enable_q``, which has none). The ECO's own
timing report (``build/rpt4_170/eco/eco.log``) gives a worst setup slack of
0.183 ns at the slow corner against 0.223 ns on the frozen layout, at
``g_out[3].u_editor.rule_action_q[1]``, the rule match of output 3, which
the rewired registers feed; worst hold stays 0.080 ns at the fast corner.

Project checks
==============

All ran on commit d6f5639 in one sequence (``make`` with
``PART=vychegda_rpt4_170``), beside FS4 and FE4:

==============================  ===================================================================
check                           result
==============================  ===================================================================
``make eco_reference``          5 flip-flops renamed; the copy equals the synthesized netlist
                                otherwise
``make eco_reference_bad``      fails on one changed connection, as it must
``make eco_equiv``              equivalent, the renamed reference against the patched RTL (15 s)
``make eco_equiv_routed``       equivalent, the ECO's routed netlist against the patched RTL (23 s)
``make eco_scan_sim``           32 chains, 10,078 registers shift
``make eco_reset_sim``          no unknown output; PASS
``make eco_check_wells``        no marker
``make check_base_layers``      every base layer equal to the part's GDS, on 12 layers, and
                                1,353,230 texts equal
``make check_base_layers_bad``  fails on 4 layers of a copy with one cell moved, as it must
``make views`` (ECO)            written; ``check_liberty_model``, ``check_lef_pins`` and their
                                bad-input runs pass
==============================  ===================================================================

Scan chains and test patterns
=============================

The five registers keep their chains and places (chains 1, 2 and 3), and
every chain keeps its length and order. Each of the five now holds the
inverse of the value that the part's frozen layout holds there, so patterns
generated on the part's netlist load and expect the wrong value in these
five bits, and must be generated again from the ECO's netlist, as for the
five-output part (``doc/integration.rst``).

The frozen bench on the ECO (run FF4)
=====================================

The bench of the frozen design must fail on the ECO, in the run that reads
the rule tables' reset values. FF4 is the gate-level check of the ECO's
sign-off configuration with the part's own design file and bench, run once
on commit d6f5639::

   signoff run signoff/vychegda_rpt4_170_eco.toml --only gatesim --out build/rpt4_170/signoff/frozen_bench \
       -j 4 -D eco=build/rpt4_170/eco -D frozen=build/rpt4_170/flow -D design=designs/vychegda_rpt4_170.json

It ended ``SIGNOFF FAIL``, as it must, in ``regport`` alone, on both
netlists and from every start::

   FAIL  gatesim      20 of 22 items passed, 574 s
     fail synth/test=regport: fails from seed1, seed2, seed3, ones: %Error: reg_bfm.svh:102: Assertion
          failed in vychegda_rpt_tb.reg_expect: read 404c = 80000183, expected 00000000 (mask ffffffff)
     fail final/test=regport: fails from seed1, seed2, seed3, ones: (the same)

The other 20 items pass, as in run EF3 on the five-output ECO. 404Ch is
``RULE3`` of output 3; the patched bench expects 80000183h there and passes
every run on the ECO's RTL and both netlists in FE4 (bench 15 of 15, gatesim
22 of 22).
