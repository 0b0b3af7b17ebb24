#!/usr/bin/env bash
# ============================================================================
# ci_steps.sh    Continuous-integration steps and their tally
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# ---------------------------------------------------------------------------
# One step: a name and a make target
# ---------------------------------------------------------------------------
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: PASS in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL in $((SECONDS - start)) s"
  fi
}

step "function (lock, design, bench, mutants)" make function
step "bench in the simulator"                  make bench
step "flow through placement"                  make place
step "equivalence of the placed netlist"       make equivalence
step "early sign-off on the placed layout"     make early
step "floorplan and scan targets"              make check-floorplan
step "documents parse"                         python3 -m docutils --halt=2 doc/spec.rst /dev/null

# ---------------------------------------------------------------------------
# Tally
# ---------------------------------------------------------------------------
if [ "$failed" -gt 0 ]; then
  printf 'failed: %s\n' "${failures[@]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
