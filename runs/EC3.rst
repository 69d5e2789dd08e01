=============================================
EC3: metal-only ECO of the 170 MHz part
=============================================

EC3 is the metal-only ECO of release 1.0 made again on the routed and filled
layout of the 170 MHz part. The frozen layout is release 1.1's, copied from
the tree of run R11 into ``build/170``; make found every stage up to the GDS
current and rebuilt nothing. ``make eco`` then ran on commit 1422101 with 4
threads, and the ECO's sign-off ran with ``--record``::

   signoff run signoff/vychegda_rpt_170_eco.toml --out build/170/signoff/vychegda_rpt_170_eco \
       -j 6 --record -D eco=build/170/eco -D frozen=build/170/flow -D design=build/170/eco/design.json

which is the command line of ``make signoff``. The change is that of
``runs/EC1.rst``: rule 3 of output 3 resets to 80000183h and drops SPD
InfoFrames (type 83h) on that output from reset, and ``eco/rtl.patch`` and
``eco/bench.patch`` apply unchanged to the part's RTL and testbench.

Registers and spares
====================

Synthesis of the patched RTL renames the same five registers of
``g_out[3].u_editor.u_rules.g_rule[3]`` as on release 1.0, from ``$_DFF_PP0_``
to ``$_DFF_PP1_``, and no other. Of the 648 free spare gates that invert,
``flow/eco.tcl`` took the nearest to each register, counting a nor2 10 um and
a nand2 20 um farther than it lies. Distances are Manhattan, between the
cells' origins.

===============  ======================  ==============  ======  ========  =====================
register         spare                   cell            inputs  distance  scan chain, position
===============  ======================  ==============  ======  ========  =====================
``action_q[0]``  ``spare_6_4_inverter``  sg13g2_inv_1    A       81.5 um   9, 322 of 390
``enable_q``     ``spare_5_3_inverter``  sg13g2_inv_1    A       92.7 um   6, 342 of 390
``type_q[0]``    ``spare_5_3_nor``       sg13g2_nor2_1   A       85.6 um   6, 343 of 390
``type_q[1]``    ``spare_5_3_nand``      sg13g2_nand2_1  A, B    33.1 um   6, 52 of 390
``type_q[7]``    ``spare_6_3_inverter``  sg13g2_inv_1    A       106.9 um  7, 45 of 390
===============  ======================  ==============  ======  ========  =====================

The spares lie 33.1 to 106.9 um from their registers, against 11.5 to
101.6 um on the K1 layout of release 1.0 (``runs/EC1.rst``).

The scan path behind ``action_q[0]``
====================================

The first ECO of this layout stopped with one net unrouted::

   eco: g_out_3_u_editor_u_rules_g_rule_3_action_q_0_eco_q has no wire
   eco: FAIL, the routed eco is not clean or changed cells

On this layout the hold repair put a buffer, ``hold22249`` (sg13g2_buf_1),
between Q of ``action_q[0]`` and the scan input of
``g_rule[5].action_q[0]``. The ECO kept only direct scan inputs on Q, so it
moved the buffer to Q_N with the functional loads, and gave Q a new net with
no load. The scan chain would then have shifted the inverse of the register
through that buffer. ``flow/eco.tcl`` now counts a buffer whose fanout ends
only in scan inputs as part of the scan path and keeps it on Q, and creates a
net for Q only where such a load exists. With that, every register keeps one
scan-path load on Q, ``action_q[0]`` through its buffer::

   eco: g_out[3].u_editor.u_rules.g_rule[3].action_q[0] takes spare spare_6_4_inverter
        (sg13g2_inv_1 on A) at 871.20 589.68 um, 81.5 um away, 1 scan path loads kept on Q
   eco: 0 violations after detailed routing
   eco: 0 nets break the antenna rules
   eco: cells added 0, removed 0, moved or changed 0
   eco: fill of 3 tiles drawn again, 13196 shapes in place of 13223

Timing of the rewired paths
===========================

``make eco_paths`` times the five spares' inputs and outputs and the five
registers' D, Q and Q_N pins on the ECO database, one corner and mode a
session, with the kit's nominal extraction that the ECO wrote
(``build/170/eco/eco.spef``) and the constraints' derates. The worst slack
over the 25 pins:

=====  ======  ==============  =============
mode   corner  setup (ns)      hold (ns)
=====  ======  ==============  =============
func   slow    +1.311          +0.350
func   typ     +2.928          +0.195
func   fast    +3.900          +0.104
shift  slow    +34.406         +0.350
shift  typ     +36.023         +0.195
shift  fast    +36.995         +0.104
=====  ======  ==============  =============

The worst setup is the data path into ``type_q[7]`` through its spare
inverter, 106.9 um away. The worst hold is Q of ``action_q[0]``, which now
drives the scan path alone, 0.027 ns below its figure in the frozen layout
(0.131 ns, ``build/170/eco/eco.log``). Per register at the slow corner in
func mode:

===============  =================  =================  =================
register         D setup / hold     Q setup / hold     Q_N setup / hold
===============  =================  =================  =================
``action_q[0]``  +2.141 / +2.521    +4.687 / +0.350    +3.646 / +0.683
``enable_q``     +1.401 / +2.912    +1.977 / +0.477    +4.212 / +0.526
``type_q[0]``    +2.595 / +2.052    +1.870 / +0.363    +1.907 / +0.549
``type_q[1]``    +2.058 / +2.545    +1.773 / +0.464    +1.851 / +0.615
``type_q[7]``    +1.311 / +3.071    +2.021 / +0.374    +2.150 / +0.436
===============  =================  =================  =================

The worst setup and hold slack (ns) over each register's five pins, at every
corner in both modes (the same table in EC3 and RE12):

===============  =====  =================  =================  =================
register         mode   slow               typ                fast
===============  =====  =================  =================  =================
``action_q[0]``  func   +2.141 / +0.350    +3.468 / +0.195    +4.248 / +0.104
                 shift  +35.236 / +0.350   +36.563 / +0.195   +37.343 / +0.104
``enable_q``     func   +1.401 / +0.477    +2.979 / +0.283    +3.937 / +0.168
                 shift  +34.496 / +0.477   +36.074 / +0.283   +37.032 / +0.168
``type_q[0]``    func   +1.870 / +0.363    +3.298 / +0.209    +4.109 / +0.118
                 shift  +34.965 / +0.363   +36.393 / +0.209   +37.204 / +0.118
``type_q[1]``    func   +1.773 / +0.464    +3.233 / +0.275    +4.067 / +0.163
                 shift  +34.868 / +0.464   +36.328 / +0.275   +37.162 / +0.163
``type_q[7]``    func   +1.311 / +0.374    +2.928 / +0.215    +3.900 / +0.122
                 shift  +34.406 / +0.374   +36.023 / +0.215   +36.995 / +0.122
===============  =====  =================  =================  =================

``make eco_paths_bad`` adds 10 ns of setup uncertainty to a copy of the
constraints, and the script fails on all 25 pins (``eco_paths: FAIL, 25
negative slacks``). The sign-off's slack check times every path of the ECO
layout with its own parasitics at maximum and minimum RC.

Project checks
==============

==============================  ===================================================================
check                           result
==============================  ===================================================================
``make eco_reference``          5 flip-flops renamed; the copy equals the synthesized netlist
                                otherwise
``make eco_reference_bad``      fails on one changed connection, as it must
``make eco_equiv``              equivalent, the renamed reference against the patched RTL
``make eco_equiv_routed``       equivalent, the ECO's routed netlist against the patched RTL
``make eco_scan_sim``           32 chains, 12,184 registers, 0 register misses
``make eco_reset_sim``          no unknown output; PASS
``make eco_check_wells``        no marker
``make check_base_layers``      every base layer equal on 12 layers, and 1,604,700 texts equal
``make check_base_layers_bad``  fails on 4 layers of a copy with one cell moved, as it must
==============================  ===================================================================

The frozen bench on the ECO (run EF3)
=====================================

The bench of the frozen design must fail on the ECO, in the run that reads
the rule tables' reset values. EF3 is the gate-level check of the ECO's
sign-off configuration with the frozen design file, run once::

   signoff run signoff/vychegda_rpt_170_eco.toml --out build/170/signoff/eco_frozen_bench \
       -j 4 --only gatesim -D design=designs/vychegda_rpt_170.json

It failed as it must, in the ``regport`` run alone, on both netlists and from
every start, and every other run passed::

   FAIL  gatesim      20 of 22 items passed, 792 s
           fail synth/test=regport: fails from seed1, seed2, seed3, ones: %Error: reg_bfm.svh:102:
           Assertion failed in vychegda_rpt_tb.reg_expect: read 404c = 80000183, expected 00000000
           (mask ffffffff)
           fail final/test=regport: fails from seed1, seed2, seed3, ones: (the same read)

404Ch is ``RULE3`` of output 3. The patched bench expects 80000183h there and
passes every run on the patched RTL and on both netlists (``runs/signoff.rst``, EC3).
Its smoke run sends SPD InfoFrames under the reset rules and counts them per
output::

   smoke: output 0 sent 11 SPD InfoFrames
   smoke: output 3 sent 0 SPD InfoFrames
   smoke: output 4 sent 11 SPD InfoFrames
