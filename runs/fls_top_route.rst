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
