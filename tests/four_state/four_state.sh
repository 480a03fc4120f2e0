#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# four_state.sh  --  Build and run the four-state simulation
# ----------------------------------------------------------------------------

# Usage: four_state.sh NETLIST OUT_DIR LIBERTY...

set -e
netlist=$1
out=$2
shift 2

for input in "$netlist" "$@"; do
    [ -f "$input" ] || { echo "four_state: missing $input"; exit 1; }
done
mkdir -p "$out"

python3 tests/scan/cell_models.py --liberty "$@" --netlist "$netlist" \
    --provided fakeram_256x128 fakeram7_64x256 --output "$out/cells.v"
iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb \
    "$out/cells.v" "$netlist" sim/fakeram_256x128.sv sim/fakeram7_64x256.sv tests/four_state/four_state_tb.sv
echo "four_state: netlist $netlist"
vvp -n "$out/four_state.vvp"
