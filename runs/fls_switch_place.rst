Switch partition placement
==========================

Runs: fls_switch through ``3_6_place_repair_timing``, constraints/fls_switch.sdc,
4 threads, switch RTL not yet committed (commit 667efab, then 002d7d6 for the
rest of the tree). Run 2 differs from run 1 only by the free scan enable (see
``fls_port_place.rst``). Figures from ``make -C flow fls_switch-report``.

.. list-table::
   :header-rows: 1

   * - run
     - outline (um)
     - util.
     - cells
     - flops
     - clock gates
     - SS WNS (ps)
     - SS TNS (ps)
     - FF hold WNS (ps)
     - SLVT
   * - 1
     - 54.9 x 145.8
     - 46.8%
     - 24,692
     - 4,447
     - 10
     - -3.9
     - -11.2
     - +6.6
     - 0.1%
   * - 2
     - 54.9 x 145.8
     - 47.2%
     - 24,981
     - 4,447
     - 10
     - -2.7
     - -9.1
     - +8.5
     - 0.2%

Six endpoints miss, all ``head_q`` or ``head_valid_q`` of a request mirror,
by at most 3.9 ps: within the 45 ps allowed at this stage.

Worst path (run 2, SS)
----------------------

``up_q[2]`` to ``g_mirror[0].u_mirror/g_vn[3].head_valid_q``, 26 cells, 861 ps
against 858 ps required:

- 30 ps: ``up_q`` and its fanout to the eligibility terms;
- 420 ps: eligibility (up, hold, credit above zero), the input round robin
  over VNs and the output round robin over inputs, in ``u_alloc``;
- 130 ps: the grant decoded into a pop, fanned out to the mirror (BUFx3,
  fanout 12);
- 120 ps: in the mirror, the pop updates the count and ``head_valid_q``
  (AND3, AO21, XNOR2, AND2, OR3) in the same cycle.

The allocator's own cycle (grant and credit registers) closes; what misses is
the pop reaching back into the mirror's head registers. RTL fix, cheap now: the
mirror keeps a registered "one entry left" flag and the next entry's output
number, so the pop only selects between registered values (two cells instead
of five), or the pop is registered and the head moves a cycle later with the
allocator masking a head that has just been granted. Either gives about
100 ps.

Run 3: two holding entries
--------------------------

Commit e33ee4c sets ``N_HOLD`` to 2 and ``SCAN_SWITCH`` to 6. Run 3 is that
switch, same flow:

.. list-table::
   :header-rows: 1

   * - run
     - outline (um)
     - util.
     - cells
     - flops
     - clock gates
     - SS WNS (ps)
     - SS TNS (ps)
     - FF hold WNS (ps)
     - SLVT
   * - 3
     - 63.9 x 145.8
     - 48.3%
     - 29,259
     - 5,892
     - 15
     - -5.5
     - -16.7
     - +2.1
     - 0.1%

Four endpoints miss, again in the request mirrors. The worst,
``up_q[3]`` to ``g_mirror[2].u_mirror/g_vn[2].count_q[2]`` (27 cells, 859 ps
against 853.5 ps), is the same loop: 600 ps of allocator, then the pop
decrements the FIFO count (INV, OR3, OA22, XOR2, AND2) in the same cycle. A
registered pop, or a count kept as a one-hot or with a precomputed decrement,
takes it off the path. Six chains of 982 flops each stay under 1,000.

The picture ``fls_switch_placed.png`` shows run 3 after
``3_6_place_repair_timing`` (flops red, logic green, buffers orange, clock gates
purple).

Not yet checked: clock tree (15 clock gates on one tree), routing, hold with
real clocks.

Run 4
-----

Run 4 (commit b0c8442) places the switch with the request mirror that keeps no
count register and prepares its next head for pop and no pop, and with the
crossbar, output stages and holding entries cut to bits 262:0. Before repair
the worst endpoint was again a mirror head register (``g_mirror[4]``, -11.1
ps); ``repair_timing`` resized 10 cells and ended at::

    final |       0 |      10 |        0 |      0 |     0 |    +0.0% |    2.854 |   -38999.9 |        0.0 |      0 | g_mirror\[0\].u_mirror/g_vn\[2\].head_q\[0\]$_SDFFE_PN0P_/D

so the stage's own timer reads +2.9 ps at SS. The stage report
(``3_place_repair_timing.rpt``) was not written again in this run, because the
configuration now sets ``SKIP_REPORT_METRICS``, so no TNS, hold or utilization
figure of run 4 is given here.
