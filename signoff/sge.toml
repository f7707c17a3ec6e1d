include = ["signoff/sge.limits.toml", "signoff/sge_base.toml"]
design = "design.json"

[files]
synth = "build/synth/sge.v"
def = "build/layout/10_finish.def"
gds = "build/layout/10_finish.gds"

