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
the RTL. The narrow revision of `fls_switch` is routed to GDS and passes 26
of sign-off's checks; `record` fails only because `runs/signoff.csv` holds
base's figures under the same name (`runs/fls_switch_narrow.rst`). `fls_top`
is not signed off: route run 6 reaches GDS with no router marker, and its
sign-off run 2 passes 23 checks, levels and lvs among them, and leaves
slack, electrical, clocks, ir and rtl open. Routing and drc failed there only
on their pending rows, under which nothing failed any more (no router marker,
no judged DRC marker; the rows are removed), and record on run 1's stale
figures in `runs/signoff.csv`. Each failing item
has a pending row (`signoff/pending`). The narrow revision of the top has no
run. The figures below come from runs at commits dd36bd9 to 6c855a0; each
names its run, and `runs/runs.rst` indexes the records.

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
| utilization (cells, taps, macros over the core) | 47.2% (target 52%) | 54.8% (target 46%); narrow 60.6% (target 51%) | not a target |
| die, core (um) | 72.144 x 145.8, 71.28 x 145.26 | 59.184 x 145.8, 58.32 x 145.26; narrow 59.184 x 131.49 die | 445.392 x 178.2, 443.232 x 176.04 |
| setup WNS at SS, func (abstract) | +9.1 ps | +5.1 ps (narrow +5.9 ps) | -111.8 ps, 62 endpoints |
| hold WNS at FF, func (abstract) | +5.5 ps | +0.8 ps (narrow +2.9 ps) | -120.5 ps, 1,266 endpoints; PHY outputs -65.7 ps |
| hold WNS at SS, shift (abstract) | pass | pass | -466.2 ps (pin-timed inputs) |
| setup at SS / hold at FF, flat over all levels, func | +9.0 / +5.5 ps inside each port | +5.2 / +1.6 ps inside the switch | -120.8 ps (420 endpoints, far ports' requests) / -85.1 ps (1,361) |
| setup / hold, flat, shift | no miss inside the ports | no miss inside the switch | +6,512.6 ps / -307.5 ps (1,543) |
| clock insertion, skew at SS | 204.9 ps, 14.7 ps (own tree) | 280.9 ps, 51.9 ps (own tree) | flat 529.0 ps, 150.3 ps (limit 595 ps, 100 ps) |
| static IR drop | 0.43% (3.04 mV) | 0.19% (1.35 mV); narrow 0.17% | 7.75% VDD, 8.14% VSS at u_port3 |
| SLVT share | 0.50% | 1.02% | 13.44%; all levels 3.08% |
| router markers, DRC markers judged, LVS | 0, 0, pass | 0, 0, pass | 0; 0 (162 of 810 windows); pass (traced to the partitions' pins) |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (narrow: FAIL on record only) | FAIL: 23 passed; slack, electrical, clocks, ir, rtl open; record failed |
| run | route run 5, sign-off run 6 | route run 1 + ECO, sign-off run 5; narrow run 1 | route run 6, sign-off run 2, flat run 2 |

Sources: `runs/fls_port_signoff.rst`, `runs/fls_switch_signoff.rst`,
`runs/fls_switch_narrow.rst`, `runs/fls_top_signoff.rst`,
`runs/flat_timing.rst`, the route records `runs/fls_*_route.rst`; cells,
utilization, SLVT and channels from `make measure-slvt measure-utilization
measure-channels` on the same databases. "Abstract" figures are sign-off's,
with the partitions timed by their Liberty views; "flat" figures are `make
flat`'s, with every level's netlist and parasitics.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| fabric clock, setup at SS | 0.909 ns met | fls_port +9.1 ps, fls_switch +5.1 ps; fls_top -111.8 ps (abstract), -120.8 ps (flat) | sign-off runs above; flat run 2 |
| throughput | 100% of one flit a cycle on every port and direction | 100.0% | bench `workload`, top sign-off run 2 |
| port-in to port-out latency | at most 16 cycles | 12 cycles (13 with the request stages of 6f2d766) | same; bench on 6f2d766 |
| cell count | about 113,000 placed cells | 105,665 over all levels (4 x 13,178 + 33,260 + 19,693) | `make measure-slvt`, top route run 6 |
| utilization | port 52%, switch 46% (base), 51% (narrow) | port 47.2%, switch 54.8%, narrow switch 60.6% | `make measure-utilization` |
| channels between partitions | at most 12 um | 10.2 to 10.4 um | `make measure-channels`, top route run 6 |
| outline | about 2.5:1, long edge south | 445.392 x 178.2 um (2.50:1) | top route run 6 |
| insertion delay, skew | at most 595 ps and 100 ps over all levels | 529.0 ps and 150.3 ps at SS | `make measure-clock`, flat run 2 |
| SLVT share | at most 28% of cells | 3.08% | `make measure-slvt` |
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
Verilator, Icarus Verilog, KLayout, Tcl (tclsh), Python 3.11 or later (tomllib) with pytest, and rumur for
`make model`. The ASAP7 platform is read from `$FLOW_HOME`; nothing of it is
copied here.

`build/` holds every output and is not committed.
