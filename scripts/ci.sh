#!/usr/bin/env bash
# ===========================================================================
# ci.sh : landing checks, one line each, with a pass/fail count
# ===========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"

# Function checks of each level and the partition flow share no build
# folder, so they run side by side; the floorplan check follows the flow.
checks=${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}

step_function() {
  local level=$1
  signoff run "signoff/$level.toml" --only "$checks" -j 4 --out "build/signoff/ci_function_$level"
  local status=$?
  [ $status -eq 0 ] || return $status
  tail -n 1 "$log_dir/function_$level.log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

step_flow() {
  # partition through global placement, equivalence, early sign-off of both levels
  make ci-flow
}

step_floorplan() {
  make ci-floorplan
}

step_signoff_compare() {
  make test-signoff-compare
}

step_drc_markers() {
  make test-drc-markers
}

step_power_units() {
  make test-power-units
}

step_response_compare() {
  make test-response-compare
}

step_flat_timing_cases() {
  make test-flat-timing-report
}

step_extra_runs() {
  # the extra bench's HALTED and DCFG runs must fail on release 1.4's RTL
  # with their planned faults, and a run that does not exist must not pass
  make extra-runs-release-1.4 || return 1
  if make extra-runs-release-1.4 EXTRA_RUNS=no_such_run; then
    echo "extra-runs-release-1.4 passed a run that does not exist"
    return 1
  fi
}

# ---------------------------------------------------------------------------
# Runner
# ---------------------------------------------------------------------------

declare -A started
declare -A pids

launch() {
  local name=$1
  shift
  started[$name]=$SECONDS
  "$@" >"$log_dir/$name.log" 2>&1 &
  pids[$name]=$!
}

passed=0
failed=0

collect() {
  local name=$1
  if wait "${pids[$name]}"; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - started[$name])) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  ($((SECONDS - started[$name])) s)"
    tail -n 30 "$log_dir/$name.log" | sed 's/^/      /'
  fi
}

launch function_seq_domain step_function seq_domain
launch function_olesno_seq step_function olesno_seq
launch flow step_flow
launch signoff_compare step_signoff_compare
launch drc_markers step_drc_markers
launch power_units step_power_units
launch response_compare step_response_compare
launch flat_timing_cases step_flat_timing_cases
launch extra_runs step_extra_runs

collect signoff_compare
collect drc_markers
collect power_units
collect response_compare
collect flat_timing_cases
collect extra_runs
collect flow
launch floorplan step_floorplan
collect floorplan
collect function_seq_domain
collect function_olesno_seq

echo
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
