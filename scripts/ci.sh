#!/bin/bash
# Steps of continuous integration, each a make target with its variables; the run fails if any step fails
set -uo pipefail

cd "$(dirname "$0")/.."

steps=(
  "bench, coverage and mutants:ci-function"
  "nse's netlist equals release 1.4's:nse-netlist-release"
  "netlist comparison fails a changed gate:test-nse-netlist-release"
  "bench and model without the define equal release 1.4's:bench-release"
  "bench comparison fails an edited model:test-bench-release"
  "six-lane bench with streamed power words:lanes-six"
  "six-lane bench fails edited releases and the RTL before the power request:test-lanes-six"
  "synthesis to placement:place"
  "floorplan conformance:floorplan-check"
  "floorplan check fails a bad layout:test-floorplan-check"
  "equivalence of the placed netlist:ci-equiv"
  "equivalence refuses a bad clock gate copy:test-equiv-split"
  "early sign-off of the placed layout:ci-early"
  "crossing cases over eight pclk offsets:crossing-offsets"
  "crossing offsets fail a bad seed list:test-crossing-offsets"
  "cell classes refuse bad layouts:test-cell-classes"
  "nse2k bench, coverage and mutants:LEVEL=nse2k ci-function"
  "nse2k's netlist equals release 1.5's:nse2k-netlist-release"
  "nse2k netlist comparison fails a changed gate:test-nse2k-netlist-release"
  "nse2k judge edges at export latency 9:LEVEL=nse2k bench-latency-nine"
  "nse2k five-lane bench with a streamed power word:lanes-five-nse2k"
  "nse2k five-lane bench fails the RTL before the power request and edited memory controls:test-lanes-five-nse2k"
  "nse2k synthesis to placement:LEVEL=nse2k place"
  "nse2k floorplan conformance:LEVEL=nse2k floorplan-check"
  "nse2k floorplan check fails a bad layout:LEVEL=nse2k test-floorplan-check"
  "nse2k equivalence of the placed netlist:LEVEL=nse2k ci-equiv"
  "nse2k early sign-off of the placed layout:LEVEL=nse2k ci-early"
)

passed=0
failed=0
begin=$(date +%s)
for step in "${steps[@]}"; do
  name=${step%%:*}
  words=${step#*:}
  start=$(date +%s)
  # the step's words are a target with its variables, split on purpose
  # shellcheck disable=SC2086
  if make --no-print-directory $words; then
    echo "ci: $name passed ($(( $(date +%s) - start )) s)"
    passed=$((passed + 1))
  else
    echo "ci: $name FAILED ($(( $(date +%s) - start )) s)"
    failed=$((failed + 1))
  fi
done

echo "ci: $(( $(date +%s) - begin )) s in all"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
