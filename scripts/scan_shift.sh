#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# scan_shift.sh
# Scan chain trace and shift simulation of one level
# -----------------------------------------------------------------------------
set -uo pipefail

out_dir="$1"
level="$2"
shift 2
netlists=("$@")
kit="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
here="$(dirname "$0")"

rm -rf "$out_dir"
mkdir -p "$out_dir"

for netlist in "${netlists[@]}"; do
  if [[ ! -s "$netlist" ]]; then
    echo "SCAN-SHIFT FAIL: $level: no netlist $netlist"
    exit 1
  fi
done

if [[ "$level" == tpg_top ]]; then
  blocks=(--block tpg_part)
  defines=(-DSCAN_TOP)
  models=("$CHECK_SRAM_MODEL" "$here/../views/tpg_pll.v")
else
  blocks=()
  defines=()
  models=()
fi

# -----------------------------------------------------------------------------
# Chains in the netlist
# -----------------------------------------------------------------------------

start=$SECONDS
python3 "$here/scan_chains.py" --top "$level" "${blocks[@]}" --args "$out_dir/chains.args" \
  "${netlists[@]}" > "$out_dir/chains.log" 2>&1
trace_status=$?
cat "$out_dir/chains.log"
if [[ ! -s "$out_dir/chains.args" ]]; then
  echo "SCAN-SHIFT FAIL: $level: no chain lengths from the netlist"
  exit 1
fi

# -----------------------------------------------------------------------------
# Shift simulation
# -----------------------------------------------------------------------------

# The flops get the kit's unit delay, so that a flop clocked early in the zero-
# delay clock tree can never race the next flop of its chain.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 "${defines[@]}" -s scan_shift_tb \
  -o "$out_dir/scan_shift.vvp" \
  "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" "${models[@]}" "${netlists[@]}" \
  "$here/scan_shift_tb.sv" > "$out_dir/build.log" 2>&1
if [[ $? -ne 0 ]]; then
  tail -20 "$out_dir/build.log"
  echo "SCAN-SHIFT FAIL: $level: the simulation did not build"
  exit 1
fi

# shellcheck disable=SC2046
vvp -n "$out_dir/scan_shift.vvp" $(cat "$out_dir/chains.args") > "$out_dir/sim.log" 2>&1
grep -v -e 'WARNING: Writing and reading' "$out_dir/sim.log"
echo "$level: $((SECONDS - start)) s"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if [[ $trace_status -ne 0 ]] || ! grep -q '^SCAN-SHIFT PASS' "$out_dir/sim.log" \
   || grep -q 'FAIL' "$out_dir/sim.log"; then
  echo "SCAN-SHIFT FAIL: $level"
  exit 1
fi
echo "SCAN-SHIFT PASS: $level"
