======================
G5: global route of C5
======================

Run G5 routes the C5 database globally on Metal2 to Metal5 with
``flow/groute.tcl`` and times it on the global routes at both corners. It is
part of the make run of S5. The route overflows, so ``flow/route.tcl`` stops
before detailed routing. The global route takes about 70 s on 4 threads.

Result
======

==================================  ==========================
figure                              global route
==================================  ==========================
congested gcells                    473
overflow                            1,153 tracks on 610 edges
edges short of real tracks          23
tightest area                       (792.0, 201.6) to
                                    (820.8, 230.4) um, 123%
die area over 100%                  0.8%
wire length                         6.46 m on 53,454 nets
==================================  ==========================

::

   groute: 473 congested gcells
   route: 473 congested gcells, setup slack -1.769 ns on the global routes
   route: FAIL, the global route is not ready for detailed routing

================  ==========  ===========
corner            setup WNS   hold WNS
================  ==========  ===========
slow              -1.77       -0.91
fast              +2.29       -1.13
================  ==========  ===========

Setup TNS is -1.81 ns and hold TNS -45.58 ns over both corners, against 0
after the clock tree. A removal check also misses, by 0.50 ns at the fast
corner. Of the congested gcells, 470 of 473 lie west of x = 1000 um, in the
west column of macros and at the east ends of its strips (x 790 to 830 um),
where the floorplan trial of P5 already overflowed by 310 tracks.

The worst setup path, ``g_out[4].u_editor.rule_valid_q`` to
``g_out[4].u_editor.u_host.pending_q[2]``, has a gate driving 0.40 pF with a
5.1 ns slew, a net that detours around the crowded area. The worst hold ends
(``SCD`` of ``g_out[4].u_editor.u_rules`` registers) lie in the same area,
where clock nets detour too.

Settings compared
=================

Four variants were compared on the earlier S5 database, which differed from
this one by a single register upsized to ``sg13g2_sdfrbp_2``. That database
gave 646 congested gcells with the kept settings, against 473 here, so
differences of about a third are within the spread from small changes.

=====================================  ============  ===============  ==========  =========
variant                                congested     overflow         setup WNS   hold WNS
                                       gcells        (tracks)         (ns)        (ns)
=====================================  ============  ===============  ==========  =========
kept settings (Metal3 at 0.2)          646           1,746            -0.55       -0.48
Metal3 at 0.5                          1,738         4,339            -1.05       -1.05
no clock rule on upper tree levels     991           1,997            -0.36       -0.11
chains shortened by 2-opt              664           1,445            -0.64       -0.35
=====================================  ============  ===============  ==========  =========

Holding Metal3 back by 0.5 shortens detailed routing on blocks of this size
in the kit, but here it nearly tripled the congested gcells, so the stage
keeps the floorplan's 0.2 (``flow/settings.tcl``). The tree without a
non-default rule relieved the clock detours that cost hold, but raised the
congested gcells by half, so the tree keeps the rule until the floorplan
routes.

The 2-opt variant improved each chain over the eight nearest registers with
the scan ports held at its ends. It cut the chain wire from 264 to 194 mm, but
lost 0.95 ns of setup before the tree on
``u_bus_fanout.g_copy[4].copy_word[1]``, whose output carried 0.159 pF, and
setup repair after the tree needed 2,188 buffers. The cause was not traced.
The congested gcells did not fall, so the serpentine order stays.

Scan enable tree nets appear in 834 of the 1,738 congested gcells of the
Metal3 variant. They are not the cause, since every register in the area has
an enable pin, but they show that the area is crowded by registers.

Not done
========

Detailed routing was not started, because ``flow/route.tcl`` requires a
global route without congested gcells and a setup WNS above -0.13 ns (2% of
the period). No timing repair was run on the global routes. The overflow has
to be removed in the macro arrangement, which is outside these stages.
