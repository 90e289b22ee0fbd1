#!/bin/bash
# Full rebuild to GDS, the sign-off run and the project's own checks; prints one line a step
cd "$(dirname "$0")/.."
mkdir -p build/signoff
passed=0
failed=0

run() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > build/signoff/$name.log 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of build/signoff/$name.log:"
    tail -n 25 build/signoff/$name.log
  fi
}

# The run fails here on SIGNOFF FAIL or ERROR, and also on OPEN, since an open
# item is still a miss.
# RECORD=1 renews runs/signoff.csv from this run's figures.
signoff_run() {
  local record=()
  [ "${RECORD:-0}" = 1 ] && record=(--record)
  signoff run signoff/hearne_fdb.toml "${record[@]}" --out build/signoff/hearne_fdb | tee build/signoff/verdict.txt
  [ "${PIPESTATUS[0]}" -eq 0 ] || return 1
  grep -Eq '^SIGNOFF PASS' build/signoff/verdict.txt
}

# The committed feed points must match the power grid that the flow built.
bumps() {
  openroad -python scripts/gen_bumps.py --odb build/flow/pdn/hearne_fdb.odb --out build/signoff/bumps.toml
  diff signoff/hearne_fdb.bumps.toml build/signoff/bumps.toml
}

# The flow runs on the thread counts that flow/config.mk pins.
if ! make gds; then
  echo "FAIL  flow (make gds)"
  exit 1
fi
echo "PASS  flow (make gds)"

run bumps bumps
run signoff signoff_run
run sensor_ir python3 scripts/check_sensor_ir.py build/signoff/hearne_fdb/ir/VDD_TS.voltage.csv
run scan_shift bash scripts/scan_shift.sh build/flow/final/hearne_fdb.v
run layout openroad -python scripts/check_layout.py --odb build/flow/final/hearne_fdb.odb \
  --floorplan build/flow/floorplan/hearne_fdb.odb --placed build/flow/place/hearne_fdb.odb --config flow/config.mk
run spare_reach make check-spares-final
run pin_order openroad -python scripts/check_pin_order.py --odb build/flow/final/hearne_fdb.odb
run views make check-views
for corner in slow fast; do
  run clocks_$corner env CHECK_ODB=build/flow/final/hearne_fdb.odb CHECK_CORNER=$corner \
    CHECK_SPEF=build/flow/final/hearne_fdb.spef \
    openroad -no_init -no_splash -exit -threads 4 scripts/check_clocks.tcl
done
run xcheck bash scripts/xcheck.sh

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
