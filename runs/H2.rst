==============================
H2: hold repair after routing
==============================

Run H2 continues H1 in the same scratch folder (``FLOW_DIR=build/f7/flow``)
with a hold repair added at the end of ``flow/route.tcl``. The clock-tree and
global-route stages of H1 are kept, so only the route stage reruns.

Change
======

When hold is negative after the first extraction, the route stage repairs
hold on the extracted wires and routes the touched nets again:

#. an incremental global route is opened,
#. ``repair_timing -hold`` pads only the ends under 0.05 ns, with no cell
   moves (the router's options in ``PNR_HOLD_REPAIR_OPTIONS``, ``tools/tools.mk``),
#. the cells are legalized and the placement is checked,
#. the wires of every signal net on a new or moved cell are destroyed,
#. the incremental global route is closed and detailed routing runs again,
#. the layout is written and extracted once more.

The stage then fails on any router violation or negative slack, as before.
Trials on the routed D7 database compared three settings, each followed by
the incremental route and a new extraction.

=======================================  ============  =============  =========
repair on D7                             hold buffers  nets rerouted  hold (ns)
=======================================  ============  =============  =========
margin 0.05 ns at every end              1,014         1,803          +0.087
margin 0.02 ns at every end              358           678            +0.074
margin 0.05 ns at the ends that miss it  13            44             +0.047
=======================================  ============  =============  =========

Each routed with no violation and kept setup at +0.537 ns, so the stage uses
the last, which changes the fewest cells.

Result
======

::

   [INFO RSZ-0046] Found 30 endpoints with hold violations.
   [INFO RSZ-0132] Resized 23 instances.
   [INFO RSZ-0032] Inserted 8 hold buffers.
   route: 24 nets routed again after hold repair
   route: 0 violations after hold repair
   route: setup slack 0.409 ns, hold slack 0.053 ns after hold repair

=========================================  ================  ================
figure                                     H1                H2
=========================================  ================  ================
violations after detailed routing          0                 0
setup WNS extracted, slow (ns)             +0.41             +0.41
setup WNS extracted, fast (ns)             +2.32             +2.32
hold WNS extracted, slow (ns)              -0.02             +0.17
hold WNS extracted, fast (ns)              -0.02             +0.05
hold TNS extracted (ns)                    -0.07             0
hold buffers after routing                                   8
cells resized after routing                                  23
nets routed again                                            24
=========================================  ================  ================

The worst hold end after the repair is
``g_out[1].u_editor.u_audio.write_active`` at the fast corner (+0.05 ns). At
the slow corner it is AF4 ``A_DIN[24]`` (+0.17 ns). The route stage took
53 s wall, of which the repair, the second detailed route (2.0 s) and the
second extraction (4.1 s) took about 15 s. The incremental global route left
an overflow of 24 on 62 nets before it rerouted their neighbours, and the
detailed router cleared every violation.

A second ``make route`` from the floorplan in an empty folder
(``build/f7/flow2``), with the options taken from the environment, gave the
same figures in 2 min 34 s wall.

Not checked
===========

The fast corner is timed on the one extraction of the route stage, not on an
extraction of its own. No sign-off was run, the shift mode was not timed, and
the rerouted nets were checked for antennas only by the router's own pass.
The option line in ``tools/tools.mk`` is not yet written. The default folder ``build/flow`` was not rerun.
