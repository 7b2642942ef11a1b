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
