include = "signoff/kromeriz_pnc.common.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/kromeriz_pnc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/kromeriz_pnc/base/6_final.odb"
gds = "build/flow/results/asap7/kromeriz_pnc/base/6_final.gds"
