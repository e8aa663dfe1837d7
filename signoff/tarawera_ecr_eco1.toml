include = ["signoff/tarawera_ecr_eco1.limits.toml", "signoff/tarawera_ecr_common.toml"]
design = "eco/eco1/design.json"

# The start is the routed layout of release 1.0.1, which make rebuilds from
# the release's own RTL and scripts.
[vars]
release = "build/tarawera_ecr/layout"
synth = "build/eco1/synth"
layout = "build/eco1/layout"

[files]
synth = "$synth/tarawera_ecr.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[frozen]
start = "$release/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a functional ECO on the released layout: the chip keeps its pins, outline and every placed cell"
