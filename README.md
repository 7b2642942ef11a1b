# Burbot-FLS

Burbot-FLS is the fabric link and switch layer of a multi-socket server node
controller. Four fabric links carry 320-bit link flits with CRC-32 and go-back-N
replay, and a 5x5 crossbar moves 288-bit flits between the four links and the
local port to the coherence engine. The block is built in ASAP7 at 1.1 GHz in
three levels: the port partition `fls_port` (placed four times, ten SRAM macros
each), the switch partition `fls_switch`, and the top `fls_top`. It ships in two
revisions: base, and narrow, which cedes the east 10% of the width to the
snoop filter (the late change, built as an ECO in `eco/narrow/`).

<img src="runs/fls_top_run18b_routed.png" width="640" alt="fls_top base, routed">

*fls_top base, top run 18b routed (clone 2, flow of facefb5, repaired RTL),
the flow's final report's picture scaled to 900 pixels: ports 0 to 3 and
the switch in the row, the PHY port buffers in the band under the ports,
the local adapter in the north strip and the registers in the east
reserve. The narrow top of narrow ECO run 7e is in
`runs/fls_top_narrow_run7e_routed.png`; release 1.0's top run 15d in
`runs/fls_top_routed.png`.*

## Status

The RTL carries two repairs at the top's pins (d619baf, da7abfa): the
retry timer of `fls_replay_buf` times out at or past `RETRY_TIMEOUT`, and
`fls_local` holds `lcl_rdy` low for `LINK_QUIET` (8) cycles after the local
link falls. The sign-off bench has a test of each.

Every figure in this README's tables comes from base run 18 with top run
18b (`runs/base_run18.rst`; clone 2, top's flow of facefb5, top signed off
at 988e167) and narrow ECO run 7 with top run 7e (`runs/narrow_run7.rst`;
clone 3, flow of a04e161), unless a row names release 1.0.

- fls_port: SIGNOFF OPEN, 27 passed, open on its die-area goal alone
  (setup +6.3 ps, hold +5.4 ps, 27.71 mW, est.).
- fls_switch: SIGNOFF PASS, 28 passed (setup +5.7 ps, hold +1.4 ps).
- fls_top-base: SIGNOFF OPEN, 27 passed; open: ir (the 'tool:' row),
  levels (the port's OPEN verdict) and goals (die 83,611 um2 against
  80,000), all pending rows (setup +18.7 ps, hold +5.7 ps, 136.84 mW, est.).
- fls_switch-narrow: SIGNOFF PASS, 28 passed (setup +5.7 ps, hold +0.3
  ps, 12.67 mW).
- fls_top-narrow: SIGNOFF OPEN, 28 passed; open: ir (the 'tool:' row),
  levels (the port's OPEN verdict) and goals (die 75,250 um2 against
  72,000), all pending rows (setup +19.3 ps, hold +1.5 ps, 136.56 mW, est.).

Release 1.0 is tagged `v1.0` on commit 06078cb, on the RTL before the
repairs (`runs/release_1_0.rst`, release notes in `doc/release.rst`).

Figures in this README that rest on the partitions' abstracts (every top
figure of sign-off) or on the SRAMs' single typical Liberty view, read at
SS and FF with a 10% derate (the port's and the top's timing, power and IR
figures, and flat timing), are estimates and are marked so. Paths that
start or end at an SRAM (the port's receive and replay buffer reads and
writes) would move with SRAM views at the real corners; paths between
registers would not, apart from the SRAMs' load on the clock tree.

**Signed off (SIGNOFF PASS): `fls_switch` and `fls_switch-narrow`. Not
signed off: `fls_port` (SIGNOFF OPEN, its die-area goal alone),
`fls_top-base` and `fls_top-narrow` (SIGNOFF OPEN each, on their pending
rows alone: ir, levels, goals).**

| level, revision | verdict | run, commit |
|---|---|---|
| fls_port | SIGNOFF OPEN: 27 passed; open: goals (die 10,518.6 um2 against 9,650) | base run 18, clone 2 at f29d836 |
| fls_switch | SIGNOFF PASS: 28 passed | base run 18, signed off in clone 2 at facefb5 |
| fls_top-base | SIGNOFF OPEN: 27 passed; open: ir, levels, goals (pending rows) | top run 18b (flow of facefb5), signed off in clone 2 at 988e167 |
| fls_switch-narrow | SIGNOFF PASS: 28 passed | narrow ECO run 7, clone 2 (route from 0b9358c) |
| fls_top-narrow | SIGNOFF OPEN: 28 passed; open: ir, levels, goals (pending rows) | narrow top run 7e, clone 3 at a04e161 |

## Targets

Base is base run 18 with top run 18b, narrow is narrow ECO run 7 with its
top's run 7e, both on the repaired RTL (Status). "est." marks an estimate: a figure that rests on
the partitions' abstracts or on the SRAMs' typical view (Status).

| target | specification | base | narrow | run |
|---|---|---|---|---|
| fabric clock, setup at SS | 0.909 ns met | port +6.3 ps (est.), switch +5.7 ps, top +18.7 ps (est.); flat +2.6 ps (est., PASS) | switch +5.7 ps; top +19.3 ps (est.); flat +3.3 ps (est., PASS) | sign-off (table above); `make flat`, `make -f eco/narrow/Makefile flat` |
| hold | met at every corner, both modes | port +5.4 ps (est.), switch +1.4 ps, top +5.7 ps (est.); flat +5.7 ps func, +7.2 ps shift (est.) | switch +0.3 ps; top +1.5 ps (est.); flat +3.1 ps func, +3.8 ps shift (est.) | sign-off; flat |
| power, typical corner, bench workload | none given | port 27.71 mW (est.), switch 12.77 mW, top 136.84 mW (est.) | switch 12.67 mW; top 136.56 mW (est.) | sign-off's power |
| throughput | 100% of one flit a cycle on every port and direction | 100.0% | the same RTL | bench `workload` |
| port-in to port-out latency | at most 16 cycles | 13 cycles | the same RTL | bench `workload` |
| cell count | about 113,000 placed cells | 102,597 over all levels (4 x 12,903 + 29,001 + 21,984; N_HOLD = 2, its nearest setting) | 100,318 (narrow switch 28,783, top 19,923) | `make measure-slvt`, both revisions |
| utilization | port 52%, switch 46% (base), 51% (narrow switch) | port 46.8%, switch 45.9% | switch 51.2% | `make measure-utilization`, both revisions |
| die area (goals) | port 9,650, switch 10,400, top 80,000 um2; narrow switch 9,380, top 72,000 um2 | 10,518.6 / 9,636.8 / 83,611 um2 | switch 8,583.9 um2; top 75,250 um2 | sign-off goals |
| channels between partitions | at most 12 um | 10.224 to 10.368 um; row to north strip 11.296 um (PASS) | PASS, row to north strip 11.296 um | `make measure-channels`, both revisions |
| outline | about 2.5:1, long edge south; narrow 0.9 of base's aspect | 452.736 x 184.68 um (2.45:1) | 407.462 x 184.68 um (2.21:1) | floorplans |
| insertion delay, skew (flat) | at most 595 ps and 100 ps over all levels; 25 ps partition to top registers | insertion 514.3 ps, skew 82.8 ps (met); each port's own tree 194.6 ps and skew 38.1 ps, the switch's 227.0 ps and 34.6 ps (met); the top tree at the partition clock pins 319.7 ps against 300 ps and partition to top registers 14.1 to 63.7 ps against 25 ps (FAIL, est.) | insertion 527.5 ps, skew 73.4 ps (met); ports 194.6 ps and 38.1 ps, switch 231.6 ps and 34.8 ps (met); top tree 332.9 ps, crossings 25.3 to 66.2 ps (FAIL, est.) | `make measure-clock`, both revisions |
| SLVT share | at most 28% of cells | 1.41% (1,448 of 102,597) | 1.37% (1,376 of 100,318) | `make measure-slvt` |
| static IR drop | 3% per rail; 2.0% top, 1.0% partition | top 0.964% (VDD) and 1.038% (VSS) by the project's solve, top plus partition at most 1.311% (est., PASS); sign-off's own 3.11% / 3.26% is a 'tool:' row | top 0.964% / 1.116% by the project's solve, sum at most 1.312% (est., PASS); sign-off's own 3.11% / 3.26% a 'tool:' row | sign-off; `make measure-ir-sum` and the narrow Makefile's |
| scan | every chain flushes | 36 of 36 chains flush on the routed netlists | 36 of 36 | `make scan`, the narrow Makefile's `scan` |
| bench, coverage, mutants | sign-off's bars | pass at every level | pass at every level | sign-off |

## Closed and open

Closed (base run 18 with top run 18b, narrow ECO run 7 with top run 7e):
- The two RTL repairs: the bench's tests of each fail on the RTL before
  the repair and pass after it.
- fls_switch and fls_switch-narrow: SIGNOFF PASS, 28 passed each.
- fls_port: every check passes but its die-area goal.
- fls_top-base: every check passes but levels, ir and goals (pending
  rows): setup +18.7 ps, hold +5.7 ps (est.), electrical, drc, lvs,
  routing, parasitics, clocks, equiv, gatesim, mutants and the rest.
- fls_top-narrow: every check passes but ir, levels and goals (pending
  rows): setup +19.3 ps, hold +1.5 ps (est.), electrical, the frozen
  netlist, pin order and pins, drc, lvs, routing and the rest. Every
  script in `eco/narrow/` runs in the narrow flow at a04e161.
- The project's scripts on both revisions: `make flat` passes on base
  (func setup +2.6 ps, hold +5.7 ps, est.) and on narrow (func setup
  +3.3 ps, hold +3.1 ps, est.); scan 36 of 36 chains in both;
  IR sums pass in both (1.311% and 1.312% at most, est.); channels and
  SLVT pass in both; pin orders of both written again and unchanged
  (`doc/pins/`), `make pin-moves` PASS (86 AHB pins raised 70.416 um,
  3,209 unmoved), the narrow top's check of the port's files by
  content passes, and `make handoff-narrow` and `make handoff-base` wrote
  both revisions' views from these layouts.

Open (rows in `signoff/pending`, and what the runs left):
- The routed ECO stages' own timing frame takes the port budgets from the
  register nearest the SS mean clock arrival, a near tie: on narrow top run
  7e the 40 registers nearest it lie within 0.08 ps of it and 3.7 ps under
  to 9.7 ps over the FF mean (`runs/narrow_run7.rst`), so a small change to
  the database turns the pick, and hold at FF in that frame counts from a
  register up to about 10 ps off the FF mean that sign-off's FF session
  counts from (the size stage of run 7d read -3.8 ps, a probe on its
  sized database +6.1 ps). The hold ECO of single endpoints takes the FF
  mean's register; the size stage's hold floor and the route ECO's hold
  repair count in the SS frame. Remedy (break the tie by the FF arrival)
  not made.
- `lcl_rdy` is decoded from registers (`rst_done` and the quiet count)
  rather than driven by one, so it may glitch between edges where the
  count changes; a synchronous engine samples it only at edges.
- The bench's new checks: the retry timer's replay must come within 100
  cycles of the lowering write (it comes after 11); the engine model flags
  a flit that arrives sooner after the link rises than the specification's
  10-cycle egress credit loop allows, so a faster egress pipeline needs
  that constant changed.
- fls_top ir and fls_top-narrow ir ('tool:' rows): sign-off's solver loads
  each hardened partition at one row across its middle and reads 3.11% /
  3.26% on both tops of the repaired RTL (retried with signoff 1.6d on
  these runs); the project's solve with each partition's
  current where its cells are stands in and passes (base 0.964% / 1.038%,
  narrow 0.964% / 1.116%, against 2.0%; sums 1.311% and 1.312% against 3%;
  est.).
- Die-area goals: fls_port 10,518.6 um2 against 9,650 (its 52% outline
  missed global route three times), so fls_top 83,611 against 80,000 and
  the narrow top 75,250 against 72,000; fls_port utilization 46.8% against
  52%. The tops' `levels` check stays open on the port's OPEN verdict.
- Flat clock (`make measure-clock` on both revisions' sign-off outputs):
  insertion and skew over all levels meet 595 ps and 100 ps (base 514.3 ps
  and 82.8 ps, narrow 527.5 ps and 73.4 ps), and the partitions' own trees
  now meet theirs (each port 194.6 ps and 38.1 ps of skew; the switch
  227.0 ps and 34.6 ps base, 231.6 ps and 34.8 ps narrow). The top tree at
  the partition clock pins (319.7 ps base, 332.9 ps narrow, against 300
  ps) and the crossings between partition and top registers (base 14.1 to
  63.7 ps, narrow 25.3 to 66.2 ps, against 25 ps) still miss (est.). Their
  cause is read (`make measure-clock CROSSING_LIST=N`, `runs/base_run18.rst`):
  the misses are nearly all flit pins whose top register is a repeater
  between an end port and the switch, clocked 35 to 60 ps ahead of the
  partition registers across the pin, since the top's balance takes each
  partition at its registers' mean and leaves a register alone within 25 ps
  of its aim. A routed clock ECO (`flow/fls_top/clock_eco.tcl`, by hand)
  delays early top registers into their windows: its trial run 2
  (`runs/clock_eco.rst`) met 25 ps at every boundary pin of base but one
  (25.2 ps) and cut narrow's misses from 1,094 pins to 143, but left base's
  flat hold at FF at -0.3 ps on two paths into delayed repeaters (run 3,
  with a 10 ps hold margin, mends it and fails flat setup by 1.4 ps on AHB
  inputs, whose budgets count from the mean arrival that the delays move)
  and narrow's repeaters ahead of the switch late, so the layouts of record
  do not have it. The top tree's 300 ps is not its aim.
- Cell count 102,597 (base) and 100,318 (narrow) against about 113,000
  (N_HOLD at its nearest setting).
- Mutant survivors in the switch's draw (three) and the top's (one), none
  observable at the top's pins (`runs/fls_switch_mutants.rst`). The
  switch's unit bench kills three of them at the switch's own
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
tests and the clock ECO's windows and sharing test (tclsh), the port's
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
    make measure-clock CROSSING_LIST=5 # the flat clock, with the 5 worst boundary pins of each partition
    make measure-clock CROSSING_WINDOWS=FILE # and each top register's window, the clock ECO's input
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
(`eco/narrow/top_split.tcl`), and drivers, hold buffers among them, are
sized for setup at base's 20 ps margin in up to three rounds, each on the
routed and extracted timing of the round before (`eco/narrow/top_size.tcl`).

The clock ECO (`flow/fls_top/clock_eco.tcl`) runs by hand, outside both
chains, on the routed database before fill: delay chains ahead of the
clock pins of top registers clocked earlier than the partition registers
across their pins allow, on the windows that `make measure-clock
CROSSING_WINDOWS=...` wrote from the sign-off outputs (committed as
`flow/fls_top/clock_windows.txt` and `eco/narrow/clock_windows.txt`, for
top runs 18b and 7e), then the hold ECO at FF and SS and the detour step
(`make -C flow fls_top-clock-eco`; in narrow `make -f eco/narrow/Makefile
top-clock-eco`). Its runs so far are trials
(`runs/clock_eco.rst`); the layouts of record do not have it.

A level's final target merges its GDS only when the GDS is missing or older
than its DEF, its KLayout technology file or a GDS it takes in, so a later
call (the narrow flow calls base's final targets) leaves a signed-off GDS as
it is. Both Makefiles give unchanged committed files their earlier dates
(`scripts/restamp.py`), so a checkout laid anew redoes only the stages whose
inputs changed in content.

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
