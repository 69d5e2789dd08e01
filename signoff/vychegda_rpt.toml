include = ["signoff/vychegda_rpt.limits.toml", "signoff/vychegda_rpt.common.toml"]
design = "design.json"

[files]
synth = "build/synth/vychegda_rpt.v"
def = "build/flow/finish.def"
gds = "build/flow/vychegda_rpt.gds"
