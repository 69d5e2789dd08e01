include = ["signoff/vychegda_rpt.limits.toml", "signoff/vychegda_rpt.common.toml"]
design = "$eco/design.json"
# patience = 3 triples every time-out. It was set after run EC1, whose equivalence failed at
# the rewired registers; runs/signoff.rst gives the cause that was found later and its fix.
patience = 3

# eco is the folder of make eco, frozen that of the frozen layout
[vars]
eco = "build/eco"
frozen = "build/flow"

[files]
# the synthesized netlist with the rewired flip-flops named as the layout keeps them (make
# eco_reference), so that the check matches every register by name, reset and phase
synth = "$eco/reference/vychegda_rpt.v"
def = "$eco/eco.def"
gds = "$eco/vychegda_rpt.gds"

# the eco rewires spare cells and changes wires, vias and metal fill on Metal1 to Metal5 alone
[frozen]
start = "$frozen/finish.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "metal-only eco from spare cells on the routed and filled layout"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
