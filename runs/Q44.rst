============================================
Q44 to Q46: register port over the east half
============================================

In Q24 the tightest gcells lay at the mouth of the top strip, next to the
register port over the west half of the corridor. Q29 to Q31 swapped the
register port and the audio links of outputs 1 to 4, and Q44 to Q46 placed the
result.

=====  ========  ===========  ================  ========  ========
run    netlist   NUM_OUTPUTS  trial overflow    WNS (ns)  TNS (ns)
=====  ========  ===========  ================  ========  ========
F5     59201a5   5            81                +0.16     0
Q44    59201a5   5            26                -0.73     -6.51
Q45    10fab7d   5            127               -1.61     -6.75
Q46    59201a5   4            45                -0.09     -0.15
=====  ========  ===========  ================  ========  ========

The trial route improved on one netlist and worsened on the other, and
placement missed the 0.33 ns limit on both at NUM_OUTPUTS 5. The register port
stays over the west half of the corridor. The failing paths of Q44 and Q45
were not traced further.
