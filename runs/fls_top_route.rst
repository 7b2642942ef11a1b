Top clock tree and routing
==========================

Trial from the partitions' tree views
-------------------------------------

Runs: fls_top synthesis, floorplan and placement at commit b3ef95a, 2
threads, in a scratch work folder, from partition views written from the
placed partitions (``3_6_place_repair_timing.odb``), then the clock tree from
views written from the partitions' ``4_cts.odb`` (estimated parasitics). Not a
result of record: it was run to find what the top's clock tree needs before
the partitions were routed.

With views of the placed partitions the top's clock-tree hook stopped, as it
should, with FLW-0932: a view written without a built tree has no clock tree
path, so its clock pin would be clocked with the top's registers, a whole
partition tree late.

From the tree views (``4_1_cts.log``, FIGURE lines, placement parasitics):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - top registers (4,383), min / mean / max (ps)
     - 306.7 / 415.7 / 460.4
     - 184.2 / 244.8 / 304.5
   * - port clock pins (ps)
     - 284.3 to 307.4
     - 165.5 to 183.0
   * - port registers by the views' clock tree path (ps)
     - 366.2 to 423.8
     - 214.6 to 251.5
   * - switch clock pin, registers (ps)
     - 195.5; 337.9 to 378.5
     - 110.8; 194.0 to 216.2
   * - flat insertion, skew (ps)
     - 460.4, 153.6
     - 304.5, 120.3
   * - setup WNS at SS, hold WNS at FF, tree built, before repair (ps)
     - -425.8
     - -110.9
   * - after repair (ps)
     - -132.5
     - -45.8

Repair removed buffers on the switch's input paths (``u_switch/in0_flit``,
``in0_req_dst``, ``cfg_route``) and then inserted 7,665 hold buffers before it
stopped with RSZ-0060 at the buffer cap (40% of the instances). The worst hold
endpoints left are the output repeater of port 3 (``u_rep_out3/flit_q``),
which captures the switch's outputs: the switch's registers launch at 194 to
216 ps at FF and the repeater's clock arrives near 300 ps.

Register arrivals at SS by block, in 25 ps bins, from the same database with
the sign-off SDC (``clock_arrival::latencies``)::

    u_local   375: 260   400: 863   425: 1222   450: 292   475: 53
    u_rep_*   425: 934   450: 118   (and 4 registers at 325 and 575)
    u_regs    475: 501   500: 133
    u_clkrst  475: 3

The register block ``u_regs``, in the east reserve and ungated, is the
latest, at the far end of the root tree's register branch (701 sinks, mean
sink wire 276 um, four buffers deep); the gated trees of ``u_local`` and the
repeaters are two or three buffers deep behind their clock gates. The builder
option ``-balance_levels`` is obsolete in this OpenROAD (CTS-0132) and changed
nothing. The spread among the top's own registers, about 150 ps, is above the
100 ps that the specification allows over all levels, so the tree needs
shaping (the register block nearer the clock entry or its branch driven
earlier) before the top can close; the first pass goes on with it.

Route run 1
-----------

Runs: ``make -C flow fls_top-route NUM_CORES=8`` at commit 2626afc, from
synthesis, with the partitions' views written from their global-routed
databases (``build/flow/views_impl``).

Clock tree (``4_1_cts.log``, FIGURE lines, placement parasitics):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - top registers (4,383), min / mean / max (ps)
     - 327.2 / 411.8 / 446.3
     - 194.8 / 242.8 / 290.8
   * - port clock pins (ps)
     - 284.4 to 300.2
     - 171.8 to 173.8
   * - port registers by the views' clock tree path (ps)
     - 366.4 to 416.7
     - 220.9 to 242.4
   * - switch clock pin, registers (ps)
     - 210.2; 352.6 to 393.1
     - 117.7; 201.0 to 223.1
   * - flat insertion, skew (ps)
     - 446.3, 119.1
     - 290.8, 96.0
   * - setup WNS at SS, hold WNS at FF, tree built, before repair (ps)
     - -405.9
     - -99.9
   * - after repair (ps)
     - -167.4 (TNS -2,789.4)
     - -36.5

Repair inserted 7,755 hold buffers and stopped at the buffer cap (RSZ-0060,
FLW-0934); the flow went on. 229 clock buffers, 14 of them delay buffers.

Global route stopped converging: the overflowing gcells numbered 4,823,
665, 39, 26 and 44 after 5, 10, 15, 20 and 25 congestion iterations
(``reports/congestion-N.rpt``), and each five iterations took longer than the
last (3, 5, 10, 19 minutes). The run was stopped at iteration 27. The
overflow lies in single tracks: vertical ones at the north end of the channel
between port 1 and the switch (x 153 to 166 um, y 144 to 146.5 um; port 1
ends at x 155.95 um and the switch starts at 166.32 um, so the channel is
10.4 um wide and the partitions block M2 to M5 on both sides), and
horizontal ones along y 127 um over x 142 to 156 um. The nets there are
the switch's and the port's north-edge pins (credits, holds, grants,
requests, events) on their way to the north strip.

Route run 2
-----------

Runs: the same at commit 3e5b1c2, global route again from the clock tree with
15 congestion iterations and ``-allow_congestion``, and no incremental repair.
The first pass ended with 540 tracks of overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              777675        159030           20.45%             0 /  0 /  0
    M3              839748        196190           23.36%             0 /  0 /  0
    M4              763529        154849           20.28%             1 /  0 /  1
    M5              628662         96766           15.39%             0 /  8 / 413
    M6              842042        136231           16.18%             1 /  0 / 43
    M7             1014174         46811            4.62%             0 /  2 / 83
    Total          4865830        789877           16.23%             2 / 10 / 540

The flow's step then rerouted incrementally after power recovery, which does
not take ``-allow_congestion``, and stopped with GRT-0116. From commit
7aedfda the top's global route is the project's step
(``flow/fls_top/global_route.tcl``) without the incremental passes.

Route run 3 (stopped in detailed route)
---------------------------------------

Runs: ``make -C flow fls_top-route NUM_CORES=8`` at commit 7aedfda, global
route by ``flow/fls_top/global_route.tcl`` from the clock tree of run 1, then
the flow's detailed route.

Global route (``5_1_grt.log``) ended with the same 540 tracks of overflow as
run 2 and wrote its database. Its FIGURE lines, on global-route parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - top registers, min / mean / max (ps)
     - 356.1 / 430.9 / 507.9
     - 218.2 / 255.4 / 345.7
   * - switch clock pin, registers (ps)
     - 220.9; 363.3 to 403.9
     - 124.8; 208.0 to 230.2
   * - flat insertion, skew (ps)
     - 507.9, 151.8
     - 345.7, 137.7
   * - setup WNS at SS (TNS), hold WNS at FF (ps)
     - -475.7 (-11,605.9)
     - -86.1

Detailed route, markers after each iteration (``5_2_route.log``)::

    16096 9591 9175 8473 8441 8424

The first three iterations took about 24 minutes each at 8 threads. At
iteration 5 the marker report (``5_route_drc.rpt-5.rpt``) holds 8,424
markers, all but 27 of them on M6, M7 and V6 (5,427, 1,805 and 1,170), and
all in two columns: the switch's west edge (x 166.3 um) and east edge (x 225.5
um), over its whole height. By kind: 3,936 RECTONLY, 2,086 shorts (1,173 with
the switch's obstruction, 1,186 with VDD and VSS), 1,170 cut shorts, 626
end-of-line keep-outs, 600 metal spacings. The nets are the lanes of ports 0
and 3 (``switch_in_flit``, ``switch_out_flit``, grants and credits), whose
switch pins stand on M6 at those edges. Example::

    Short | srcs: net:switch_in_flit[873] inst:u_switch | bbox = (225.4610, 6.6560) - (225.5040, 6.6720) on Layer M6
    Cut Short | srcs: net:switch_in_flit[873] | bbox = (225.4720, 6.6720) - (225.5040, 6.6880) on Layer V6

The router reaches each M6 pin with a V6 via from M7 at the pin itself, as it
did at the port's SRAM pin in port route run 3: the via's M6 enclosure
reaches into the switch's obstruction and makes the pin's M6 shape
non-rectangular. The count had stopped falling (8,441 to 8,424), so the run
was stopped after iteration 5; no routed database, GDS or sign-off run of the
top came from it.

Route run 4 (stopped in the first iteration)
--------------------------------------------

Runs: detailed route again from run 3's global route at commit cc59f59, with
the macro pin guard of the port (``flow/common/macro_pin_guard.tcl``) in the
top's configuration: 8,344 blockages, M7 over the 1,224 partition pins on M6,
M6 over those on M5, M5 over those on M4 and M4 over those on M3. At 60% of
iteration 0 the router counted 9,023 markers, against 7,688 at the same point
of run 3, so the guard does not clear this fault as it stands. The run was
stopped there, and the guard taken out of the top's configuration.

Open for the top's routing: how the router should reach the switch's M6 lane
pins (pin length and layer, or an access lane beside the switch's edges), the
channel congestion of run 1 (M5, north end of the channel between port 1 and
the switch) and the skew of the top's tree.

Route run 5 (M6 tracks through the switch's pins)
-------------------------------------------------

Diagnosis of runs 3 and 4: the switch stands at y = 1.104 um, which is 17.25
M6 pitches (0.064 um). Its 1,224 M6 lane pins lie on its own M6 tracks, and
so a quarter pitch (0.016 um) off the top's M6 tracks, whose offset was the
platform's 0.016 um. Read from ``5_1_grt.odb`` of run 3, every M6 pin centre
stood at 32 dbu modulo 64 against the tracks' 16; every pin of the ports
(M3, M4) and of the switch on M3, M4 and M5 was on its track. The router then
warned DRT-0419 ("No routing tracks pass through the center of Term
u_switch/in0_flit[0]" and 1,000 more) and reached each pin by an off-track
jog or a V6 via, whose shapes made the pin non-rectangular (RECTONLY) and
reached into the switch's obstruction (shorts).

Fix: ``flow/fls_top/tracks.tcl``, sourced by the top's global-route step,
lays the M6 tracks again at the same pitch with the offset read from the
blocks' M6 pins (FLW-0942: 0.016 -> 0.032 um, through 1,224 pins), and stops
if those pins lie on more than one pattern (FLW-0941; seen on a bad input,
``tests/flow/tracks_bad_input.tcl``).

Runs: global route again from run 1's clock tree at commit c9bb96e
(``make -C flow .../5_1_grt.odb NUM_CORES=8``), then ``make -C flow
fls_top-route NUM_CORES=8`` for the detailed route.

Global route (``5_1_grt.log``): 605 tracks of overflow (M3 7, M4 1, M5 565,
M6 17, M7 15) in 33 gcells, most with capacity 0 at partition pins inside
the partitions' obstructions (port 2's west edge, x 236 to 240 um, y 125 to
131 um) and over port 1 (x 141 to 160 um). 11 minutes. FIGURE lines on
global-route parasitics: top registers at SS 356.3 / 433.2 / 506.9 ps, flat
skew 134.0 ps at FF; setup WNS at SS -636.5 ps (TNS -12,284.2 ps), hold WNS
at FF -79.4 ps.

Detailed route (``5_2_route.log``): no DRT-0419 warning. Markers after each
iteration::

    7350 1227 788 39 19 17 17 2 2 1 (then 1 to iteration 49)

1 hour 38 minutes at 8 threads (iteration 0 about 30 minutes, iteration 1
about 25), 19.7 GB. Wire 453,470 um, 246,046 vias. The marker left::

    Metal Spacing | srcs: net:net6244 net:VSS | (127.872, 163.097) - (127.890, 163.111) on Layer M3

an M3 spacing between a signal net of the north strip and a VSS via stack,
unchanged from iteration 9 to the end.

Route repair: ``flow/fls_top/route_repair.tcl`` (the top's
POST_DETAIL_ROUTE hook from this commit on; run here on its own on
``5_2_route.odb``) takes the wires off the signal nets that the marker
report names and routes them again from their guides. Its first run stopped
with DRT-1231 ("Pin u_local/g_entry[6].entry_q[107]$_DFF_P_/SE does not have
access point"), on a net that it had not touched; the step now also unroutes
the net of such a pin and runs the router again, up to ten times. Its second
run (commit 276bf1e, 8 threads) did so once (net6511, the scan enable of 41
flops), and the router then went over the whole design: 15 markers after
iteration 0 (about 20 minutes), then 15, 7, 2 and 1 at 10%, 30%, 50% and
80% of iteration 1 (20 minutes into it). It was stopped there to leave time
for the top's finish and sign-off in this session, and wrote nothing: the top
goes on from run 5's database with its one marker. The step is not the top's
hook until a run of it has ended clean.

Top timing: what binds (route run 5, global-route database)
-----------------------------------------------------------

Read from ``5_1_grt.odb`` of run 5 with the SDC again (tree built),
propagated clocks and placement parasitics (a scratch report, not a flow
stage). The worst setup endpoints at SS fall in four groups:

.. list-table::
   :header-rows: 1

   * - group
     - worst slack
     - cause
   * - far ports' requests into the switch (``u_switch/in3_req_dst[0]``)
     - -203.6 ps
     - port 3's clock pin at 339.1 ps, its pin-to-output 263.3 ps (slew
       176.9 ps into 28 fF of top wire, against the 5 fF that the port's
       budget assumes), 174 ps of buffer and wire across port 2 to the switch,
       whose view asks 519.3 ps of setup at its pin. The two budgets (port
       output 450 ps, switch input 250 ps) leave the top's 100 um of wire
       nothing, and port 3's registers are clocked about 60 ps after the
       switch's.
   * - configuration from ``u_regs`` into the switch (``cfg_route``, ``cfg_node_id``)
     - -160.8 ps
     - ``u_regs`` sits in the east reserve, about 200 um from the switch, and
       its clock arrives at 494 to 524 ps, the latest of the top's registers.
   * - AHB read data (``ahb_hrdata``)
     - -158.4 ps
     - launched from ``u_regs`` at about 536 ps against a budget that counts
       from the mean arrival (about 440 ps): the late branch costs about
       95 ps, and the read multiplexer four levels of OR.
   * - clock-gate enables in ``u_local``
     - -139.5 ps
     - the gate's clock pin arrives ahead of its registers by the depth of
       the gated branch.

Register arrivals by block at SS (min / mean / max, ps; at FF in brackets):
``u_local`` 2,690 registers 390 / 426 / 471 (228 / 258 / 329); ``u_regs``
634 at 494 / 510 / 524 (354 / 372 / 388); the repeaters ``u_rep_in0``,
``u_rep_out0``, ``u_rep_in3``, ``u_rep_out3`` 264 each at 355 to 556 (231 to
408). The worst hold endpoints (-125 ps at FF) are repeater registers whose
clocks arrive 185 ps apart.

What follows for closure, none of it tried yet: the top's tree shaped so that
``u_regs`` and the repeaters meet the mean (their branches driven from the
trunk, not from the end of the register branch); the far-port request path
either re-budgeted between port and switch with the port's pins driving the
top wire's real load, or registered in the top like the flits (an RTL change
to the request timing, which needs the reason that this record gives); and
the configuration path into the switch treated likewise.

Route run 6 (from synthesis: reset copies, port buffers, repair on routed wires)
---------------------------------------------------------------------------------

Inputs, each from top sign-off run 1 (``runs/fls_top_signoff.rst``) or the
timing read above:

- ``rtl/top/fls_clkrst.sv``: the seven reset distribution registers kept
  apart (synthesis had merged them into one flop).
- ``flow/fls_top/global_place.tcl``: port buffers moved beside their pins
  after global placement (FLW-0905: 619 moved).
- ``flow/fls_top/grt_repair.tcl``: repair of slews, loads and setup on a
  first global route's parasitics, then a fresh global route.
- ``flow/fls_top/pdn.tcl``: ``-cut_pitch {0.34 0.08}`` on the core grid's
  M2-M7 via stacks.
- ``flow/Makefile``: the top reads the partitions' sign-off views (routed
  databases, extracted parasitics) in every stage.
- ``constraints/fls_top.sdc``: shift-mode inputs arriving 2.5 ns after the
  scan clock edge at the earliest too. Taken back at 6c855a0, before the
  top's sign-off: the limits require an earliest shift input delay of at most
  0 (``signoff --early`` failed ``sdc`` on it in a CI run on a clean clone).

Runs: ``make -C flow fls_top-route NUM_CORES=8`` at commit b03cdb0 (the flow
times func only, so the SDC's shift branch of that commit does not enter
the database), started four times:

1. Stopped by hand in placement, to take the RTL change in.
2. Its CTS invocation synthesized again, since the SDC had been edited while
   it ran (ORFS checks the SDC's date at each invocation): about 20 minutes
   lost. Stopped by hand at the clock tree, to read the sign-off views
   instead of the global-route ones.
3. Stopped by the flow's post-placement repair (3_6) at the buffer cap
   (RSZ-0060 after 3,745 hold buffers); the clock tree does not read 3_6, so
   the top's placement target leaves it out.
4. Clock tree (``4_1_cts.log``; FIGURE lines, estimated parasitics): the
   built tree puts the top's registers at 362.0 / 450.8 / 498.1 ps at SS
   (min / mean / max), the port pins at 249.6 to 277.5 ps with their
   registers at 374.3 to 465.7 ps, the switch pin at 166.7 ps with its
   registers at 371.3 to 435.2 ps; flat insertion 498.1 ps, skew 136.1 ps.
   Repair after the tree: setup -230.4 to -80.5 ps (TNS -23,588.7 to
   -2,995.0 ps), hold at FF -157.2 to -107.1 ps, stopped at the 40% buffer
   cap. Repair on global-route parasitics (``5_0_grt_repair.log``) began at
   setup -145.1 ps, hold -135.2 ps and 601 slew misses; its hold pass found
   3,419 endpoints, led by the PHY outputs (-103.0 ps, nets not touched),
   and gained about 700 ps of its -95,864 ps TNS a minute, so it was stopped
   and the step now repairs slews, loads and setup only.

Global route (``5_1_grt.log``, 12 minutes): no overflow on any layer (run 5:
605 tracks), usage 18.6% on M2, 18.0% on M3, 8.8% on M5, 1.1% on M7. FIGURE
lines on global-route parasitics: top registers at SS 377.5 / 468.4 / 516.0
ps, port pins 265.7 to 284.1 ps with their registers at 390.4 to 472.2 ps,
switch pin 175.2 ps with its registers at 379.7 to 443.7 ps; flat insertion
516.0 ps, skew 138.5 ps at SS (115.4 ps at FF); setup WNS at SS -132.1 ps
(TNS -3,812.8 ps), hold WNS at FF -104.3 ps.

Detailed route (``5_2_route.log``): markers after each iteration::

    6190 1332 1100 62 21 21 4 4 3 3 3 3 3 3 13 4 3 3 3 3 3 3 3 2 2 1 1 1 1 3
    1 1 1 1 1 1 1 0

0 markers after 38 iterations, 2 hours 17 minutes at 8 threads on a loaded
machine (load 15 to 18 on 15 cores), 23.7 GB peak; 210,602 vias. Fill,
final report and GDS by ORFS's ``do-finish`` and ``do-gds`` (the SDC's date
would have made the flow's own targets synthesize again). Picture:
``runs/fls_top_routed.png``.

Timing read from ``6_final.odb`` with the flow's extracted ``6_final.spef``
and the SS libraries (a scratch report, not a flow stage): setup WNS -111.8
ps, TNS -1,680.6 ps, all of it on six endpoint groups:

.. list-table::
   :header-rows: 1

   * - endpoints
     - worst slack
     - count
   * - ``u_switch/in3_req_dst``
     - -111.8 ps
     - 3
   * - ``u_switch/cfg_route``
     - -96.7 ps
     - 39
   * - ``u_switch/cfg_node_id``
     - -93.6 ps
     - 5
   * - ``u_switch/in0_req_dst``
     - -81.6 ps
     - 5
   * - ``u_port0/sw_in_valid``
     - -24.4 ps
     - 1
   * - ``u_regs/route_q`` (D)
     - -11.5 ps
     - 1

The local inputs (-611.8 ps in run 5) and the repeater into the switch
(-535.7 ps) are met. What is left is the route lookup path at the switch's
request and configuration pins: the far ports' requests and the route table,
which the request and route-table stages of commit 6f2d766 (branch
``top-stages``, merged after this run's sign-off) take out of that cycle.

Route run 7 (top run 11b)
-------------------------

Top run 11b (``runs/fls_top_clock_tree.rst``): the 24-row band with the PHY
buffers on their pins' columns, the tree balanced on the routed partitions'
views (port route run 11, switch route run 3), eight threads. Runs: ``make
-C flow fls_top-route NUM_CORES=8`` at commit 935e18e (placement of run 11a,
commit 360d9a0); the route's hook (``flow/common/post_route.tcl``) as of
3347d17.

Detailed route (``5_2_route.log``, 48 minutes): markers after each
iteration 6,815, 1,558, 1,251, 81, 32, 27, 27, 2, 2, 1 (eight times), 3, 1,
1, 1, 0. The hook then wrote the router's database (``5_2_route_dr.odb``)
and ran its ECOs:

.. list-table::
   :header-rows: 1

   * - step
     - figures (``5_2_route.log``, ``reports/5_eco.rpt``)
   * - extracted, before the ECOs (routed views, each corner read alone)
     - setup at SS +3.0 ps; hold at FF -6.0 ps (92 endpoints), at SS -11.1 ps
       (16 endpoints); 167 max-slew misses
   * - slews (``route_eco.tcl``)
     - 133 drivers sized up, mostly ``u_rep_in0`` and ``u_rep_in3``'s INVx1
       driving across a port (up to 180.3 ps over at SS); 1 not mended
   * - hold, 5 ps margin
     - 418 endpoints, 161 hold buffers; stopped at -3.1 ps on
       ``u_local/g_entry[0].entry_q[1]`` (RSZ-0064)
   * - nets routed again
     - 2,273 (sized and new cells and their moved neighbours); markers
       5,896, 916, 767, 95, 39, 35, 34, 33, 33, then 1 for seven iterations,
       then 0
   * - threshold-voltage ECO, analysing session
     - extracted again: setup +3.2 ps, hold at FF -6.1 ps (at SS -0.4 ps), 39
       slew misses; then stopped with STA-2201 on a slew miss that a
       partition's pin drives

The stage therefore failed and wrote no ``5_2_route.odb``. The ECOs ran again
as runs of their own (``make -C flow fls_top-eco NUM_CORES=8`` at commit
e290247, from a copy of ``5_2_route_dr.odb``), with the threshold-voltage
ECO mended (a net driven by a partition is noted, not taken for a cell) and
the hold margin at 10 ps:

.. list-table::
   :header-rows: 1

   * - step
     - figures (``logs/top_eco11b.log``, ``reports/5_eco.rpt``, ``reports/5_eco_vt.rpt``)
   * - slews (``route_eco.tcl``)
     - the same 133 drivers sized up; ``u_switch``'s 34 output pins toward
       ``u_rep_out0`` and ``u_rep_out3`` (59.4 ps over at SS) have no cell to
       size
   * - hold, 10 ps margin
     - 1,207 endpoints under the margin; 14 hold buffers, then RSZ-0064 at
       ``u_local/g_entry[0].entry_q[1]/D`` (-3.1 ps): its data comes straight
       from ``lcl_in_flit[1]`` through a hold buffer and the port buffer, and
       the repair found no buffer that keeps its setup
   * - nets routed again
     - 5,991; markers 5,148, 946, 781, 105, 32, 25, 25, 2, 2, 0
   * - threshold-voltage ECO
     - extracted: setup at SS +2.7 ps, hold at FF +4.5 ps, at SS -2.2 ps, 40
       slew misses; 105 swaps (most for slew, on the repeaters' inverters),
       stopped at ECO_VT_MAX_SWAPS = 100 with setup still under its 5 ps
       margin; then 32 slew misses, the switch's output pins among them
   * - net names (``flow/fls_top/net_names.tcl``, on ``5_route.odb``)
     - 784 clock nets renamed ``<buffer>_out``: the first sign-off run of this
       database stopped in Yosys on a net and a cell both named
       ``clk_pad_0``; ``cts.tcl`` and ``cts_balance.tcl`` name them so since
       6dafcde
   * - finish
     - ORFS ``do-finish do-gds`` on the renamed ``5_route.odb``

A first ``make -C flow fls_top-final`` after the ECO found the partitions'
views newer than the top's ``1_synth.odb`` (the port's route run 11b had
rewritten them, with the same LEF content) and began the top again from
synthesis; it was stopped at the tree, and the finish ran through ORFS's
``do-`` targets instead. Its placement results (``2_*`` and ``3_*``) were
rewritten from the same inputs; the tree, routes and ECOs are run 11b's.

Route run 8 (top run 12)
------------------------

From top run 11b's placement (``3_place.odb``, unchanged), with the causes
of sign-off run 3's misses taken out at the tree and at global route. Runs:
ORFS's ``do-cts``, then ``flow/fls_top/grt_repair.tcl`` and
``flow/fls_top/global_route.tcl`` through ORFS's ``run`` target, eight
threads, at the working tree of commit d5c236d (runs 12a and 12b at the
scripts as they stood before each change below).

Causes, read from sign-off run 3 and from the databases:

- ``u_local``'s clock gates: each of the top's 14 gates clocks 263 registers
  spread over 131 to 160 um (``u_local``'s along the north strip, the
  repeaters' along their channels). The builder's tree under one gate and the
  balance's pads below it put the gate's clock pin about 300 ps ahead of its
  registers, and the enables from ``lcl_in_flit[256:257]``, timed from a
  register near the mean arrival, missed the gates' setup by 22.0 ps.
- The 25 ps between the routed ECO's timing (+2.7 ps) and sign-off's (-22.0
  ps) on the same paths: timed again here on run 11b's databases with one
  extraction each, ``5_3_fillcell.odb`` reads +3.2 ps and ``6_final.odb``
  -22.0 ps, with the same cells in both; between them only
  ``net_names.tcl`` ran, renaming the 784 clock nets that shared their
  buffer's name. With those names a session that reads the extraction back
  from SPEF had the clock arrivals about 25 ps short at the gates (their
  clock pins at 1,140.0 against 1,165.0 ps), so run 11b's routed ECOs, which
  read their SPEF so, timed the tree short. Since 6dafcde the tree names its
  nets ``<buffer>_out`` from the start, so no step of run 12 meets the clash.
- The 32 slews at the repeater flops come from ``u_switch``'s out0 and out3
  pins, which the ECO's driver sizing cannot reach.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - tree (``4_1_cts.log``)
     - global route (``5_0_grt_repair.log``, ``5_1_grt.log``)
   * - 11b (route run 7)
     - (reference)
     - 456 pad buffers; sinks 479.6 to 538.3 ps at SS
     - setup at SS -39.8 ps (gate enables, AHB inputs into ``u_regs``)
   * - 12a
     - each gate whose registers spread over more than 50 um cloned, one
       gate for each 50 um, its registers split in order along the spread
       (37 clones: ``u_local``'s ten gates 3 or 4 each, the repeaters' 3
       each); ``cts.tcl``
     - 463 pad buffers; sinks 454.6 to 494.8 ps; setup -18.4 ps, hold at FF
       +8.1 ps (placement parasitics)
     - repair: -77.8 -> -39.4 ps in 11b, -35.2 -> -17.6 ps here; global
       route -18.3 ps (``u_regs``'s AHB inputs -18.3 ps, the gate of entry 4
       -8.4 ps), hold at FF -3.9 ps, no overflow
   * - 12b
     - a pad chain ahead of one clock cell counted at 27 ps a stage, not 35
       (``cts_balance.tcl``): such a chain's BUFx2 stages took 21 to 31 ps in
       12a, so a gate got one stage short and its registers' remainder went
       below it (gates about 140 ps ahead of their registers where the gate
       and its two levels take about 105 ps)
     - 126 pad buffers (4 rounds); sinks 456.3 to 486.8 ps; setup -11.1 ps,
       hold +6.1 ps
     - repair -32.8 -> -14.2 ps, but global route from the repaired
       database -46.0 ps (TNS -3,004.7 ps): the reset copy
       ``u_clkrst/rst_top_n`` into 85 of ``u_regs``'s flops, whose route
       across the die went on lower layers (a BUFx12f took 141.8 ps into
       30.2 fF)
   * - 12c
     - global route resistance-aware for the worst 10% of nets
       (``GLOBAL_ROUTE_ARGS``: ``-resistance_aware -critical_nets_percentage
       10``), at both global routes
     - 12b's tree
     - repair -6.9 -> +0.1 ps; global route setup -0.8 ps (one endpoint,
       TNS -0.8 ps), hold at FF -4.6 ps, no overflow; top registers 458.5 to
       499.2 ps at SS (mean 472.5 ps); flat by the views 533.6 ps insertion,
       113.1 ps skew (the ports' own registers spread 98 ps)

Run 12c then went on to detailed route with the route's hook, whose ECO now
also puts a top buffer (BUFx6f) beside a partition's output pin whose net
misses slew, and times the local and AHB inputs' hold with 12 ps more than
the SDC (sign-off run 3 read -6.0 and -7.9 ps there). The flow's sessions
take the port budgets from the register nearest the SS mean
(``FLS_REFERENCE_CORNER``), as sign-off's SS session does; with both
corners loaded the choice is another register.

Route run 8 results (top run 12c to GDS)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed route of 12c at eight threads: 0 markers. The route's hook ECO then
broke setup: its first hold repair put an ``HB4xp67`` (a barred cell: the
flow's route stage sets no ``DONT_USE_CELLS``) on a 17-load AHB input net,
and setup at SS fell to -138.1 ps. The route ECO now sets the barred cells
itself (d49dd3f), and the ECOs were run again on the routed database
(``5_2_route_dr.odb``) with ``make -C flow fls_top-eco``:

.. list-table::
   :header-rows: 1

   * - step
     - figures (the ECO's own extraction)
   * - ``route_eco.tcl``
     - 3,588 nets routed again, 0 markers; hold repair stopped with
       RSZ-0064 at -23.7 ps against its margins (10 ps, 12 ps on the local
       and AHB inputs); a top BUFx6f beside 30 of ``u_switch``'s out0 and
       out3 pins
   * - ``eco_vt.tcl``
     - 136 swaps; setup at SS -112.9 -> -1.5 ps, hold at FF +2.9 ps; no
       swap gained on the last 5 endpoints under the 5 ps margin (the AHB
       decode into ``u_regs``)
   * - ``hold_eco.tcl`` (``make -C flow fls_top-hold-eco``, a3c3687)
     - 0 endpoints under 5 ps of hold at FF; nothing changed

Fill, the final report and the GDS followed (``make -C flow fls_top-final``).
Hold buffers by class on ``6_final.odb`` (``scripts/hold_buffers.tcl``):
5,681 (chain hop 2,622, scan input 18, functional input 2,957, internal 84)
against run 11b's 7,123. ``make measure-slvt``: 905 SL cells of 101,424 over
all levels (0.89%). ``make measure-channels``: channels 10.224 to 10.368 um,
north strip 11.296 um. Sign-off of this database: ``runs/fls_top_signoff.rst``,
run 4.

Top run 14: the routed setup and slew ECO (second rebuild of 2026-12-22)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The machine was replaced again and ``build/`` started empty. The partitions
and the top were rebuilt from committed files (``make -C flow
fls_port-final``, ``fls_switch-final`` at 4 threads, ``fls_top-final`` at
8). Through global route the top repeats top run 13 exactly (global route
setup at SS -0.8 ps, hold at FF -4.6 ps, no overflow); detailed route at 8
threads ended with 0 markers.

Cause of top sign-off run 5's misses (top run 13), from its reports and the
ECO logs:

- Setup, -20.2 ps on 42 endpoints, ``ahb_haddr``/``ahb_hready`` into
  ``u_regs``'s one-hot selects (``port_sel_q``, ``route_sel_q``,
  ``global_sel_q``). The route's hold repair (``route_eco.tcl``) times the
  local and AHB inputs' hold with 12 ps over its own 10 ps margin, since its
  session takes the port budgets from the register nearest the SS mean and
  sign-off's FF session from the one nearest the FF mean. Its ``BUFx2`` hold
  buffers on these inputs (some inside ``u_regs``, named ``u_regs/hold*``)
  took setup from -0.8 ps to -121.6 ps; flavour swaps (``eco_vt.tcl``)
  brought it back only to -8.85 ps in the ECO's timing, -20.2 ps in
  sign-off's.
- Slew, 5 pins: the route's slew repair runs ahead of its hold repair, whose
  buffers then loaded ``u_rep_in0``'s ``INVx1`` cells ``_365_``, ``_400_``
  and ``_269_`` and two of ``u_switch``'s ``out0_flit`` nets; ``eco_vt.tcl``
  swaps flavours only.

The fix is a stage after the route's ECOs (``flow/fls_top/setup_eco.tcl``,
``make -C flow fls_top-setup-eco``, run by ``fls_top-final``): the route's
slew repair again on the block as the ECOs left it, then, on each endpoint
under the margin at SS, the hold buffers of its worst path taken out where
every endpoint that a buffer fed keeps 3 ps of hold at FF as sign-off's FF
session reads it. The stage's own timing is sign-off's SS session (the
reference register nearest the SS mean, no extra input margin); hold at FF
of a path from a port is offset by the two reference registers' difference
at FF (5.3 to 5.6 ps), which its report gives.

.. list-table::
   :header-rows: 1

   * - run
     - start and change
     - stage's own figures (``5_setup_eco.rpt``)
     - top sign-off
   * - 14a
     - the route's ECOs in the route hook (149 swaps, as top run 13);
       setup ECO matching hold buffers by full name (9c0f52e)
     - setup at SS -20.2 -> -6.2 ps (42 -> 4 endpoints), 34 buffers out;
       3 slews mended (INVx1 -> INVx2) and 2 pin buffers; 0 markers
     - run 6a (stopped after lvs, database replaced): setup -7.2 ps on 11
       endpoints (``ahb_hready`` to ``u_regs/port_sel_q[0][3]``, behind
       ``u_regs/hold11244``, which the full-name match missed); hold
       passes; electrical passes (the pending row has nothing under it);
       ir 3.18% / 3.32% (retried, unchanged)
   * - 14b
     - the route's ECOs as a stage of their own on the router's database
       (``5_2_route_hook.odb``): ``eco_vt.tcl`` made 136 swaps there
       against 149 in the hook, so the hook's result could not be made
       again from a saved database (a76a697); leaf-name match (1380822)
     - setup at SS -13.8 -> -3.9 ps (62 -> 5 endpoints), 26 buffers out;
       1 slew mended and 2 pin buffers; 0 markers; shared buffers kept
       where one endpoint they fed would miss hold (for example
       ``hold10924``: -18.2 ps at FF)
     - run 7: see ``runs/fls_top_signoff.rst``
   * - 14c
     - shared buffers may go with hold buffers on the branches that then
       miss (up to three ``BUFx2`` each at the last gate's input, each
       branch kept at its setup or margin); clock gate enables with a 35
       ps margin (abee548; 95f74d5 finds a branch buffer as its pin's new
       driver, since insert_buffer with one load pin did not keep the name
       given and the first start stopped there)
     - setup at SS -13.8 -> -1.7 ps (62 -> 1 endpoint), 32 buffers out and
       16 branch buffers in; 1 slew mended and 2 pin buffers; 54 nets
       routed again, 0 markers. Its query took only failing endpoints (see
       below), so no enable between 0 and 35 ps was taken.
     - run 8: setup -8.9 ps on 8 endpoints (27.6 ps in all), worst still
       ``lcl_in_flit[257]`` into ``g_entry[3].u_gate/u_cell_clone3/ENA``;
       see ``runs/fls_top_signoff.rst``

Hold buffers on ``6_final.odb`` (``scripts/hold_buffers.tcl``): 14a 5,647
(hop 2,622, scan input 18, input 2,954, internal 53); 14b 5,658 (hop 2,622,
scan input 18, input 2,951, internal 67). ``make measure-slvt`` on 14b: 893
SL cells of 101,400 over all levels (0.88%); ``make measure-channels``:
PASS (10.224 to 10.368 um, north strip 11.296 um). On 14c: 5,653 hold
buffers (hop 2,622, scan input 18, input 2,950, internal 63); 892 SL cells
of 101,410 (0.88%).

What limited the three runs: the stage asked its session for the paths under
its margin with ``-slack_max`` in seconds (35e-12), which the session reads in
its own time unit, ps, so only failing endpoints were ever taken. Read on
``5_2_route_hook.odb`` of run 14c with the stage's own setup (both corners,
the SS reference), ``lcl_in_flit[257]`` into
``g_entry[3].u_gate/u_cell_clone3/ENA`` stood at +6.9 ps, under the 35 ps
margin but over 0, and the stage's reroute of ``input399``'s net took
``hold11783`` from 81.0 to 100.9 ps, so that sign-off read -8.9 ps. On
``6_final.odb`` a one-corner session of the flow reads sign-off's -8.8721 ps
to the digit, and so does the two-corner session: the "gap" of the pending
row was this query, not the timer.

Top run 15 and 15b: the margin counts (8881e75, 2026-12-23)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - start and change
     - stage's own figures
     - top sign-off
   * - 15
     - the setup ECO stage again on run 14c's ``5_2_route_hook.odb`` (8
       threads), its query in ps; output ports as endpoints (its first start
       stopped at ``ahb_hrdata[1]``, which ``get_pins`` does not find); a
       buffer that drives a top port is kept
     - 126 endpoints under the margins (against 62 failing ones before); 43
       buffers out, 17 branch buffers in, 63 nets routed again, 0 markers;
       ``hold11783`` out (setup at SS 8.2 -> 38.7 ps at the clone3 enable);
       setup at SS -13.8 -> -1.7 ps in the stage's timing
     - run 9: setup -6.7 ps on 6 endpoints (22.7 ps in all), all AHB inputs
       into ``u_regs``'s ``route_sel_q`` (worst ``ahb_haddr[3]`` to
       ``route_sel_q[21]``, behind the shared hold buffers ``hold10924``,
       ``hold10921`` and ``u_regs/hold11166``, which the stage kept since
       removing them took other endpoints' hold under its 3 ps floor); every
       clock gate enable passes; hold +6.5 ps
   * - 15b
     - threshold-voltage swaps on run 15's result as a stage of their own
       (``5_setup_vt``: ``eco_vt.tcl`` at a 20 ps margin, b76291f), then fill
       and the finish again
     - 53 swaps to SL: setup at SS -6.75 -> -2.37 ps, hold at FF 6.48 ->
       5.19 ps; "no swap gains" on the last 6 endpoints (54.5 ps short of the
       margin in all); 479 SL cells of 21,260 at the top
     - run 10: see ``runs/fls_top_signoff.rst``

Top run 15c and 15d: later passes of the setup ECO (2026-12-23)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A timing session on sign-off run 10's own outputs (layout database, SS and
FF extraction, effective SDC) read run 15b's two misses as sign-off did
(-2.4 ps at SS) and found each behind two hold buffers of its own at its D
pin, with +37.8 ps (``route_sel_q[14]``) and +31.0 ps (``[22]``) of hold at
FF. The first pass of the stage had not taken them: its figures after each
change time the nets it changes without their wires, and it read these
endpoints over its 15 ps margin when their turn came. So the stage runs
again on the routed result of the first pass and its swaps
(``SETUP_ECO_ODB``, ``SETUP_ECO_STEM``; ``flow/Makefile``, ``5_setup_eco2``).

.. list-table::
   :header-rows: 1

   * - run
     - start and change
     - stage's own figures
     - top sign-off
   * - 15c
     - pass 2 on run 15b's ``5_2_route.odb`` (8 threads), then fill and the
       finish
     - before: -2.4 ps at SS on 2 endpoints (sign-off's figure to the
       digit), hold at FF +5.2 ps; 9 endpoints under the margins;
       ``hold11790`` and ``hold10952`` out (``route_sel_q[14]`` -2.4 ->
       70.2 ps in the stage's timing), ``u_local/hold11130`` out with 4
       branch buffers; 7 nets routed again, 0 markers
     - run 11: -2.1 ps at ``route_sel_q[22]`` alone (``runs/fls_top_signoff.rst``)
   * - 15d
     - passes 3 and 4 on run 15c's route (``SETUP_ECO_PASSES``: a later
       pass defers an endpoint whose worst path crosses a net that the
       pass has changed, and leaves the database as it is when nothing
       fails; the Makefile stops when a pass removes nothing and defers
       nothing)
     - pass 3: before -2.1 ps at SS on 1 endpoint (sign-off run 11's
       figure to the digit); ``hold11776`` and ``hold11055`` out
       (``route_sel_q[22]`` -2.1 -> 70.2 ps, its hold at FF 13.3 ps),
       ``route_sel_q[30]`` deferred, 1 net routed again, 0 markers. Pass 4:
       before +17.4 ps at SS (worst), hold at FF +5.2 ps and at SS +14.6
       ps, no slew: nothing needed, database left as it was
     - run 12 (below)

Run 15c's pass skipped ``route_sel_q[22]`` after a trial on
``route_sel_q[14]`` had taken ``hold10930`` off the shared address net and
put it back: the net then has no extracted wire in the session, and
``[22]``, whose path crosses it, read over its margin. The deferral of run
15d's passes is that case. Run 15c's pass ran before the deferral was in the
script; with it, that pass would have deferred ``[22]`` where it skipped it,
and changed the same cells, since no other endpoint under its margins
crosses the address net.

``make flat THREADS=4`` on run 15 (sign-off run 9's outputs): func setup at
SS -23.9 ps on 34 endpoints (TNS -372.0 ps), the same ``route_sel_q`` paths:
flat timing takes the port budgets from the register nearest the flat mean,
a switch register at 512.9 ps against the top's 495.4 ps, 17.5 ps later;
func hold at FF +3.9 ps, shift setup +4,060.7 ps and hold +6.0 ps pass. The
base setup ECO stage was not run again after c5e443b, whose change acts only
where its incremental global route overflows, which run 15's did not.
