#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# check.sh  Landing checks: model, bench, mutants, flow, early sign-off
# -----------------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
BUILD=build
OUT=$BUILD/check
mkdir -p "$OUT"

passed=0
failed=0
failures=()

# step NAME COMMAND...: runs one check, logs it and counts the verdict
step() {
  local name=$1
  shift
  local log=$OUT/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/        /'
  fi
}

# A sign-off run passes when its verdict is PARTIAL, OPEN or PASS.
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log.raw" 2>&1
  local status=$?
  cat "$log.raw"
  [ $status -eq 0 ] && grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\)" "$log.raw"
}

# =============================================================================
# Model and function
# =============================================================================

step source make --no-print-directory source

step model_tests python3 -m pytest -q model/test_meq_model.py

step script_tests python3 -m pytest -q tests/scripts/test_checks.py

step signoff_function_top signoff_step "$OUT/signoff_function_top" signoff/meq_top.toml \
  --only lock,design,bench,mutants,coverage --out "$BUILD/signoff/ci-function-top"

# The top-level bench at 16 lanes, and the unit bench of the configuration
# crossing, which watches read_hold inside the design
step bench_lanes16 scripts/bench_lanes.sh held_vector,single_subband,full_stream,reset_edge,counter_reset \
  full_update streaming_update link_rate

step unit_config_sync scripts/unit_config_sync.sh

step signoff_function_cluster signoff_step "$OUT/signoff_function_cluster" signoff/meq_cluster.toml \
  --only lock,design,bench,mutants,coverage --out "$BUILD/signoff/ci-function-cluster"

# =============================================================================
# Flow at full size
# =============================================================================

# The route gate stops a development run before detailed routing when
# global-route timing is far off; here every level is routed as far as it
# goes, and the slack check below judges the result against pending.
step flow make flow views THREADS="$THREADS" ROUTE_GATE=0

step floorplan_targets python3 scripts/check_floorplan.py "$BUILD/meq_cluster" "$BUILD/meq_top"

step layout_slack python3 scripts/check_slack.py --pending signoff/pending \
  "$BUILD/meq_cluster" "$BUILD/meq_top"

# Flat timing of the top with the partitions' netlists and parasitics, and
# the targets sign-off does not judge.
step flat_timing make flat-timing

step hierarchy_check make hierarchy-check

step targets_check make targets-check

# Slew of both routed levels against the constraints' limits, the clock
# paths' 40 ps included, on an extraction like sign-off's
step slew_check make slew-check THREADS="$THREADS"

step bump_sources python3 scripts/bump_sources.py "$BUILD/meq_top/final/meq_top.def" \
  --output signoff/meq_top.bumps.toml --check

step signoff_early_cluster signoff_step "$OUT/signoff_early_cluster" signoff/meq_cluster.toml \
  --early "$BUILD/meq_cluster/place/meq_cluster.def" --out "$BUILD/signoff/ci-early-cluster"

step signoff_early_top signoff_step "$OUT/signoff_early_top" signoff/meq_top.toml \
  --early "$BUILD/meq_top/place/meq_top.def" --out "$BUILD/signoff/ci-early-top"

step equivalence make equivalence THREADS="$THREADS" ROUTE_GATE=0

step reset_simulation make reset-sim

step scan_simulation make scan-sim

# =============================================================================
# Verdict
# =============================================================================

echo "failed checks: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
