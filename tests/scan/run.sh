#!/usr/bin/env bash
# Usage: tests/scan/run.sh [LEVEL ...]   (default: fls_port fls_switch fls_top)
# SCAN_STAGE picks the placed database (default 3_place), SCAN_RESULTS the folder
# that holds each level's flow results (default build/flow), SCAN_OUT the output folder
# (default build/sim/scan), SCAN_VARIANT the revision (default base; narrow takes
# the port partition from base, whose database it keeps).
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${SCAN_OUT:-$root/build/sim/scan}
stage=${SCAN_STAGE:-3_place}
results=${SCAN_RESULTS:-$root/build/flow}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
levels=("$@")
[ ${#levels[@]} -eq 0 ] && levels=(fls_port fls_switch fls_top)
mkdir -p "$out"
passed=0
failed=0

# Record a failure of a level that could not be checked
fail_level() {
  echo "CHECK FAIL $1: $2"
  failed=$((failed + 1))
}

# Verilog netlist of a level from its placed database, in kit cell names
write_netlist() {
  local level=$1
  local variant=${SCAN_VARIANT:-base}
  [ "$level" = fls_port ] && variant=base
  local odb=$results/$level/results/asap7/$level/$variant/$stage.odb
  [ -f "$odb" ] || return 1
  SCAN_ODB=$odb SCAN_NETLIST=$out/$level.placed.v \
    timeout 900 openroad -exit -no_splash -threads 1 "$root/tests/scan/netlist.tcl" \
    > "$out/$level.openroad.log" 2>&1 || return 1
  # The kit's simulation models exist for RVT only, and the function is the same in every Vt.
  sed -E 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' "$out/$level.placed.v" > "$out/$level.v"
  echo "netlist: $level from $odb ($(date -r "$odb" '+%F %T'))"
}

# Chain table of a level, through the partitions' tables at the top
trace_chains() {
  local level=$1
  local partitions=()
  if [ "$level" = fls_top ]; then
    partitions=(--partition fls_port "$out/fls_port.chains" --partition fls_switch "$out/fls_switch.chains")
  fi
  python3 "$root/tests/scan/chains.py" "$out/$level.v" "$level" "$out/$level.chains" "${partitions[@]}"
}

# Shift simulation of a level with the kit's cell models
simulate() {
  local level=$1
  local width
  width=$(grep -m1 -oE 'input \[[0-9]+:0\] scan_in;' "$out/$level.v" | grep -oE '[0-9]+' | head -1)
  local sources=("$out/$level.v")
  local defines=(-DSCAN_W=$((width + 1)) -DSCAN_DUT=$level)
  if [ "$level" = fls_top ]; then
    sources+=("$out/fls_port.v" "$out/fls_switch.v")
    defines+=(-DSCAN_TOP_LEVEL)
  fi
  iverilog -g2012 "${defines[@]}" -o "$out/$level.vvp" -s scan_tb \
    "${sources[@]}" "$root"/rtl/models/*.sv "$kit"/asap7sc7p5t_*.v "$kit/empty.v" \
    "$root/tests/scan/scan_tb.v" > "$out/$level.iverilog.log" 2>&1 || return 1
  timeout 1200 vvp -n "$out/$level.vvp" +table="$out/$level.chains" > "$out/$level.sim.log" 2>&1
}

# TOOLS
for tool in openroad python3 iverilog vvp; do
  if ! command -v $tool > /dev/null; then
    fail_level tools "$tool not found"
  fi
done
[ -d "$kit" ] || fail_level tools "no cell models at $kit"

# LEVELS
for level in "${levels[@]}"; do
  if ! write_netlist "$level"; then
    fail_level "$level" "no netlist from $results/$level/results/asap7/$level/${SCAN_VARIANT:-base}/$stage.odb"
    continue
  fi
  # A trace failure is counted, and the chains it found are still shifted.
  trace_chains "$level" > "$out/$level.trace.log" 2>&1
  sed "s/^CHECK \(PASS\|FAIL\) /CHECK \1 $level /" "$out/$level.trace.log"
  passed=$((passed + $(grep -c '^CHECK PASS' "$out/$level.trace.log")))
  failed=$((failed + $(grep -c '^CHECK FAIL' "$out/$level.trace.log")))
  if ! grep -q '^CHECK' "$out/$level.trace.log"; then
    fail_level "$level" "chain trace crashed"
    continue
  fi
  if ! simulate "$level"; then
    grep -v 'sorry: ifnone' "$out/$level.iverilog.log" | tail -20
    tail -5 "$out/$level.sim.log" 2> /dev/null
    fail_level "$level" "simulation did not run to the end"
    continue
  fi
  grep '^CHECK' "$out/$level.sim.log" | sed "s/^CHECK \(PASS\|FAIL\) /CHECK \1 $level /"
  passed=$((passed + $(grep -c '^CHECK PASS' "$out/$level.sim.log")))
  failed=$((failed + $(grep -c '^CHECK FAIL' "$out/$level.sim.log")))
done

echo "scan: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
