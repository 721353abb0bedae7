#!/usr/bin/env bash
#------------------------------------------------------------------------------
# ci_steps.sh : run the CI steps and count the outcome
#------------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

run_step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$(date +%s)
  echo "=== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED ($(( $(date +%s) - start )) s), last lines of $log:"
    tail -n 40 "$log"
  fi
  tail -n 3 "$log" | sed 's/^/    /'
}

# Steps
for step in "$@"; do
  run_step "${step%%=*}" bash -c "${step#*=}"
done

echo
[ ${#failures[@]} -gt 0 ] && echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
