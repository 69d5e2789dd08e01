===========================================
F5: reference run at NUM_OUTPUTS 5
===========================================

F5 is ``make NUM_OUTPUTS=5 floorplan groute_trial place check_floorplan`` with
the default folders, on the RTL of commit 59201a5 (34,188 cells). It uses the
arrangement of Q23: the north pair and the log above the spine, HS2 and HS3
below it facing north, HS4 on the south edge under AF4, and a spine sized over
the width up to the rows.

The trial route is not clean. The congested gcells lie at the east end of the
north pair, over HS1 and HS0 and in the corridor beside them::

   groute_trial: 56 congested gcells
   Total          2348656        546227           23.26%             4 /  2 / 81

The nets named there are the host logic of output 0 (``valid_q``) and the
read data of HS0 (``dout_q``), which leave the top strip for the editor of
output 0.

==================================  ===============  ===============  ===============
figure                              P5 arrangement   P5 arrangement   F5
                                    (P5)             (Q37)
==================================  ===============  ===============  ===============
netlist                             10fab7d          59201a5          59201a5
trial overflow (tracks)             310              111              81
tightest gcell                      (792.0, 144.0)   (792.0, 144.0)   (777.6, 1296.0)
                                    um, 174%         um, 180%         um, 189%
setup WNS (ns)                      +0.084           -0.29            +0.16
setup TNS (ns)                      0                -0.88            0
zone densities (%)                  62.0, 61.1,      62.9, 61.1,      62.1, 61.1,
                                    62.0, 60.8,      61.7, 60.9,      60.9, 61.4,
                                    62.0, 60.9       61.7, 60.7       61.3, 63.5
core mean (%)                       61.7             62.0             61.8
==================================  ===============  ===============  ===============

Zone densities are west and editors 0 to 4. The worst path of F5 runs inside
the island scheduler of output 3::

   Startpoint: g_out[3].u_editor.u_sched.seq_state[0]$_DFFE_PP0P_
   Endpoint: g_out[3].u_editor.u_sched.slot_count[3]$_DFFE_PP0P_

``check_floorplan`` reports no miss. The supply nets pass
``check_power_grid``, and a copy of the placed DEF with DL_A turned R90 fails
the check with two misses, as it should. A global route of the placed design,
which is not a stage of the flow, gave 370 tracks. The early sign-off run was
not repeated, and the same arrangement gave 19 tracks on the netlist of P5
(Q23), so the overflow is not a property of the arrangement alone.
