# The kit's extra and density rules on the block's GDS, run alone with
# --only drc. They take over an hour on this die, so the main configuration
# leaves them out.
include = ["signoff/tarawera_ecr.limits.toml", "signoff/tarawera_ecr_common.toml"]
design = "design.json"

[vars]
synth = "build/tarawera_ecr/synth"
layout = "build/tarawera_ecr/layout"

[files]
synth = "$synth/tarawera_ecr.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[decks]
extra_rules = true
density = true
