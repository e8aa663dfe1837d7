include = ["signoff/tarawera_ecr_eco2.limits.toml", "signoff/tarawera_ecr_eco2_common.toml"]
design = "eco/eco2/design.json"

# The start is the routed layout of release 2.1, which make rebuilds from the
# release's own RTL and scripts.
[vars]
release = "build/tarawera_ecr/layout"
synth = "build/eco2/synth"
layout = "build/eco2/layout"

[files]
synth = "$synth/tarawera_ecr.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[frozen]
start = "$release/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only ECO on the released layout: every cell stays in its place at its size, and only spare cells are connected"

[decks]
extra_rules = false
