include = ["signoff/vychegda_rpt4_170.limits.toml", "signoff/vychegda_rpt.common.toml"]
design = "designs/vychegda_rpt4_170.json"

[files]
synth = "build/rpt4_170/synth/vychegda_rpt.v"
def = "build/rpt4_170/flow/finish.def"
gds = "build/rpt4_170/flow/vychegda_rpt.gds"

# release 1.4's power goal at the workload
[[goal]]
figure = "power_mw"
max = 120.0
