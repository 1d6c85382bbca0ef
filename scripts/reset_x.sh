#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# reset_x.sh
# Four-state reset simulation of the top netlist
# -----------------------------------------------------------------------------
set -uo pipefail

out_dir="$1"
shift
netlists=("$@")
kit="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
here="$(dirname "$0")"

rm -rf "$out_dir"
mkdir -p "$out_dir"

for netlist in "${netlists[@]}"; do
  if [[ ! -s "$netlist" ]]; then
    echo "RESET-X FAIL: no netlist $netlist"
    exit 1
  fi
done

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

# Unit delay on the flops, as in the scan shift simulation
start=$SECONDS
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s reset_x_tb -o "$out_dir/reset_x.vvp" \
  "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" "$CHECK_SRAM_MODEL" "$here/../views/tpg_pll.v" \
  "${netlists[@]}" "$here/reset_x_tb.sv" > "$out_dir/build.log" 2>&1
if [[ $? -ne 0 ]]; then
  tail -20 "$out_dir/build.log"
  echo "RESET-X FAIL: the simulation did not build"
  exit 1
fi

vvp -n "$out_dir/reset_x.vvp" > "$out_dir/sim.log" 2>&1
grep -v -e 'WARNING: Writing and reading' "$out_dir/sim.log"
echo "reset simulation: $((SECONDS - start)) s"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if ! grep -q '^RESET-X PASS' "$out_dir/sim.log" || grep -q 'FAIL' "$out_dir/sim.log"; then
  echo "RESET-X FAIL"
  exit 1
fi
echo "RESET-X PASS"
