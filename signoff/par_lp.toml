# The power-recovered layout: the changed design laid out afresh with the closed block's pins and outline
include = ["signoff/par.limits.toml", "signoff/par_lp.limits.toml", "signoff/par_project.toml", "signoff/par_lp_frozen.toml"]
design = "design_lp.json"

[files]
synth = "build/par_lp/synth/synth.v"
def = "build/par_lp/results/final.def"
gds = "build/par_lp/results/final.gds"
