include = "signoff/kromeriz_pnc.common.toml"
name = "kromeriz_pnc-eco"
design = "build/eco/design.json"

[files]
synth = "build/eco/flow/results/asap7/kromeriz_pnc/base/1_2_yosys.v"
odb = "build/eco/flow/results/asap7/kromeriz_pnc/base/6_final.odb"
gds = "build/eco/flow/results/asap7/kromeriz_pnc/base/6_final.gds"
