#!/bin/bash
# Proof for the mutant that allows the hit-and-stale buffer write during the
# table initialization
#
# Usage: tests/mutants/hit_stale_init.sh [--unit | --control] [OUT]
# By default we prove on hearne_fdb that the changed term of buffer_write is
# never reached. --unit compares fdb_hit_stale alone with its changed copy,
# and --control asks for the buffer write without the initialization term;
# both must fail.
set -euo pipefail
cd "$(dirname "$0")/../.."

mode=design
if [ "${1:-}" = "--unit" ] || [ "${1:-}" = "--control" ]; then
  mode=${1#--}
  shift
fi
out=${1:-build/mutants/hit_stale_init_$mode}
mkdir -p "$out"
out=$(cd "$out" && pwd)

rtl=$(python3 -c "
import json
print(' '.join(json.load(open('design.json'))['files']))
")
macros="rtl/models/fakeram_256x128.v rtl/models/fakeregfile_128x64.v rtl/models/fakeregfile_32x46.v tb/models/asap7_cells.v"

# Yosys writes no AIG of the kit's clock gate, so both flows stop after the
# memories are mapped, and gate_to_enable.py moves every gated flop onto clk
# with the gate's enable. Undefined bits become free inputs and every flop
# gets its zero start before opt, which would otherwise turn a flop with a
# constant input and no start value into that constant. We run no opt after
# techmap, since it turns some mux inputs into undefined bits that then
# become free inputs.
memory_steps="memory -nomap
memory_map
opt_clean"
aig_steps="setundef -undriven -anyseq
setundef -anyseq
setundef -zero -init
opt -fast
techmap
opt_clean
dffunmap
opt_clean
aigmap
setundef -anyseq
setundef -zero -init
stat
write_aiger -zinit $out/check.aig"

if [ "$mode" = "unit" ]; then
  sed 's/&& !init_write && !writeback;/\&\& 1'"'"'b1 \&\& !writeback;/' rtl/fdb_hit_stale.sv > "$out/fdb_hit_stale_changed.sv"
  if cmp -s rtl/fdb_hit_stale.sv "$out/fdb_hit_stale_changed.sv"; then
    echo "hit_stale_init: the buffer write term was not found"
    exit 1
  fi
  diff rtl/fdb_hit_stale.sv "$out/fdb_hit_stale_changed.sv" || true
  unit="rtl/fdb_pkg.sv rtl/fdb_clock_gate.sv rtl/fdb_hit_stale_ram.sv"
  clock=clk
  cat > "$out/gated.ys" <<YOSYS
read_verilog -sv -lib $macros
read_slang --top fdb_hit_stale $unit rtl/fdb_hit_stale.sv
hierarchy -top fdb_hit_stale
proc
flatten
expose -evert t:fakeregfile_128x64
$memory_steps
rename fdb_hit_stale gold
design -stash gold
read_verilog -sv -lib $macros
read_slang --top fdb_hit_stale $unit $out/fdb_hit_stale_changed.sv
hierarchy -top fdb_hit_stale
proc
flatten
expose -evert t:fakeregfile_128x64
$memory_steps
rename fdb_hit_stale gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
write_json $out/gated.json
YOSYS
  cat > "$out/check.ys" <<YOSYS
read_json $out/enabled.json
miter -equiv -flatten gold gate miter
hierarchy -top miter
$aig_steps
YOSYS
else
  top=hit_stale_init_watch
  if [ "$mode" = "control" ]; then
    top=hit_stale_init_watch_control
  fi
  # Units that the proof does not need are cut out at their ports, which
  # leaves their outputs free
  cut="u_rst_sync_core u_rst_sync_axi u_way_* u_pending_cam u_learn_queue u_axi_slave u_regs u_cpu_access"
  cut="$cut u_sensor_if u_sensor u_passthrough"
  cut=$(for name in $cut; do printf 'hearne_fdb/%s ' "$name"; done)
  seen="init_write choice_valid place_live on_choice_word choice_blocked writeback"
  seen=$(for name in $seen; do printf 'hearne_fdb/u_hit_stale.%s ' "$name"; done)
  clock=u_design.clk
  cat > "$out/gated.ys" <<YOSYS
read_verilog -sv -lib $macros
read_slang --top hearne_fdb --keep-hierarchy --ignore-assertions $rtl
hierarchy -top hearne_fdb
proc
expose -evert $cut
flatten
expose -evert t:fakeregfile_128x64
expose $seen
read_verilog tests/mutants/hit_stale_init_watch.v
hierarchy -top $top
flatten
$memory_steps
write_json $out/gated.json
YOSYS
  cat > "$out/check.ys" <<YOSYS
read_json $out/enabled.json
hierarchy -top $top
$aig_steps
YOSYS
fi

if ! yosys -q -l "$out/gated.log" "$out/gated.ys" > /dev/null 2>&1; then
  echo "hit_stale_init: yosys failed, see $out/gated.log"
  exit 1
fi
if ! python3 tests/mutants/gate_to_enable.py --clock "$clock" "$out/gated.json" "$out/enabled.json" \
    > "$out/gates.log" 2>&1; then
  echo "hit_stale_init: gate rewrite failed, see $out/gates.log"
  exit 1
fi
tail -1 "$out/gates.log"
if ! yosys -q -l "$out/check.log" "$out/check.ys" > /dev/null 2>&1; then
  echo "hit_stale_init: yosys failed, see $out/check.log"
  exit 1
fi

(cd "$out" && timeout 1800 yosys-abc -c "read_aiger check.aig; strash; scleanup; print_stats; &get; &scorr; &put; \
  print_stats; pdr -T 1200" > abc.log 2>&1) || true
grep -a "lat =" "$out/abc.log" || true
result=$(grep -a "Property proved\|asserted\|UNDECIDED" "$out/abc.log" | tail -1)
echo "$result"
case "$result" in
  "Property proved."*) echo "hit_stale_init: $mode PROVED" ;;
  *) echo "hit_stale_init: $mode NOT PROVED, see $out/abc.log"; exit 1 ;;
esac
