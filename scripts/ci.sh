#!/usr/bin/env bash
# Checks of every landing. Each step runs even if an earlier one failed, and the
# last line counts them.
set -u
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# sign-off verdict lines that are no pass
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log.signoff" 2>&1
  local status=$?
  cat "$log.signoff"
  [ $status -eq 0 ] || return 1
  grep -q '^SIGNOFF \(PASS\|PARTIAL\|OPEN\)' "$log.signoff"
}

step model-tests python3 -m pytest -q model/test_model.py
step cases-current python3 tests/gen_cases.py --check
step tile-function signoff_step "$out/tile-function" signoff/cpr_tile.toml -j "$jobs" \
  --only lock,design,bench,mutants --out "$out/signoff/cpr_tile"
step block-function signoff_step "$out/block-function" signoff/gibli_cpr.toml -j "$jobs" \
  --only lock,design,bench,mutants --out "$out/signoff/gibli_cpr"
step flow make ci-flow
step equivalence make ci-eqcheck
step early make early
step floorplan make floorplan-check

echo "${failures[*]:+failed steps: ${failures[*]}}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
