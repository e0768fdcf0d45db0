#!/bin/bash
# bench tests at LANES = 2, which sign-off's bench does not run because it keeps the design's default of one lane
# usage: tests/lanes/run.sh [test ...], with LANES_RTL naming another RTL folder

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${LANES_RTL:-$root/rtl}" 2>/dev/null && pwd) || { echo "FAIL: no RTL folder"; exit 2; }
work=${LANES_WORK:-$root/build/lanes}
mkdir -p "$work"

tests=("$@")
[ ${#tests[@]} -gt 0 ] || tests=(workload realign_no_first realign_extra_first realign_cut_short lost_symbols realign_split reset_commit flush_half)

for tool in yosys verilator; do
  command -v "$tool" >/dev/null || { echo "FAIL: $tool not found"; exit 2; }
done

models=("$root/sim/fakeram7_2048x39.sv" "$root/sim/fakeram_256x64.sv")
for f in "${models[@]}" "$rtl/kromeriz_pnc.sv" "$root/tb/kromeriz_pnc_tb.sv"; do
  [ -f "$f" ] || { echo "FAIL: $f missing"; exit 2; }
done

# The bench cannot override the design's parameter, so slang elaborates the RTL with two lanes into a
# netlist, and the bench is built against it with its own LANES set to match.
yosys -q -l "$work/yosys.log" -p "
  read_slang --top kromeriz_pnc -G LANES=2 --blackboxed-module fakeram7_2048x39 --blackboxed-module fakeram_256x64 \
    $rtl/*.sv ${models[*]}
  hierarchy -top kromeriz_pnc
  proc
  opt_clean
  bmuxmap
  demuxmap
  bwmuxmap
  write_verilog -noattr $work/kromeriz_pnc_lanes2.v
" || { echo "FAIL: yosys could not elaborate the RTL, see $work/yosys.log"; exit 1; }
grep -q "output \[47:0\] dm_data;" "$work/kromeriz_pnc_lanes2.v" \
  || { echo "FAIL: the netlist does not have two lanes"; exit 1; }

# The bench's tests are one very long function, which the C++ compiler takes many minutes to
# optimize, so everything is built without optimization.
rm -rf "$work/obj"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -GLANES=2 \
  --top-module kromeriz_pnc_tb --Mdir "$work/obj" -o bench --build-jobs 2 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "${models[@]}" "$work/kromeriz_pnc_lanes2.v" "$root/tb/kromeriz_pnc_tb.sv" > "$work/verilator.log" 2>&1 \
  || { tail -20 "$work/verilator.log"; echo "FAIL: verilator could not build the bench"; exit 1; }

cd "$root"
failed=()
for test in "${tests[@]}"; do
  log=$work/$test.log
  timeout 1200 "$work/obj/bench" +test="$test" > "$log" 2>&1
  grep "^BENCH FAIL" "$log" | head -8
  if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    echo "$test: pass ($(grep -o "walltime [0-9.]* s" "$log"))"
  else
    echo "$test: FAIL, see $log"
    failed+=("$test")
  fi
done

if [ ${#failed[@]} -gt 0 ]; then
  echo "FAIL at LANES = 2: ${failed[*]}"
  exit 1
fi
echo PASS
