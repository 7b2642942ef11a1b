# Burbot-FLS

Burbot-FLS is the fabric link and switch layer of a multi-socket server node
controller. Four fabric links carry 320-bit link flits with CRC-32 and go-back-N
replay, and a 5x5 crossbar moves 288-bit flits between the four links and the
local port to the coherence engine. The block is built in ASAP7 at 1.1 GHz in
three levels: the port partition `fls_port` (placed four times, ten SRAM macros
each), the switch partition `fls_switch`, and the top `fls_top`.

![fls_top after placement](runs/fls_top_placed.png)

*fls_top after placement (run "fls_top place 3", commit 48310ae): ports 0 to 3
and the switch as blocks in one row on the south edge, the repeaters of ports 0
and 3 in the channels, u_local in the north strip and u_regs in the east
reserve.*

## Targets and results

Nothing is signed off: no level has been through a full sign-off run, and the
base revision has no routed database yet. The figures come from runs at
commits 32995d1 to b0c8442, and each row names its run; the runs table is
`runs/runs.rst`, and the records beside it give each run's commit. CI passed
on a clean clone of b0c8442.

| target | specification | measured | run |
|---|---|---|---|
| fabric clock, setup at SS | 0.909 ns met | fls_port +89.1 ps, fls_switch +2.9 ps (repair's own timer), fls_top -88.5 ps (six AHB read-data outputs; run 3 had -2.5 ps) worst slack after placement (ideal clocks, placement parasitics) | fls_port place 5, fls_switch place 4 (b0c8442), fls_top place 4 (b0c8442) |
| throughput | 100% of one flit a cycle on every port and direction | 100.0% | bench `workload`, RTL, 32995d1 |
| port-in to port-out latency | at most 16 cycles | 12 cycles | bench `workload`, RTL, 32995d1 |
| cell count | about 113,000 placed cells | 86,753 placed (4 x 11,390 + 29,259 + 11,934), 74,607 synthesized | placement runs above; runs/synthesis_counts.rst |
| utilization | port 52%, switch 46% (base) | port 45.5%, switch 48.3% | fls_port place 5, fls_switch place 3 |
| channels between partitions | at most 12 um | 10.2 to 10.4 um | scripts/measure_channels.tcl on fls_top place 3 |
| outline | about 2.5:1, long edge south | 450.6 x 178.2 um (2.53:1) | fls_top place 3 |
| insertion delay, skew | at most 595 ps and 100 ps over all levels | fls_port's own tree 177.7 ps, spread 17.7 ps; the flat figure waits for the other trees | scripts/measure_clock.tcl on fls_port's clock tree (run 4, 4602771) |
| SLVT share | at most 28% of cells | 0.34% | scripts/measure_slvt.tcl on the placed levels |
| static IR drop | 3% per rail, shared between levels | not measured | |
| bench, coverage, mutants | sign-off's bars | all pass at every level; lines 100%, branches 99.2% | `signoff run --only lock,design,bench,coverage,mutants`, b0c8442 |
| constraints | sign-off's early checks | PARTIAL (all judged items pass) on the placed databases of all three levels, and on fls_top's synthesized netlist in CI | `signoff run --early`, b0c8442 |

## Closed and open

Closed:
- RTL of all three levels with unit benches (`tests/unit/`), and the top-level
  bench (`tb/`, twelve runs, all passing in RTL simulation). Mutants: fls_top
  30 of 30 and 19 of 20 in control logic, fls_port 30 and 20, fls_switch 27 and
  19. Survivors: one holding-entry count that the two-stage reset pipeline
  clears before any output sees it (fls_top and fls_switch), `out4_hold`,
  which the top ties low (fls_switch), and a crossbar bit of the local input
  and a clock-gate clock inversion (fls_switch), which have not been analysed.
- Reference model (`model/`) with the vectors it generates in `tests/cases/`, and
  Murphi models of the link protocol and the receive pipeline (`model/murphi/`).
- Specification, interface description, design review table and integration
  notes (`doc/`).
- Constraints for `func` and `shift` at every level (`constraints/`), sign-off
  configurations (`signoff/`), and the flow through placement at every level
  (`flow/`), with `signoff run --early` passing on the placed database of
  every level.
- Four-state reset simulation and scan shift simulation through every chain of
  the placed partitions (`tests/fourstate/`, `tests/scan/`).

Open (rows in `signoff/pending` where they have a figure):
- Cell count: N_HOLD was set to 2, its value nearest 113,000, but the design
  needs about 87,000 placed cells. The port partition needs 11,390 of its
  estimated 20,000 because its storage is in SRAM macros.
- Port utilization 45.5% against 52%: at 52% the port is 60.5 um wide and its
  global route overflowed at the PHY and switch pins; 72 um routes with none.
- Clock trees, routing, GDS and full sign-off at every level; flat timing; the
  IR sum across levels; the narrow revision. The port partition has a clock
  tree and a global route (`runs/fls_port_clock_tree.rst`,
  `runs/fls_port_route.rst`).
- The top's setup at placement regressed to -88.5 ps in run 4 on six AHB
  read-data outputs; not yet analysed (`runs/fls_top_place.rst`).
- The top's global route estimate overflows by 843 tracks beside the switch's
  east edge, where port 3's buses come down from M6 (`runs/fls_top_place.rst`).
- The locked limit files give a 3.0% static drop at every level, while the
  requirements share 3% between levels; `scripts/measure_ir_sum.py` holds the
  sum and has run only on its own test inputs.

## Use

The test command, which CI runs (`.ci/run`), is:

    make test

It runs the RTL lint, the unit benches, the reference model's tests, the
four-state simulation, sign-off's function checks at every level
(`signoff run --only lock,design,bench,coverage,mutants`), the flow through
placement of the port partition with its floorplan check and scan shift, and
`signoff run --early` at every level. Other targets: `make model` (Murphi,
outside CI), `make synth`, `make place`, `make measure`, and `make signoff`
(every check at every level, hours).

Tools it needs, as installed on the build machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator,
Icarus Verilog, KLayout, Python 3 with pytest, and rumur for `make model`. The
ASAP7 platform is read from `$FLOW_HOME`; nothing of it is copied here.

`build/` holds every output and is not committed.
