#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_sim.sh  --  Build and run the scan shift simulation
# ----------------------------------------------------------------------------

# Usage: scan_sim.sh NETLIST CHAIN_REPORT OUT_DIR LIBERTY...

set -e
netlist=$1
chains=$2
out=$3
shift 3

for input in "$netlist" "$chains" "$@"; do
    [ -f "$input" ] || { echo "scan_sim: missing $input"; exit 1; }
done
mkdir -p "$out"

# Cell models and chain table
python3 tests/scan/cell_models.py --liberty "$@" --netlist "$netlist" \
    --provided fakeram_256x128 fakeram7_64x256 --output "$out/cells.v"
python3 tests/scan/scan_chains.py "$chains" "$out/scan_chains.svh"

# Icarus, four-state, so that an unknown bit in a chain fails the compare
iverilog -g2012 -o "$out/scan_sim.vvp" -s scan_shift_tb -I "$out" \
    "$out/cells.v" "$netlist" sim/fakeram_256x128.sv sim/fakeram7_64x256.sv tests/scan/scan_shift_tb.sv
echo "scan_sim: netlist $netlist, chains $chains"
vvp -n "$out/scan_sim.vvp"
