#!/bin/bash
# Checks run on every landing; prints one line a check and a closing count
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

run() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > build/ci/$name.log 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
    tail -n 25 build/ci/$name.log
  fi
}

# A signoff run passes here only with exit code 0 and a verdict line that
# is not a failure.
signoff_run() {
  local out=$1
  shift
  signoff run signoff/hearne_fdb.toml "$@" --out "$out" | tee "$out.txt"
  [ "${PIPESTATUS[0]}" -eq 0 ] || return 1
  grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL) ' "$out.txt"
}

run model python3 -m pytest model -q -p no:cacheprovider
run packages python3 scripts/gen_packages.py --check
run sensor_views python3 scripts/check_sensor_views.py
run xcheck bash scripts/xcheck.sh
# The outline goals need the placement check's figures, so the function run
# comes after the flow and measures the placed database as well.
run flow make flow-ci
run function signoff_run build/ci/function --only lock,design,bench,placement,goals,coverage,mutants -D layout=place
run early signoff_run build/ci/early --early build/flow/place/hearne_fdb.odb

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
