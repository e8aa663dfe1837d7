include = ["signoff/tarawera_ecr_143.limits.toml", "signoff/tarawera_ecr_common.toml"]
design = "design_143.json"

# The 142.9 MHz grade, at which the flow builds the layout
[[mode]]
name = "func"
sdc = ["constraints/grade_143.sdc", "constraints/func.sdc", "constraints/multicycle.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_143.sdc", "constraints/shift.sdc"]

# Trial layouts are judged with -D synth=FOLDER -D layout=FOLDER.
[vars]
synth = "build/tarawera_ecr/synth"
layout = "build/tarawera_ecr/layout"

[files]
synth = "$synth/tarawera_ecr.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Decks
# The kit's extra rules run on one core and take over an hour on a die of this
# size; a release run of a block over 10,000 cells leaves them out as well.
[decks]
extra_rules = false
