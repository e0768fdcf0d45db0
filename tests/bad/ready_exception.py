"""Write a deliberately broken copy of the functional constraints, with one
exception on the path from the registered demapper ready, so that the
ready-path check can be seen to fail on it.

    python3 tests/bad/ready_exception.py KIND IN.sdc OUT.sdc
    make ready-path READY_SDC=OUT.sdc READY_WORK=build/ready_path_bad

KIND is max_delay (a bound to the clock gate of the far west bank),
false_path (the chip enable of the far east bank), multicycle (through the
lane's clock gate) or case (a constant on the sweep control's clock gate).
"""
import sys

EXCEPTIONS = {
    "max_delay": "set_max_delay 889 -from [get_cells {u_output.ready_q*}] "
                 "-to [get_pins {u_buf_l0_s0_even.u_gate.u_icg/ENA}]",
    "false_path": "set_false_path -setup -to [get_pins {u_buf_l1_s1_odd.u_macro/ce_in}]",
    "multicycle": "set_multicycle_path 2 -setup -from [get_clocks clk] "
                  "-through [get_pins {lanes[0].u_lane.u_gate.u_icg/ENA}]",
    "case": "set_case_analysis 0 [get_pins {u_sweep_ctrl.u_gate.u_icg/ENA}]",
}

kind, source, target = sys.argv[-3], sys.argv[-2], sys.argv[-1]
if kind not in EXCEPTIONS:
    sys.exit(f"ready_exception: unknown kind {kind}, one of {', '.join(EXCEPTIONS)}")
with open(source) as handle:
    constraints = handle.read()
if "SIGNOFF_MODE" not in constraints:
    sys.exit(f"ready_exception: {source} does not look like the project's constraints")

with open(target, "w") as handle:
    handle.write(constraints + "\n" + EXCEPTIONS[kind] + "\n")
print(f"wrote {target} with: {EXCEPTIONS[kind]}")
