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

With the clock tree of run 3 the same step read -52.7 ps at SS on
``phy_rx_flit[270]`` to ``u_rx_check.wr_flit[270]``. Two faults added up: the
reference register of the port budgets arrived 45 ps late (see the clock tree
record), and the input buffer at the pin drives 97 um of wire to that register,
which is placed by the CRC tree that it feeds (601 ps of slew at its D pin at
global route). The second remains in run 4, within repair's reach.
