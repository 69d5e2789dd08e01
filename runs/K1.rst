======================================
K0, K1: the first pass to a filled GDS
======================================

K1 is the whole flow in the default folder on the netlist of the frozen RTL
(f444e24, 34,188 cells), 4 threads, through ``make route finish gds`` and
the project's checks, on the scripts of commit 945babf. K0 is the same flow
in a scratch folder (``FLOW_DIR=build/me/flow``) on commit 5e37314, with the
macro pairs one site apart, whose merged layout went through the kit's
Metal1, Metal2 to Metal5 and n-well tables alone.

Findings of the merged layout
=============================

The first merged layout (run G1, on the H2 route) broke three of the kit's
rules where SRAMs meet. Each SRAM draws Metal2 within 0.025 um of its
horizontal edges, so back-to-back macros were 0.05 um apart against 0.21 um
(M2.b, at every seam), Metal1 lies 0.06 um inside the side edges, so AF and
KB were 0.12 um apart against 0.18 um (M1.b), and rows one site short of a
macro side left the cells' n-well 0.24 um from the SRAM's, against 0.62 um
(NW.b). The floorplan now keeps the upper macro of a stack on the first row
boundary clear of the lower one, stops rows two sites short of a macro side,
and obstructs the gaps on Metal1 to Metal4. K0 put AF and KB one site apart,
which the kit's tables showed clean for Metal1 and Metal2 but left 725 NW.b
markers in the gap, because the n-well of both SRAMs reaches their side
edges. K1 puts them two sites (0.96 um) apart.

=====================================  ========  ========  ========
kit rule, markers                      G1        K0        K1 (Z2)
=====================================  ========  ========  ========
M1.b  Metal1 space                     505       0         0
M2.b  Metal2 space                     3,880     0         0
NW.b  n-well space, same net           1,016     725       0
M1.j to M5.j, MxFil.h  density         23        not run   0
topmetal2_pin_Offgrid                  n/a       not run   0
=====================================  ========  ========  ========

The G1 M2.b count is that of run G2 on the same seams; sign-off's DRC of run
Z1 on the K1 layout before the last fill and tap changes found 32 tap pins
off the 5 nm grid, which the power grid stage now rounds to 0.1 um.

Timing on the moved floorplan
=============================

With the macros moved, the route gate stopped the first K1 attempt at
-0.61 ns on the global routes, on the register read from
``u_regif.cap_addr[9]`` to ``g_out[3].u_editor.rdata_q[11]``. A ``nor2_2``
drove a decoded select 0.28 pF away with a 1.8 ns slew, which is legal for
the cells (limit 2.5 ns) and so left alone by ``repair_design``, and the
1,189 hold buffers of the global-route repair lengthened it after the setup
repair had met it. Repair now holds slews to 1 ns, and setup is repaired
once more after hold. The same path then meets with margin.

Result
======

::

   place: 1037782 um2 of cells over 1825612 um2 of free rows (56.8%), target density 0.63
   worst slack max 0.38
   scan: clk chains 381 to 382 registers, spread 0.26%
   decap: 7182 cells, 4618 sg13g2_decap_8 and 2564 sg13g2_decap_4, 77261 um2
   groute: 537 congested gcells after repair
   route: 0 gcell edges short of real tracks, setup slack 0.606 ns on the global routes
   route: 0 violations after detailed routing
   route: setup slack 0.680 ns, hold slack 0.040 ns after extraction
   route: 0 nets break the antenna rules
   finish: setup slack 0.681 ns at slow, hold slack 0.051 ns at fast with the fill

=======================================  ==================
figure                                   K1
=======================================  ==================
setup at placement (ideal clocks)        +0.38 ns, TNS 0
port buffers                             276 inputs, 341 outputs
clk registers, latency slow / fast       2.04 to 2.16 ns / 0.82 to 0.93 ns
decap                                    77,261 um2, 6.43% of logic
hold buffers at global route             1,239
antenna diodes                           55
router violations                        0
setup / hold after extraction, fill      +0.681 ns / +0.051 ns
trial global route                       21 tracks over, 13 edges short
zone densities                           62.0 to 64.8% against 63.1%
spare groups, worst distance             216, 146.2 um
=======================================  ==================

The trial route of the K1 floorplan is 21 tracks over the adjusted
capacity. With the pairs one site apart (K0) it was 160 tracks over, almost
all over HS0 and in the die margin west of it, although the west column had
grown by only 3.5 um. The figure moves by a factor of several with small
changes of the floorplan, while every placed design of this arrangement has
routed clean in detail.
