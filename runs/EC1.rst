=========================================
EC1: metal-only ECO of rule 3 of output 3
=========================================

EC1 is ``make eco`` on the routed and filled K1 layout, with the K1 database,
parasitics, DEF, GDS and chain list copied to a scratch folder
(``ECO_FROZEN_DIR=build/eco_dev``), on 4 threads and the scripts of the working
tree after commit 2c0b458. The ECO makes rule 3 of output 3 reset to
80000183h, which drops SPD InfoFrames (type 83h) on that output from reset.
The frozen RTL resets the rule to 0, so output 3 keeps them
(``doc/interface.rst``, Metal-only ECO).

Choice of the change
====================

The first choice was to drop Audio InfoFrames (84h) on output 3. The patched
bench passed every run with it, but the workload sends Audio InfoFrames as 30%
of its input packets, and output 3's islands then held 12 packets at the
fewest, against the goal of 16 (``bench_island_packets_min``). SPD InfoFrames
are not in the workload's mix, so the change was moved to them. The smoke run
of the patched bench sends them under the reset rules and counts them per
output::

   smoke: output 0 sent 2 SPD InfoFrames
   smoke: output 3 sent 0 SPD InfoFrames
   smoke: output 4 sent 2 SPD InfoFrames

Registers and spares
====================

Synthesis of the patched RTL renames exactly five registers of
``g_out[3].u_editor.u_rules.g_rule[3]`` from ``$_DFF_PP0_`` to
``$_DFF_PP1_``, and no other register. The scan flip-flop resets to 0 only, so
``flow/eco.tcl`` feeds each data input through a spare gate that inverts,
moves the loads of Q to Q_N and those of Q_N to Q, and leaves the next
register of the scan chain on Q, because a shift bypasses the data input.

===============  ======================  ==============  ======  ========
register         spare                   cell            inputs  distance
===============  ======================  ==============  ======  ========
``action_q[0]``  ``spare_5_5_inverter``  sg13g2_inv_1    A       11.5 um
``enable_q``     ``spare_4_5_inverter``  sg13g2_inv_1    A       51.1 um
``type_q[0]``    ``spare_4_5_nor``       sg13g2_nor2_1   A       52.1 um
``type_q[1]``    ``spare_3_5_inverter``  sg13g2_inv_1    A       101.6 um
``type_q[7]``    ``spare_4_5_nand``      sg13g2_nand2_1  A, B    59.0 um
===============  ======================  ==============  ======  ========

The nor2 keeps B on its tie-low net. The 23 nets touched are the five data
nets, the five new inverted data nets, the five Q nets, the four Q_N nets in
use and a new one for ``action_q[0]``, and the tie nets of spare groups 3_5,
4_5 and 5_5. The router moved one more net (``_07000_``) beside group 3_5, so
24 nets differ between the frozen DEF and the ECO DEF, and sign-off counts 25
nets rerouted.

::

   eco: 0 violations after detailed routing
   eco: 0 nets break the antenna rules
   eco: cells added 0, removed 0, moved or changed 0
   eco_fill: 2 of 96 tiles lie near a changed route
   eco: fill of 2 tiles drawn again, 11940 shapes in place of 11978

The stage takes about 100 s. Three faults of earlier attempts shaped it:

- The lower metal fill lies on the SRAMs' obstructions, between their real
  shapes, and the router counted 53,023 shorts against it. The fill is now
  taken out while the router runs and put back afterwards, drawn again only
  in the 200 um fill tiles within 2.5 um of a changed route.
- Antenna repair on the global routes put jumpers into 236 untouched nets. The
  antennas are now checked on the detailed routes and repaired only if they
  break the rules, which they did not.
- The first whole sign-off run failed ``electrical``: a nand2 with both inputs
  on the data net of ``type_q[0]`` gave its buffer a fanout of 9 against 8. A
  spare is now taken only where the data net stays within 8 loads, and a nor2
  counts as one load.

Timing
======

Setup and hold in the functional mode after extraction. The figures at the
register pins are the worst over both corners.

==========================================  ===================  ===================
figure                                      K1 (frozen)          EC1
==========================================  ===================  ===================
setup / hold, slow corner                   +0.681 / +0.155 ns   +0.681 / +0.155 ns
setup / hold, fast corner                   +2.293 / +0.051 ns   +2.293 / +0.051 ns
``action_q[0]``, D setup / hold             +2.377 / +1.195 ns   +2.317 / +1.216 ns
``enable_q``, D setup / hold                +2.636 / +1.148 ns   +2.519 / +1.191 ns
``type_q[0]``, D setup / hold               +2.862 / +0.993 ns   +2.644 / +1.095 ns
``type_q[1]``, D setup / hold               +3.437 / +0.817 ns   +3.188 / +0.905 ns
``type_q[7]``, D setup / hold               +3.113 / +0.941 ns   +2.781 / +0.987 ns
setup / hold through Q and Q_N of the five  +1.725 / +0.114 ns   +1.745 / +0.090 ns
==========================================  ===================  ===================

Checks
======

============================================  ==========================================================
check                                         result
============================================  ==========================================================
bench on the patched RTL                      15 of 15 runs pass (``signoff run --only bench``)
patched bench on the frozen RTL               smoke fails on an SPD InfoFrame of output 3 that "is from
                                              no source", regport on a read of 404Ch that gives 0
``make eco_equiv``                            EQUIVALENT, netlist of the patched RTL
``make eco_equiv_routed``                     EQUIVALENT, ECO layout netlist
frozen layout netlist against patched RTL     INCONCLUSIVE (exit 2), the rule 3 registers of output 3
                                              named as suspects
``make eco_scan_sim``                         32 chains, 11,927 registers, 0 misses
``make eco_reset_sim``                        PASS
``make eco_check_wells``                      0 markers
``make check_base_layers``                    12 base layers, every XOR empty, PASS
``make check_base_layers_bad``                Activ, GatPoly, Cont and pSD differ, FAIL as it must
============================================  ==========================================================

Sign-off
========

The whole run ``signoff run signoff/vychegda_rpt_eco.toml -D
frozen=build/eco_dev --out build/signoff_eco_dev -j 4`` on the layout before
the fanout fix ended SIGNOFF FAIL with 27 checks passed and four failed:

- ``electrical``, the fanout of 9 above, mended since. ``--only
  equiv,electrical`` on the final layout passes both.
- ``equiv``: the five registers were reported with other resets and 16
  registers with other next states. The same netlists, byte for byte, proved
  equal in ``--only logic`` and in ``--only equiv,electrical``, whose solver
  ran with ten times the conflict limit of the whole run (``-C 1000``
  against ``-C 100`` in ``equiv/abc.log``). The configuration now sets
  ``patience = 3``.
- ``drc``: NW.b1 (204), NBL.c (82) and NBL.d (205), the markers that
  ``signoff/pending`` lists as 'tool:' rows for ``vychegda_rpt`` on the frozen
  layout, with the same counts. Those rows do not cover the name
  ``vychegda_rpt_eco``. ``make eco_check_wells`` finds no marker on the ECO
  GDS.
- ``record``: ``runs/signoff.csv`` has no row for ``vychegda_rpt_eco`` yet.

``frozen`` passed every item (base layers, placement, pins, pin order,
outline and the TopMetal1, TopVia1, TopMetal2 and TopVia2 wires) with
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` at
0. Timing in both modes and corners passed with setup +0.712 ns and hold
+0.055 ns, and ``lvs``, ``routing``, ``antenna``, ``gatesim``, ``mutants``,
``coverage``, ``power`` (124.45 mW) and ``ir`` passed.
