#!/bin/bash
# Proof for the mutant whose core reset no longer opens the gate of the
# lost-hit flags of words 32 to 63
#
# Usage: tests/mutants/hit_stale_lost_reset.sh [--copy | --control | --no-init] [OUT]
# By default we prove on hearne_fdb that the flag that the changed gate keeps
# never reaches a slot of the read word. --copy proves that the observer's
# copy of the flag, with the reset term, is the RTL's flag. --control asks
# for the copy without the reset term to part from the RTL's flag, and
# --no-init drops the initialization term from the lemma on the stored word;
# both must fail.
set -euo pipefail
cd "$(dirname "$0")/../.."

mode=design
keep_reset=0
compare=0
init_term=1
case "${1:-}" in
  --copy) mode=copy; keep_reset=1; compare=1; shift ;;
  --control) mode=control; compare=1; shift ;;
  --no-init) mode=no_init; init_term=0; shift ;;
esac
out=${1:-build/mutants/hit_stale_lost_reset_$mode}
mkdir -p "$out"
out=$(cd "$out" && pwd)

rtl=$(python3 -c "
import json
print(' '.join(json.load(open('design.json'))['files']))
")
macros="rtl/models/fakeram_256x128.v rtl/models/fakeregfile_32x46.v tb/models/asap7_cells.v"

# The table initialization, hit-and-stale unit and sweeper are kept, and
# every other unit is cut out at its ports, which leaves its outputs free.
cut="u_rst_sync_core u_rst_sync_axi u_lookup_front u_bank_arbiter u_way_* u_result_merge"
cut="$cut u_pending_cam u_learn_queue u_insert_engine u_axi_slave u_regs u_cpu_access"
cut="$cut u_sensor_if u_sensor u_passthrough"
cut=$(for name in $cut; do printf 'hearne_fdb/%s ' "$name"; done)
# A selection reads brackets as a pattern, so ? stands in for them
seen="rst_n hit_b_valid hit_b_id hit_dropped sweep_read sweep_word lost_hit_word"
seen="$seen held_lost_hit held_word hold_phase1 hold_phase2 read_word port_valid port_word"
seen="$seen port_data port_mask place_live place_id?0? place_bits?0? early_held_touch"
seen="$seen early_held_bits sweep_restore sweep_restore_id u_ram.u_macro.address"
seen="$seen u_ram.u_macro.word u_ram.u_macro.rdata_out"
seen=$(for name in $seen; do printf 'hearne_fdb/u_hit_stale.%s ' "$name"; done)
seen="$seen hearne_fdb/u_table_init.init_active hearne_fdb/u_table_init.init_word"
for name in word_active word_loaded word_changed request_id; do
  seen="$seen hearne_fdb/u_sweeper.$name"
done
top=hit_stale_lost_reset_watch

cat > "$out/gated.ys" <<YOSYS
read_verilog -sv -lib $macros
read_verilog tests/mutants/hit_stale_one_word.v
read_slang --top hearne_fdb --keep-hierarchy --ignore-assertions $rtl
hierarchy -top hearne_fdb
proc
expose -evert $cut
flatten
# The places are a memory until mapped, and a memory cannot be exposed
memory -nomap
memory_map
opt_clean
expose $seen
read_verilog tests/mutants/hit_stale_lost_reset_watch.v
hierarchy -top $top -chparam KEEP_RESET $keep_reset -chparam COMPARE $compare -chparam INIT_TERM $init_term
proc
flatten
memory -nomap
memory_map
opt_clean
write_json $out/gated.json
YOSYS
if ! yosys -q -l "$out/gated.log" "$out/gated.ys" > /dev/null 2>&1; then
  echo "hit_stale_lost_reset: yosys failed, see $out/gated.log"
  exit 1
fi

# Gated flops onto clk, as in hit_stale_init.sh
if ! python3 tests/mutants/gate_to_enable.py --clock u_design.clk "$out/gated.json" "$out/enabled.json" \
    > "$out/gates.log" 2>&1; then
  echo "hit_stale_lost_reset: gate rewrite failed, see $out/gates.log"
  exit 1
fi
tail -1 "$out/gates.log"

# Free inputs and the zero start before opt, as in hit_stale_init.sh
cat > "$out/check.ys" <<YOSYS
read_json $out/enabled.json
hierarchy -top $top
setundef -undriven -anyseq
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
write_aiger -zinit $out/check.aig
YOSYS
if ! yosys -q -l "$out/check.log" "$out/check.ys" > /dev/null 2>&1; then
  echo "hit_stale_lost_reset: yosys failed, see $out/check.log"
  exit 1
fi

abc() {
  (cd "$out" && timeout 1500 yosys-abc -c "read_aiger check.aig; strash; scleanup; print_stats; $1" > "$2" 2>&1) || true
}

# The observer's lemmas and the property are proved together by induction
# over one step, with BMC for the zero start. PDR alone learns no invariant of
# this size in 900 s. When the step fails, PDR looks for a trace.
if [ "$compare" = 0 ]; then
  abc "bmc3 -F 2; ind -F 2" induction.log
  grep -a "lat =" "$out/induction.log" || true
  base=$(grep -a "No output asserted\|asserted in frame" "$out/induction.log" | tail -1)
  step=$(grep -a "Networks are" "$out/induction.log" | tail -1)
  echo "$base"
  echo "$step"
  case "$base" in
    "No output asserted in 2 frames."*)
      if [ "${step%%.*}" = "Networks are equivalent" ]; then
        echo "hit_stale_lost_reset: $mode PROVED"
        exit 0
      fi
      ;;
  esac
fi

abc "pdr -T 900" abc.log
grep -a "lat =" "$out/abc.log" || true
result=$(grep -a "Property proved\|asserted\|UNDECIDED" "$out/abc.log" | tail -1)
echo "$result"
case "$result" in
  "Property proved."*) echo "hit_stale_lost_reset: $mode PROVED" ;;
  *) echo "hit_stale_lost_reset: $mode NOT PROVED, see $out/abc.log"; exit 1 ;;
esac
