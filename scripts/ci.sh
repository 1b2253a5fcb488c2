#!/usr/bin/env bash
# ===========================================================================
# ci.sh : landing checks, one line each, with a pass/fail count
# ===========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

run_step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s)"
    tail -n 30 "$log_dir/$name.log" | sed 's/^/      /'
  fi
}

# verdict of a signoff run: PASS, OPEN or PARTIAL are accepted, FAIL and ERROR are not
signoff_step() {
  local log=$1
  shift
  signoff "$@" >"$log" 2>&1
  local status=$?
  tail -n 1 "$log"
  [ $status -eq 0 ] && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

steps=${CI_STEPS:-"design flow floorplan"}

for step in $steps; do
  case $step in
    design)
      # lock, design and bench (and mutants once listed in CI_FUNCTION_CHECKS) of each level
      checks=${CI_FUNCTION_CHECKS:-lock,design,bench,mutants}
      run_step function_seq_domain signoff_step "$log_dir/function_seq_domain.out" run signoff/seq_domain.toml --only "$checks" -j 8 --out build/signoff/ci_function_seq_domain
      run_step function_olesno_seq signoff_step "$log_dir/function_olesno_seq.out" run signoff/olesno_seq.toml --only "$checks" -j 8 --out build/signoff/ci_function_olesno_seq
      ;;
    flow)
      # partition through global placement, equivalence, early sign-off of both levels
      run_step flow_equiv_early make ci-flow
      ;;
    floorplan)
      run_step floorplan_check make ci-floorplan
      ;;
  esac
done

echo
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
