# Burbot-FLS

Burbot-FLS is the fabric link and switch layer of a multi-socket server node
controller. Four fabric links carry 320-bit link flits with CRC-32 and go-back-N
replay, and a 5x5 crossbar moves 288-bit flits between the four links and the
local port to the coherence engine. The block is built in ASAP7 at 1.1 GHz in
three levels: the port partition `fls_port` (placed four times, ten SRAM macros
each), the switch partition `fls_switch`, and the top `fls_top`. It ships in two
revisions: base, and narrow, which cedes the east 10% of the width to the
snoop filter (the late change, built as an ECO in `eco/narrow/`).

<img src="runs/fls_top_routed.png" width="640" alt="fls_top base, routed">

*fls_top base, top run 15b routed (commit b76291f), drawn by the flow's final report:
ports 0 to 3 and the switch in the row, the PHY port buffers in the band under
the ports, the local adapter in the north strip and the registers in the east
reserve.*

## Status

Figures of this section come from the build of 2026-12-23, which kept the
partitions and the narrow switch of the second rebuild of 2026-12-22 (every
result built again from committed files into an empty `build/`), and made
base's top runs 15 and 15b and narrow ECO run 5. Each sign-off run was made
with `--record` (`runs/signoff.csv`). Commits are named per figure; the
README's own commit is the one that carries this text.

**Signed off (SIGNOFF PASS): `fls_switch` (base) and `fls_switch-narrow`.
Not signed off: `fls_port` (SIGNOFF OPEN, its die-area goal alone),
`fls_top-base` (open items below) and `fls_top-narrow` (routed, SIGNOFF
FAIL: open items below). Release 1.0 is not tagged.**

| level, revision | verdict | run | commit of the flow |
|---|---|---|---|
| fls_port | SIGNOFF OPEN: 27 passed; open: goals (die 10,518.6 um2 against 9,650) | route run 11b's flow, rebuilt | a3c3687 |
| fls_switch | SIGNOFF PASS: 27 passed | route run 3's flow, rebuilt | a3c3687 |
| fls_top-base | SIGNOFF OPEN: 26 passed; open: ir, slack (-2.4 ps on 2 endpoints), levels, goals | top run 15b, sign-off run 10 | b76291f |
| fls_switch-narrow | SIGNOFF PASS: 28 passed | narrow ECO run 4, sign-off run 5 | d113468 (the narrow flow of a3c3687) |
| fls_top-narrow | SIGNOFF FAIL (first whole run of the routed narrow top): fails rebuilt (its feed-point file was committed after the run), electrical (82 slews at SS), slack (1 endpoint, -201.7 ps), ir (3.18% / 3.33%, the tool limit of base, whose row it lacked), frozen (only because its logic row had nothing under it: the netlist check passes); drc, lvs, hold (+9.6 ps), frozen netlist and pins and the rest pass; power 138.82 mW | narrow ECO run 5d, narrow top sign-off run 1 | dd85cfa |

## Targets

| target | specification | base | narrow | run |
|---|---|---|---|---|
| fabric clock, setup at SS | 0.909 ns met | port +13.0 ps, switch +5.5 ps, top -2.4 ps on 2 endpoints (4.7 ps in all) | switch +12.0 ps; top -201.7 ps on 1 endpoint (narrow ECO run 5d: a route ECO detour, `net4297`); flat -398.8 ps on 16 | sign-off (table above) |
| hold | met at every corner, both modes | port +5.8 ps, switch +3.3 ps, top passes (every corner, both modes) | switch +2.7 ps; top passes (every corner, both modes); flat +3.1 ps | sign-off |
| throughput | 100% of one flit a cycle on every port and direction | 100.0% | the same RTL | bench `workload` |
| port-in to port-out latency | at most 16 cycles | 13 cycles | the same RTL | bench `workload` |
| cell count | about 113,000 placed cells | 101,400 over all levels (4 x 12,728 + 29,228 + 21,260; N_HOLD = 2, its nearest setting) | | `make measure-slvt`, top run 15b |
| utilization | port 52%, switch 46% (base), 51% (narrow switch) | port 46.8%, switch 45.6% | switch 51.2% | `make measure-utilization`; narrow sign-off goals |
| die area (goals) | port 9,650, switch 10,400, top 80,000 um2; narrow switch 9,380, top 72,000 um2 | 10,518.6 / 9,636.8 / 83,611 um2 | switch 8,476.8 um2; top 75,250 um2 (floorplan) | sign-off goals |
| channels between partitions | at most 12 um | 10.224 to 10.368 um; row to north strip 11.296 um | PASS (`make -f eco/narrow/Makefile measure-channels` on run 5d) | `make measure-channels` |
| outline | about 2.5:1, long edge south; narrow 0.9 of base's aspect | 452.736 x 184.68 um (2.45:1) | 407.462 x 184.68 um (2.21:1) | floorplans |
| insertion delay, skew (flat) | at most 595 ps and 100 ps over all levels; 25 ps partition to top registers | flat insertion 550.7 ps and skew 94.0 ps (met, top run 15b); the ports' own skew 57.6 ps against 40 ps, the switch's tree 281.5 ps and 43.7 ps against 250 ps and 40 ps, partition to top registers 28.5 to 73.1 ps against 25 ps (FAIL) | 548.8 ps and 97.9 ps (met); top tree 495.6 ps, crossings 27.4 to 89.3 ps (FAIL), run 5d | `make measure-clock` |
| SLVT share | at most 28% of cells | 0.93% (943 of 101,400) | not measured on run 5d (the script read an earlier-stage database, `runs/narrow_eco.rst`)
| static IR drop | 3% per rail; 2.0% top, 1.0% partition | partitions 0.28% and 0.16%; top 0.962% (VDD) and 1.092% (VSS) by the project's solve, top plus partition at most 1.308% (PASS); sign-off's own 3.18% / 3.32% is a 'tool:' row | narrow switch within 1.0% (sign-off ir passes) | sign-off; `make measure-ir-top measure-ir-sum` |
| scan | every chain flushes | 36 of 36 chains flush on the routed netlists (`SCAN_STAGE=6_final tests/scan/run.sh`) | 36 of 36 chains flush (run 5d) | `tests/scan/run.sh` |
| bench, coverage, mutants | sign-off's bars | pass at every level | pass | sign-off |

## Closed and open

Closed (signed-off checks, runs above):
- fls_switch and fls_switch-narrow: SIGNOFF PASS; the narrow switch meets its
  51% with 315 hold buffers (the first narrow run had 4,566).
- fls_port: every check passes; only its die-area goal is open.
- fls_top-base: electrical (every slew and capacitance, at every corner),
  hold in both modes, clocks, rtl, equiv, gatesim, drc, lvs, routing,
  power, mutants and the rest pass. The routed setup and slew ECO
  (`flow/fls_top/setup_eco.tcl`) and threshold-voltage swaps after it took
  setup at SS from -20.2 ps on 42 endpoints (top run 13) to -2.4 ps on 2
  (top run 15b) and cleared the five slews.
- `make signoff` now builds and signs off both revisions and runs the
  project's scripts on each.

Open (rows in `signoff/pending`):
- fls_top slack: setup at SS -2.4 ps on 2 endpoints, 4.7 ps in all (top sign-off run 10 on top run 15b): `ahb_haddr[2]` into `u_regs`'s `route_sel_q[14]` and `[22]`, behind hold buffers that they share with endpoints that need them at FF. Four attempts (top runs 14a to 14c, then 15 and 15b). The three earlier ones ran a setup ECO whose path query gave its 15 ps and 35 ps margins in seconds to a session that reads ps, so it took only failing endpoints; with that fixed (run 15) every clock gate enable passes, and threshold-voltage swaps after it (run 15b, 53 swaps) took the rest from -6.7 to -2.4 ps; no swap on the last paths gains.
- fls_top ir ('tool:' row): sign-off's solver loads each hardened partition
  at one row across its middle and reads 3.18% / 3.32% (retried this
  session with signoff 1.6d, unchanged); `make measure-ir-top` and `make
  measure-ir-sum` stand in (0.962% (VDD) and 1.092% (VSS) by the project's
  solve, top plus partition at most 1.308%, PASS). The narrow top reads the
  same 3.18% / 3.33% (row `fls_top-narrow:ir`); its stand-in solve has no
  target yet, so its IR sum (with sign-off's own drop) fails at 3.60%.
- Die-area goals: fls_port 10,518.6 um2 against 9,650 (its 52% outline
  missed global route three times) and so fls_top 83,611 against 80,000;
  fls_port utilization 46.8% against 52%.
- Flat clock (`make measure-clock`): flat insertion 550.7 ps and skew 94.1 ps meet 595 ps and 100 ps, but the ports' own skew (57.6 ps against 40 ps), the switch's tree (281.5 ps and 43.7 ps against 250 ps and 40 ps), the top tree (497.2 ps against 300 ps) and the crossings between partition and top registers (28.5 to 73.1 ps against 25 ps) miss.
- Flat timing (`make flat` on top run 15b): func setup at SS -19.5 ps on 3 endpoints (TNS -44.5 ps), the same `route_sel_q` paths, whose port budgets count from a switch register 17.5 ps later than the top's reference; func hold at FF +3.9 ps, shift setup +4,060.7 ps and hold +6.0 ps pass.
- Cell count 101,400 against about 113,000 (N_HOLD at its nearest setting).
- fls_top-narrow (narrow ECO run 5d, `runs/narrow_eco.rst`): routed to GDS
  for the first time. Run 4's route failed because the register region's two
  boxes were taken as their bounding box, port 3 inside, and legalization
  packed 1,220 cells into the channel over it; the region is now one box over
  port 3, and the AHB field is raised 70.416 um beside it in base's order,
  layer and pitch (the late change asks for the order). The detailed route
  converged (0 markers). Two flow faults were found on the way and fixed:
  the DEF-read top has no modules, so the flow's SPEF reads lost 1,001 or
  more names and timed those nets without wires (`eco/narrow/top_names.tcl`,
  `flow/common/spef.tcl`); and the route ECO's incremental global route
  stopped on congestion (it now allows it, the detailed route judging).
  What is left: the route ECO's incremental global route gave some nets
  guides far beyond their span (`net4297`: 127 boxes up to y 155.6 um for
  pins 50 um apart, 86.0 fF against 11.4 fF before the ECO), which a reroute
  within the guides does not mend (`eco/narrow/top_detour.tcl`, 13 nets):
  sign-off reads -201.7 ps at `u_switch/in3_flit[17]` and 82 slews, and
  flat timing -398.8 ps on 16 endpoints. Next step: keep the route ECO's
  hold buffers out of the PHY band, or route those nets with guides of their
  own span. Hold passes in both modes (sign-off and flat), the frozen
  netlist check passes, scan flushes 36 of 36 chains.
- Hand-off: `make handoff-base` built on top run 15b (`build/handoff/fls_top`: GDS, LEF, Liberty at three corners, netlist, SPEF per corner, SDC of each mode). The narrow hand-off was not made this session; the pin order files of both revisions are committed (`doc/pins/`, from top run 15b and narrow run 5d).
  narrow top's GDS.
- Release 1.0 (`doc/release.rst`): not tagged, since neither top is signed
  off and no single clean `make signoff` has run at one commit.
- Mutant survivors in the switch's draw (three) and the top's (one), none
  observable at the top's pins (`runs/fls_switch_mutants.rst`).

Records of every run are in `runs/` (index `runs/runs.rst`); the design
review and its findings CR-1 to CR-5 in `doc/design_review.rst`; the
integration notes of both revisions in `doc/integration.rst`.

## Use

The test command, which CI runs (`.ci/run`), is:

    make test

It runs the RTL lint, the unit benches, the reference model's tests, the flat
timing script's tests, the route repair step's tests (tclsh), the port's
chain restitch test on a three-flop case (OpenROAD), the IR scripts'
tests (`tests/ir/run.sh`), the four-state simulation, sign-off's function
checks at every level (`signoff run --only lock,design,bench,coverage,mutants`),
the flow through placement of the port partition with its floorplan check and
scan shift, and `signoff run --early` at every level.

Implementation and sign-off, outside CI (hours):

    make final                    # partitions to GDS, their views, then the top
    make signoff-fls_port         # one level's whole sign-off run
    make signoff                  # both revisions, every level, then the project's scripts on each
    make flat                     # flat timing from the sign-off outputs
    make handoff                  # the block's hand-off views of both revisions
    make measure                  # SLVT, channels, utilization, clock, IR sum
    make measure-ir-top           # the top's IR drop with each partition's current where its cells are
    make check-phy-pins           # every PHY pin of the four ports on the top's tracks
    make narrow                   # the late change: narrow switch and top from base's databases
    make -C flow fls_top-eco      # the top's routed slew, hold and threshold ECOs on the router's database
    make -C flow fls_top-setup-eco # the top's routed setup and slew ECO, then threshold-voltage swaps

The port's route stage ends with the routed ECOs in its hook
(`flow/common/post_route.tcl`): marker nets routed again, slews mended by
driver sizes and hold repaired on the extracted block (`route_eco.tcl`), then
threshold-voltage swaps (`eco_vt.tcl`). At the top the hook keeps the router's
database (`5_2_route_dr.odb`) and the same ECOs run as a stage of their own
(`5_2_route_hook.odb`, `make -C flow fls_top-eco`), then the setup and slew
ECO (`flow/fls_top/setup_eco.tcl`) and threshold-voltage swaps at a 20 ps
margin (`5_setup_vt`, `make -C flow fls_top-setup-eco`), each from its saved
input, then fill and the finish. The narrow top runs the same stages after
base's hook (`eco/narrow/Makefile`), with two of its own: its names that kept
DEF's `\/` take a plain `/` ahead of the route ECO (`eco/narrow/top_names.tcl`),
so that the flow's SPEF finds every net (`flow/common/spef.tcl`), and nets left
far over their span's capacitance by the route ECO are routed again
(`eco/narrow/top_detour.tcl`).

Each level is built at a fixed thread count, 4 for fls_port and fls_switch
and 8 for fls_top (`PORT_CORES`, `SWITCH_CORES`, `TOP_CORES` in the
Makefile), since results repeat exactly only at a fixed count.

`make measure-ir-top` stands in for sign-off's `ir` at the top, whose solver
loads each hardened partition at one row across its middle. It solves the
top's grid with OpenROAD, with each partition's per-instance power placed on
its nearest supply pin, and holds the worst drop to the top's 2.0%; `make
measure-ir-sum` then holds the top's drop at each partition's pins plus the
partition's own worst to 3%.

Tools it needs, as installed on the build machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, OpenSTA,
Verilator, Icarus Verilog, KLayout, Tcl (tclsh), Python 3.11 or later
(tomllib) with pytest, and rumur for `make model`. The ASAP7 platform is read
from `$FLOW_HOME`; nothing of it is copied here.

`build/` holds every output and is not committed.
