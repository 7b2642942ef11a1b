#!/usr/bin/env bash
# Usage: tests/ir/run.sh
# Runs scripts/measure_ir_sum.py on the hand-made cases in tests/cases/ir_sum.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/ir_sum
out=$root/build/measure/ir_tests
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# Run the sum on one case; require an exit status and a phrase in the verdict line
run_case() {
  local name=$1 top=$2 status=$3 phrase=$4
  local log=$out/$name.log
  (cd "$root" && python3 scripts/measure_ir_sum.py "$cases/$name/$top" "$cases/$name/port" "$cases/$name/switch") > "$log" 2>&1
  local actual=$?
  local verdict
  verdict=$(grep '^measure_ir_sum:' "$log" | tail -n 1)
  if [ "$actual" -eq "$status" ] && [[ "$verdict" == *"$phrase"* ]]; then
    echo "CHECK PASS $name: exit $actual, $verdict"
    passed=$((passed + 1))
  else
    echo "CHECK FAIL $name: exit $actual (want $status), '$verdict' (want '$phrase'), log $log"
    failed=$((failed + 1))
  fi
}

# SIGN-OFF FOLDER OF THE TOP
run_case pass top 0 "PASS"
run_case over_limit top 1 "FAIL (VDD u_port3 3.200%)"
run_case missing_pins top 1 "has no node at the pins of u_switch"

# STAND-IN SUMMARY OF THE TOP
run_case stand_in_pass top.json 0 "PASS"
run_case stand_in_over top.json 1 "FAIL (VDD u_port3 3.200%)"
run_case stand_in_missing top.json 1 "has no drop at the pins of u_port2 on VSS"

echo "ir: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
