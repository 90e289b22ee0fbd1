#!/bin/bash
# Sequential equivalence of the RTL in this checkout with the RTL of a commit.
#
#   scripts/rtl_equiv.sh BASE [WORK_DIR]
#
# For a change that restructures logic without changing behaviour. Both trees
# are read whole (files of design.json, top hearne_fdb, CAM_DEPTH of
# flow/config.mk) with the macros and kit cells as black boxes, flattened, and
# matched register by register by name (yosys equiv_make, equiv_simple,
# equiv_induct). Exits 0 only when equiv_status proves every compared signal
# equal; a register that is renamed, added or removed is unmatched and fails.
set -euo pipefail
base=${1:?usage: scripts/rtl_equiv.sh BASE [WORK_DIR]}
root=$(cd "$(dirname "$0")/.." && pwd)
work=${2:-$(mktemp -d)}
mkdir -p "$work/base"
git -C "$root" archive "$base" rtl | tar -x -C "$work/base"

files=$(python3 -c "import json,sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$root/design.json")
depth=$(sed -n 's/^CAM_DEPTH ?= *//p' "$root/flow/config.mk")
models="$root/rtl/models/fakeram_256x128.v $root/rtl/models/fakeregfile_32x46.v $root/rtl/models/fakeregfile_128x64.v $root/tb/models/asap7_cells.v"
boxes=""
for m in fakeram_256x128 fakeregfile_32x46 fakeregfile_128x64 thermal_monitor ICGx1_ASAP7_75t_L BUFx4_ASAP7_75t_L; do
  boxes="$boxes --blackboxed-module $m"
done
gold="$models"; gate="$models"
for f in $files; do gold="$gold $work/base/$f"; gate="$gate $root/$f"; done

read_tree() {
  cat <<EOT
read_slang --top hearne_fdb -G CAM_DEPTH=$depth --ignore-assertions $boxes $2
hierarchy -top hearne_fdb
proc; flatten; opt_clean; memory -nomap; opt_clean
rename hearne_fdb $1
design -stash $1
EOT
}
{
  read_tree gold "$gold"
  read_tree gate "$gate"
  cat <<EOT
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
EOT
} > "$work/equiv.ys"
if yosys -q -l "$work/equiv.log" "$work/equiv.ys" > /dev/null 2>&1; then
  grep -A3 "Executing EQUIV_STATUS" "$work/equiv.log" | tail -2
  echo "RTL EQUIV PASS against $base"
else
  grep -A3 "Executing EQUIV_STATUS" "$work/equiv.log" | tail -2 || true
  grep -m3 "ERROR" "$work/equiv.log" || true
  echo "RTL EQUIV FAIL against $base (log $work/equiv.log)"
  exit 1
fi
