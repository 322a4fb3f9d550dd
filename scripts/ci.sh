#!/usr/bin/env bash
# Checks of every landing. Each step runs even if an earlier one failed, and the
# last line counts them.
set -u
cd "$(dirname "$0")/.."

# One run at a time in a tree: a second one, or one left running in a tree that was cloned again,
# would write into the first one's sign-off folders. The lock lies outside the tree, so that it
# outlives a new clone.
lock="${TMPDIR:-/tmp}/gibli_cpr_ci_$(pwd | sha256sum | cut -c1-16).lock"
exec 9> "$lock"
if ! flock -n 9; then
  echo "another CI run holds $lock"
  exit 1
fi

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

# With --only the verdict is PARTIAL, and a check on the pending list still
# exits 0, so each check asked for is read back from the report.
signoff_function() {
  local config=$1
  local name=$2
  local threads=$3
  local checks=$4
  signoff run "$config" -j "$threads" --only "$checks" --out "$out/signoff/$name" || return 1
  python3 - "$out/signoff/$name/report.json" "$checks" << 'EOF'
import json
import sys

report = json.load(open(sys.argv[1]))
status = {name: report["checks"].get(name, {}).get("status", "not run") for name in sys.argv[2].split(",")}
failing = [f"{name}: {value}" for name, value in status.items() if value != "pass"]
if report["verdict"] not in ("PASS", "PARTIAL") or failing:
    print(f"verdict {report['verdict']}", *failing, sep="\n")
    sys.exit(1)
EOF
}

# Release 1.6's configurations take the same design files as the two above, whose benches run there,
# so here they get their lock and design.
low_power_function() {
  signoff_function signoff/cpr_tile_low_power.toml cpr_tile_low_power 1 lock,design || return 1
  signoff_function signoff/gibli_cpr_low_power.toml gibli_cpr_low_power 1 lock,design
}

rm -f "$out"/*.status

# function checks in the background
# The block's mutants set the length of the run. Only their middle part spreads
# over -j, when the other steps are done, and the start and the chain of proofs
# at the end run one tool at a time. The rest of the script is niced so that it
# never holds up those serial stages.
function_checks=lock,design,bench,coverage,mutants
run_step block-function signoff_function signoff/gibli_cpr.toml gibli_cpr 14 "$function_checks" &
block_job=$!
renice -n 10 -p $$ > /dev/null
run_step tile-function signoff_function signoff/cpr_tile.toml cpr_tile 2 "$function_checks" &
tile_job=$!
run_step low-power-function low_power_function &
low_power_job=$!

# model and cases
step model-tests python3 -m pytest -q model/test_model.py
step cases-current python3 tests/gen_cases.py --check
step stack-cases-current python3 tests/stack/gen_stack_cases.py --check
step check-tests python3 -m pytest -q -p no:cacheprovider tests/spare_check tests/flat_check tests/gds_layers

# simulations of the RTL
step stack make stack-check
step control-checks make control-checks

# synthesis and layout
# These steps share synthesis and the tile's placement, so they run one after
# another and make never builds the same file twice at once.
step flow make ci-flow
step equivalence make ci-equivalence
step early make early
step low-power-early make BASE=low_power early
step floorplan make floorplan-check TILE_VIEW_STAGE=place

wait "$low_power_job" "$tile_job" "$block_job"
report_step low-power-function
report_step tile-function
report_step block-function

echo "${failures[*]:+failed steps: ${failures[*]}}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
