include = "signoff/kromeriz_pnc.limits.toml"
patience = 4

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

# scan, shifted at 100 MHz by the tester
[[timing.port]]
name = ["scan_in", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 2.0]

# every other port in shift mode, driven and strobed by the tester
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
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

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "in func mode rst_n reaches only the first flop of the two-flop reset synchronizer, so it is bounded as one asynchronous input"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer, so rst_n reaches every core flop it clears; the tester drives it at the shift clock and holds it still while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.request_q", "u_config_cdc.acknowledge_q", "u_config_cdc.config_valid", "u_status_cdc.request_q", "u_status_cdc.acknowledge_q"]
reason = "four-phase request and acknowledge of the configuration and status crossings, and the core's configuration-valid flag (valid_q in the RTL, named after the output it drives in the netlist), which asks the fabric for a resend"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.hold_*", "u_status_cdc.snapshot_*"]
reason = "held configuration and status snapshot, read only after the synchronized request"

[[allow]]
what = "unread_input"
names = ["hsize"]
reason = "every access is a word access, so the transfer size is not decoded"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]"]
reason = "registers are addressed by word, so the byte offset within the word is not decoded"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "a transfer starts on NONSEQ or SEQ, told apart from IDLE and BUSY by htrans[1] alone"

[[allow]]
what = "unread_input"
names = ["hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no writable register field lies above bit 23, so the top byte of a write is not stored"

[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "the slave inserts no wait state and always answers OKAY"
