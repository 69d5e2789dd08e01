include = ["signoff/vychegda_rpt4_170.limits.toml", "signoff/vychegda_rpt.common.toml"]
design = "$design"
# the gate-level runs of a whole sign-off run near their time-outs at this size
patience = 3

# eco is the folder of make eco, frozen that of the part's finished layout, and design the
# patched design file; -D design=designs/vychegda_rpt4_170.json runs the frozen bench instead
[vars]
eco = "build/rpt4_170/eco"
frozen = "build/rpt4_170/flow"
design = "build/rpt4_170/eco/design.json"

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
reason = "metal-only eco from spare cells on the routed and filled layout of the four-output part"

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

# release 1.4's power goal at the workload, as for the part
[[goal]]
figure = "power_mw"
max = 120.0
