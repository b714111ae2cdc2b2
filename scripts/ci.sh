#!/bin/bash
# Steps of continuous integration, each a make target; the run fails if any step fails
set -uo pipefail

cd "$(dirname "$0")/.."

steps=(
  "bench, coverage and mutants:ci-function"
  "synthesis to placement:place"
  "floorplan conformance:floorplan-check"
  "floorplan check fails a bad layout:test-floorplan-check"
  "equivalence of the placed netlist:ci-equiv"
  "equivalence refuses a bad clock gate copy:test-equiv-split"
  "early sign-off of the placed layout:ci-early"
  "crossing cases over eight pclk offsets:crossing-offsets"
  "crossing offsets fail a bad seed list:test-crossing-offsets"
  "cell classes refuse bad layouts:test-cell-classes"
)

passed=0
failed=0
for step in "${steps[@]}"; do
  name=${step%%:*}
  target=${step##*:}
  start=$(date +%s)
  if make --no-print-directory "$target"; then
    echo "ci: $name passed ($(( $(date +%s) - start )) s)"
    passed=$((passed + 1))
  else
    echo "ci: $name FAILED ($(( $(date +%s) - start )) s)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
