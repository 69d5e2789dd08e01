=============================================
Q23 and Q24: store of output 4 under its FIFO
=============================================

From Q3 on, HS4 stood under the whole row of output 4, and the pins of both
macros faced a 31 um band of cells. The route of Q19 was tightest there, at
the east edge of band 4, and Q5 missed timing on the registers of KB4 in the
same band. Q23 and Q24 moved HS4 west until its east end lies under the east
end of AF4 (x = 1056.32 um). It reaches 368 um into the corridor, where
nothing has to pass below it, and KB4 and the pins of output 4 face open
rows.

=====  ========  ================  ==========================
run    netlist   trial overflow    tightest gcell
=====  ========  ================  ==========================
Q18    10fab7d   80                (633.6, 432.0) um, 184%
Q23    10fab7d   19                (734.4, 374.4) um, 107%
Q19    59201a5   46                (475.2, 835.2) um, 115%
Q24    59201a5   81                (777.6, 1296.0) um, 189%
=====  ========  ================  ==========================

The band of output 4 cleared on both netlists. On the 59201a5 netlist the
congestion moved to the east end of the north pair, so the sum over both
netlists went from 126 to 100 tracks. HS4 beside HS3 (Q16, Q17 and Q20) gave
236, 169 and 183, because its pins faced the mouth of the strip above HS3. This is
the arrangement of F5.
