#!/usr/bin/env bash
# Checks of every landing. Each step runs even if an earlier one failed, and the
# last line counts them. The two function checks of the sign-off command run
# beside the flow, on 4 cores each, since mutants take most of the time.
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

run_step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS  $name ($((SECONDS - start)) s)" > "$out/$name.status"
  else
    echo "FAIL  $name ($((SECONDS - start)) s)" > "$out/$name.status"
  fi
}

report_step() {
  local name=$1
  local status="$out/$name.status"
  if [ -f "$status" ] && grep -q '^PASS' "$status"; then
    passed=$((passed + 1))
    cat "$status"
  else
    failed=$((failed + 1))
    failures+=("$name")
    if [ -f "$status" ]; then cat "$status"; else echo "FAIL  $name (no status)"; fi
    echo "    last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log" 2>/dev/null | sed 's/^/    /'
  fi
}

step() {
  run_step "$@"
  report_step "$1"
}

# a verdict line that is no pass fails the step
signoff_function() {
  local config=$1
  local level=$2
  signoff run "$config" -j 4 --only lock,design,bench,coverage,mutants --out "$out/signoff/$level" || return 1
}

rm -f "$out"/*.status
run_step tile-function signoff_function signoff/cpr_tile.toml cpr_tile &
tile_job=$!
run_step block-function signoff_function signoff/gibli_cpr.toml gibli_cpr &
block_job=$!

step model-tests python3 -m pytest -q model/test_model.py
step cases-current python3 tests/gen_cases.py --check
step stack-cases-current python3 tests/stack/gen_stack_cases.py --check
step stack make stack-check
step control-checks make control-checks
step flow make ci-flow
step equivalence make ci-equivalence
step early make early
step floorplan make floorplan-check TILE_VIEW_STAGE=place

wait "$tile_job" "$block_job"
report_step tile-function
report_step block-function

echo "${failures[*]:+failed steps: ${failures[*]}}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
