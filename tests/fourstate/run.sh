#!/usr/bin/env bash
# Usage: tests/fourstate/run.sh [FILE.sv ...]
# A file given replaces the RTL file of the same name, to run the check on a changed copy.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/sim/fourstate
if [ $# -gt 0 ]; then
  out=$out/replaced
fi
mkdir -p "$out"

# Print the closing line and leave with the status it implies
finish() {
  echo "fourstate: $1 passed, $2 failed"
  [ "$2" -eq 0 ] && [ "$1" -gt 0 ]
  exit $?
}

# TOOLS
for tool in yosys iverilog vvp; do
  if ! command -v $tool > /dev/null; then
    echo "CHECK FAIL tools: $tool not found"
    finish 0 1
  fi
done

# SOURCES
# The package comes first, then the RTL, the SRAM models and the clock gate cell model.
sources=($root/rtl/pkg/fls_pkg.sv $root/rtl/port/*.sv $root/rtl/switch/*.sv $root/rtl/top/*.sv
         $root/rtl/models/*.sv $root/tb/cells/ICGx1_ASAP7_75t_R.sv)
for replacement in "$@"; do
  replacement=$(readlink -f "$replacement")
  found=0
  for index in "${!sources[@]}"; do
    if [ "$(basename "${sources[$index]}")" = "$(basename "$replacement")" ]; then
      sources[$index]=$replacement
      found=1
    fi
  done
  if [ $found -eq 0 ]; then
    echo "CHECK FAIL sources: $replacement replaces no RTL file"
    finish 0 1
  fi
  echo "replaced: $replacement"
done

# NETLIST
# Icarus cannot read every construct of the RTL, so Yosys elaborates it with
# slang and writes a plain Verilog netlist of generic cells, without mapping.
cat > "$out/netlist.ys" <<YOSYS
read_slang --top fls_top ${sources[*]}
hierarchy -top fls_top
proc
opt
bwmuxmap
write_verilog -noattr $out/fls_top_netlist.v
YOSYS
if ! TMPDIR=/tmp yosys -q -l "$out/yosys.log" "$out/netlist.ys" > /dev/null 2>&1; then
  tail -20 "$out/yosys.log"
  echo "CHECK FAIL netlist: yosys failed, see $out/yosys.log"
  finish 0 1
fi

# SIMULATION
if ! iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb \
    "$root/rtl/pkg/fls_pkg.sv" "$out/fls_top_netlist.v" "$root/tests/fourstate/fourstate_tb.v" \
    > "$out/iverilog.log" 2>&1; then
  cat "$out/iverilog.log"
  echo "CHECK FAIL build: iverilog failed"
  finish 0 1
fi
timeout 600 vvp -n "$out/fourstate.vvp" > "$out/fourstate.log" 2>&1
status=$?
grep '^CHECK\|^INFO' "$out/fourstate.log"
passed=$(grep -c '^CHECK PASS' "$out/fourstate.log")
failed=$(grep -c '^CHECK FAIL' "$out/fourstate.log")
if [ $status -ne 0 ] || [ $((passed + failed)) -eq 0 ]; then
  tail -20 "$out/fourstate.log"
  echo "CHECK FAIL simulation: vvp exit $status"
  failed=$((failed + 1))
fi
finish "$passed" "$failed"
