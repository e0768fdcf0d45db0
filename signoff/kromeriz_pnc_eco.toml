include = ["signoff/kromeriz_pnc.common.toml", "signoff/kromeriz_pnc_eco.removed.toml"]
name = "kromeriz_pnc-eco"
design = "build/eco/design.json"

[files]
synth = "build/eco/flow/results/asap7/kromeriz_pnc/base/1_2_yosys.v"
odb = "build/eco/flow/results/asap7/kromeriz_pnc/base/6_final.odb"
gds = "build/eco/flow/results/asap7/kromeriz_pnc/base/6_final.gds"

# release 1.1's final database is the start of the change
[frozen]
start = "build/flow/results/asap7/kromeriz_pnc/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# The change copies 659 cells of the new cones and 52 registers into the
# database (change_plan.py on the patched netlist) and removes 374 dead ones.
# The release's ECO stage added 246 hold buffers in its two passes (route-10),
# and the fill stage adds fill cells beside the new cells.
[[goal]]
figure = "cells_added"
max = 1500

# 1,203 nets that the change connects, and the release stage's 858 routed
# again with the held nets it freed (route-10)
[[goal]]
figure = "nets_rerouted"
max = 3000
