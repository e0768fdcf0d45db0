include = "signoff/kromeriz_pnc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/kromeriz_pnc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/kromeriz_pnc/base/6_final.odb"
gds = "build/flow/results/asap7/kromeriz_pnc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/kromeriz_pnc.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/kromeriz_pnc.sdc"]

# ready outputs, given half the core cycle like the demapper outputs
[[timing.port]]
name = ["fft0_ready", "fft1_ready", "est_ready"]
modes = ["func"]
output_ns = [0.0, 0.400]

# symbol numbers travel with the other fft inputs
[[timing.port]]
name = ["fft0_symbol", "fft1_symbol"]
modes = ["func"]
input_ns = [0.0, 0.360]

# scan, shifted at 100 MHz by the tester
[[timing.port]]
name = ["scan_in", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 2.0]

# neighbours' drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"
