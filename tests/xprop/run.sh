#!/bin/bash
# four-state check that no control output of kromeriz_pnc is unknown after reset,
# with both clocks running and all inputs idle
# usage: tests/xprop/run.sh [rtl folder]

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" 2>/dev/null && pwd) || { echo "FAIL: no RTL folder"; exit 2; }
work=${XPROP_WORK:-$root/build/xprop}
mkdir -p "$work"

for tool in iverilog vvp yosys; do
  command -v "$tool" >/dev/null || { echo "FAIL: $tool not found"; exit 2; }
done

models=("$root/sim/fakeram7_2048x39.sv" "$root/sim/fakeram_256x64.sv")
for f in "${models[@]}" "$rtl/kromeriz_pnc.sv"; do
  [ -f "$f" ] || { echo "FAIL: $f missing"; exit 2; }
done

# Icarus does not take every construct of the RTL, so the RTL is elaborated by slang into a
# plain netlist first. Initial values are removed to keep reset, not declarations, in charge.
yosys -m slang -q -l "$work/yosys.log" -p "
  read_slang --top kromeriz_pnc --blackboxed-module fakeram7_2048x39 --blackboxed-module fakeram_256x64 \
    $rtl/*.sv ${models[*]}
  hierarchy -top kromeriz_pnc
  proc
  opt_clean
  bmuxmap
  demuxmap
  bwmuxmap
  setattr -unset init w:*
  write_verilog -noattr $work/kromeriz_pnc_netlist.v
" || { echo "FAIL: yosys could not elaborate the RTL, see $work/yosys.log"; exit 1; }

iverilog -g2012 -o "$work/xprop.vvp" -s xprop_tb "$root/tests/xprop/xprop_tb.sv" \
  "$work/kromeriz_pnc_netlist.v" "${models[@]}" > "$work/iverilog.log" 2>&1 \
  || { cat "$work/iverilog.log"; echo "FAIL: iverilog could not compile the netlist"; exit 1; }

vvp -n "$work/xprop.vvp" > "$work/xprop.log" 2>&1
cat "$work/xprop.log"
if grep -q "^XPROP PASS" "$work/xprop.log" && ! grep -q "XPROP FAIL" "$work/xprop.log"; then
  echo PASS
  exit 0
fi
echo FAIL
exit 1
