Port partition routing
======================

Runs: fls_port in the ORFS variant ``final`` from the clock tree of run 4 in
"Port partition clock tree", global route (FastRoute, M2-M5, 30 congestion
iterations, repair of slew, setup and hold on its parasitics), then detailed
route, fill and GDS. Commit 4602771, 4 threads.

Global route
------------

The first global route of run 4 stopped inside repair_design::

    [ERROR GRT-0183] Net u_rx_check.u_crc32/net5642: heap underflow during 3D maze routing.

The clock root nets ``clk`` and ``clknet_0_clk`` carry the tree builder's
double-spacing rule. ``flow/common/route.tcl`` (PRE_GLOBAL_ROUTE_TCL) takes the
rule off before global routing, and the second attempt finished.

.. list-table::
   :header-rows: 1

   * - layer
     - resource
     - demand
     - usage
     - overflow
   * - M2
     - 193,693
     - 69,928
     - 36.1%
     - 0
   * - M3
     - 245,308
     - 116,732
     - 47.6%
     - 0
   * - M4
     - 190,793
     - 66,475
     - 34.8%
     - 0
   * - M5
     - 178,052
     - 51,654
     - 29.0%
     - 0

The router needed 20 of its extra iterations to clear the overflow of the first
pass. At iteration 5 the last spots (one or two tracks each) lie at the pins of
the replay SRAMs, x 40 to 47 um, where their data meets the receive buffer's
read data and the switch flits, and one over the transmit CRC at x 67 um.

After repair at global route (21 slew repairs, 3 resized cells, 21 hold
buffers), setup at SS is +2.0 ps, with TNS 0. The worst path is the receive
CRC into ``u_rx_check.s2_crc_ok_q``.

The database after global route (``5_1_grt.odb``): die 72.144 x 145.8 um,
core 71.28 x 145.26 um, 12,804 cells besides taps and SRAMs, 46.8% utilization
with taps and SRAMs, 0.4% SLVT.

With the clock tree of run 3 the same step read -52.7 ps at SS on
``phy_rx_flit[270]`` to ``u_rx_check.wr_flit[270]``. Two faults added up: the
reference register of the port budgets arrived 45 ps late (see the clock tree
record), and the input buffer at the pin drives 97 um of wire to that register,
which is placed by the CRC tree that it feeds (601 ps of slew at its D pin at
global route). The second remains in run 4, within repair's reach.

Detailed route (stopped)
------------------------

Detailed route ran from that global route and was stopped at its eighth
iteration, after 40 minutes, because it had stopped converging:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - violations
     - 5,531
     - 2,129
     - 1,928
     - 691
     - 457
     - 422
     - 293
     - 278

Its report at iteration 5 (422 markers) places every marker within 5 um of
the south edge, between x 45 and 65 um, on M2 to M5 and V3 and V4. By kind:
181 end-of-line keep-out, 101 shorts, 49 metal spacing, 43 end-of-line
spacing, 43 cut spacing, 5 cut shorts. The nets are the PHY pins
(``phy_rx_flit[55]`` and ``[67]``, ``phy_tx_flit[60]`` and the like).

Cause: the 642 PHY pins stand on consecutive M3 tracks (0.036 um), 23.1 um of
edge, so every pin's via to M2 or M4 lands one track from its neighbour's, and
the router has no room to stagger them. Global routing cannot see this,
because it counts tracks per tile and not pin access.

Fix, not yet made: PHY pins on every second M3 track, which takes 46 um of
the 72 um edge and so reaches under the SRAM columns (whether their lower edge
leaves room there is not checked), or the pin field split into two rows of
pins at different depths. Either changes the pin script and the top's pin
offsets, and needs a new placement. No 6_final, GDS, views or sign-off came
from this run.
