#!/bin/bash
# Proof for the mutant that writes the low learn queue macro on the falling edge
#
# Usage: tests/mutants/queue_ram_clock.sh [--control] [OUT]
# --control compares the macro pair alone, whose ports show the change.
set -euo pipefail
cd "$(dirname "$0")/../.."

unit=fdb_learn_queue
top=queue_ram_clock_top
if [ "${1:-}" = "--control" ]; then
  unit=fdb_queue_ram
  top=queue_ram_clock_ram_top
  shift
fi
out=${1:-build/mutants/queue_ram_clock_$unit}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# The changed unit: the first macro of the pair gets the inverted clock
awk '!done && /\.wclk +\(clk\),/ { sub(/\(clk\)/, "(!clk)"); done = 1 } { print }' \
  rtl/fdb_queue_ram.sv > "$out/fdb_queue_ram_changed.sv"
if cmp -s rtl/fdb_queue_ram.sv "$out/fdb_queue_ram_changed.sv"; then
  echo "queue_ram_clock: no wclk pin found to invert"
  exit 1
fi
diff rtl/fdb_queue_ram.sv "$out/fdb_queue_ram_changed.sv" || true

common="rtl/fdb_pkg.sv rtl/models/fakeregfile_32x46.v"
cat > "$out/miter.ys" <<YOSYS
read_slang --top $unit $common rtl/fdb_queue_ram.sv rtl/fdb_learn_queue.sv
hierarchy -top $unit
proc
flatten
rename $unit gold
design -stash gold
read_slang --top $unit $common $out/fdb_queue_ram_changed.sv rtl/fdb_learn_queue.sv
hierarchy -top $unit
proc
flatten
rename $unit gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten gold gate miter
read_verilog -formal tests/mutants/queue_ram_clock_top.v
hierarchy -top $top
proc
flatten
memory -nomap
memory_map
opt_clean
setundef -anyseq
clk2fflogic
setundef -zero -init
opt -fast
techmap
opt -fast
aigmap
stat
write_aiger -zinit $out/miter.aig
YOSYS
if ! yosys -q -l "$out/miter.log" "$out/miter.ys" > /dev/null 2>&1; then
  echo "queue_ram_clock: yosys failed, see $out/miter.log"
  exit 1
fi

# Two steps make one clk cycle. After the phase abstraction the two copies
# of every memory word are equal at each frame, so signal correspondence
# and induction can close the proof.
(cd "$out" && timeout 1800 yosys-abc -c "read_aiger miter.aig; strash; scleanup; phase -F 2; print_stats; \
  &get; &scorr; &put; print_stats; dprove" > abc.log 2>&1) || true
grep -a "lat =" "$out/abc.log" || true
result=$(grep -a "Networks are\|asserted\|UNDECIDED" "$out/abc.log" | tail -1)
echo "$result"
case "$result" in
  "Networks are equivalent."*) echo "queue_ram_clock: $unit EQUIVALENT" ;;
  *) echo "queue_ram_clock: $unit NOT PROVED, see $out/abc.log"; exit 1 ;;
esac
