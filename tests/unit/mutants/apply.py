#!/usr/bin/env python3
# Usage: tests/unit/mutants/apply.py MUTANT SOURCE COPY
# Copies the RTL tree SOURCE to COPY and forces one mutant of the switch draw into the copy.
# MUTANT none gives the copy with only the instance selection added.
import shutil
import sys

# Each edit names a file under the RTL tree, a line number, the text that line must contain and
# its replacement. The sign-off mutants sit in one instance, so every copy first passes the
# output number to fls_sw_output as INDEX, and a mutant acts only where INDEX selects it.
SELECT = [
    ("switch/fls_switch.sv", 257, "      .WIDTH (BODY_W)",
     "      .WIDTH (BODY_W),\n      .INDEX (j)"),
    ("switch/fls_sw_output.sv", 5, "  parameter int WIDTH = FLIT_W",
     "  parameter int WIDTH = FLIT_W,\n  parameter int INDEX = 0"),
]

MUTANTS = {
    "none": [],
    # clock of g_output[3].u_output.g_holding[0].u_gate.u_cell inverted
    "6": [
        ("switch/fls_sw_output.sv", 79, "      .clk       (clk),",
         "      .clk       ((INDEX == 3 && k == 0) ? ~clk : clk),"),
    ],
    # g_output[4].u_output.g_holding[1].entry_q[237] stuck at 0
    "11": [
        ("switch/fls_sw_output.sv", 86, "      entry_q <= arrival_flit;",
         "      entry_q <= arrival_flit;\n      if (INDEX == LOCAL && k == 1)\n        entry_q[237] <= 1'b0;"),
    ],
    # !rst_n stuck at 0 in g_output[4].u_output.count_q, so only the flush clears it
    "102": [
        ("switch/fls_sw_output.sv", 96, "      count_q <= '0;",
         "      count_q <= (INDEX == LOCAL && !flush) ? count_q + HOLD_COUNT_W'(push) - HOLD_COUNT_W'(send_held) : '0;"),
    ],
    # the same in g_output[1].u_output.count_q (mutant 99 of the fls_top draw)
    "99": [
        ("switch/fls_sw_output.sv", 96, "      count_q <= '0;",
         "      count_q <= (INDEX == 1 && !flush) ? count_q + HOLD_COUNT_W'(push) - HOLD_COUNT_W'(send_held) : '0;"),
    ],
}


# stop with a message and status 1
def fail(message):
    print(f"apply.py: {message}", file=sys.stderr)
    sys.exit(1)


# replace text on one line of a file, which must contain it exactly once
def patch(path, line, old, new):
    with open(path) as handle:
        lines = handle.read().split("\n")
    if line < 1 or line > len(lines) or lines[line - 1].count(old) != 1:
        fail(f"{path}:{line} does not contain '{old.strip()}'")
    lines[line - 1] = lines[line - 1].replace(old, new)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# apply the edits from the highest line down, so that inserted lines move no later edit
def apply_edits(copy, edits):
    for file, line, old, new in sorted(edits, key=lambda edit: (edit[0], -edit[1])):
        patch(f"{copy}/{file}", line, old, new)


# copy the tree and force the mutant in
def main():
    if len(sys.argv) != 4 or sys.argv[1] not in MUTANTS:
        fail(f"usage: apply.py {{{','.join(MUTANTS)}}} SOURCE COPY")
    mutant, source, copy = sys.argv[1:]
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(source, copy)
    apply_edits(copy, SELECT + MUTANTS[mutant])


if __name__ == "__main__":
    main()
