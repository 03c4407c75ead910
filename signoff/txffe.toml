include = "signoff/txffe.common.toml"
design = "design.json"

[files]
synth = "build/synth/txffe/txffe.v"
def = "build/pnr/txffe/final.def"
gds = "build/pnr/txffe/final.gds"
