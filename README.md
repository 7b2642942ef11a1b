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

![fls_top after routing](runs/fls_top_routed.png)

*fls_port route run 5 (commit dd36bd9), fls_switch route run 1 with the
routed ECO (4a6b3d7) and fls_top route run 5 (c9bb96e), each drawn by the
flow's final report.*

## Status

Signed off: `fls_port` (sign-off run 5) and `fls_switch` (sign-off run 4)
each have a SIGNOFF PASS in both modes, base revision. `fls_top` is not
signed off: it is routed to GDS (route run 5, one router marker left) and
has had its first whole sign-off run, which failed rtl, structure, routing,
ir, drc, slack, clocks and electrical (22 checks passed, levels among them).
Structure has passed since in a run of its own, with the AHB bits and flit
overlay bits that the interface leaves constant or unread listed under
`[[allow]]`; each other failing item has a pending row (`signoff/pending`). The narrow revision has no run. The first full pass
(issue 3) has thus reached every stage at every level; what it showed the
top needs is below under Open. The figures below come from runs at commits
dd36bd9 to abb7236; each names its run, and `runs/runs.rst` indexes the
records.

RTL freeze: the RTL is frozen at commit a9bb044 (the last change to `rtl/`).
The first-pass runs called for no RTL change yet: the partitions closed
without one. The top's far-port request paths may need one (registering the
requests in the top, `runs/fls_top_route.rst`); later RTL changes need a
reason from a report, a review or a failing test.

## First pass, base revision

| figure | fls_port | fls_switch | fls_top |
|---|---|---|---|
| placed cells (logic cells) | 13,178 (8,632) | 33,260 (22,943) | 19,993 |
| utilization (cells, taps, macros over the core) | 47.2% (target 52%) | 54.8% (target 46%) | not a target |
| die, core (um) | 72.144 x 145.8, 71.28 x 145.26 | 59.184 x 145.8, 58.32 x 145.26 | 445.392 x 178.2 die |
| setup WNS at SS, func (abstract) | +9.1 ps | +5.1 ps | -611.8 ps, 128 endpoints |
| hold WNS at FF, func (abstract) | +5.5 ps | +0.8 ps | -114.1 ps, 550 endpoints |
| hold WNS at FF, shift (abstract) | +5.5 ps | +0.8 ps | -270.4 ps (-448.1 ps at SS; pin-timed inputs) |
| setup WNS at SS / hold WNS at FF, flat over all levels, func | +9.0 / +5.5 ps inside each port | +5.2 / +1.8 ps inside the switch | -663.6 ps (714 endpoints) / -114.1 ps (1,600), all on paths through the top |
| setup / hold, flat, shift | no miss inside the ports | no miss inside the switch | +6,446.6 ps / -335.1 ps (1,545) |
| clock insertion, skew at SS | 204.9 ps, 14.7 ps (own tree) | 280.9 ps, 51.9 ps (own tree) | flat 540.6 ps, 181.8 ps (limit 595 ps, 100 ps) |
| static IR drop | 0.43% (3.04 mV) | 0.19% (1.35 mV) | 7.75% VDD, 8.14% VSS at u_port3 |
| SLVT share | 0.50% | 1.02% | 3.24%; all levels 1.18% |
| router markers, DRC markers judged, LVS | 0, 0, pass | 0, 0, pass | 1 (M3 spacing); 45,317 V6 spacing in the top's via arrays (162 of 810 windows); pass (traced to the partitions' pins) |
| sign-off verdict | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 26 checks | FAIL: 8 checks failed, 22 passed; structure passes since (`--only structure`); the other 7 pending |
| run | route run 5, sign-off run 5 | route run 1 + ECO, sign-off run 4 | route run 5, sign-off run 1, flat run 1 |

Sources: `runs/fls_port_signoff.rst`, `runs/fls_switch_signoff.rst`,
`runs/fls_top_signoff.rst`, `runs/flat_timing.rst`, the route records
`runs/fls_*_route.rst`; cells, utilization, SLVT and channels from `make
measure-slvt measure-utilization measure-channels` on the same databases.
"Abstract" figures are sign-off's, with the partitions timed by their Liberty
views; "flat" figures are `make flat`'s, with every level's netlist and
parasitics.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| fabric clock, setup at SS | 0.909 ns met | fls_port +9.1 ps, fls_switch +5.1 ps; fls_top -611.8 ps (abstract), -663.6 ps (flat) | sign-off runs above; flat run 1 |
| throughput | 100% of one flit a cycle on every port and direction | 100.0% | bench `workload`, fls_port sign-off run 5 |
| port-in to port-out latency | at most 16 cycles | 12 cycles | same |
| cell count | about 113,000 placed cells | 105,965 over all levels (4 x 13,178 + 33,260 + 19,993) | `make measure-slvt` |
| utilization | port 52%, switch 46% (base) | port 47.2%, switch 54.8% | `make measure-utilization` |
| channels between partitions | at most 12 um | 10.2 to 10.4 um | `make measure-channels`, top route run 5 |
| outline | about 2.5:1, long edge south | 445.392 x 178.2 um (2.50:1) | top route run 5 |
| insertion delay, skew | at most 595 ps and 100 ps over all levels | 540.6 ps and 181.8 ps at SS | `make measure-clock`, flat run 1 |
| SLVT share | at most 28% of cells | 1.18% | `make measure-slvt` |
| static IR drop | 3% per rail, shared between levels (2.0% top, 1.0% partition) | fls_port 0.43%, fls_switch 0.19%; fls_top 7.75% / 8.14%; top + port 7.9% to 8.5% at the ports, top + switch 0.74% | sign-off runs above; `make measure-ir-sum` |
| bench, coverage, mutants | sign-off's bars | pass at every level; lines 100% at every level, branches 100% in the partitions and 99.2% at the top | sign-off runs above |

## Closed and open

Closed:
- RTL of all three levels with unit benches (`tests/unit/`), and the top-level
  bench (`tb/`, twelve runs, passing in RTL and on every level's
  synthesized and final netlists from random starts and all ones; from seeds
  1 to 30 in a sweep of the gate-level runs since the first reset falls as an
  event, commit 4a6b3d7).
- Reference model (`model/`) with its vectors in `tests/cases/`, and Murphi
  models of the link protocol and the receive pipeline (`model/murphi/`).
- Specification, interface description, design review table and integration
  notes (`doc/`).
- Constraints for `func` and `shift` at every level (`constraints/`), sign-off
  configurations (`signoff/`), and the flow from RTL to GDS for every level
  (`flow/`), with a routed threshold-voltage ECO in the partitions' flow
  (`flow/common/eco_vt.tcl`).
- `fls_port` and `fls_switch`: SIGNOFF PASS in both modes
  (`runs/fls_port_signoff.rst`, `runs/fls_switch_signoff.rst`).
- Scan: a pattern shifted through all 24 chains of the whole routed block,
  the top's netlist with both partitions' (3 chains of at most 500 flops in
  each port, 6 of at most 905 in the switch, 6 of at most 731 in the top;
  `SCAN_STAGE=6_final tests/scan/run.sh fls_port fls_switch fls_top`,
  `runs/fls_top_signoff.rst`).
- Flat timing (`scripts/flat_timing.tcl`, `make flat`) and the flat clock
  measure (`scripts/measure_clock.tcl`) run on every level's sign-off outputs
  (`runs/flat_timing.rst`); the flat timing script's tests run in CI.

Open (rows in `signoff/pending` where they have a figure):
- fls_top, sign-off run 1 (`runs/fls_top_signoff.rst`):
  - slack: setup at SS -611.8 ps and hold at FF -114.1 ps (abstract),
    -663.6 ps and -114.1 ps flat. What binds (`runs/fls_top_route.rst`):
    unrepaired input nets from the local port (a BUFx2 driving 69 fF at a
    1.2 ns slew), the far ports' requests into the switch, whose two budgets
    leave the 100 um of top wire nothing, configuration and AHB paths from
    `u_regs`, whose clock is the latest, and the repeaters, whose clocks
    arrive up to 185 ps apart. Shift-mode hold at the top's own inputs
    (timed from the pin) is not repaired by the flow.
  - electrical: 1,139 slew and 54 capacitance misses at SS on the same input
    nets and repeater drivers.
  - clocks: clock-pin slew of 89.1 ps at TT against 60 ps on 58 repeater
    registers; flat skew 181.8 ps against 100 ps; the top's tree 540.5 ps
    against its 300 ps budget, the switch's own tree 266.6 ps and 53.0 ps
    against 250 ps and 40 ps, and 98.7 to 152.4 ps between a partition's
    registers and the top registers they talk to, against 25 ps (flat
    measure).
  - ir: 7.75% (VDD) and 8.14% (VSS) at port 3 against 3%, fed at the 328
    crossings of the chip's M8 straps; the flow's own analysis, fed over all
    the top's straps, read 0.33%. The grid into the ports is not yet
    analysed.
  - routing: one M3 spacing marker between a north-strip net and a VSS via
    stack. The route repair step (`flow/fls_top/route_repair.tcl`) reached 1
    marker 80% into its second full iteration and was stopped for time; it
    is not yet in the flow.
  - drc: 45,317 V6 spacing markers (34 nm against 45 nm) in the top grid's
    via arrays on the 162 windows that the deck drew: the top grid's M2-M7
    connection has no `-cut_pitch`, unlike its partition grids.
  - rtl: 22 outputs and 2,913 register next states differ from the RTL over
    random cycles, with 147 RTL registers and 138 netlist registers unpaired
    by name (in `u_local` and `u_regs`), while
    equiv and gatesim pass on the same netlist; cause not yet found.
- Cell count: 105,965 placed over all levels against about 113,000, with
  N_HOLD = 2, its nearest setting.
- Utilization: port 47.2% against 52% (its outline was widened for the PHY
  pins), switch 54.8% against 46% (4,436 hold buffers, mostly for shift).
- The locked limit files give a 3.0% static drop at every level, while the
  requirements share 3% between levels (2.0% top, 1.0% partition);
  `make measure-ir-sum` adds them: top + port 7.9% to 8.5% at the four
  ports (the top's share alone 7.4% to 8.1%), top + switch 0.74%.
- Mutant survivors: fls_switch 93.3% and 95% of control mutants caught; the
  survivor in control is `!rst_n` stuck at 0 in `fls_sw_output.sv:93`
  (`count_q`), which the two-stage reset pipeline clears before any output
  sees it.
- The narrow revision has no run, and the hand-off views of `fls_top`
  (`doc/integration.rst`) are not built.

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
