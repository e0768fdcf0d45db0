"""Write a deliberately broken copy of the project whose sweep loses ready
cycles, so that the backpressure run can be seen to fail on it.

    python3 tests/bad/sweep_bubble.py boundary|beat OUT
"""
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# two idle steps between symbols: the next sweep always waits for the tail of the one before
BOUNDARY = (
    "rtl/pnc_sweep_ctrl.sv",
    """                if (sweep_ready) begin
                    start_now = 1'b1;
                    slot_n    = sweep_ready_slot;
                end else begin""",
    """                if (1'b0) begin
                    start_now = 1'b1;
                    slot_n    = sweep_ready_slot;
                end else begin""",
)

# an output beat hidden for one cycle after some transfers, with the pipeline held so no data is lost
BEAT = (
    "rtl/pnc_output.sv",
    """    assign advance = ready_q | ~valid_q;
""",
    """    logic blip_q;

    always_ff @(posedge clk) begin
        blip_q <= ~core_reset & valid_q & ready_q & ~blip_q & (data_q[4:0] == 5'd0);
    end

    assign advance = (ready_q | ~valid_q) & ~blip_q;
""",
)

BEAT_VALID = (
    "rtl/pnc_output.sv",
    "    assign dm_valid = valid_q & ~core_reset;\n",
    "    assign dm_valid = valid_q & ~core_reset & ~blip_q;\n",
)

FAULTS = {"boundary": [BOUNDARY], "beat": [BEAT, BEAT_VALID]}

if len(sys.argv) != 3 or sys.argv[1] not in FAULTS:
    sys.exit("usage: sweep_bubble.py boundary|beat OUT")
kind, target = sys.argv[1], pathlib.Path(sys.argv[2])
if target.exists():
    sys.exit(f"sweep_bubble: {target} exists")

# tracked files only, so no build folder comes along
tracked = subprocess.run(["git", "-C", str(ROOT), "ls-files"], check=True, capture_output=True, text=True)
for name in tracked.stdout.splitlines():
    source = ROOT / name
    if source.is_file():
        (target / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target / name)

for path, old, new in FAULTS[kind]:
    text = (target / path).read_text()
    if text.count(old) != 1:
        sys.exit(f"sweep_bubble: the text to replace is not found exactly once in {path}")
    (target / path).write_text(text.replace(old, new))
    print(f"planted {kind} bubble in {path}")
