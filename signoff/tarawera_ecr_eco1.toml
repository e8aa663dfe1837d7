include = ["signoff/tarawera_ecr_eco1.limits.toml", "signoff/tarawera_ecr_common.toml", "signoff/tarawera_ecr_eco1_removed.toml"]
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
reason = "a functional ECO on the released layout keeps the pins, the outline and every placed cell; the cells under except are the gates and buffers of the old cones of the read data registers, which drive nothing once those registers take their new cones, and are removed"

# Targets of the ECO itself
# No cell of the release moves. The patch's synthesis gives 1,034 cells (34
# registers and 1,000 gates of their data cones); the added count leaves half
# as many again for repair and hold buffers and antenna diodes. It sweeps 578
# gates of the release netlist; the removed count leaves room for the buffers
# that the release's repair put on those cones.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1551

[[goal]]
figure = "cells_removed"
max = 600
