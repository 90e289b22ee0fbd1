#!/bin/bash
# Check of gate_to_enable.py against the kit's model of the clock gate
#
# Usage: tests/mutants/gate_to_enable.sh [--control] [OUT]
# --control rewrites with ENA alone and must fail.
set -euo pipefail
cd "$(dirname "$0")/../.."

mode=design
option=
if [ "${1:-}" = "--control" ]; then
  mode=control
  option=--without-se
  shift
fi
out=${1:-build/mutants/gate_to_enable_$mode}
mkdir -p "$out"
out=$(cd "$out" && pwd)

cells=tb/models/asap7_cells.v
cell="rtl/fdb_clock_gate.sv tests/mutants/gate_to_enable_cell.v"

# Rewritten copy, with the gate a black box as in the proofs
cat > "$out/gated.ys" <<YOSYS
read_verilog -sv -lib $cells
read_verilog -sv $cell
hierarchy -top gate_to_enable_cell
proc
flatten
opt_clean
write_json $out/gated.json
YOSYS
if ! yosys -q -l "$out/gated.log" "$out/gated.ys" > /dev/null 2>&1; then
  echo "gate_to_enable: yosys failed, see $out/gated.log"
  exit 1
fi
python3 tests/mutants/gate_to_enable.py $option --clock clk "$out/gated.json" "$out/enabled.json"

# Against the gate's latch model, on both clock edges
cat > "$out/check.ys" <<YOSYS
read_json $out/enabled.json
rename gate_to_enable_cell enabled
design -stash enabled
read_verilog -sv $cells
read_verilog -sv $cell
hierarchy -top gate_to_enable_cell
proc
flatten
rename gate_to_enable_cell gated
design -stash gated
design -copy-from gated -as gated gated
design -copy-from enabled -as enabled enabled
miter -equiv -flatten gated enabled miter
read_verilog -formal tests/mutants/gate_to_enable_cell.v
hierarchy -top gate_to_enable_top
proc
flatten
clk2fflogic
opt -fast
techmap
opt -fast
aigmap
setundef -zero -init
stat
write_aiger -zinit $out/check.aig
YOSYS
if ! yosys -q -l "$out/check.log" "$out/check.ys" > /dev/null 2>&1; then
  echo "gate_to_enable: yosys failed, see $out/check.log"
  exit 1
fi

# The reference must hold the gate's enable in a latch
if ! grep -q "Latch inferred for signal .*enable_latched" "$out/check.log"; then
  echo "gate_to_enable: no latch in the model of the gate, see $out/check.log"
  exit 1
fi

(cd "$out" && timeout 600 yosys-abc -c "read_aiger check.aig; strash; print_stats; pdr -T 300" > abc.log 2>&1) || true
result=$(grep -a "Property proved\|asserted\|UNDECIDED" "$out/abc.log" | tail -1)
echo "$result"
case "$result" in
  "Property proved."*) echo "gate_to_enable: $mode PROVED" ;;
  *) echo "gate_to_enable: $mode NOT PROVED, see $out/abc.log"; exit 1 ;;
esac
