#!/bin/bash
# Macro clock-pin accesses on the RTL: the workload run of the main bench and the half-load bench
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/access
period_ns=${PERIOD_NS:-0.84}
jobs=${JOBS:-4}
mkdir -p "$out"

# RTL with the kit macro and sensor models
read -r rtl bench_files < <(python3 -c "
import json
design = json.load(open('design.json'))
rtl = [f for f in design['files'] if f != 'rtl/thermal_monitor.v']
print(','.join(rtl), ','.join(design['bench']['files']))
")
models="rtl/models/fakeram_256x128.v rtl/models/fakeregfile_32x46.v rtl/models/fakeregfile_128x64.v
  tb/models/asap7_cells.v tb/models/thermal_monitor_ctrl_pkg.sv tb/models/thermal_monitor_model.sv"
rtl=${rtl//,/ }
bench_files=${bench_files//,/ }
bench_files=${bench_files//tb\/models\/thermal_monitor_ctrl_pkg.sv/}

build() {
  local top=$1
  shift
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs "$jobs" \
    --top-module "$top" --Mdir "$out/$top" -Itb $models $rtl "$@" tests/access_count.sv \
    > "$out/$top.build.log" 2>&1 || { tail -n 30 "$out/$top.build.log"; echo "access_count: build of $top failed"; exit 1; }
}

build hearne_fdb_tb $bench_files
build fdb_load_tb tests/fdb_load_tb.sv

# Runs
run() {
  local name=$1 top=$2
  shift 2
  timeout 300 "$out/$top/V$top" "$@" +period_ns="$period_ns" > "$out/$name.log" 2>&1 || true
  if ! grep -qx "BENCH PASS" "$out/$name.log"; then
    tail -n 20 "$out/$name.log"
    echo "access_count: run $name did not pass"
    exit 1
  fi
}

run workload hearne_fdb_tb +test=workload +seed=1
run load fdb_load_tb +seed=1

python3 - "$out" "$period_ns" <<'EOF'
import re
import sys

out, period_ns = sys.argv[1], float(sys.argv[2])
access = re.compile(r"ACCESS \S*?dut\.(\S+)\.u_\w+_count (\w+) active (\d+) cycles (\d+)")
split = re.compile(r"BANKSPLIT \S*?dut\.(\S+)\.u_access_split\S* bank (\d) lookup (\d+) background (\d+) write (\d+) init (\d+) overlap (\d+)")

for name in ("workload", "load"):
    text = open(f"{out}/{name}.log").read()
    pins = access.findall(text)
    banks = split.findall(text)
    if len(pins) != 20 or len(banks) != 16:
        sys.exit(f"access_count: {name}: {len(pins)} wrapper pins and {len(banks)} banks counted, expected 20 and 16")

    # The learn queue's two macros share their wrapper's enables
    rows = []
    for path, pin, active, total in pins:
        macros = ["u_macro_lo", "u_macro_hi"] if path.endswith("u_learn_queue.u_ram") else ["u_macro"]
        for macro in macros:
            rows.append((f"{path}.{macro}", pin, int(active), int(total)))
    cycles = rows[0][3]
    print(f"\n{name}: {cycles} cycles ({cycles * period_ns:.1f} ns at {period_ns} ns)")
    print(f"{'macro':<36} {'pin':<5} {'active':>7} {'idle':>7} {'active %':>8}")
    for path, pin, active, total in rows:
        print(f"{path:<36} {pin:<5} {active:>7} {total - active:>7} {100.0 * active / total:>8.1f}")
    for label, pick in (("bank clk", lambda r: r[1] == "clk"), ("two-port", lambda r: r[1] != "clk")):
        chosen = [r for r in rows if pick(r)]
        active = sum(r[2] for r in chosen)
        print(f"{label}: {len(chosen)} pins, {active} active and {len(chosen) * cycles - active} idle pin-cycles")
    print(f"{'way':<10} {'bank':>4} {'lookup':>7} {'backgr':>7} {'write':>7} {'init':>6} {'overlap':>7}")
    totals = [0, 0, 0, 0, 0]
    for path, bank, *counts in banks:
        counts = [int(c) for c in counts]
        totals = [t + c for t, c in zip(totals, counts)]
        print(f"{path:<10} {bank:>4} {counts[0]:>7} {counts[1]:>7} {counts[2]:>7} {counts[3]:>6} {counts[4]:>7}")
    print(f"{'all banks':<15} {totals[0]:>7} {totals[1]:>7} {totals[2]:>7} {totals[3]:>6} {totals[4]:>7}")
    clock_active = {tuple(r[0].split(".")[:2]): r[2] for r in rows if r[1] == "clk"}
    for path, bank, *counts in banks:
        kinds = sum(int(c) for c in counts[:4])
        pin_count = clock_active[(path, f"u_bank_{bank}")]
        if kinds != pin_count:
            sys.exit(f"access_count: {path} bank {bank}: {kinds} accesses by kind, {pin_count} at the pin")
EOF
