#!/usr/bin/env bash
# Usage: tests/unit/mutants/run.sh [MUTANT ...]
# Builds the switch bench against a copy of the RTL, first as it is and then with each mutant
# forced in (default 11 102 99), and fails if the clean copy fails or any mutant survives.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=build/mutant_check
threads=${THREADS:-4}
mutants=("$@")
if [ ${#mutants[@]} -eq 0 ]; then
  mutants=(11 102 99)
fi
mkdir -p "$out"

# TOOLS
for tool in verilator python3 timeout; do
  if ! command -v $tool > /dev/null; then
    echo "CHECK FAIL tools: $tool not found"
    exit 1
  fi
done

# Copy and patch the RTL, build the bench against it and run it. Prints PASS, FAIL or ERROR.
# switch.f names the copy at build/mutant_check/rtl, so the builds run one at a time.
run_bench() {
  local name=$1
  local log=$out/$name.log
  rm -rf "$out/rtl" "$out/obj_$name"
  if ! python3 tests/unit/mutants/apply.py "$name" rtl "$out/rtl" > "$log" 2>&1; then
    echo ERROR
    return
  fi
  if ! verilator --binary --timing -Wno-fatal -j "$threads" -f tests/unit/mutants/switch.f \
       --top-module switch_tb -Mdir "$out/obj_$name" >> "$log" 2>&1; then
    echo ERROR
    return
  fi
  # The bench's own watchdog ends a hung run, and the timeout covers the rest.
  timeout 300 "$out/obj_$name/Vswitch_tb" > "$out/$name.sim.log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$out/$name.sim.log" \
     && ! grep -q 'BENCH FAIL' "$out/$name.sim.log"; then
    echo PASS
  elif [ $status -ne 0 ] && [ $status -ne 124 ] && ! grep -q '^BENCH PASS' "$out/$name.sim.log"; then
    echo FAIL
  else
    echo ERROR
  fi
}

# Show the first failing checks of a run, or the end of its logs when the run could not finish
show_failures() {
  local name=$1
  if grep -q 'BENCH FAIL' "$out/$name.sim.log" 2> /dev/null; then
    grep 'BENCH FAIL' "$out/$name.sim.log" | head -4 | sed 's/^/  /'
  else
    tail -5 "$out/$name.log" "$out/$name.sim.log" 2> /dev/null | sed 's/^/  /'
  fi
}

errors=0
survived=0
killed=0

# CLEAN COPY
result=$(run_bench none)
echo "clean copy: bench $result"
if [ "$result" != PASS ]; then
  show_failures none
  errors=$((errors + 1))
fi

# MUTANTS
for mutant in "${mutants[@]}"; do
  result=$(run_bench "$mutant")
  case $result in
    FAIL)
      echo "mutant $mutant: bench FAIL, killed"
      show_failures "$mutant"
      killed=$((killed + 1))
      ;;
    PASS)
      echo "mutant $mutant: bench PASS, survived"
      survived=$((survived + 1))
      ;;
    *)
      echo "mutant $mutant: bench ERROR, not run to an outcome"
      show_failures "$mutant"
      errors=$((errors + 1))
      ;;
  esac
done

echo "mutants: $killed killed, $survived survived, $errors errors"
[ $survived -eq 0 ] && [ $errors -eq 0 ]
