# Burbot-FLS

Burbot-FLS is the fabric link and switch layer of a multi-socket server node
controller. Four fabric links carry 320-bit link flits with CRC-32 and go-back-N
replay, and a 5x5 crossbar moves 288-bit flits between the four links and the
local port to the coherence engine. The block is built in ASAP7 at 1.1 GHz in
three levels: the port partition `fls_port` (placed four times, ten SRAM macros
each), the switch partition `fls_switch`, and the top `fls_top`. It ships in two
revisions: base, and narrow, which cedes the east 10% of the width to the
snoop filter (the late change, built as an ECO in `eco/narrow/`).

<img src="runs/fls_top_run18_routed.png" width="640" alt="fls_top base, routed">

*fls_top base, base run 18 routed (clone 2, flow of 0b9358c, repaired RTL),
the flow's final report's picture scaled to 900 pixels: ports 0 to 3 and
the switch in the row, the PHY port buffers in the band under the ports,
the local adapter in the north strip and the registers in the east
reserve. Release 1.0's top run 15d is in `runs/fls_top_routed.png`.*

## Status

Two RTL faults found at the top's pins are repaired (d619baf, da7abfa):
the retry timer of `fls_replay_buf` now times out at or past
`RETRY_TIMEOUT`, so a write below the running count takes effect at once
instead of after the 16-bit wrap, and `fls_local` holds `lcl_rdy` low for
`LINK_QUIET` (8) cycles after the local link falls, so flits granted to
output 4 before a short drop of `lcl_peer_rdy` are dropped and counted
instead of delivered against the next link's credits. The sign-off bench
has a test of each that fails on the RTL before the repair (6eec28b,
609c63a, 8bc6219). The repairs change the port partition and the top, so
both revisions must be laid out and signed off again.

Base run 18 (`runs/base_run18.rst`) builds the base levels on the
repaired RTL, from clean clones on a new build machine:
- fls_port: SIGNOFF OPEN, 27 passed, open on its die-area goal alone (run
  18, clone 2, with `--record`: setup +6.3 ps, hold +5.4 ps, 27.71 mW). Its
  first build failed `clocks` on 11 clock pins (84.9 ps of slew at TT
  against 60 ps) on a leaf that the builder had spread over two groups 25
  um apart; the flow now gives each far group a clock buffer of its own
  (f29d836).
- fls_switch: SIGNOFF PASS, 28 passed, `record` among them (its RTL is
  unchanged).
- fls_top-base: built in clone 2 to GDS (23:27 UTC). Tree: the ports'
  clock pins 283.1 to 305.0 ps, flat skew 58.7 ps at SS; global route 0
  overflow; detailed route 0 violations; route ECO 0 markers; after the
  routed ECOs the flow reads setup +19.8 ps at SS, hold +1.3 ps at FF and
  3 slews on the extracted block (flow's figures, est.). Its sign-off
  (partial when this README was written) fails: 6 nets open after the
  route ECO (three partition pin buffers east of `u_switch`, and their
  input nets), which fail routing, lvs and parasitics, and one hold miss
  at FF of 3.6 ps (`ahb_hwdata[1]` into `u_regs`, est.); ir is the
  'tool:' row; every other check judged by then passed. A trial top on clone 1's first
  port had stopped its route ECO at 1,072 markers, so from 0b9358c the
  stage routes the whole block again when the touched nets leave markers.
- Narrow revision: not yet built on the repaired RTL. Its rows below are
  release 1.0's, on the RTL before the repairs.

Release 1.0 is tagged `v1.0` on commit 06078cb, on the RTL before the
repairs: one `make -j3 signoff` of both revisions from a clean clone
(`runs/release_1_0.rst`, release notes in `doc/release.rst`). Its
verdicts: fls_port SIGNOFF OPEN (28 passed; goals), fls_switch SIGNOFF
PASS (28), fls_top-base SIGNOFF OPEN (28 passed; ir, levels, goals),
fls_switch-narrow SIGNOFF PASS (29), fls_top-narrow SIGNOFF OPEN (29
passed; ir, levels, goals). Base run 17 (`runs/base_run17.rst`) built the
partitions' later clock trees; its top stopped in the route ECO.

Figures in this README that rest on the partitions' abstracts (every top
figure of sign-off) or on the SRAMs' single typical Liberty view, read at
SS and FF with a 10% derate (the port's and the top's timing, power and IR
figures, and flat timing), are estimates and are marked so. Paths that
start or end at an SRAM (the port's receive and replay buffer reads and
writes) would move with SRAM views at the real corners; paths between
registers would not, apart from the SRAMs' load on the clock tree.

**Signed off (SIGNOFF PASS): `fls_switch` (base, run 18 and release 1.0)
and `fls_switch-narrow` (release 1.0, RTL before the repairs). Not signed
off: `fls_port` (SIGNOFF OPEN, its die-area goal alone), `fls_top-base`
(not yet signed off on the repaired RTL), `fls_top-narrow` (not yet built on the repaired RTL).**

| level, revision | verdict | run, commit |
|---|---|---|
| fls_port | SIGNOFF OPEN: 27 passed; open: goals (die 10,518.6 um2 against 9,650) | base run 18, clone 2 at f29d836 |
| fls_switch | SIGNOFF PASS: 28 passed | base run 18 (switch of clone 1 at d619baf, signed off in clone 2 at 518e9b9) |
| fls_top-base | not signed off on the repaired RTL: fails routing, lvs and parasitics (6 open nets) and slack (hold -3.6 ps at FF); the run was partial at the README's commit (release 1.0: SIGNOFF OPEN, 28 passed; open: ir, levels, goals) | base run 18, clone 2 at 0b9358c |
| fls_switch-narrow | not built on the repaired RTL (release 1.0: SIGNOFF PASS, 29 passed) | release run 1.0, 06078cb |
| fls_top-narrow | not built on the repaired RTL (release 1.0: SIGNOFF OPEN, 29 passed; open: ir, levels, goals) | release run 1.0, 06078cb |

## Targets

The base column gives base run 18's partitions (repaired RTL) and, until
run 18's top is signed off, release 1.0's top and flat figures (top run
15d, RTL before the repairs), each marked with its run. The narrow column
is release 1.0's (RTL before the repairs). "est." marks an estimate: a
figure that rests on the partitions' abstracts or on the SRAMs' typical
view (Status).

| target | specification | base | narrow (release 1.0) | run |
|---|---|---|---|---|
| fabric clock, setup at SS | 0.909 ns met | port +6.3 ps (est.) and switch +5.7 ps (run 18); top +17.4 ps (est.), flat +0.2 ps (est., PASS) (release 1.0) | switch +12.0 ps; top +6.9 ps (est.); flat +1.5 ps (est., PASS) | sign-off (table above); `make flat`, `make -f eco/narrow/Makefile flat` |
| hold | met at every corner, both modes | port +5.4 ps (est.) and switch +1.4 ps (run 18); top +6.5 ps (est.), flat +3.9 ps (est.) (release 1.0) | switch +2.7 ps; top +7.7 ps (est.); flat +1.9 ps (est.) | sign-off; flat |
| power, typical corner, bench workload | none given | port 27.71 mW (est.), switch 12.77 mW (run 18) | not listed | sign-off's power |
| throughput | 100% of one flit a cycle on every port and direction | 100.0% | the same RTL | bench `workload` |
| port-in to port-out latency | at most 16 cycles | 13 cycles | the same RTL | bench `workload` |
| cell count | about 113,000 placed cells | 101,399 over all levels (4 x 12,728 + 29,228 + 21,259; N_HOLD = 2, its nearest setting; release 1.0) | 101,090 (narrow switch 28,497, top 21,681) | `make measure-slvt` on top run 15d and narrow run 6d |
| utilization | port 52%, switch 46% (base), 51% (narrow switch) | port 46.8%, switch 45.6% | switch 51.2% | `make measure-utilization`; narrow sign-off goals |
| die area (goals) | port 9,650, switch 10,400, top 80,000 um2; narrow switch 9,380, top 72,000 um2 | 10,518.6 / 9,636.8 / 83,611 um2 | switch 8,476.8 um2; top 75,250 um2 | sign-off goals |
| channels between partitions | at most 12 um | 10.224 to 10.368 um; row to north strip 11.296 um | the same (PASS, run 6d) | `make measure-channels` |
| outline | about 2.5:1, long edge south; narrow 0.9 of base's aspect | 452.736 x 184.68 um (2.45:1) | 407.462 x 184.68 um (2.21:1) | floorplans |
| insertion delay, skew (flat) | at most 595 ps and 100 ps over all levels; 25 ps partition to top registers | release 1.0 (top run 15d): insertion 550.7 ps and skew 94.0 ps (met); the ports' own skew 57.6 ps against 40 ps, the switch's tree 281.5 ps and 43.7 ps against 250 ps and 40 ps, the top tree at the partition clock pins 325.9 ps against 300 ps, partition to top registers 28.5 to 73.1 ps against 25 ps (FAIL). Run 18's top at global route (flow's figures, est.): flat 495.1 ps and 58.7 ps, the ports' pins 284.0 to 300.8 ps | 548.8 ps and 98.7 ps (met); the narrow switch's tree 285.1 ps, the top tree at the partition clock pins 324.0 ps, crossings 29.3 to 89.9 ps (FAIL), run 6d | `make measure-clock`; the flow's `grt_*` figures |
| SLVT share | at most 28% of cells | 0.93% (939 of 101,399; release 1.0) | 1.11% (1,125 of 101,090) | `make measure-slvt` |
| static IR drop | 3% per rail; 2.0% top, 1.0% partition | release 1.0: partitions 0.28% and 0.16%; top 0.962% (VDD) and 1.092% (VSS) by the project's solve, top plus partition at most 1.308% (est., PASS); sign-off's own 3.18% / 3.32% is a 'tool:' row | top 0.962% / 1.186% by the project's solve, sum at most 1.309% (est., PASS); sign-off's own 3.18% / 3.32% a 'tool:' row | sign-off; `make measure-ir-top measure-ir-sum` and the narrow Makefile's |
| scan | every chain flushes | 36 of 36 chains flush on the routed netlists (release 1.0) | 36 of 36 chains flush (run 6d) | `tests/scan/run.sh` |
| bench, coverage, mutants | sign-off's bars | pass at the port and the switch (run 18); the top's function checks pass in CI at 0b9358c | pass (release 1.0) | sign-off |

## Closed and open

Closed on the repaired RTL (base run 18):
- fls_switch: SIGNOFF PASS, 28 passed.
- fls_port: every check passes but its die-area goal.
- The two RTL faults at the top's pins: the bench's tests of each fail on
  the RTL before the repair and pass after it (Status).

Closed on the RTL before the repairs (release 1.0, 06078cb); these must be
run again on the repaired RTL:
- fls_switch-narrow: SIGNOFF PASS; the narrow switch meets its 51% with
  315 hold buffers.
- fls_top-base (top run 15d, sign-off run 12): setup (+17.4 ps, est.),
  hold, electrical, clocks, rtl, equiv, gatesim, drc, lvs, routing, power,
  mutants and the rest pass. Flat timing passes in both modes (func setup
  +0.2 ps, est.).
- fls_top-narrow (narrow ECO run 6d, narrow top sign-off run 3): setup
  (+6.9 ps, est.), hold (+7.7 ps, est.), electrical, the frozen netlist,
  pin order and pins, drc, lvs and the rest pass. Its route ECO's detours
  are routed again on guides of their own span
  (`flow/common/detour.tcl`), one 57-load enable net is split
  (`eco/narrow/top_split.tcl`) and four buffers are sized up for flat
  timing (`eco/narrow/top_size.tcl`); these scripts run in the narrow
  flow of 06078cb and stay in it until a narrow top on the repaired RTL
  shows which it still needs.
- Hand-off views of both revisions (`make handoff-base`, `make -f
  eco/narrow/Makefile handoff`, from top run 15d and narrow run 6d), pin
  orders of both (`doc/pins/`) and the pin moves (86 AHB pins raised
  70.416 um, 3,209 unmoved: `make pin-moves` PASS).

Open (rows in `signoff/pending`, and the work that the repairs call for):
- fls_top-base on the repaired RTL: laid out in base run 18 (GDS). Its
  route ECO left 6 nets open that its own judge, the router's marker
  report, does not show; the stage needs a check of open nets with a
  repair, and the hold miss on `ahb_hwdata[1]` (-3.6 ps at FF) a routed
  hold ECO (`runs/base_run18.rst`). Sign-off was partial at the README's
  commit; the project's scripts (`make measure`, `make flat`, scan) not
  yet run on it.
- The narrow revision on the repaired RTL (narrow switch and top from run
  18's base, their sign-off, `make handoff`, `make pin-orders`, the narrow
  Makefile's measures and the digest check of the port's files): not
  signed off. Run 18's first clone built a narrow switch to its route ECO,
  which was stopped for memory; a second was in its build in clone 2 when
  the session ended. The integration notes' clock arrival of
  both revisions waits for these layouts.
- `lcl_rdy` is decoded from registers (`rst_done` and the quiet count)
  rather than driven by one, so it may glitch between edges where the
  count changes; a synchronous engine samples it only at edges.
- The bench's new checks: the retry timer's replay must come within 100
  cycles of the lowering write (it comes after 11); the engine model flags
  a flit that arrives sooner after the link rises than the specification's
  10-cycle egress credit loop allows, so a faster egress pipeline needs
  that constant changed.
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
  balance aims at the partitions' registers (591ea61). Run 18's top at
  global route reads the ports' pins at 284.0 to 300.8 ps and the flat
  skew at 58.7 ps (flow's figures, est.); not yet measured by `make
  measure-clock`.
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
timing script's tests, the route repair step's and the port's leaf split's
tests (tclsh), the port's
chain restitch test on a three-flop case and the routed ECOs' check of
nets without wires (OpenROAD), the IR scripts'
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
    make -C flow fls_top-eco      # the top's routed slew and hold ECO, detours, threshold swaps on the router's database
    make -C flow fls_top-setup-eco # the top's routed setup and slew ECO, detours, swaps, later passes, hold ECO

The port's route stage ends with the routed ECOs in its hook
(`flow/common/post_route.tcl`): marker nets routed again, slews mended by
driver sizes and hold repaired on the extracted block (`route_eco.tcl`), then
threshold-voltage swaps (`eco_vt.tcl`). At the top the hook keeps the router's
database (`5_2_route_dr.odb`) and the same ECOs run as a stage of their own
(`5_2_route_hook.odb`, `make -C flow fls_top-eco`), each from its saved
input: the route ECO, then the detour step (`flow/common/detour.tcl`: nets
left far over their span's capacitance, or whose guides leave their pins'
box by more than 60 um, are routed again on guides of their own span),
then threshold-voltage swaps; the setup and slew ECO
(`flow/fls_top/setup_eco.tcl`) and the detour step again; swaps at a 20 ps
margin (`5_setup_vt`); later passes of the setup ECO (`5_setup_eco2`) and
the detour step once more; the hold ECO of single endpoints timed as
sign-off's FF session (`flow/fls_top/hold_eco.tcl`, `5_hold_eco`; `make -C
flow fls_top-setup-eco` runs all from the setup ECO on); then fill and the
finish. Every routed ECO routes the nets that have lost their wires with
its touched nets and fails if one is left without wires. The narrow top
runs the same stages after base's hook (`eco/narrow/Makefile`), with its
own: its names that kept DEF's `\/` take a plain `/` ahead of the route ECO
(`eco/narrow/top_names.tcl`), so that the flow's SPEF finds every net
(`flow/common/spef.tcl`); slews that no driver size clears are split
(`eco/narrow/top_split.tcl`), and drivers are sized for setup at base's 20
ps margin (`eco/narrow/top_size.tcl`).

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
