==========================================
D6: detailed route of G6 with the gate off
==========================================

Run D6 routes the G6 database in detail in a scratch folder, with the gate of
``flow/route.tcl`` removed and 8 threads. G6 overflows the adjusted capacity
by 1,092 tracks on 735 gcell edges, but no edge needs more tracks than its
layers have. The router took 18 s and stopped after 6 rounds with 239
violations::

   [INFO DRT-0199]   Number of violations = 239.
   Viol/Layer      Metal1 Metal4
   Metal Spacing       11      0
   Short              178     50

The congestion itself was routed. Round 5 reached 0 violations, and every
marker that is left lies on a macro edge, on fixed supply shapes or on cell
pins beside them. No marker is a signal wire in the crowded gcells of the
west column.

Violations
==========

=====================================  =====  ========================  ===============================
place                                  count  type                      nets
=====================================  =====  ========================  ===============================
west edge of AF0 to AF4, x = 1424.16   160    Metal1 short              VDD and VSS rails, AF macro
east edge of HS4, x = 1840.80          18     Metal1 short              VDD and VSS rails, HS4
west edge of AF0, AF1, AF3, AF4        11     Metal1 spacing            cell pins, AF macro
LOG on DL_A, y = 976.13, x 50 to 740   50     Metal4 short              VDD and VSS
=====================================  =====  ========================  ===============================

::

   violation type: Short
       srcs: net:VSS inst:g_out\[4\].u_editor.u_audio.u_ram.u_macro
       bbox = (1424.1590, 222.8000) - (1424.1610, 223.2400) on Layer Metal1
   violation type: Short
       srcs: net:VDD net:VSS
       bbox = (55.8200, 976.1300) - (58.6300, 976.1300) on Layer Metal4

Causes
======

The Metal1 obstruction of the kit's SRAMs covers the whole outline. Rows
were cut with no margin in x, so a row beside a side edge that lies on the
site grid ends exactly on the macro, and so does its followpin rail. The west
edges of the AF macros (x = 1424.16 um) and the east edge of HS4
(x = 1840.80 um) are on the site grid. The 158 rails that end at x = 1424.16
and the 18 that start at x = 1840.80 in ``pdn.def`` carry the 178
shorts. The east edges of the west column (743.15 and 824.80 um) are off the
grid, so the rows there already stop short and have no markers. Cells placed
against the AF edge bring their own Metal1 pins within 0.17 um of the
obstruction, under the 0.18 um spacing.

Every SRAM of the kit carries vertical Metal4 supply straps (``VDD!``,
``VSS!``, ``VDDARRAY!``) from its lower to its upper edge, in the LEF and in
the GDS alike. LOG (``RM_IHPSG13_1P_64x64_c2_bm_bist``, MX) stands back to
back on DL_A (``RM_IHPSG13_2P_256x32_c2_bm_bist``, R0). The two masters have
different strap pitches, so straps of one supply meet straps of the other on
the seam. The markers have no height because the shapes touch. Macros of one
master that abut (the HS0 and HS1 pair, the double rows) join straps of the
same net, which the router does not mark.

Not checked
===========

The timing that D6 printed after extraction repeats the global-route
estimates (setup +0.20 ns slow, hold -0.18 ns fast), because the stage
reported before the extracted parasitics were loaded. Read back from a SPEF of
the same database, D6 has setup +0.55 ns at the slow corner and hold
-0.01 ns at both corners. The fixes are recorded in ``runs/D7.rst``.
