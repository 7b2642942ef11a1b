# Burbot-FLS

Burbot-FLS is the fabric link and switch layer of a multi-socket server node
controller. Four fabric links carry 320-bit link flits with CRC-32 and go-back-N
replay, and a 5x5 crossbar moves 288-bit flits between the four links and the
local port to the coherence engine. The block is built in ASAP7 at 1.1 GHz in
three levels: the port partition `fls_port` (placed four times, ten SRAM macros
each), the switch partition `fls_switch`, and the top `fls_top`.

![fls_top after the clock tree, run 10](runs/fls_top_placed.png)

*fls_top run 10 after its clock tree (commit df30bf6): ports 0 to 3 and the
switch in the row, the PHY port buffers in the band under the ports, the
repeater stages in the channels beyond ports 1 and 2, the local adapter in the
north strip and the registers in the east reserve.*

| fls_port, routed | fls_switch, routed |
|---|---|
| ![fls_port after routing](runs/fls_port_routed.png) | ![fls_switch after routing](runs/fls_switch_routed.png) |

*fls_port route run 5 (commit dd36bd9) and fls_switch route run 2 (67d90d6),
each drawn by the flow's final report.*

## Status

Nothing is signed off as a whole block. The figures below name their runs;
`runs/runs.rst` indexes the records.

- `fls_switch`: route run 2 (66.096 um outline, chains ordered by clock net)
  has a SIGNOFF PASS in both modes (sign-off run 6, commit 67d90d6). Since
  355abcf the switch is built on the half-pitch M3 and M5 tracks that the top
  now uses, so its next run (route run 3) must be signed off again.
- `fls_port`: the last SIGNOFF PASS is route run 5 of the first pass
  (sign-off run 6). The closure pass moved the PHY pins to M3 and M5 on
  half-pitch tracks. Three outlines at the 52% target (65.664 to 66.096 um,
  route runs 6 to 8) stopped at global route, so the port stays at 72.144 um.
  There route run 9 routed to 7 markers (M5 PHY pins against the ends of the
  M5 straps), and route run 10, with those pins two tracks clear of the
  straps, passed global route with no overflow and was stopped in detailed
  route (944 markers after its second iteration). No port of the closure pass
  has a GDS or a sign-off run.
- `fls_top`: the last whole sign-off is run 2 on route run 6 (first pass,
  FAIL on slack, electrical, clocks, ir, rtl and record). The closure pass
  brought a PHY port buffer band, a designed clock tree with a balance step,
  partition views with the clock propagated and register names kept through
  synthesis. Run 9 on the closure partitions reached the tree with setup
  -12.1 ps at SS and hold +8.2 ps at FF after repair, and its global route
  stopped at the switch's pins, which were off the new tracks. Run 10, with
  the switch on those tracks and the port's final pin field, reached the tree
  with setup -8.8 ps and hold +8.1 ps, and its global route overflowed 6,404
  times in the band under the ports' PHY fields, which is too short for the
  PHY nets' sideways jogs (`runs/fls_top_clock_tree.rst`).
- Narrow revision (the late change): the ECO flow `eco/narrow/` (`make
  narrow`) places and routes the switch and the top again from base's
  databases, with its own sign-off configurations. Its ECO run 1 ran on the
  first pass's base databases (`fls_switch` route run 1, `fls_top` route run
  6), since the base of the closure pass has no routed top yet; neither
  narrow level is signed off (`runs/narrow_eco.rst`).

RTL freeze: declared at a9bb044. Changes since, each with a reason from a
report: 9d52a36 keeps the seven reset distribution copies apart (top sign-off
run 1), and 6f2d766 adds a register stage on the requests of ports 0 and 3 and
on the route table beside the switch (top route run 6). No RTL changed in the
closure pass.

## Closure pass, base revision

| figure | fls_port | fls_switch | fls_top |
|---|---|---|---|
| run | route run 10 (72.144 um), global route | route run 2, sign-off run 6 | run 10, to the clock tree |
| die (um) | 72.144 x 145.8 (10,518.6 um2, goal 9,650) | 66.096 x 145.8 (9,636.8 um2, goal 10,400) | 452.736 x 181.44 (82,144 um2, goal 80,000) |
| utilization | 47.2% (route run 5; target 52%) | 45.6% (target 46%) | not a target |
| setup WNS at SS | | +5.8 ps (sign-off) | -8.8 ps (tree, repaired, estimated parasitics); global route overflowed |
| hold WNS at FF | | +1.9 ps, both modes (sign-off) | +8.1 ps (tree, repaired) |
| hold buffers | 1,062 at route run 10's global route (1,227 in route run 5; scan hops 102 to 17) | 1,124 (4,617 in route run 1: scan hops 3,639 to 357) | 5,886 (5,882 endpoints) |
| clock tree at SS | mean 208.1 ps, 199.2 to 217.5 ps (route run 10, own tree, estimated parasitics) | 275.1 ps, 41.5 ps (own tree, budget 250 ps, 40 ps) | top registers 500 to 548 ps; 561.3 ps and 103.8 ps over all levels by the views (run 9: 520.5 ps and 91.4 ps) |
| static IR drop | 0.24% / 0.21% (route run 5 with the SRAM views) | 0.15% | sign-off's one-row load 2.98% / 3.13% on route run 6; 0.91% at the ports and 1.44% at the top's cells with each partition's current where its cells are |
| sign-off verdict | SIGNOFF PASS (route run 5, first pass) | SIGNOFF PASS | FAIL (route run 6, first pass) |

Sources: `runs/fls_switch_signoff.rst`, `runs/fls_switch_hold_buffers.rst`,
`runs/fls_port_route.rst`, `runs/fls_top_clock_tree.rst`,
`runs/fls_top_ir.rst`. Figures at the tree are the flow's own, on estimated
parasitics; "by the views" means the partitions' registers counted from their
clock pins by the middle and the ends of their views' clock tree path.

## Narrow revision, ECO run 1

ECO run 1 ran `make narrow`'s stages on the first-pass base databases
(`runs/narrow_eco.rst`). Its figures are the flow's, on estimated parasitics,
but where marked as sign-off's.

| figure | fls_switch | fls_top |
|---|---|---|
| start | base's placed database (route run 1's) | base's placed database (route run 6's) |
| die (um) | 59.184 x 145.53 (base of the first pass 59.184 x 145.8) | 400.852 x 178.2, 2.25:1 (base 445.392 x 178.2, 2.50:1) |
| stage reached | GDS, no router marker | global route (run 2), whose tree left 263 registers of `u_local` unclocked |
| utilization | 51.9% (target 51%) | |
| hold buffers | 1,260 (first narrow run 4,566) | |
| setup WNS at SS | +5.0 ps (routed, extracted) | -24.9 ps (global route) |
| hold WNS at FF | -6.6 ps, 331 endpoints (sign-off timing) | -62.7 ps at PHY outputs (global route) |
| flat insertion, skew at SS | | 464.9 ps, 113.3 ps (global route) |
| pins | | 86 AHB pins moved to the new east edge in order, 3,209 unchanged |

The narrow outline's aspect is 0.9 of base's by the late change itself: the
die keeps its height and loses the east 10% of its width.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| fabric clock, setup at SS | 0.909 ns met | fls_switch +5.8 ps; fls_top -8.8 ps at its tree, -111.8 ps at its last sign-off | switch sign-off run 6; top run 10; top sign-off run 2 |
| throughput | 100% of one flit a cycle on every port and direction | 100.0% | bench `workload` |
| port-in to port-out latency | at most 16 cycles | 13 cycles | bench `workload` |
| cell count | about 113,000 placed cells | 105,665 over all levels at the first pass (N_HOLD = 2, its nearest setting) | `make measure-slvt`, top route run 6 |
| utilization | port 52%, switch 46% (base), 51% (narrow) | port 47.2%, switch 45.6%; narrow switch 51.9% | `make measure-utilization`; switch sign-off run 6; narrow ECO run 1 |
| channels between partitions | at most 12 um | 10.0 um by the floorplan (top run 9); 10.2 to 10.4 um measured on route run 6 | `make measure-channels` |
| outline | about 2.5:1, long edge south; narrow 0.9 of that | 452.736 x 181.44 um (2.50:1); narrow 400.852 x 178.2 um (2.25:1) on the first-pass base | top run 9; narrow ECO run 1 |
| insertion delay, skew | at most 595 ps and 100 ps over all levels | 561.3 ps and 103.8 ps at SS by the views (top run 10; run 9 520.5 ps and 91.4 ps); 529.0 ps and 150.3 ps measured flat on the first pass | top runs 9 and 10; `make measure-clock`, flat run 2 |
| SLVT share | at most 28% of cells | 3.08% (first pass) | `make measure-slvt` |
| static IR drop | 3% per rail, 2.0% top and 1.0% partition | partitions 0.24% and 0.15%; top 0.91% to 1.44% by the own solve; top + partition 1.11% at most | `make measure-ir-top measure-ir-sum` on route run 6 |
| bench, coverage, mutants | sign-off's bars | pass at every level; 3 survivors in the switch's draw and 1 in the top's, none observable at the top's pins | function runs at 090bf91 (`runs/fls_switch_mutants.rst`) |

## Closed and open

Closed in the closure pass:
- Locked limits copied again: the IR split (2.0% top, 1.0% partition), the
  die-area goals, and shift inputs driven 4 to 6 ns after the scan clock,
  which the top's shift SDC now takes.
- SRAM views without the kit's power groups (`scripts/sram_views.py`, written
  to `build/sram` at build time) for the flow and sign-off: the port's power
  fell from 74.2 to 28.5 mW, and each macro counts exactly the estimate.
- The top keeps every flip-flop's RTL name through synthesis, and `rtl`
  passes on the synthesized top (`runs/fls_top_rtl_names.rst`).
- The switch's hold buffers: chains ordered by clock net, 1,124 buffers in
  place of 4,617, utilization 45.6% against 46%, SIGNOFF PASS at the 66.096 um
  outline. Shift budgets of both partitions equal their functional ones.
- The port's PHY pins on M3 and M5 on half-pitch tracks, and a script that
  finds every PHY pin of the four instances on the top's tracks (`make
  check-phy-pins`, with its bad input).
- The top's PHY port buffers in a band under the partition row, one a PHY pin
  on its column; the band's M4 and M6 are kept for its own wires.
- The top's clock tree, designed: a BUFx16f trunk over the partition row, a
  tap a group of top registers, trees under taps and gates, and a balance
  step that brings every register and partition to one arrival at SS
  (`runs/fls_top_clock_tree.rst`).
- Partition views with the clock propagated through the partitions' own
  trees. The first pass's views left the partitions' insertion out of every
  arc, so the top had timed the partitions' registers at their clock pins.
- The top's own IR solve with each partition's current where its cells are
  (`make measure-ir-top`), and the IR sum against 3%.
- The narrow revision as an ECO flow with its own sign-off configurations,
  `[frozen]` tables and goals, pin-order files of both revisions
  (`doc/pins/`), and `make handoff` for both revisions.
- The design review's closure findings CR-1 to CR-5 are in
  `doc/design_review.rst`.

Open (rows in `signoff/pending` where they have a figure):
- fls_top: no routed database of the closure pass. Run 9 stopped at global
  route on the switch's off-track pins (fixed by building the switch on the
  half-pitch tracks; its route run 3 was in detailed route at the end of the
  session and has no sign-off). Run 10 overflowed in the PHY buffer band, which
  needs more height, or the buffers a wider spread, before the top routes.
  Until the top is signed off again, its rows quote sign-off run 2 (route run
  6) with the closure figures beside them.
- fls_top: sign-off's `ir` loads each hardened partition at one row, and the
  top's own solve stands in (a 'tool:' row).
- fls_top: die area 82,144 um2 against the 80,000 um2 goal, which follows from
  the port's 72.144 um outline.
- fls_port: the 52% outline (die area goal 9,650 um2) missed global route
  three times (route runs 6 to 8); utilization 47.2%.
- fls_switch: the own tree at 275.1 ps and 41.5 ps against its 250 ps and
  40 ps budget; `scripts/check_floorplan.tcl` reads 43.0% at placement against
  its window of 44% to 54%, and the bit lanes 3.292 um against 0.457 um.
- Cell count: 105,665 placed over all levels at the first pass against about
  113,000.
- Mutant survivors: the switch's draw leaves three and the top's one, all in
  the switch's output stages. None changes any pin of `fls_top` in any run, so
  no bench at those pins can kill them (`runs/fls_switch_mutants.rst`). The
  local output's holding entries serve no function while `out4_hold` is tied
  to 0, which is a weakness of the RTL that the freeze leaves in place.
- Narrow revision: the switch misses hold by 6.6 ps at FF (331 endpoints;
  hold repaired to 0 ps, not base's 10 ps, since base's frozen chains cross
  clock gates at most hops, so the leaves cannot follow them) and has 32 slew
  misses on crossbar wires; the top's run 2 tree lost the clock pin of one
  `u_local` entry gate, which the frozen check found. Flat timing, the flat
  clock and the IR sum have not run on the revision. Its runs of record are
  to start from the signed-off base, which does not exist yet.
- Release 1.0: not tagged.

## Use

The test command, which CI runs (`.ci/run`), is:

    make test

It runs the RTL lint, the unit benches, the reference model's tests, the flat
timing script's tests, the route repair step's tests (tclsh), the IR scripts'
tests (`tests/ir/run.sh`), the four-state simulation, sign-off's function
checks at every level (`signoff run --only lock,design,bench,coverage,mutants`),
the flow through placement of the port partition with its floorplan check and
scan shift, and `signoff run --early` at every level.

Implementation and sign-off, outside CI (hours):

    make final                    # partitions to GDS, their views, then the top
    make signoff-fls_port         # one level's whole sign-off run
    make signoff                  # every level, then measure, flat, fourstate, scan
    make flat                     # flat timing from the sign-off outputs
    make handoff                  # the block's hand-off views of both revisions
    make measure                  # SLVT, channels, utilization, clock, IR sum
    make measure-ir-top           # the top's IR drop with each partition's current where its cells are
    make check-phy-pins           # every PHY pin of the four ports on the top's tracks
    make narrow                   # the late change: narrow switch and top from base's databases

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
