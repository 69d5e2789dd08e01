=======================================
H1: hold margin at the SRAM inputs
=======================================

Run H1 is ``make route`` with 4 threads in a scratch folder
(``FLOW_DIR=build/f7/flow``) on the netlist of D7. Only ``flow/cts.tcl``
differs from D7, so every stage reruns from the floorplan and the stages
before the clock tree repeat those of D7.

Cause
=====

Every hold miss of D7 after extraction is a data input of an audio FIFO
(``A_DIN`` of AF4 and AF0 at the slow corner, and of AF2 as well at the fast
one) fed from an ``aud_data`` port through a repair buffer and a long net. On
such nets the placement estimates read far more delay than the extracted
route. Timed again on the routed D7 database, the worst end moves as follows
at the slow corner::

   placement estimate   0.601  rebuffer3010/X   2.992 arrival   0.195 slack (MET)
   extracted            0.351  rebuffer3010/X   2.599 arrival  -0.042 slack (VIOLATED)

The clock tree also runs faster on real wires, but the SRAM clock gains
slightly more than the launching register mean, so the data path accounts for
most of the 0.24 ns lost. The clock-tree stage already repaired hold with a
margin of 0.1 ns at every end.

Change
======

During hold repair in ``flow/cts.tcl`` a hold uncertainty of 0.1 ns is set on
the SRAM clock pins and taken off afterwards. The SRAM inputs are thus
repaired to 0.2 ns with both corners loaded, while the register ends keep
0.1 ns. The later reports of the stage time the design without the added
uncertainty.

Result
======

The tree stage reports the worst SRAM data input at +0.21 ns (AF4
``A_DIN[18]``) after repair, and the extracted route still misses at one end::

   g_out[4].u_editor.u_audio.u_ram.u_macro/A_DIN[20] ...    2.64    2.62   -0.02 (VIOLATED)
   route: setup slack 0.409 ns, hold slack -0.020 ns after extraction
   route: FAIL, negative slack after extraction (setup 0.409 ns, hold -0.020 ns)

==========================================  ================  ================
figure                                      D7                H1
==========================================  ================  ================
hold ends found by the tree stage           1,898             1,970
hold buffers of the tree stage              1,695             1,783
design area after the tree (um2)            2,187,440         2,188,795
setup WNS on the global routes, slow (ns)   -0.16             -0.14
violations after detailed routing           0                 0
detailed routing, wall (4 threads)          31 s              31 s
setup WNS extracted, slow (ns)              +0.54             +0.41
hold WNS extracted, slow (ns)               -0.04             -0.02
hold WNS extracted, fast (ns)               -0.02             -0.02
hold TNS extracted (ns)                     -0.11             -0.07
==========================================  ================  ================

The whole run took 2 min 24 s wall. The margin roughly halves the loss, at
88 more hold buffers. Setup fell by 0.13 ns at the slow corner, with the worst
end now ``g_out[3].u_editor.rdata_q[14]``, far from the FIFO inputs. Run C5
showed the same sensitivity of repair to small changes. A margin of about
0.3 ns would be needed to absorb the estimate error on these nets alone, and
it was not tried, because the estimate error differs from net to net and the
remaining ends are few. They are repaired after routing in run H2.

Not checked
===========

No sign-off was run, and the shift mode was not timed.
