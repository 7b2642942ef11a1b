#!/usr/bin/env bash
# Usage: tests/flat/run.sh
# Runs scripts/flat_timing.tcl on a tiny three-level design and on broken copies of it.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/flat
out=$root/build/flat/tests
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

if ! command -v sta > /dev/null; then
  echo "CHECK FAIL tools: sta not found"
  echo "flat: 0 passed, 1 failed"
  exit 1
fi

# Run the script on the tiny design with some variables replaced; require an exit
# status and a phrase in the verdict line
run_case() {
  local name=$1 status=$2 phrase=$3
  shift 3
  local log=$out/$name.log
  (cd "$root" && env TOP_NETLIST=$cases/fls_top.v PORT_NETLIST=$cases/fls_port.v \
    SWITCH_NETLIST=$cases/fls_switch.v TOP_SPEF=$cases/fls_top.spef PORT_SPEF=$cases/fls_port.spef \
    SWITCH_SPEF=$cases/fls_switch.spef CORNER=slow MODE=func OUT=$out/$name "$@" \
    sta -no_splash -exit -threads 1 scripts/flat_timing.tcl) > "$log" 2>&1
  local actual=$?
  local verdict
  verdict=$(grep '^flat_timing:' "$log" | tail -n 1)
  if [ "$actual" -eq "$status" ] && [[ "$verdict" == *"$phrase"* ]]; then
    echo "CHECK PASS $name: exit $actual, $verdict"
    passed=$((passed + 1))
  else
    echo "CHECK FAIL $name: exit $actual (want $status), '$verdict' (want '$phrase'), log $log"
    failed=$((failed + 1))
  fi
}

# BROKEN INPUTS
# Each copy differs from the tiny design in one place.
sed '/u_port3 (/d; s/\.d(port3_q)/.d(port2_q)/' "$cases/fls_top.v" > "$out/top_without_port3.v"
sed 's/\.d(port0_q)/.data(port0_q)/' "$cases/fls_top.v" > "$out/top_renamed_pin.v"
sed 's/\.d(port0_q), //' "$cases/fls_top.v" > "$out/top_open_pin.v"
sed 's/, ahb_hresp);/);/; /output ahb_hresp;/d' "$cases/fls_top.v" > "$out/top_without_ahb_hresp.v"
sed '/^\*D_NET \(n1\|n2\|q_n\) /,/^\*END/d' "$cases/fls_port.spef" > "$out/port_without_nets.spef"

# CASES
run_case good 0 "PASS (slow func setup"
run_case shift 0 "PASS (slow shift setup" MODE=shift
run_case hold_fails 1 "FAIL (fast func hold" CORNER=fast
run_case missing_netlist 2 "cannot run: no PORT_NETLIST file" PORT_NETLIST=$out/none.v
run_case missing_spef 2 "cannot run: no SWITCH_SPEF file" SWITCH_SPEF=$out/none.spef
run_case bad_corner 2 "cannot run: CORNER is 'typical'" CORNER=typical
run_case without_port3 2 "cannot run: no instance u_port3" TOP_NETLIST=$out/top_without_port3.v
run_case port_not_linked 2 "module fls_port not found" PORT_NETLIST=$cases/fls_switch.v
run_case renamed_pin 2 "instance u_port1 port data not found" TOP_NETLIST=$out/top_renamed_pin.v
run_case open_pin 2 "open inputs on u_port1 in the top: 1, first u_port1/d" TOP_NETLIST=$out/top_open_pin.v
run_case port_spef_without_nets 2 "loaded drivers have no parasitics" PORT_SPEF=$out/port_without_nets.spef
run_case spef_of_other_level 2 "SPEF does not match the netlist" PORT_SPEF=$cases/fls_top.spef
run_case out_under_a_file 2 "cannot run: can't create directory" OUT=$cases/fls_top.v/report
run_case sdc_port_missing 2 "cannot run: constraints/fls_top.sdc: Warning" TOP_NETLIST=$out/top_without_ahb_hresp.v

echo "flat: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
