include = ["signoff/vychegda_rpt_170.limits.toml", "signoff/vychegda_rpt.common.toml"]
design = "designs/vychegda_rpt_170.json"

[files]
synth = "build/170/synth/vychegda_rpt.v"
def = "build/170/flow/finish.def"
gds = "build/170/flow/vychegda_rpt.gds"
