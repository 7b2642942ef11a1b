# Burbot-FLS

Burbot-FLS is the fabric link and switch layer of a multi-socket server node
controller. Four fabric links carry 320-bit link flits with CRC-32 and go-back-N
replay, and a 5x5 crossbar moves 288-bit flits between the four links and the
local port to the coherence engine. The block is built in ASAP7 at 1.1 GHz in
three levels: the port partition `fls_port` (placed four times, ten SRAM macros
each), the switch partition `fls_switch`, and the top `fls_top`.

![fls_switch after placement](runs/fls_switch_placed.png)

*fls_switch after placement with timing repair (run "fls_switch place 3", commit e33ee4c).*

## Targets and results

Figures come from the runs named; the commit of each run is in `runs/runs.rst`.
Nothing is signed off yet: no level has a routed database.

| target | specification | measured | run |
|---|---|---|---|
| fabric clock | 1.1 GHz (0.909 ns) | fls_port +102.6 ps, fls_switch -5.5 ps worst setup slack at SS after placement (ideal clocks) | fls_port place 4 (3c5e29b), fls_switch place 3 (e33ee4c) |
| throughput | 100% of one flit a cycle, every port and direction | 100.0% | bench `workload`, RTL, 32995d1 |
| port-in to port-out latency | at most 16 cycles | 12 cycles | bench `workload`, RTL, 32995d1 |
| placed cells | about 113,000 | 74,667 synthesized at N_HOLD = 2 (open, see below) | first synthesis, runs/synthesis_counts.rst |
| utilization | port 52%, switch 46% (base) | port 45.5%, switch 48.3% | fls_port place 4, fls_switch place 3 |
| insertion delay, skew | at most 595 ps, 100 ps | not measured (no clock tree yet) | |
| SLVT share | at most 28% of cells | 0.0% port, 0.2% switch after placement | placement runs |
| static IR drop | 3% per rail, shared 2.0% top and 1.0% partition | not measured | |
| sign-off | SIGNOFF PASS at every level, both revisions | lock, design, bench pass at every level; mutants pass at the top | signoff runs, 559897a |

## Closed and open

Closed at this commit:
- RTL of all three levels, with unit benches (`tests/unit/`) and the top-level
  bench (`tb/`, twelve runs, all passing).
- Reference model (`model/`) with the CRC and link-flit vectors it generates in
  `tests/cases/`, and Murphi models of the link protocol and the receive pipeline
  (`model/murphi/`, run by `make model`).
- Specification, interface description, design review table and integration
  notes (`doc/`).
- Constraints for `func` and `shift` at every level (`constraints/`), sign-off
  configurations (`signoff/`), and the flow through placement for `fls_port` and
  `fls_switch` (`flow/`).

Open:
- Cell count: the sizing parameter N_HOLD was set to 2, its nearest value to
  113,000 cells, but the synthesized total is 74,667. The port partition needs
  9,336 cells against its 20,000 estimate because its storage is in SRAM macros.
  Listed as pending.
- Clock trees, routing, GDS and full sign-off at every level; flat timing; the
  project's own measurement scripts (insertion delay and skew, utilization,
  channels, SLVT share, IR sum); the narrow revision.
- The locked limit files give a 3.0% static drop at every level, while the
  requirements share 3% between levels. The specification's split (2.0% top,
  1.0% partition) is held by a project script, which is not written yet.

## Use

The test command, which CI runs (`.ci/run`), is:

    make test

It runs the RTL lint, the unit benches, the reference model's tests, sign-off's
function checks at every level (`signoff run --only lock,design,bench`),
`signoff run --early` at every level, and the floorplan check on the placed
port partition. Other targets: `make model` (Murphi, outside CI), `make synth`,
`make place`, `make signoff` (every check, hours).

Tools it needs, as installed on the build machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator,
KLayout, Python 3 with pytest, and rumur for `make model`. The ASAP7 platform is
read from `$FLOW_HOME`; nothing of it is copied here.

`build/` holds every output and is not committed.
