================================
S5: scan stitching and shift run
================================

Run S5 stitches the scan chains of the placed P5 design (``NUM_OUTPUTS=5``)
and shifts a pattern through every chain in simulation. It is
``make NUM_OUTPUTS=5 FLOW_DIR=build/f4/make/flow SYNTH_DIR=build/f4/make/synth
scan_sim groute route`` on commit 59201a5 with the scripts of the clock tree
and routing block, and ``make scan_sim SCAN_STAGE=cts`` after it, all on 4
threads. The stitching stage takes about 8 s and each simulation about 5 s.

Chains
======

Every ``sg13g2_sdfrbp_1`` except the spare flops is traced to its clock port
through the clock gates. The ``clk`` registers are cut into 31 columns of
equal count from west to east, and each column is ordered up its west half
and down its east half, so both chain ends lie at the south edge beside the
scan ports. The ``clk_reg`` registers form chain 31 in the same way. Where a
chain would end on a first synchronizer stage, the last other register of the
chain takes the end instead. That happened once, in chain 31.

::

   scan: 11819 registers on clk, 108 on clk_reg
   scan: removed 12 cells that tied scan_out low
   scan: 12080 scan enable loads, 2213 old tree cells removed
   scan: scan enable tree of 1727 buffers in 5 levels
   scan: clk chains 381 to 382 registers, spread 0.26%

The 12 removed cells are the tie cell and buffers that held ``scan_out`` low.
The port buffers of ``scan_out`` now take the chain ends, and each
``scan_in`` gets a buffer of its own at its pin.

The scan enable tree left by placement repair was a chain of buffers and
inverter pairs up to 32 levels deep. It is replaced by a tree built from
location, with at most 8 loads on every driver (1,510, 189, 24 and 3 buffers,
and one at the port).

======================================  =================  =================
figure                                  placed (P5)        stitched (S5)
======================================  =================  =================
chains on clk                           none               31, 381 or 382
chain on clk_reg                        none               108 registers
chain wire, scan_in to last register    none               264 mm
scan enable tree                        2,213 cells        1,727 buffers
setup WNS, ideal clocks (ns)            -0.29              -0.45
setup TNS (ns)                          -0.88              -1.89
======================================  =================  =================

The chain wire is the Manhattan distance from each ``scan_in`` pin through
the registers in order. Chains 0 to 4 run over the west column of macros and
take 12.6 to 14.7 mm each, against 4.9 to 10.2 mm in the east. Chain 31 takes
13.3 mm, most of it from ``scan_in[31]`` at the east end of the south edge to
the register port.

The setup loss comes from the extra ``SCD`` load on every register output.
Repair after stitching inserted 88 buffers and resized 88 cells. The worst
path is the same as after placement, ``u_bus_fanout.g_copy[4].copy_word[2]``
to ``g_out[4].u_editor.rule_action_q[0]``, and it is left to repair after the
clock tree.

The first version of the stage repaired without the dont-use list of
placement, and repair turned one register into ``sg13g2_sdfrbp_2``. The
floorplan check failed on it (``flops_not_scan 1``). The stage now bars the
same cells as placement, and the check passes on the clock tree database with
0 misses.

Shift simulation
================

``scripts/scan_shift_sim.sh`` writes the netlist of the database and
simulates it with cell models read from the slow Liberty. Clocks run at the
40 ns shift period with ``test_mode`` and ``scan_en`` high. Every chain is
shifted for the longest length plus 64 clocks with a random pattern of its
own. The testbench finds the delay at which ``scan_out`` repeats ``scan_in``
and then reads every register of every chain against the pattern.

==========================================  ==========================================
netlist                                     result
==========================================  ==========================================
``scan_stitch.odb``                         PASS, 32 chains of the stitched length,
                                            0 of 11,927 registers wrong
``cts.odb`` (clock tree, hold buffers)      PASS, as above
copy of a stitched netlist with the         FAIL (exit 1), chain 3 length 381 against
``SCD`` nets of chain 3 registers 10        382, 162 registers wrong
and 11 swapped
==========================================  ==========================================

::

   scan_shift: chain 3 length 381, expected 382
   scan_shift: chain 3 register 11 holds 0, expected 1
   scan_shift: 32 chains, 11927 registers, 162 register misses
   scan_shift: failed, see build/f4/scan_sim_broken/sim.log

The broken copy was made from the first version of the stage, whose chains
are the same.

Not checked
===========

The crossing check of sign-off was not run on the stitched design, and the
shift mode (``constraints/shift.sdc``) was not timed. The simulation has no
delays, so it proves connectivity and order, not shift timing. Slew on the
scan enable tree was repaired with the enable released from case analysis,
since both modes hold it constant and leave its nets untimed.
