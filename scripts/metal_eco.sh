#!/bin/bash
# Metal-only change: route the changed nets among the held wires, splice, compare and time
# Usage, from the project's root:
#   scripts/metal_eco.sh START.def PATCHED.def CHANGED_NETS OUT_DIR
# METAL_BUILD names another build folder for the run-time Liberty copies.
set -euo pipefail
if [ $# -ne 4 ]; then
  echo "usage: $0 START.def PATCHED.def CHANGED_NETS OUT_DIR" >&2
  exit 2
fi
start=$1
patched=$2
nets=$3
out=$4
mkdir -p "$out"

# Flow settings
# They come from the Makefile unless the caller has set the kit's LEFs itself.
if [ -z "${LIB_TECH_LEF:-}" ]; then
  settings=$(make -s --no-print-directory -f Makefile -f - metal-settings ${METAL_BUILD:+BUILD=$METAL_BUILD} <<'EOF'
metal-settings:
	@$(foreach name,PLATFORM_DIR LIB_TECH_LEF LIB_CELL_LEFS LIB_MACRO_LEFS LIB_CELL_FILES LIB_MACRO_FILES \
	  CTS_FAST_CELL_FILES CTS_FAST_MACRO_FILES REPAIR_SLVT_SLOW_FILES REPAIR_SLVT_FAST_FILES FUNC_SDC \
	  ROUTE_MIN_LAYER ROUTE_MAX_LAYER ROUTE_CLOCK_MIN_LAYER ROUTE_END_ITERATION,echo "export $(name)='$($(name))'";)
EOF
)
  eval "$settings"
fi
for file in $LIB_CELL_FILES $CTS_FAST_CELL_FILES $REPAIR_SLVT_SLOW_FILES $REPAIR_SLVT_FAST_FILES; do
  if [ ! -f "$file" ]; then
    echo "missing Liberty $file (make $file, or set METAL_BUILD)" >&2
    exit 1
  fi
done

# Route
METAL_DEF=$patched METAL_NETS=$nets METAL_OUT=$out/route \
  /usr/bin/time -v -o "$out/route.time" openroad -no_init -no_splash -exit -threads 4 scripts/metal_route.tcl \
  > "$out/route.log" 2>&1 || { tail -n 20 "$out/route.log"; echo "route: FAILED, log in $out/route.log"; exit 1; }
grep -E "Elapsed|Maximum resident" "$out/route.time"
cat "$out/route/summary.txt"

# Splice and compare
python3 scripts/metal_splice.py splice --patched "$patched" --routed "$out/route/routed.def" --nets "$nets" \
  --out "$out/result.def"
python3 scripts/metal_splice.py compare --start "$start" --result "$out/result.def" --nets "$nets" \
  --report "$out/compare.txt" | tail -n 2

# Router checks near the changed nets, and timing, before and after
box=$(python3 scripts/metal_splice.py box --layout "$out/result.def" --nets "$nets")
for side in start result; do
  layout=$start
  [ $side = result ] && layout=$out/result.def
  METAL_LAYOUT=$layout METAL_TIMING=$out/check_$side.txt METAL_NETS=$nets METAL_DRC_BOX=$box \
    /usr/bin/time -v -o "$out/check_$side.time" openroad -no_init -no_splash -exit -threads 4 scripts/metal_check.tcl \
    > "$out/check_$side.log" 2>&1 || { tail -n 20 "$out/check_$side.log"; echo "check: FAILED on $layout"; exit 1; }
done
cat "$out/check_start.txt" "$out/check_result.txt"
python3 scripts/metal_splice.py markers --start "$out/check_start.drc" --result "$out/check_result.drc"
