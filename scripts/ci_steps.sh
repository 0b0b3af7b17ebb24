#!/usr/bin/env bash
# ============================================================================
# ci_steps.sh    Continuous-integration steps and their tally
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
results=$logs/results
rm -rf "$logs"
mkdir -p "$logs"
: > "$results"

# ---------------------------------------------------------------------------
# One step: a name, a log file and a command
# ---------------------------------------------------------------------------
step() {
  local name=$1 log=$2
  shift 2
  local start=$SECONDS
  echo "=== start $name: $*"
  if "$@" > "$logs/$log.log" 2>&1; then
    echo "PASS|$((SECONDS - start))|$name|$log" >> "$results"
  else
    echo "FAIL|$((SECONDS - start))|$name|$log" >> "$results"
  fi
}

# A step that cannot start because the one it needs failed still counts
skipped() {
  echo "skipped: $2 failed" > "$logs/$3.log"
  echo "FAIL|0|$1|$3" >> "$results"
}

# ---------------------------------------------------------------------------
# Steps
# ---------------------------------------------------------------------------
# The release 1.1 and 1.2 sources are patched once, ahead of the steps that
# read them
make eco-src > "$logs/eco_src.log" 2>&1 || echo "eco-src failed: build/ci/eco_src.log"
make grade-src > "$logs/grade_src.log" 2>&1 || echo "grade-src failed: build/ci/grade_src.log"

# Independent groups run side by side: the sign-off's function checks and
# the bench in the simulator of each release, and the flow through placement
# with the steps that read the placed layout.
step "function (lock, design, bench, mutants)" function make function &
step "bench in the simulator"                  bench    make bench &
step "release 1.1 function (lock, design, bench)" eco_function make eco-function &
step "release 1.1 bench in the simulator"      eco_bench make eco-unit eco-bench &
step "release 1.2 function (lock, design, bench)" grade_function make grade-function &
step "release 1.2 bench in the simulator"      grade_bench make grade-unit grade-bench &
step "release 1.2 repair tests, 12 and 24 targets, both periods" grade_repairs make repair-tests SRC=build/grade/src &
step "documents parse"                         docs     sh -c 'for file in doc/spec.rst doc/integration.rst doc/interface.rst doc/design_review.rst README.rst runs/*.rst; do python3 -m docutils --halt=2 "$file" /dev/null || exit 1; done' &

(
  step "flow through placement" place make place
  if grep -q "^PASS|.*|place$" "$results"; then
    step "equivalence of the placed netlist" equivalence make equivalence &
    step "early sign-off on the placed layout" early make early &
    step "floorplan and scan targets" floorplan make check-floorplan &
    wait
  else
    skipped "equivalence of the placed netlist" "flow through placement" equivalence
    skipped "early sign-off on the placed layout" "flow through placement" early
    skipped "floorplan and scan targets" "flow through placement" floorplan
  fi
) &

(
  step "release 1.2 flow through placement" grade_place make grade-place
  if grep -q "^PASS|.*|grade_place$" "$results"; then
    step "release 1.2 equivalence of the placed netlist" grade_equivalence make grade-equivalence &
    step "release 1.2 early sign-off on the placed layout" grade_early make grade-early &
    step "release 1.2 floorplan and scan targets" grade_floorplan make grade-check-floorplan &
    wait
  else
    skipped "release 1.2 equivalence of the placed netlist" "release 1.2 flow through placement" grade_equivalence
    skipped "release 1.2 early sign-off on the placed layout" "release 1.2 flow through placement" grade_early
    skipped "release 1.2 floorplan and scan targets" "release 1.2 flow through placement" grade_floorplan
  fi
) &

wait

# ---------------------------------------------------------------------------
# Tally
# ---------------------------------------------------------------------------
passed=0
failed=0
while IFS='|' read -r verdict seconds name log; do
  echo "=== $name: $verdict in $seconds s (build/ci/$log.log)"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    tail -n 30 "$logs/$log.log"
  fi
done < "$results"

expected=16
if [ $((passed + failed)) -ne "$expected" ]; then
  echo "ci: $((passed + failed)) steps reported, $expected expected"
  failed=$((failed + expected - passed - failed))
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
