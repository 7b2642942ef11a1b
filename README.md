# Burbot-FLS

Burbot-FLS is the fabric link and switch layer of a multi-socket server node
controller. Four fabric links carry 320-bit link flits with CRC-32 and go-back-N
replay, and a 5x5 crossbar moves 288-bit flits between the four links and the
local port to the coherence engine. The block is built in ASAP7 at 1.1 GHz in
three levels: the port partition `fls_port` (placed four times, ten SRAM macros
each), the switch partition `fls_switch`, and the top `fls_top`.

| fls_port, routed | fls_switch, routed |
|---|---|
| ![fls_port after routing](runs/fls_port_routed.png) | ![fls_switch after routing](runs/fls_switch_routed.png) |

*fls_port route run 4 (commit 88b78d6) and fls_switch route run 1 (commit
f2e1b0f), drawn by the flow's final report. The top's placement picture of
run 3 is `runs/fls_top_placed.png`.*

## Status

Nothing is signed off: no level has a SIGNOFF PASS. The first full pass
(issue 3) has reached routing, GDS and a whole sign-off run in both modes for
both partitions. The top has a clock tree and a global route, but no routed
database: its detailed route stopped at 8,424 router markers, all at the
switch's M6 lane pins (`runs/fls_top_route.rst`, route run 3), so it has no
GDS, sign-off run, flat timing, flat clock measure or IR result yet. The
figures below come from runs at commits f2e1b0f to cc59f59 (the top's route run 4); each names its
run, and `runs/runs.rst` indexes the records.

RTL freeze: the RTL is frozen at commit a9bb044 (the last change to `rtl/`).
The first-pass runs called for no RTL change: their misses are physical
(slew, setup and clock skew), in the flow (shift-mode hold) or in the bench.
Later RTL changes need a reason from a report, a review or a failing test.

## First pass, base revision

The narrow revision has no run.

| figure | fls_port | fls_switch | fls_top |
|---|---|---|---|
| placed cells (logic cells) | 13,037 (8,632) | 33,260 (22,943) | 19,993 at the clock tree |
| utilization (cells, taps, macros over the core) | 47.1% (target 52%) | 54.8% (target 46%) | not measured |
| die, core (um) | 72.144 x 145.8, 71.28 x 145.26 | 59.184 x 145.8, 58.32 x 145.26 | 450.6 x 178.2 die (placement run 3) |
| setup WNS at SS, func (abstract) | -22.0 ps, 1 endpoint | -6.3 ps, 7 endpoints | -167.4 ps at the clock tree, -475.7 ps at global route (flow's figures, partition views) |
| hold WNS at FF, func | +6.8 ps | +0.8 ps | -36.5 ps at the clock tree, -86.1 ps at global route (flow's figures) |
| hold WNS, shift | -173.0 ps at SS, 818 endpoints | -239.0 ps at SS, 5,421 endpoints | not timed |
| setup and hold, flat over all levels | not run: `make flat` needs the top's routed netlist and parasitics | | |
| clock insertion, skew at SS | 211.0 ps, 22.9 ps (own tree) | 280.9 ps, 51.9 ps (own tree) | flat 446.3 ps, 119.1 ps at the clock tree; 507.9 ps, 151.8 ps at global route (flow's figures from the views' clock tree paths; limit 595 ps, 100 ps) |
| static IR drop | 0.43% (3.04 mV) | 0.19% (1.35 mV) | not run; sum across levels not measured |
| SLVT share | 0.38% | 0.99% | all levels 1.11% (top at the clock tree) |
| router markers, DRC markers judged, LVS | 0, 0, pass | 0, 0, pass | 8,424 router markers at detailed-route iteration 5 (stopped); no DRC or LVS |
| run | route run 4, sign-off run 4 (b92155a) | route run 1, sign-off run 3 (b92155a) | route runs 1 (2626afc) and 3 (7aedfda) |

Sources: `runs/fls_port_signoff.rst`, `runs/fls_switch_signoff.rst`,
`runs/fls_port_route.rst`, `runs/fls_switch_route.rst`,
`runs/fls_top_route.rst`; utilization and SLVT from `make measure-utilization
measure-slvt` on the same databases. The shift-mode figures are sign-off's
(corners SS, TT, FF); "flow's figures" are the FIGURE lines that the flow's
clock-tree step prints on placement parasitics and its global-route step on
global-route parasitics, with the partitions timed by their views.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| fabric clock, setup at SS | 0.909 ns met | fls_port -22.0 ps, fls_switch -6.3 ps (sign-off, extracted); fls_top -167.4 ps at the clock tree | sign-off runs above; top route run 1 |
| throughput | 100% of one flit a cycle on every port and direction | 100.0% | bench `workload`, sign-off run 4 of fls_port (b92155a) |
| port-in to port-out latency | at most 16 cycles | 12 cycles | same |
| cell count | about 113,000 placed cells | 105,401 over all levels (4 x 13,037 + 33,260 + 19,993, the top at its clock tree) | `make measure-slvt` |
| utilization | port 52%, switch 46% (base) | port 47.1%, switch 54.8% | `make measure-utilization` |
| channels between partitions | at most 12 um | 10.2 to 10.4 um | scripts/measure_channels.tcl on fls_top place 3 |
| outline | about 2.5:1, long edge south | 450.6 x 178.2 um (2.53:1) | fls_top place 3 |
| insertion delay, skew | at most 595 ps and 100 ps over all levels | 446.3 ps and 119.1 ps at SS at the top's clock tree, placement parasitics | top route run 1 (flow's figure); the project's flat measure (scripts/measure_clock.tcl) waits for the top's routed netlist |
| SLVT share | at most 28% of cells | 1.11% | `make measure-slvt` |
| static IR drop | 3% per rail, shared between levels (2.0% top, 1.0% partition) | fls_port 0.43%, fls_switch 0.19%; top not run | sign-off runs above |
| bench, coverage, mutants | sign-off's bars | pass at both partitions; lines and branches 100% | sign-off runs above |

## Closed and open

Closed:
- RTL of all three levels with unit benches (`tests/unit/`), and the top-level
  bench (`tb/`, twelve runs, passing in RTL and on both partitions'
  synthesized and final netlists from random starts and all ones).
- Reference model (`model/`) with its vectors in `tests/cases/`, and Murphi
  models of the link protocol and the receive pipeline (`model/murphi/`).
- Specification, interface description, design review table and integration
  notes (`doc/`).
- Constraints for `func` and `shift` at every level (`constraints/`), sign-off
  configurations (`signoff/`), and the flow from RTL to GDS for both
  partitions (`flow/`).
- Both partitions routed with no router marker, and a whole sign-off run of
  each in both modes: 25 checks pass at each (routing, drc, lvs, grid, ir,
  power, placement, equiv, rtl, structure, crossings, clocks, sdc,
  constrained, exceptions, corners, parasitics, design, bench, coverage,
  mutants, gatesim and more); fls_port fails slack and electrical, fls_switch
  slack only (`runs/fls_port_signoff.rst`, `runs/fls_switch_signoff.rst`).
- Scan: a pattern shifted through every chain of both partitions' routed
  netlists (3 chains of at most 500 flops in fls_port, 6 of at most 905 in
  fls_switch; `SCAN_STAGE=6_final tests/scan/run.sh`, commit 611a8b4).
- Flat timing script (`scripts/flat_timing.tcl`) with its tests on a tiny
  three-level design and 13 broken copies (`make flat-test`, in CI).

Open (rows in `signoff/pending` where they have a figure):
- The top: detailed route stopped at 8,424 markers, all at the switch's M6
  lane pins, where V6 vias land on the pins and their enclosure reaches into
  the switch's obstruction (route run 3); the macro pin guard that cleared the
  same fault at the port's SRAM pins did not help there (route run 4, stopped
  in its first iteration). Global route overflows at the north end of the
  10.4 um channel between port 1 and the switch (540 tracks after 15
  iterations, 413 on M5), left to the detailed router. The clock tree leaves
  119 ps of skew at SS (152 ps at global route): the ungated register block
  `u_regs` comes about 150 ps after the earliest gated registers. Hold repair
  stopped at the buffer cap (7,755 buffers) with -36.5 ps left, and setup is
  -167.4 ps at the clock tree. The top's GDS, sign-off run, the flat timing
  and clock measure and the IR sum wait for its routed database.
- Shift-mode hold at both partitions: inputs timed from the pin's scan clock
  edge, as the specification's shift rule has them, reach registers clocked
  211 ps (port) and 281 ps (switch) later; the flow repairs hold in the
  functional mode only. Fix: a shift-mode hold repair after the clock tree.
- Port: one setup endpoint (-22.0 ps) and five slews of 0.355 ns against
  0.32 ns in the receive CRC, seen only on extracted parasitics. Switch: seven
  setup endpoints (-6.3 ps). The routed ECO script (`flow/common/eco.tcl`)
  that was to mend them stopped in the detailed router with a segmentation
  fault (`runs/fls_port_route.rst`), and is not part of the flow.
- Cell count: 105,401 placed over all levels against about 113,000, with
  N_HOLD = 2, its nearest setting.
- Utilization: port 47.1% against 52% (its outline was widened for the PHY
  pins), switch 54.8% against 46% (4,436 hold buffers, mostly for shift).
- The locked limit files give a 3.0% static drop at every level, while the
  requirements share 3% between levels; `scripts/measure_ir_sum.py` holds the
  sum and has run only on its own test inputs.
- The bench's check that outputs are inactive 3 edges into the first reset
  fails from some random starts other than sign-off's (seeds 7, 13, 15, 16,
  18, 26, 27, 30 of a 30-seed sweep of the gate-level runs), because the
  partitions' reset comes through a register pipeline and a start value of 0
  on `fab_rst_n` gives no falling edge; not yet mended.
- Mutant survivors: fls_switch 93.3% and 95% of control mutants caught; the
  survivor in control is `!rst_n` stuck at 0 in `fls_sw_output.sv:93`
  (`count_q`), which the two-stage reset pipeline clears before any output
  sees it.
- The hand-off views of `fls_top` (`doc/integration.rst`) are not built.

## Use

The test command, which CI runs (`.ci/run`), is:

    make test

It runs the RTL lint, the unit benches, the reference model's tests, the flat
timing script's tests, the route repair step's tests (tclsh), the four-state
simulation, sign-off's function checks
at every level (`signoff run --only lock,design,bench,coverage,mutants`), the
flow through placement of the port partition with its floorplan check and
scan shift, and `signoff run --early` at every level.

Implementation and sign-off, outside CI (hours):

    make final                    # partitions to GDS, their views, then the top
    make signoff-fls_port         # one level's whole sign-off run
    make signoff                  # every level, then measure, flat, fourstate, scan
    make flat                     # flat timing from the sign-off outputs
    make measure                  # SLVT, channels, utilization, clock, IR sum

Each level is built at the fixed thread count of its runs of record, 8 for
fls_port and fls_top and 6 for fls_switch (`PORT_CORES`, `SWITCH_CORES`,
`TOP_CORES` in the Makefile), since results repeat exactly only at a fixed
count.

Tools it needs, as installed on the build machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, OpenSTA,
Verilator, Icarus Verilog, KLayout, Tcl (tclsh), Python 3 with pytest, and rumur for
`make model`. The ASAP7 platform is read from `$FLOW_HOME`; nothing of it is
copied here.

`build/` holds every output and is not committed.
