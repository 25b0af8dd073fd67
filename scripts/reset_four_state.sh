#!/bin/bash
# Four-state reset simulation

set -uo pipefail
cd "$(dirname "$0")/.."

out=${RESET_DIR:-build/reset_four_state}
netlist=${1:-}
mkdir -p "$out"

finish() {
  echo "$1"
  echo "RESET FOUR-STATE FAIL"
  exit 1
}

seconds() {
  echo "$(date +%s.%N) - $1" | bc | xargs printf '%.1f'
}

# Icarus cannot parse the RTL itself (assignment patterns such as '{default: '0} and package imports in port
# lists), so Yosys elaborates it with read_slang into one flat Verilog module and nothing more. Only proc,
# flatten, bwmuxmap and opt_clean run, because the optimising passes treat X as a free value and would hide the
# very unknowns this check looks for. The SRAM macros and the kit's clock gate stay black boxes and simulate from
# their own models.
if [ -z "$netlist" ]; then
  netlist=$out/hdpc_top_net.v
  sources="rtl/hdpc_pkg.sv $(ls rtl/*.sv | grep -v hdpc_pkg.sv | tr '\n' ' ')"
  echo "reset-four-state: elaborating rtl/ with Yosys read_slang into $netlist"
  start=$(date +%s.%N)
  yosys -q -l "$out/convert.log" -p "read_slang --ignore-assertions \
      --blackboxed-module fakeram7_64x256 --blackboxed-module fakeregfile_128x64 \
      --blackboxed-module ICGx1_ASAP7_75t_R --top hdpc_top $sources models/*.sv tb/cells/icg_model.sv; \
      proc; flatten; bwmuxmap; opt_clean; write_verilog -noattr $netlist" > /dev/null 2>&1 \
    || finish "reset-four-state: Yosys failed, see $out/convert.log"
  echo "reset-four-state: netlist written in $(seconds "$start") s"
else
  echo "reset-four-state: simulating the given netlist $netlist"
fi

# refuse a netlist that would start from anything but X
if grep -q -E '^\s*initial\b|^\s*reg\b[^;]*=' "$netlist"; then
  finish "reset-four-state: $netlist gives registers an initial value"
fi

echo "reset-four-state: compiling with Icarus Verilog"
start=$(date +%s.%N)
iverilog -g2012 -o "$out/reset_four_state.vvp" -s reset_four_state_tb tb/reset_four_state_tb.sv "$netlist" \
    models/*.sv tb/cells/icg_model.sv > "$out/compile.log" 2>&1 \
  || { tail -n 20 "$out/compile.log"; finish "reset-four-state: Icarus failed to compile, see $out/compile.log"; }
echo "reset-four-state: compiled in $(seconds "$start") s"

# Simulate both reset orders: both pins low from time 0, and rst_n falling first and rising first.
failed=0
for order in together core_first; do
  log=$out/simulation_$order.log
  echo "reset-four-state: simulating, reset order $order"
  start=$(date +%s.%N)
  vvp -n "$out/reset_four_state.vvp" "+order=$order" ${RESET_CASE:+"+case=$RESET_CASE"} 2>&1 \
    | grep -v -e '^VCD' -e '\$finish called' | tee "$log"
  echo "reset-four-state: simulated in $(seconds "$start") s, log in $log"

  # pass only on the bench's own last line
  if [ "$(tail -n 1 "$log")" != "RESET FOUR-STATE PASS" ]; then
    echo "reset-four-state: reset order $order failed"
    failed=$((failed + 1))
  fi
done

if [ $failed -ne 0 ]; then
  echo "RESET FOUR-STATE FAIL"
  exit 1
fi
echo "RESET FOUR-STATE PASS"
