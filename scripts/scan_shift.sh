#!/usr/bin/env bash
# Scan shift simulation of the stitched netlist (Icarus): scripts/scan_shift.sh [NETLIST]
set -euo pipefail
cd "$(dirname "$0")/.."

design=hearne_fdb
stitch=build/flow/stitch
work=build/scan/shift${1:+_$(basename "$1" .v)}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
mkdir -p "$work"

# Netlist
# Without an argument the netlist is written from the stitch stage's database.
netlist=${1:-$work/$design.v}
if [ $# -eq 0 ]; then
  echo "read_db $stitch/$design.odb
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $netlist" > "$work/write_netlist.tcl"
  openroad -no_init -no_splash -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1
fi
if [ ! -s "$netlist" ]; then
  echo "scan_shift: no netlist at $netlist"
  exit 1
fi

# Chain lengths
chains=$stitch/chains.txt
lengths=$(awk '/^[0-9]+ /{printf "+length_%s=%s ", $1, $4}' "$chains")
if [ "$(wc -w <<< "$lengths")" -ne 16 ]; then
  echo "scan_shift: $chains does not list 16 chains"
  exit 1
fi

# Cell models
# Yosys turns each cell's Liberty functions into a plain module. The kit
# ships no Verilog for these cells, and the macros only need their ports.
# Repair after the clock tree brings SLVT cells into the final netlist.
liberty=$(ls build/flow/lib/asap7sc7p5t_*_LVT_SS_*.lib build/flow/lib/asap7sc7p5t_*_SLVT_SS_*.lib)
macros="$platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_32x46.lib $platform/lib/NLDM/fakeregfile_128x64.lib"
yosys -q -l "$work/models.log" -p "
  $(for lib in $liberty; do echo "read_liberty -ignore_miss_func $lib;"; done)
  $(for lib in $macros; do echo "read_liberty -lib $lib;"; done)
  write_verilog -noattr $work/cells.v;
  write_verilog -noattr -blackboxes $work/macros.v"

# Clock gate models
# Yosys leaves out every cell with a state table, so each clock gate of the
# libraries gets a latch model here: the enable passes while CLK is low, and
# SE opens the gate as ENA does.
for cell in $(sed -n 's/^ *cell *( *\(ICG[A-Za-z0-9_]*\) *).*/\1/p' $liberty | sort -u); do
  cat << EOF
module $cell (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule

EOF
done > "$work/clock_gates.v"

# Simulation
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  tb/scan_shift_tb.sv "$netlist" "$work/cells.v" "$work/clock_gates.v" "$work/macros.v" rtl/thermal_monitor.v \
  > "$work/compile.log" 2>&1 || { head -n 20 "$work/compile.log"; echo "scan_shift: compile failed"; exit 1; }
vvp -n "$work/scan_shift.vvp" $lengths | tee "$work/simulation.log"
grep -q '^SCAN SHIFT PASS$' "$work/simulation.log"
