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
