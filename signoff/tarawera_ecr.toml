include = ["signoff/tarawera_ecr.limits.toml", "signoff/tarawera_ecr_common.toml"]
design = "design.json"

# Trial layouts are judged with -D synth=FOLDER -D layout=FOLDER.
[vars]
synth = "build/tarawera_ecr/synth"
layout = "build/tarawera_ecr/layout"

[files]
synth = "$synth/tarawera_ecr.v"
def = "$layout/final.def"
gds = "$layout/final.gds"
