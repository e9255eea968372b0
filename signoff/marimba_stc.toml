include = ["signoff/marimba_stc.limits.toml", "signoff/marimba_stc.power.toml", "signoff/marimba_stc.base.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/10_final.def"
gds = "build/flow/10_final.gds"
