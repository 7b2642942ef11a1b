Base run 18: the repaired RTL laid out again
============================================

Run 18 builds the base levels again on the RTL repairs of d619baf and
da7abfa: the retry timer of ``fls_replay_buf`` times out at or past
``RETRY_TIMEOUT`` (the port partition), and ``fls_local`` holds ``lcl_rdy``
low for ``LINK_QUIET`` (8) cycles after the local link falls (the top). The
build machine's cache was empty, so every level was built from committed
files, in clean clones under the cache, each level at its pinned thread
count (port and switch 4, base top 8, narrow switch 3; sign-off runs ``-j
4``), on 2026-12-24.

Course of the run
-----------------

1. Clone 1, ``make -j3 signoff`` from 18:33 UTC at d619baf (brought to
   da7abfa before the top's synthesis, then to 8dd0878, whose later
   commits change only documents, the bench and the top's route ECO). The
   port and the switch reached GDS by 19:42.
2. Their sign-off runs failed on the bench, whose pin check still held
   ``lcl_rdy`` equal to ``ahb_hreadyout`` (``BENCH FAIL cycle 1682: lcl_rdy
   0 and ahb_hreadyout 1 differ``, in ``regs`` and ``block_reset``), and so on
   coverage, mutants and gatesim. The bench now checks the quiet time as the
   interface's Local port timing gives it (6eec28b), with the tests of the
   two repairs (6eec28b, 609c63a, 8bc6219).
3. The port also failed ``clocks`` and ``record``::

      fail slew/func/TT: 84.876 ps (at most 60), u_rx_buf/out_data_q[144]$_DFF_P_/CLK; 11 of 1498 pins over
      fail cell_area_um2: 1849.1, recorded as 1803.1 (within 36.1)

   Leaf ``clknet_leaf_2_clk`` drove 12 registers at y 59 to 60 um and 9 at
   y 85 to 86 um from a buffer at y 69.4 um: the builder's 20 um clusters
   are a target, not a bound, and the lone-sink split moved only sinks with
   no neighbour within 15 um. From f29d836 the split groups a leaf's sinks
   by chains of neighbours within 15 um and gives every group but the
   largest a clock buffer of its own at its centre (``split_far_sinks``,
   tested by ``tests/flow/sink_groups_test.tcl``).
4. Clone 2 at f29d836 took clone 1's port databases through placement and
   its switch. The port was synthesized again (its netlist equal to clone
   1's byte for byte) and placed again (the same placement figures), and
   built from its tree to GDS: the split moved 28 sinks to 7 new buffers
   (``FIGURE cts_far_sinks_moved 28``). The switch's netlist in clone 1
   equals the one its RTL gives now (``LINK_QUIET`` in ``fls_pkg`` is not
   used by the switch); its results were given dates after the package's,
   so that the flow did not synthesize it again, and sign-off's ``rtl`` and
   ``equiv`` check it against the RTL.
5. Clone 1's top, on the port of step 1, was taken to its route ECO as a
   trial of the stage (below) and then stopped; so was its narrow switch,
   in its route ECO, for memory, since clone 2's top was starting its
   detailed route beside them.

Partitions
----------

The port's sign-off in clone 2, with ``--record`` (runs/signoff.csv
renewed, 518e9b9)::

   SIGNOFF OPEN fls_port (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (06078cb)
     - run 18, clone 2
   * - setup at SS, sign-off
     - +13.0 ps
     - +6.3 ps
   * - hold, sign-off
     - +5.8 ps
     - +5.4 ps
   * - power
     - 27.58 mW
     - 27.71 mW
   * - synthesized cells
     - 9,337
     - 9,377
   * - clock pins over the TT slew limit
     - 0
     - 0 (11 in clone 1)

The 40 more cells come with the retry timer's ``>=`` compare, the port's only change of RTL.

Top route ECO on clone 1
------------------------

Clone 1's top (the port of step 1) read at global route setup -28.8 ps at
SS (TNS -1,039 ps, the AHB address into ``u_regs``'s one-hot selects, the
paths that the setup ECO takes), hold +7.9 ps at FF and 0 overflow. Its
route ECO mended 249 slews by partition pin buffers (most on ``u_switch``'s
``out0_flit`` and ``out3_flit`` pins, 57 to 111 ps over) and inserted 255
hold buffers (898 endpoints). The incremental global route of their nets
runs with ``-allow_congestion``, and the detailed route of the touched
nets stopped at 1,072 markers, the same count over its last iterations:

.. list-table::
   :header-rows: 1

   * - marker
     - count
   * - short
     - 744
   * - end-of-line keep-out
     - 214
   * - metal spacing
     - 73
   * - end-of-line spacing
     - 21
   * - cut spacing table
     - 17
   * - cut short
     - 3

Most name two switch flit nets (``switch_in_flit[39]``,
``switch_out_flit[1036]``, 20 to 25 markers each), spread over the whole
die. From dc8fc5f and 0b9358c the stage, when the touched nets leave
markers and ``ECO_REROUTE_ALL`` is 1 (the top), takes the wires off every
net and routes the block again: global route with the route stage's
``GLOBAL_ROUTE_ARGS``, then the detailed route of every net. Clone 1's top
was stopped as that began.

Top on clone 2
--------------

At the tree, after the balance (``FIGURE cts_balanced_*``, SS): top
registers 442.4 to 474.3 ps, the ports' clock pins 283.1 to 305.0 ps, the
switch's 271.3 ps, flat insertion 499.3 ps and skew 58.7 ps; 3,189 hold
buffers. At global route: 0 overflow, setup -5.8 ps (TNS -17.0 ps) at SS,
hold +6.6 ps at FF, the ports' pins 284.0 to 300.8 ps, flat 495.1 ps and
58.7 ps.

Clone 2's detailed route took 46 min 40 s (18.7 GB) and ended with 0
violations. Its route ECO (``5_eco.rpt``) read before repair: setup +0.8
ps at SS, hold -18.5 ps at FF on 437 endpoints, 123 slews. It mended the
slews, repaired hold (1,687 endpoints found; ``RSZ-0064``, not all within
the 10 ps margin), routed the 4,397 touched nets again, and the router's
iterations ended with 0 markers, so the fallback did not run. The routed
ECOs that follow, as the flow's figures on the extracted block:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - slews
   * - after the route ECO (``5_eco_vt.rpt``, before its swaps)
     - -45.1 ps
     - +6.5 ps
     - 6
   * - setup and slew ECO (``5_setup_eco.rpt``), before / after
     - +5.2 / +7.8 ps
     - +0.4 / -32.6 ps (28 endpoints)
     - 4 / 3
   * - later pass (``5_setup_eco2.rpt``), before and after
     - +19.8 ps
     - +1.3 ps
     - 3

The top reached GDS at 23:27 UTC. Sign-off of the top was started at
23:28 (``make signoff-fls_top SIGNOFF_ARGS="-j 6"``, the port's and the
switch's runs of clone 2 beside it).

Top sign-off, partial at the session's landing
----------------------------------------------

At 23:43 UTC the top's sign-off had judged these checks (the rest, drc,
mutants, levels, goals and record among them, were still running)::

   FAIL  parasitics   6 of 27177 loaded nets have no or partial parasitics: switch_out_flit\[943\], \[946\], \[947\], eco_pin_buffer_13_out11341, eco_pin_buffer_20_out11348 and 1 more
   FAIL  slack        hold/func/FF: -0.003614 ns, ahb_hwdata[1] to u_regs/route_q[1][1]$_SDFFCE_PN0P_/D; 1 of 13080 endpoints
   FAIL  routing      opens: 6 of 27355 signal nets open: switch_out_flit[943] (eco_pin_buffer_2111350/Y on M1 at 234.290 46.476 um does not reach u_rep_out3/flit_q[79]$_DFF_P_/D), ...
   FAIL  lvs          opens: the same 6 nets
   OPEN  ir           (the 'tool:' row)

Every other check judged by then passed: lock, rebuilt, placement, size,
structure, design, grid, equiv, rtl, electrical, crossings, corners,
power, bench, macros, gatesim, coverage, exceptions, clocks, constrained
and sdc.

The 6 open nets are the outputs of three partition pin buffers that the
route ECO put 1.5 um east of ``u_switch`` (x 234.29 um) on
``u_switch/out3_flit`` pins, and the nets from those pins. The router's
marker report was clean: an open is not a marker, so the stage's own
judge did not see it. The threshold-voltage ECO already read them as
slews of 242 to 506 ps over its margin ("the wire's RC, not mended").
The route ECO needs a check of open nets after its route (the nets that
it touched, each from its driver to every load) and a repair of the ones
it finds, and the hold miss of 3.6 ps on ``ahb_hwdata[1]`` a routed hold
ECO; neither is done in this session.

Cause of the open nets (2026-12-25)
-----------------------------------

Read on clone 2's databases with OpenROAD (a scratch script that lists
signal nets of two or more terminals without wires, and each net's wire
extent): the six nets have wires in the router's database
(``5_2_route_dr.odb``), after the route ECO (``5_2_route_hook.odb``) and
after the first setup ECO pass and its swaps (``5_2_route_vt.odb``), and
none in the second pass's result (``5_2_route.odb``), from which fill and
the GDS were made.

The second setup ECO pass (``5_setup_eco2.log``) tried stronger masters on
the three pin buffers (``slew: eco_pin_buffer_1311342 (BUFx6f_ASAP7_75t_L),
1 pins, 354.8 ps over: no stronger size clears it``), put each master back,
and so counted no touched net (``FIGURE setup_eco_touched_nets 0``) and ran
no detailed route. Under ``global_route -start_incremental`` a change of
master takes the wires of the cell's nets, also when it is undone; the
pass wrote the six nets without wires.

The slews themselves are detours: in the router's database the three
``switch_out_flit`` nets ran from y 46 um down to y 5 um and back (the
buffer at x 234.3 um, its load at x 318 um); after the route ECO's
incremental global route they ran up to y 157.9 um, the die's north strip,
and back, 210 to 506 ps of slew over the limit at SS. This is the detour
that the narrow top's flow mends with span guides; base's flow did not
run that step.

Mends (c5757e0): every routed ECO (route ECO, setup ECO, hold ECO, the
route repair, the detour step, the narrow split and size steps) routes the
nets without wires with its touched nets, and fails before it writes its
database if one remains (``require_wired``; ``tests/flow/unwired_test.tcl``
shows it failing on an unrouted block and on one net left unwired). The
detour step moves to ``flow/common/detour.tcl`` and runs in base after the
route ECO (``5_detour``), after the setup ECO (``5_detour2``) and after its
later passes (``5_detour3``), with the narrow top's test and guides
(``flow/fls_top/config.mk``). The routed hold ECO of single endpoints
(``flow/fls_top/hold_eco.tcl``, timed as sign-off's FF session) runs last
in base's chain (``5_hold_eco``), for the -3.6 ps at FF that the setup
ECO's last pass, counting port budgets from the SS reference register,
read as +1.3 ps.

Top run 18b (2026-12-25)
------------------------

Clone 2 brought to c5757e0 and later (the flow mends above; the RTL, the
partitions and the top's stages up to its detailed route unchanged), the
top taken again from the router's database (``5_2_route_dr.odb``), at 8
threads, with ``make -C flow fls_top-final``:

.. list-table::
   :header-rows: 1

   * - stage
     - result (flow's figures on the extracted block)
   * - route ECO (``5_eco.rpt``)
     - before: setup +0.8 ps at SS, hold -18.5 ps at FF (437 endpoints),
       123 slews; 4,401 nets routed again (4,397 in run 18), 0 markers
   * - detour step (``5_detour.rpt``)
     - 3 detours, the pin buffer nets ``switch_out_flit[943]``, ``[946]``,
       ``[947]`` (45.0 to 52.0 fF over 84 to 85 um, guides 106 to 111 um
       out of their pins' box), routed again on span guides, 0 markers
   * - threshold swaps (``5_eco_vt.rpt``), before
     - setup -45.2 ps at SS, hold +6.6 ps at FF, 3 slews
   * - setup ECO (``5_setup_eco.rpt``), before / after
     - setup +5.1 / +7.8 ps, 0 slews; 22 hold buffers removed, 10 branch
       buffers, 63 nets routed again
   * - detour step (``5_detour2.rpt``), later passes, ``5_detour3.rpt``
     - 0 detours; the second pass found setup +19.2 ps at SS and 0 slews
       (``FIGURE setup_eco_needed 0``)

The hold ECO, new in base's chain, stopped twice on its own faults and
was mended each time (dd2323c: the buffer's name is read back, since
``insert_buffer`` appends a number; b63bfc0: the
name is matched in the load's module, ``u_regs/hold_eco_112344``). Its
first complete pass (``5_hold_eco.rpt``, timed as sign-off's FF session
with the inputs' 12 ps margin) found 10 endpoints under 5 ps at FF and
kept 11 buffers on 7 of them; ``u_regs/route_q[1][1]`` kept -15.6 ps with
172.1 ps of setup at SS, since its one buffer at ``u_regs/_5027_/A1`` was
timed without the 12.5 ps of extracted wire to that pin, read hold worse,
and was taken out.

Top sign-off on that pass (``make signoff-fls_top SIGNOFF_ARGS="--record
-j 4"``, from 03:03 UTC): lock, rebuilt, placement, size, structure,
design, grid, equiv, parasitics, electrical, crossings, corners, routing,
rtl, macros, bench, exceptions, clocks, constrained, sdc, coverage, power,
lvs, gatesim and mutants passed; ir OPEN (the 'tool:' row: 3.11% on VDD,
3.26% on VSS); slack FAIL on the one endpoint::

   fail hold/func/FF: -0.003626 ns (at least 0), ahb_hwdata[1] to u_regs/route_q[1][1]$_SDFFCE_PN0P_/D; 1 of 13080 endpoints miss

The run was stopped in drc at 03:56 to free memory for the hold ECO's
next pass, since its layout was to be replaced. From bb47dab an endpoint
whose last gate's input takes no buffer gets one on its own pin; the pass
ran again on its input (``5_2_route_vt.odb``, which the later setup pass
and the third detour step left unchanged).

Hand-off views
--------------

``make handoff-narrow`` and then ``make handoff-base`` (``THREADS=4``) wrote
both revisions' views in clone 2 from top run 18b and narrow ECO run 7
(``build/handoff/fls_top``, ``build/handoff/fls_top_narrow``: GDS, LEF,
Liberty at three corners, netlist, SPEF at SS, TT and FF, each mode's SDC);
both ended with status 0.

Hold ECO, third pass, and the top's sign-off
--------------------------------------------

From facefb5 each pin's gain counts from the slack read again before it.
The pass ran on its input again (``5_2_route_vt.odb``): 10 endpoints under
5 ps at FF (with the inputs' 12 ps margin), 14 buffers kept of 20 tried,
24 nets routed again, 0 markers; ``u_regs/route_q[1][1]`` took 3 buffers
on its own pin (+0.4 ps in the stage's frame, setup 97.1 ps at SS);
``route_sel_q[20]`` and ``[28]`` took none (setup 9.6 and 9.7 ps against
the stage's 10 ps) and read -10.8 and -10.7 ps in the stage's frame, whose
12 ps input margin sign-off does not add. The finish wrote the GDS at
05:01 UTC.

Top sign-off (``make signoff-fls_top SIGNOFF_ARGS="--record -j 6"``, from
05:03 UTC)::

   SIGNOFF FAIL fls_top-base (not signed off): 27 passed; failed: levels; open: ir, goals; not applicable: frozen, antenna, faults, record
   figures: ... die_area_um2=83611 ... power_mw=124.08 period_ns=0.909 setup_slack_ns=0.018717 hold_slack_ns=0.005683 ...

Every check of the layout passed: placement, structure, equiv, rtl,
parasitics, electrical, slack (setup +18.7 ps at SS, hold +5.7 ps, est.),
corners, routing, macros, coverage, bench, gatesim, power, clocks, lvs,
mutants and drc among them. ir is the 'tool:' row (3.1134% on VDD at
``u_port3``, 3.2559% on VSS at ``u_port2``) and goals the die-area row.
``levels`` failed::

   fail fls_switch: no run of its own has judged this GDS; see 'signoff help levels'
   fail fls_port: build/signoff/fls_port/report.json says OPEN [open: listed at the block's level]

The switch's GDS in clone 2 is dated 22:38 UTC on 2026-12-24, after the
switch's sign-off (21:48): the narrow switch's first build in clone 2 was
started by the top-level ``make narrow-switch``, whose prerequisite
``final-fls_switch`` called the switch's ``-final`` target, and the flow's
GDS merge ran again and wrote the file anew. This is the same weakness
that release run 1.0 met on the port's GDS (``runs/release_1_0.rst``). The
switch's sign-off was run again on this GDS (below).

The project's scripts on top run 18b (sign-off's outputs and the routed
databases):

- ``make flat``: PASS in both modes; func setup at SS +2.6 ps, func hold at
  FF +5.7 ps, shift +4046.3 ps and +7.2 ps.
- ``make measure-clock``: FAIL. 15,931 flops, arrival 431.5 / 480.1 /
  514.3 ps; insertion 514.3 ps and skew 82.8 ps over all levels (met); each
  port's own tree 194.6 ps and skew 38.1 ps, the switch's 227.0 ps and
  34.6 ps (met); the top tree at the partition clock pins 319.7 ps
  (``u_port0``) against 300 ps; partition to top registers 14.1 ps
  (``u_port2``, met) and 25.9 to 63.7 ps (``u_port1``, ``u_port3``,
  ``u_switch``, ``u_port0``) against 25 ps.
- ``make measure-ir-sum``: PASS; the top's solve 0.964% on VDD
  (``u_port3``) and 1.038% on VSS (the top's cells); top plus partition at
  most 1.311%.
- ``make measure-slvt``: PASS, 1,448 of 102,597 cells (1.41%): port 4 x
  12,903, switch 29,001, top 21,984.
- ``make measure-utilization``: switch 45.9% (within 2 points of 46%);
  FAIL on the port's 46.8% against 52% (the pending row).
- ``make measure-channels``: PASS.
- ``make scan``: 36 passed, 0 failed.
- ``make pin-orders`` (base): ``doc/pins/fls_top_base.txt`` unchanged.

Picture: ``runs/fls_top_run18b_routed.png``.

The switch's sign-off on its re-merged GDS
------------------------------------------

``make signoff-fls_switch SIGNOFF_ARGS="-j 8"`` on the switch's GDS of
22:38 UTC (clone 2), from 05:42 UTC::

   SIGNOFF PASS fls_switch: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``record`` passed (19 of 19 figures equal to ``runs/signoff.csv``). The
top's ``levels`` check alone, run after it with an output folder of its
own (``signoff run signoff/fls_top.toml --only levels --out
build/signoff/fls_top_levels``)::

   OPEN  levels       1 of 2 items passed, 4 s
           fail fls_port: build/signoff/fls_port/report.json says OPEN [open: listed at the block's level]

The top's full sign-off was not run again after the switch's run in that
session, so its verdict stayed SIGNOFF FAIL (levels) until the run below.

The top's sign-off after the switch's new run
---------------------------------------------

``make signoff-fls_top SIGNOFF_ARGS="--record -j 6"`` in clone 2 at
988e167 (later commits than facefb5 change records, the README and a flow
test only; the layout is top run 18b's), from 06:21 UTC on 2026-12-25::

   SIGNOFF OPEN fls_top-base (not signed off): 27 passed; open: ir, levels, goals; not applicable: frozen, antenna, faults, record
   figures: ... die_area_um2=83611 ... power_mw=136.84 period_ns=0.909 setup_slack_ns=0.018717 hold_slack_ns=0.005683 timed_endpoints=29343 ...

``levels`` now judges the switch's re-merged GDS passed and is open on the
port's OPEN verdict alone; ir is the 'tool:' row, retried (3.1134% on VDD at
``u_port3``, 3.2559% on VSS at ``u_port2``, as before); goals the die-area
row. Every other check passed, as in the run before.

Power reads 136.84 mW against 124.08 mW in the run before on the same
layout: sign-off counts each partition with the power of its own run
(notes: "each fls_port counts with the 27.71 mW of its own run", "each
fls_switch counts with the 12.77 mW of its own run"), and 136.84 - 124.08
= 12.76 mW, the switch's 12.77 mW. The run before had found no run of the
switch that judged its GDS, and its figure reads as the top without the
switch's power (inferred from the figures; that run's notes were not
kept). 136.84 mW is the block's power at TT in base.

The flow's rerun of the GDS merge is mended in 7bcfd8a: a level's
``-final`` target asks the flow for the final report, netlist and SDC by
their files and merges the GDS only when it is missing or older than its
DEF, its KLayout technology file or another GDS it takes in (the top:
the partitions'). In clone 3 (a copy of clone 2's build with dates kept)
``make narrow-top`` at 6c23b8e called the three ``-final`` targets and
each printed "newer than its inputs; no merge".

The crossings' cause (read on top run 18b)
------------------------------------------

``make measure-clock CROSSING_LIST=4`` (93ee10e: the count of boundary
pins that miss and the worst pins with both arrival ranges) on the top's
sign-off outputs at 988e167, in clone 2 on 2026-12-25::

   u_port0 to top registers              63.7 ps  (at most 25)  FAIL
     442 of 567 boundary pins with registers on both sides over 25 ps
       63.7 ps  u_port0/sw_in_valid       top 1 at 450.6 ps, u_port0 284 at 476.2 / 495.3 / 514.3 ps
       62.7 ps  u_port0/sw_out_flit[123]  top 1 at 441.5 ps, u_port0   1 at 504.2 ps
   u_port1 to top registers              25.9 ps  FAIL   1 of 31 pins over (rst_n: 467.9 ps against 468.7 to 493.9 ps)
   u_port2 to top registers              14.1 ps  ok     0 of 31 pins over
   u_port3 to top registers              57.0 ps  FAIL   518 of 567 pins over
       57.0 ps  u_port3/sw_out_flit[51]   top 1 at 453.8 ps, u_port3   1 at 510.8 ps
   u_switch to top registers             62.1 ps  FAIL   1069 of 1720 pins over
       62.1 ps  u_switch/in0_flit[141]    top 1 at 442.1 ps, u_switch 15 at 481.6 / 486.7 / 504.2 ps

Nearly every miss is a flit pin of the two end ports (``u_port0``,
``u_port3``) or a switch pin that faces them: the pins whose top register
is a flit repeater (``u_rep_in*``, ``u_rep_out*``) between an end port and
the switch. Ports 1 and 2 have no top register on their flit pins, and
their 31 such pins each (configuration, events and reset) miss by 0.9 ps at
most. The repeaters are clocked at 441 to 456 ps, at the early end of the
top's registers (431.5 to 483.6 ps); the registers they talk to sit at the
partitions' middle to late end: the ports' switch-side registers (the
transmit framer's ``wr_flit``, the receive buffer's ``out_data_q``) at 502
to 511 ps against the port's mean of 495.3 ps, the switch's holding entries
at 477 to 505 ps. The top's tree balance (``flow/fls_top/cts_balance.tcl``)
aims every sink at the latest one, takes each partition at its registers'
mean arrival from the views, and leaves a register alone within 25 ps of
its aim (at the tree: top registers 442.4 to 474.3 ps), so nothing aims the
repeaters at the registers across their pins, and the 35 to 60 ps stand.
``u_port0/sw_in_valid`` alone fans out to 284 registers over 38.1 ps, so
one top register meets 25 ps against all of them only between 489.3 and
501.2 ps.

The remedy, not yet run: aim each repeater's leaf at the arrival of the
partition registers behind its pins (written per pin with the partition's
views), about 45 to 55 ps later than now, with a tolerance under 25 ps;
then read the setup of the paths from the port and the switch into the
repeaters, which that lateness shortens, at global route before a route.
