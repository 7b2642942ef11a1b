Switch partition clock tree and routing
=======================================

Run 1
-----

Runs: ``make -C flow fls_switch-final NUM_CORES=6`` at commit f2e1b0f, from
synthesis on an empty build folder: placement, clock tree, global and detailed
route, fill, final report and GDS. The lanes of ports 0 and 3, whose buses
reach the switch over a neighbouring port on M6 at the top, have their pins on
M6 tracks clear of the M6 straps, in lane order
(``flow/fls_switch/pins.tcl``, ``switch_far_pins``).

.. list-table::
   :header-rows: 1

   * - stage
     - figure (log)
   * - placement (``3_5_place_dp.log``)
     - 27,378 cells with taps and end caps
   * - clock tree (``4_1_cts.log``)
     - SS setup +0.2 ps, SS hold +24.1 ps, FF hold +9.8 ps; arrival at SS
       238.5 / 276.1 / 291.8 ps (min / mean / max), at FF 135.1 / 158.4 /
       170.5 ps; 4,436 hold buffers, most on the shift paths
   * - global route (``5_1_grt.log``)
     - no overflow; usage M2 50.0%, M3 54.3%, M4 43.3%, M5 39.0%, M6 13.3%;
       264 hold buffers; setup slack at SS +0.084 ps (FLW-0009), 13 minutes
   * - detailed route (``5_2_route.log``)
     - markers after each iteration: 15,439, 3,486, 3,141, 163, 6, 1, 1, 8,
       0; 1 hour 20 minutes, about 18 minutes an iteration for the first three
   * - final report (``6_report.log``)
     - the flow's drop analysis, fed over all top straps: 0.26% on VDD,
       0.28% on VSS

The clock-tree figures are the FIGURE lines that ``flow/common/cts_repair.tcl``
prints on placement parasitics; sign-off's figures on extracted parasitics
are in the sign-off record.

Routed ECO (threshold voltage)
------------------------------

Runs: ``make -C flow fls_switch-eco NUM_CORES=4`` on run 1's
``5_2_route.odb`` at commit 4a6b3d7 (``flow/common/eco_vt.tcl``), then fill,
final report and GDS by the flow's ``do-5_3_fillcell do-5_route
do-5_route.sdc do-finish do-gds`` (6 threads), and the views again
(``make -C flow fls_switch-views``). The script is the switch's
POST_DETAIL_ROUTE hook from this commit on; here it ran on a database routed
without it. Its own report (``5_eco_vt.rpt``), on parasitics extracted as the
final report does, with the SDC read again:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS at SS
     - -6.75 ps (sign-off run 3: -6.3 ps)
     - +5.15 ps
   * - hold WNS at FF
     - +0.84 ps
     - +0.84 ps
   * - slew misses
     - 0
     - 0
   * - SLVT cells
     - 330 of 33,260 (0.99%)
     - 340 (1.02%)

Ten cells changed flavour, LVT to SLVT of the same size (nine on the paths
into the request mirrors' heads, one driver whose far pins stood within the
10% slew margin). ASAP7's flavours of one cell share footprint, pins and
obstructions, so no wire moved. The resizer's own threshold-voltage move
(``repair_timing -sequence vt_swap -match_cell_footprint``) stopped with a
segmentation fault in the global router on both partitions in a scratch run,
and is not used.

Run 2: chains by clock net, 66.096 um outline
---------------------------------------------

Runs: ``make -C flow fls_switch-place NUM_CORES=4``, then ``make -C flow
fls_switch-final NUM_CORES=4``, at commit 67d90d6, from synthesis on an
empty build folder, with the routed threshold-voltage ECO as the
POST_DETAIL_ROUTE hook. Two changes from run 1, besides the shift budgets of
89181f5, which the flow does not time:

- The chains are ordered by clock net (``flow/fls_switch/scan_order.tcl``).
  Run 1's order by place alone crossed from one clock gate's tree to another
  at 3,592 of 5,423 hops, and those hops carried 3,251 of its hold buffers
  (``runs/fls_switch_hold_buffers.rst``). Placed, run 2's chains change clock
  net at 15 hops.
- The outline is 66.096 um wide in place of 59.184 um (die 9,636.8 um2,
  goal at most 10,400 um2), from run 1's placed area without its hold
  buffers (4,309 um2) and the input hold buffers expected to remain.
  The synthesized netlist is run 1's (25,022 cells), and the pins keep their
  edges and order.

The tree is built as in run 1. Its arrival figures are the FIGURE lines of
``flow/common/cts_repair.tcl`` on placement parasitics, from the switch's
clock pin.

.. list-table::
   :header-rows: 1

   * - stage (log)
     - run 1
     - run 2
   * - placement (``3_5_place_dp.log``, ``3_6_place_repair_timing.log``)
     - 27,378 cells with taps; setup at SS +0.2 ps
     - 27,117 cells with taps; setup at SS +1.6 ps
   * - clock tree (``4_1_cts.log``)
     - 4,436 hold buffers (5,271 endpoints under the 10 ps margin); setup at
       SS +0.2 ps, hold at FF +9.8 ps
     - 923 hold buffers (1,198 endpoints); setup at SS +0.5 ps, hold at FF
       +10.0 ps
   * - arrival at SS, min / mean / max (ps)
     - 238.5 / 276.1 / 291.8
     - 261.9 / 276.2 / 297.0
   * - arrival at FF, min / mean / max (ps)
     - 135.1 / 158.4 / 170.5
     - 147.7 / 157.9 / 174.7
   * - global route (``5_1_grt.log``)
     - no overflow; M2 50.0%, M3 54.3%, M4 43.3%; 264 hold buffers; 319,439
       um; setup at SS +0.084 ps
     - no overflow; M2 42.8%, M3 42.6%, M4 37.1%, M5 26.2%, M6 9.6%; 255
       hold buffers; 285,150 um; setup at SS -0.568 ps (FLW-0009)
   * - detailed route (``5_2_route.log``)
     - 0 markers after 9 iterations; 264,850 um; 1 hour 20 minutes at 6
       threads
     - markers 14,551, 3,165, 2,703, 116, 8, 1, 1, 0; 235,822 um; 1 hour 46
       minutes at 4 threads
   * - routed ECO (``5_eco_vt.rpt``, extracted parasitics)
     - setup at SS -6.75 to +5.15 ps, 10 swaps
     - setup at SS +2.50 to +5.81 ps, one swap (``u_alloc/_2501_``, AOI22
       to SLVT); hold at FF +1.90 ps
   * - final report (``6_report.log``)
     - drop 1.65 mV on VDD, 1.75 mV on VSS
     - drop 1.62 mV on VDD, 1.72 mV on VSS
   * - hold buffers in the final database (``scripts/hold_buffers.tcl``)
     - 4,617
     - 1,124
   * - utilization (``make measure-utilization``)
     - 54.8% (4,645.8 um2 over 8,471.6 um2)
     - 45.6% (4,321.3 um2 over 9,475.6 um2)

The ECO's report also names two nets within the 10% slew margin, not over
Liberty's limit, whose wires alone make the slew
(``u_crossbar/place5012``, ``g_output[4].u_output/place4766``).

What the run leaves open:

- The tree's mean arrival at SS stays at 276 ps against the partition's
  250 ps budget, and its spread is 35 ps here (run 1: 53 ps). Sign-off run 6
  measures 275.1 ps and 41.5 ps of skew on extracted parasitics, against
  40 ps (``runs/fls_switch_signoff.rst``). Scratch trees on run 1's placement with
  larger or smaller leaf clusters (30 sinks and 60 um, 10 sinks and
  20 um), a BUFx24 root and buffer list,
  level balancing, a 40 um buffer distance and no gate insertion delay gave
  means from 276 to 322 ps, none lower. The gated trees cross the whole
  height under their clock gates, whose leaf stages take 39 to 54 ps, and
  the ungated tree gets a 44 ps delay buffer to meet them.
- 357 hops still carry hold buffers where a chain passes from one leaf to
  another, and a new placement will have about as many. Leaves formed from
  chain segments cut them to 123 in a scratch session
  (``runs/fls_switch_hold_buffers.rst``); the flow does not have that step.
