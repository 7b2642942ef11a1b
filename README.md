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
routed ECO (4a6b3d7) and fls_top route run 6 (b03cdb0), each drawn by the
flow's final report.*

## Status

Signed off: `fls_port` (sign-off run 6) and `fls_switch` (sign-off run 5)
each have a SIGNOFF PASS in both modes, base revision, rerun in this state of
the RTL. `fls_top`
is not signed off: route run 6 reaches GDS with no router marker, and its
sign-off run 2 passes 23 checks, levels and lvs among them, and leaves
slack, electrical, clocks, ir and rtl open. Routing and drc failed there only
on their pending rows, under which nothing failed any more (no router marker,
no judged DRC marker; the rows are removed), and record on run 1's stale
figures in `runs/signoff.csv`. Each failing item
has a pending row (`signoff/pending`). The figures below come from runs at
commits dd36bd9 to 6c855a0; each names its run, and `runs/runs.rst` indexes
the records.

The narrow revision is an ECO (`eco/narrow/`, `make narrow`) on base's
databases, with its own sign-off configurations
(`signoff/fls_switch_narrow.toml`, `signoff/fls_top_narrow.toml`). Base is not
signed off at the top, so its runs of record are to start from the best routed
base database, today the first pass: `fls_switch` route run 1 with its ECO and
`fls_top` route run 6. ECO run 1 on those databases placed and globally routed
the switch and the top (the top in its second run), and routed the switch to
GDS; neither is signed off (`runs/narrow_eco.rst`).

RTL freeze: declared at a9bb044. Changes since, each with a reason from a
report: 9d52a36 keeps the seven reset distribution copies apart (synthesis had
merged them; top sign-off run 1), and commit 6f2d766 (merged with this
README) adds a register stage on the requests of ports 0 and 3 and on the
route table beside the switch, since the switch's route lookup takes both
straight from its pins (top route run 6: -111.8 ps abstract, -120.8 ps flat,
all on those paths). Route run 6 and its sign-off are of the RTL before that
merge; the top's next run takes the stages in.

## First pass, base revision

| figure | fls_port | fls_switch | fls_top |
|---|---|---|---|
| placed cells | 13,178 | 33,260 | 19,693 |
| utilization (cells, taps, macros over the core) | 47.2% (target 52%) | 54.8% (target 46%) | not a target |
| die, core (um) | 72.144 x 145.8, 71.28 x 145.26 | 59.184 x 145.8, 58.32 x 145.26 | 445.392 x 178.2, 443.232 x 176.04 |
| setup WNS at SS, func (abstract) | +9.1 ps | +5.1 ps | -111.8 ps, 62 endpoints |
| hold WNS at FF, func (abstract) | +5.5 ps | +0.8 ps | -120.5 ps, 1,266 endpoints; PHY outputs -65.7 ps |
| hold WNS at SS, shift (abstract) | pass | pass | -466.2 ps (pin-timed inputs) |
| setup at SS / hold at FF, flat over all levels, func | +9.0 / +5.5 ps inside each port | +5.2 / +1.6 ps inside the switch | -120.8 ps (420 endpoints, far ports' requests) / -85.1 ps (1,361) |
| setup / hold, flat, shift | no miss inside the ports | no miss inside the switch | +6,512.6 ps / -307.5 ps (1,543) |
| clock insertion, skew at SS | 204.9 ps, 14.7 ps (own tree) | 280.9 ps, 51.9 ps (own tree) | flat 529.0 ps, 150.3 ps (limit 595 ps, 100 ps) |
| static IR drop | 0.43% (3.04 mV) | 0.19% (1.35 mV) | 7.75% VDD, 8.14% VSS at u_port3 |
| SLVT share | 0.50% | 1.02% | 13.44%; all levels 3.08% |
| router markers, DRC markers judged, LVS | 0, 0, pass | 0, 0, pass | 0; 0 (162 of 810 windows); pass (traced to the partitions' pins) |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | FAIL: 23 passed; slack, electrical, clocks, ir, rtl open; record failed |
| run | route run 5, sign-off run 6 | route run 1 + ECO, sign-off run 5 | route run 6, sign-off run 2, flat run 2 |

Sources: `runs/fls_port_signoff.rst`, `runs/fls_switch_signoff.rst`,
`runs/fls_top_signoff.rst`,
`runs/flat_timing.rst`, the route records `runs/fls_*_route.rst`; cells,
utilization, SLVT and channels from `make measure-slvt measure-utilization
measure-channels` on the same databases. "Abstract" figures are sign-off's,
with the partitions timed by their Liberty views; "flat" figures are `make
flat`'s, with every level's netlist and parasitics.

## Narrow revision, ECO run 1

ECO run 1 ran `make narrow`'s stages on the first-pass base databases
(`runs/narrow_eco.rst`). Its figures are the flow's, on estimated parasitics.

| figure | fls_switch | fls_top |
|---|---|---|
| start | base's placed database (`3_place.odb`, route run 1's) | base's placed database (route run 6's) |
| die (um) | 59.184 x 145.53 (base 59.184 x 145.8) | 400.852 x 178.2, 2.25:1 (base 445.392 x 178.2, 2.50:1) |
| stage reached | GDS, no router marker | global route (run 2), whose tree left 263 registers of `u_local` unclocked |
| utilization | 51.9% routed (target 51%) | not a target |
| hold buffers | 1,260 (first narrow run 4,566, base 4,617) | |
| setup WNS at SS | +5.0 ps (routed, extracted, after the threshold-voltage ECO) | -24.9 ps (global route; base -132.1 ps) |
| hold WNS at FF | -6.6 ps, 331 endpoints (sign-off timing; repaired to 0 ps on estimates) | -62.7 ps at PHY outputs (global route; base -104.3 ps) |
| flat insertion, skew at SS | | 464.9 ps, 113.3 ps (global route; base 516.0 ps, 138.5 ps) |
| global-route overflow | none | none |
| pins | | 86 AHB pins moved to the new east edge in order, 3,209 unchanged |

The narrow outline's aspect is 0.9 of base's by the late change itself: the
die keeps its height and loses the east 10% of its width.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| fabric clock, setup at SS | 0.909 ns met | fls_port +9.1 ps, fls_switch +5.1 ps; fls_top -111.8 ps (abstract), -120.8 ps (flat) | sign-off runs above; flat run 2 |
| throughput | 100% of one flit a cycle on every port and direction | 100.0% | bench `workload`, top sign-off run 2 |
| port-in to port-out latency | at most 16 cycles | 12 cycles (13 with the request stages of 6f2d766) | same; bench on 6f2d766 |
| cell count | about 113,000 placed cells | 105,665 over all levels (4 x 13,178 + 33,260 + 19,693) | `make measure-slvt`, top route run 6 |
| utilization | port 52%, switch 46% (base), 51% (narrow) | port 47.2%, switch 54.8%; narrow switch 51.9% at global route | `make measure-utilization`; narrow ECO run 1 |
| channels between partitions | at most 12 um | 10.2 to 10.4 um | `make measure-channels`, top route run 6 |
| outline | about 2.5:1, long edge south; narrow 0.9 of that | 445.392 x 178.2 um (2.50:1); narrow 400.852 x 178.2 um (2.25:1) | top route run 6; narrow ECO run 1 |
| insertion delay, skew | at most 595 ps and 100 ps over all levels | 529.0 ps and 150.3 ps at SS | `make measure-clock`, flat run 2 |
| SLVT share | at most 28% of cells | 3.08% | `make measure-slvt` |
| static IR drop | 3% per rail, shared between levels (2.0% top, 1.0% partition) | fls_port 0.43%, fls_switch 0.19%; fls_top 7.75% / 8.14%; top + port 7.88% to 8.47% at the ports, top + switch 0.73% | sign-off runs above; `make measure-ir-sum` |
| bench, coverage, mutants | sign-off's bars | pass at every level | sign-off runs above |

## Closed and open

Closed:
- RTL of all three levels with unit benches (`tests/unit/`), and the top-level
  bench (`tb/`, twelve runs, passing in RTL and on every level's
  synthesized and final netlists). The contention run turns the fabric routes
  round and takes another own node (27e8d35), which catches a route-table
  mutant that survived before.
- Reference model (`model/`) with its vectors in `tests/cases/`, and Murphi
  models of the link protocol and the receive pipeline (`model/murphi/`).
- Specification, interface description, design review table and integration
  notes (`doc/`).
- Constraints for `func` and `shift` at every level (`constraints/`), sign-off
  configurations (`signoff/`), and the flow from RTL to GDS for every level
  (`flow/`), with a routed threshold-voltage ECO in the partitions' flow
  (`flow/common/eco_vt.tcl`) and repair on global-route parasitics at the top
  (`flow/fls_top/grt_repair.tcl`).
- `fls_port` and `fls_switch`: SIGNOFF PASS in both modes.
- The top routes with no router marker (route run 6); its sign-off run 2
  finds no routing or judged DRC marker and passes lvs, levels, structure,
  equiv, gatesim, bench, coverage and mutants.
- Hand-off views of the block: `make handoff-base` writes
  `build/handoff/fls_top` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF
  under each corner's name, and the SDC of each mode as written by OpenSTA)
  from the routed top; `make handoff-narrow` does the same for the narrow
  top, which is not routed yet. Pin orders of both revisions are in
  `doc/pins/` (`make pin-orders`), the narrow one from its floorplan.
- Scan: a pattern shifted through all 24 chains of the whole routed block
  (first pass; `SCAN_STAGE=6_final tests/scan/run.sh fls_port fls_switch
  fls_top`).
- Flat timing (`scripts/flat_timing.tcl`, `make flat`) and the flat clock
  measure (`scripts/measure_clock.tcl`) on every level's sign-off outputs
  (`runs/flat_timing.rst`).

Open (rows in `signoff/pending` where they have a figure):
- fls_top, sign-off run 2 (`runs/fls_top_signoff.rst`):
  - slack: setup at SS -111.8 ps, all on the far ports' requests and the route
    table into the switch's route lookup, which the stages of 6f2d766 are for;
    hold at FF -120.5 ps (1,266 endpoints) where the top's registers clock up
    to 139 ps apart and the clock tree's hold repair stopped at its buffer cap;
    PHY output hold -111.6 ps at SS (ports clocked ahead of the top's mean);
    shift hold -466.2 ps at the top's pin-timed inputs, which the flow does not
    repair.
  - electrical: 101 slew misses (worst 0.517 ns against 0.32 ns), and 2,568
    PHY pins that meet a port partition's pin with no top buffer, as designed
    (the partition buffers them inside).
  - clocks: clock-pin slew 69.2 ps at TT against 60 ps on 16 registers; flat
    skew 150.3 ps against 100 ps; the top's tree 529.0 ps against its 300 ps
    budget; 34.2 to 121.6 ps between partition and top registers against 25 ps.
  - ir: 7.75% (VDD) and 8.14% (VSS) at the ports against 3%. The solver takes
    each port's 106 mA at its mid-height row; eleven grid variants
    (`runs/fls_top_ir.rst`) reached 3.01% at best within the deck's 640 nm
    width limit, so the grid is unchanged.
  - rtl: 3 outputs and 329 register next states differ over random cycles,
    with 27 RTL and 3 netlist registers unpaired by name (`route_q`, `ev_q`,
    `owed_q`, unpacked arrays that synthesis names otherwise), while equiv and
    gatesim pass; before the reset copies were kept apart it was 22 outputs
    and 2,913 registers.
  - record: `runs/signoff.csv` holds run 1's figures, which run 2 improved
    beyond the record's tolerance; the next whole run is to be made with
    `--record`.
- Cell count: 105,665 placed over all levels against about 113,000, with
  N_HOLD = 2, its nearest setting.
- Utilization: port 47.2% against 52% (its outline was widened for the PHY
  pins), switch 54.8% against 46% (about 4,500 hold buffers, mostly for
  shift).
- The locked limit files give a 3.0% static drop at every level, while the
  requirements share 3% between levels (2.0% top, 1.0% partition);
  `make measure-ir-sum` adds them: top + port 7.88% to 8.47% at the four
  ports, top + switch 0.73%.
- Mutant survivors: fls_switch's draw in its sign-off run 5 left two (a clock
  gate's clock inverted at another output's holding gate, and bit 237 of
  holding entry 1 of the local output stuck at 0) and a control survivor,
  `!rst_n` stuck at 0 in `fls_sw_output.sv:93` (`count_q`), which the
  two-stage reset pipeline clears before any output sees it; the check
  passes, and no test was written yet for the two.
- Narrow revision (`runs/narrow_eco.rst`): the switch is routed to GDS.
  Sign-off's timing on it passes setup and misses hold by 6.6 ps at FF (331
  endpoints, `fls_switch-narrow:slack`), since its hold was repaired to 0 ps,
  not base's 10 ps, and finds 32 slew misses on crossbar wires
  (`fls_switch-narrow:electrical`). The margin was lowered
  because base's frozen chains cross clock gates at most hops, so the tree's
  leaves cannot follow them; a hold repair after the route is the next step.
  The top is globally routed with no overflow, but its run 2 tree lost the
  clock of one `u_local` ingress entry, which sign-off's frozen check found
  (`fls_top-narrow:frozen:logic`). Neither level is signed off, and flat
  timing, the flat clock and the IR sum have not been run on the revision.
  Scan shifts through all 24 chains of its trees (top run 1).
  `scripts/check_floorplan.tcl` knows only base.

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
    make narrow                   # the narrow revision from base's databases (eco/narrow/)
    make handoff                  # both revisions' hand-off views in build/handoff/
    make pin-orders pin-moves     # pin orders of both revisions and the AHB pin moves
    make measure                  # SLVT, channels, utilization, clock, IR sum

Each level is built at the fixed thread count of its runs of record, 8 for
fls_port and fls_top and 6 for fls_switch (`PORT_CORES`, `SWITCH_CORES`,
`TOP_CORES` in the Makefile), and the narrow revision at 3 (`NARROW_CORES`),
since results repeat exactly only at a fixed count.

Tools it needs, as installed on the build machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, OpenSTA,
Verilator, Icarus Verilog, KLayout, Tcl (tclsh), Python 3 with pytest, and rumur for
`make model`. The ASAP7 platform is read from `$FLOW_HOME`; nothing of it is
copied here.

`build/` holds every output and is not committed.
