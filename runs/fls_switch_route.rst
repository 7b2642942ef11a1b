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
