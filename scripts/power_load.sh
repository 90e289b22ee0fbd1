#!/bin/bash
# Power of the half-load bench on the final database, through sign-off's own power check
set -euo pipefail
cd "$(dirname "$0")/.."

design=hearne_fdb
out=build/power
run=build/signoff/${design}_load

for file in build/flow/final/$design.odb build/flow/final/$design.v; do
  if [ ! -f "$file" ]; then
    echo "power_load: $file missing, run make final first"
    exit 1
  fi
done
mkdir -p "$out"

# Run-time copies of design.json and the configuration. The configuration's
# paths stay relative to the project root, so only its design key changes.
python3 - "$design" "$out" <<'EOF'
import json
import re
import sys

design, out = sys.argv[1], sys.argv[2]
spec = json.load(open("design.json"))
spec["bench"] = {
    "top": "fdb_load_tb",
    "files": ["tb/models/thermal_monitor_ctrl_pkg.sv", "tests/fdb_load_tb.sv"],
    "inc": ["tests"],
    "data": [],
    "seconds": 40,
    "plusargs": ["+seed=1"],
}
json.dump(spec, open(f"{out}/design_load.json", "w"), indent=2)

config = open(f"signoff/{design}.toml").read()
config, count = re.subn(r'^design = "design.json"$', f'design = "{out}/design_load.json"', config, flags=re.M)
if count != 1:
    sys.exit("power_load: no design key in the configuration")
open(f"{out}/{design}_load.toml", "w").write(config)
EOF

signoff run "$out/${design}_load.toml" --only power -j 4 --out "$run" | tee "$out/signoff_load.log"

# Split by unit and class
if [ -f "$run/power/instances.tsv" ]; then
  python3 scripts/power_split.py --instances "$run/power/instances.tsv" --netlist build/flow/final/$design.v \
    --report "$run/report.json" --out "$out/split_load" | tee "$out/split_load.txt"
else
  echo "power_load: no power/instances.tsv in $run"
  exit 1
fi
