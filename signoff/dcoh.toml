include = ["signoff/dcoh.limits.toml", "signoff/dcoh.power.toml", "signoff/dcoh.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/dcoh.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"
