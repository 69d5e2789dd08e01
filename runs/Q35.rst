=====================================
Q35 and Q43: the log at NUM_OUTPUTS 4
=====================================

Q34 to Q36 placed the arrangement of Q23 with the log always north of the
spine. At NUM_OUTPUTS 5 it met timing, but at NUM_OUTPUTS 4 the write enable
of HS0 missed by 1.01 ns, through a chain of single-strength gates with slews
up to 1.4 ns::

   Startpoint: g_out[0].u_editor.u_sched.take_slot_q[2]$_DFF_PP0_
   Endpoint: g_out[0].u_editor.u_host.u_ram.u_macro
                                       -1.014   slack (VIOLATED)

With the log north, the strip under HS1 carries two pin edges, and the
scheduler of output 0 was placed further from HS0. The path was not traced
further. Q43 put the log south again at NUM_OUTPUTS 4, as in P4.

=====  ===========  ========  ========  ================
run    NUM_OUTPUTS  log       WNS (ns)  trial overflow
=====  ===========  ========  ========  ================
Q38    4            as in P4  +0.37     72
Q35    4            north     -1.01     40
Q43    4            south     +0.05     30
Q34    5            north     +0.16     81
Q42    5            south     -0.10     127
=====  ===========  ========  ========  ================

The log therefore follows the rule of P4, on the half with fewer host stores
and on a tie on the south half, with the store on the south edge counted for
the south half. That puts it north at NUM_OUTPUTS 5 and south at 4 and 2.
F4 repeats Q43 with the final scripts and gives the same figures.
