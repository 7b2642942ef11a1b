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

*fls_top base, top run 15d routed (flow of commit f59119a), drawn by the flow's final report:
ports 0 to 3 and the switch in the row, the PHY port buffers in the band under
the ports, the local adapter in the north strip and the registers in the east
reserve.*

## Status

Release 1.0 is tagged `v1.0` on commit 06078cb: one `make -j3 signoff` of
both revisions from a clean clone with an empty `build/`, resumed in the
same clone after one detailed route was ended for memory and one by the
end of a working session (`runs/release_1_0.rst`, release notes in
`doc/release.rst`). Its verdicts equal the table below, figure for figure,
with `record` passing at every level: fls_port SIGNOFF OPEN (28 passed;
goals), fls_switch SIGNOFF PASS (28), fls_top-base SIGNOFF OPEN (28
passed; ir, levels, goals), fls_switch-narrow SIGNOFF PASS (29),
fls_top-narrow SIGNOFF OPEN (29 passed; ir, levels, goals). `make handoff`
built both revisions' views there, and `make pin-orders` wrote `doc/pins/`
again byte for byte.

After the release (commits 7916db6 to the README's own): `make
measure-clock` judges the top tree at the partition clock pins (325.9 ps
against 300 ps on top run 15d, where it read 497.3 ps with the top's own
registers); the port's tree has leaves at most 20 um across with lone
sinks on buffers of their own (own skew 57.6 -> 32.8 ps, met), and the
switch's clock gates are cloned per 30 um (own tree 281.5 -> 254.4 ps
against 250 ps, skew 43.7 -> 35.1 ps, met), both signed off with
`--record` at f3dce68 (port OPEN on its die-area goal alone, switch PASS;
`runs/fls_port_clock_tree.rst`, `runs/fls_switch_clock_tree.rst`).

Base run 17 (2026-12-24, a new build machine with an empty cache;
`runs/base_run17.rst`) builds every base level again on those trees, the
switch's on SLVT clock buffers (3894ab8: 214.6 / 223.5 / 238.9 ps at its
tree stage against 248.3 / 255.8 / 272.4 ps). So far:
- fls_port SIGNOFF OPEN (goals), run clk3's figures; `record` passes.
- fls_switch on SLVT clock buffers SIGNOFF FAIL on electrical (6 clock
  gates' SE pins at 0.3286 ns against 0.32 ns) and record (12.76 mW
  against 12.08 mW). The fix (594a5fc, slews repaired to 80% of the limit,
  as the port's) reads 0.119 ns at global route. The switch built again
  with it from run 17's placement (run 17c) passes every sign-off check
  (setup +5.7 ps, hold +1.4 ps, 12.77 mW), recorded with `--record` in
  `runs/signoff.csv`; that run's verdict line still read FAIL, on the
  pending row of the slews alone, under which nothing failed any more
  (the row is removed). Run again at a34e71e without it: SIGNOFF PASS
  fls_switch, 28 passed, `record` among them.
- fls_top: the tree, global route (no overflow) and detailed route (0
  violations) pass; its route ECO (hold repair on 2,186 endpoints, 2,687
  nets routed again) stopped at 235 markers (FLW-0981; 104 of them V6 cut
  spacing on seven nets), and a second pass over the 143 marked nets left
  the same 235, so that pass was taken out again. The cause is not found.
  No top has yet been signed off on the new partitions, so the top and
  flat figures below are release 1.0's.
- Two scratch trees on run 17's placed top, judged at global route: the
  balance aimed at the partitions' registers' mean arrival, now written
  beside their views (591ea61, taken into the flow: flat skew 52.5 -> 48.7
  ps, ports' pins 297.4 to 313.5 ps, still over 300 ps), and the top's
  whole tree in SLVT (every pin under 300 ps, 224.7 to 285.9 ps, but one
  port's registers 41 ps after the top's and hold repair stopped early; not
  taken).

The table below is release run 1.0's (`runs/release_1_0.rst`): every
level built from commit 06078cb into an empty `build/` of a clean clone,
then one `make -j3 signoff` there on 2026-12-23. Its figures equal those of
the earlier runs named in the table, which made `runs/signoff.csv` with
`--record`; `record` passes at every level. The figures of the Targets
table below name their runs; the README's own commit is the one that
carries this text.

**Signed off (SIGNOFF PASS): `fls_switch` (base) and `fls_switch-narrow`.
Not signed off: `fls_port` (SIGNOFF OPEN, its die-area goal alone),
`fls_top-base` and `fls_top-narrow` (SIGNOFF OPEN each: timing, electrical,
drc and lvs pass; open on the 'tool:' ir row, the port's OPEN verdict under
levels, and the die-area goal). Release 1.0 is tagged `v1.0` with these
verdicts.**

| level, revision | verdict, release run 1.0 (06078cb) | the same figures as |
|---|---|---|
| fls_port | SIGNOFF OPEN: 28 passed; open: goals (die 10,518.6 um2 against 9,650) | route run 11b's flow, rebuild of 2026-12-22 |
| fls_switch | SIGNOFF PASS: 28 passed | route run 3's flow, rebuild of 2026-12-22 |
| fls_top-base | SIGNOFF OPEN: 28 passed; open: ir (tool: 3.18% / 3.32%), levels (fls_port OPEN), goals (die 83,611 um2) | top run 15d, sign-off run 12 |
| fls_switch-narrow | SIGNOFF PASS: 29 passed | narrow ECO run 4, sign-off run 5 |
| fls_top-narrow | SIGNOFF OPEN: 29 passed; open: ir (tool: 3.18% / 3.32%), levels (fls_port OPEN), goals (die 75,250 um2) | narrow ECO run 6d, narrow top sign-off run 3 |

## Targets

| target | specification | base | narrow | run |
|---|---|---|---|---|
| fabric clock, setup at SS | 0.909 ns met | port +13.0 ps, switch +5.5 ps, top +17.4 ps; flat +0.2 ps (PASS) | switch +12.0 ps; top +6.9 ps; flat +1.5 ps (PASS) | sign-off (table above); `make flat`, `make -f eco/narrow/Makefile flat` |
| hold | met at every corner, both modes | port +5.8 ps, switch +3.3 ps, top +6.5 ps (every corner, both modes); flat +3.9 ps | switch +2.7 ps; top +7.7 ps (every corner, both modes); flat +1.9 ps | sign-off; flat |
| throughput | 100% of one flit a cycle on every port and direction | 100.0% | the same RTL | bench `workload` |
| port-in to port-out latency | at most 16 cycles | 13 cycles | the same RTL | bench `workload` |
| cell count | about 113,000 placed cells | 101,399 over all levels (4 x 12,728 + 29,228 + 21,259; N_HOLD = 2, its nearest setting) | 101,090 (narrow switch 28,497, top 21,681) | `make measure-slvt` on top run 15d and narrow run 6d |
| utilization | port 52%, switch 46% (base), 51% (narrow switch) | port 46.8%, switch 45.6% | switch 51.2% | `make measure-utilization`; narrow sign-off goals |
| die area (goals) | port 9,650, switch 10,400, top 80,000 um2; narrow switch 9,380, top 72,000 um2 | 10,518.6 / 9,636.8 / 83,611 um2 | switch 8,476.8 um2; top 75,250 um2 | sign-off goals |
| channels between partitions | at most 12 um | 10.224 to 10.368 um; row to north strip 11.296 um | the same (PASS, run 6d) | `make measure-channels` |
| outline | about 2.5:1, long edge south; narrow 0.9 of base's aspect | 452.736 x 184.68 um (2.45:1) | 407.462 x 184.68 um (2.21:1) | floorplans |
| insertion delay, skew (flat) | at most 595 ps and 100 ps over all levels; 25 ps partition to top registers | insertion 550.7 ps and skew 94.0 ps (met, top run 15d); the ports' own skew 57.6 ps against 40 ps, the switch's tree 281.5 ps and 43.7 ps against 250 ps and 40 ps, the top tree at the partition clock pins 325.9 ps against 300 ps (the script at 06078cb read 497.3 ps with the top's own registers), partition to top registers 28.5 to 73.1 ps against 25 ps (FAIL); after the release the port's own skew 32.8 ps and the switch's tree 254.4 ps and skew 35.1 ps (partition runs clk3 and gc30, no top built on them yet) | 548.8 ps and 98.7 ps (met); the narrow switch's tree 285.1 ps, the top tree at the partition clock pins 324.0 ps (495.6 ps as read at 06078cb), crossings 29.3 to 89.9 ps (FAIL), run 6d | `make measure-clock`; the clock-pin figures by the script of 7916db6, on top sign-off run 12's outputs (base) and release run 1.0's (narrow) |
| SLVT share | at most 28% of cells | 0.93% (939 of 101,399) | 1.11% (1,125 of 101,090) | `make measure-slvt` |
| static IR drop | 3% per rail; 2.0% top, 1.0% partition | partitions 0.28% and 0.16%; top 0.962% (VDD) and 1.092% (VSS) by the project's solve, top plus partition at most 1.308% (PASS); sign-off's own 3.18% / 3.32% is a 'tool:' row | top 0.962% / 1.186% by the project's solve, sum at most 1.309% (PASS); sign-off's own 3.18% / 3.32% a 'tool:' row | sign-off; `make measure-ir-top measure-ir-sum` and the narrow Makefile's |
| scan | every chain flushes | 36 of 36 chains flush on the routed netlists (`SCAN_STAGE=6_final tests/scan/run.sh`) | 36 of 36 chains flush (run 6d) | `tests/scan/run.sh` |
| bench, coverage, mutants | sign-off's bars | pass at every level | pass | sign-off |

## Closed and open

Closed (signed-off checks, runs above):
- fls_switch and fls_switch-narrow: SIGNOFF PASS; the narrow switch meets its
  51% with 315 hold buffers (the first narrow run had 4,566).
- fls_port: every check passes; only its die-area goal is open.
- fls_top-base (top run 15d, sign-off run 12): setup (+17.4 ps), hold, electrical,
  clocks, rtl, equiv, gatesim, drc, lvs, routing, power, mutants and the
  rest pass. Setup came from -20.2 ps on 42 endpoints (top run 13) through
  the routed setup and slew ECO (`flow/fls_top/setup_eco.tcl`), swaps after
  it, and its later passes on the routed result (`5_setup_eco2`: two AHB
  selects that the first pass had read over its margin, each behind hold
  buffers of its own with 31 ps or more of hold at FF). The fls_top:slack
  row is removed. Flat timing passes in both modes (func setup +0.2 ps).
- fls_top-narrow (narrow ECO run 6d, narrow top sign-off run 3): setup
  (+6.9 ps), hold (+7.7 ps), electrical, the frozen netlist, pin order and
  pins, drc, lvs and the rest pass. The route ECO's incremental global route
  had sent nets far round full GCells (`net4297`: guides to y 155.6 um for
  pins within y 5 to 16 um; partition pin buffers routed over the north
  strip on M2 and M3); they are routed again on guides of their own span
  (`eco/narrow/top_detour.tcl`), and one 57-load enable net that no driver
  size could clear is split (`eco/narrow/top_split.tcl`); four buffers
  sized up for flat timing (`eco/narrow/top_size.tcl`), whose setup now
  passes in both revisions (narrow func setup +1.5 ps). The narrow IR
  stand-in solve now exists and passes (`make -f eco/narrow/Makefile
  measure-ir-top measure-ir-sum`).
- Hand-off views of both revisions (`make handoff-base`, `make -f
  eco/narrow/Makefile handoff`, from top run 15d and narrow run 6d): GDS,
  LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC of each mode.
  Pin orders of both (`doc/pins/`), and the pin moves (86 AHB pins raised
  70.416 um, 3,209 unmoved: `make pin-moves` PASS).

Open (rows in `signoff/pending`):
- fls_top ir and fls_top-narrow ir ('tool:' rows): sign-off's solver loads
  each hardened partition at one row across its middle and reads 3.18% /
  3.32% on both tops (retried with signoff 1.6d, unchanged); the project's
  solve with each partition's current where its cells are stands in and
  passes (base 0.962% / 1.092%, narrow 0.962% / 1.186%, against 2.0%; sums
  1.308% and 1.309% against 3%).
- Die-area goals: fls_port 10,518.6 um2 against 9,650 (its 52% outline
  missed global route three times), so fls_top 83,611 against 80,000 and
  the narrow top 75,250 against 72,000; fls_port utilization 46.8% against
  52%. The tops' `levels` check stays open on the port's OPEN verdict.
- Flat clock (`make measure-clock`, both revisions, release 1.0): insertion
  and skew over all levels meet 595 ps and 100 ps, but the ports' own skew
  (57.6 ps against 40 ps), the switch's tree (281.5 ps base, 285.1 ps
  narrow, against 250 ps), the top tree (at the partition clock pins 325.9
  ps base and 324.0 ps narrow against 300 ps) and the crossings between partition and top
  registers (base 28.5 to 73.1 ps, narrow 29.3 to 89.9 ps, against 25 ps)
  miss. After the release the port's skew (32.8 ps) and the switch's (35.1
  ps) meet their budgets and the switch's tree reads 254.4 ps; since
  3894ab8 the switch's tree is on SLVT buffers (its registers at 178.5 to
  211.9 ps from its pin at SS; the own-tree bar not yet read), and the top's
  balance aims at the partitions' registers (591ea61). Base run 17's top
  on these partitions stopped at its route ECO, so none is measured flat.
- Cell count 101,399 against about 113,000 (N_HOLD at its nearest setting).
- The narrow top's check of the port's files by content
  (`make -f eco/narrow/Makefile check-port`) failed on the port's GDS after
  any later call of the port's `-final` target: the flow's GDS merge reruns
  and writes new dates into the file (the geometry is unchanged, an XOR
  over all 35 layers is empty; `runs/release_1_0.rst`). Since the
  README's commit the check hashes a GDS by its records with the dates of
  BGNLIB and BGNSTR set to zero (`scripts/file_digest.py`); `make
  digest-test` shows it passing a GDS written again with new dates and
  failing a box moved by 1 nm, a renamed cell, a changed view, a cut GDS,
  a missing file and an unparsed line. Not yet run on a narrow top.
- Mutant survivors in the switch's draw (three) and the top's (one), none
  observable at the top's pins (`runs/fls_switch_mutants.rst`). Since
  ca2b34b the switch's unit bench kills three of them at the switch's own
  pins (11 and 102 of the switch's draw, 99 of the top's: a stalled local
  output and a reset of one edge), each seen failing with the mutant forced
  into a copy of the RTL (`make unit-mutants`, in CI;
  `runs/fls_switch_mutants_unit.rst`). Mutant 6 (a holding entry's clock
  gate inverted) stays a survivor: the hold loop keeps an entry from being
  written and read in one cycle, which a proof on the output stage with a
  freer allocator shows and no stimulus at the switch's pins can break.
  Sign-off's own draw still counts all four.

Records of every run are in `runs/` (index `runs/runs.rst`); the design
review and its findings CR-1 to CR-5 in `doc/design_review.rst`; the
integration notes of both revisions in `doc/integration.rst`.

## Use

The test command, which CI runs (`.ci/run`), is:

    make test

It runs the RTL lint, the unit benches, the switch bench against the
forced mutants 11, 102 and 99 (`make unit-mutants`), the reference model's tests, the flat
timing script's tests, the route repair step's tests (tclsh), the port's
chain restitch test on a three-flop case (OpenROAD), the IR scripts'
tests (`tests/ir/run.sh`), the pin-move script's cases, the file-digest
script's cases (`tests/flow/digest_test.sh`), the four-state simulation, sign-off's function
checks at every level (`signoff run --only lock,design,bench,coverage,mutants`),
the flow through placement of the port partition with its floorplan check and
scan shift, and `signoff run --early` at every level.

Implementation and sign-off, outside CI (hours):

    make final                    # partitions to GDS, their views, then the top
    make signoff-fls_port         # one level's whole sign-off run
    make -j3 signoff              # both revisions, every level, then the project's scripts on each (independent levels side by side)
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
margin (`5_setup_vt`), then later passes of the setup ECO on the routed result
(`5_setup_eco2`, `make -C flow fls_top-setup-eco`), each from its saved
input, then fill and the finish. The narrow top runs the same stages after
base's hook (`eco/narrow/Makefile`), with two of its own: its names that kept
DEF's `\/` take a plain `/` ahead of the route ECO (`eco/narrow/top_names.tcl`),
so that the flow's SPEF finds every net (`flow/common/spef.tcl`), and nets left
far over their span's capacitance, or whose guides leave their pins' box
by more than 60 um, are routed again on guides of their own span, after the
route ECO and after the setup ECO (`eco/narrow/top_detour.tcl`); slews
that no driver size clears are split (`eco/narrow/top_split.tcl`), and
drivers are sized for setup at base's 20 ps margin (`eco/narrow/top_size.tcl`).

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
