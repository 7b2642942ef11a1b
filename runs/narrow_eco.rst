Narrow revision as an ECO, runs 1 and 2
=======================================

The narrow revision cedes the east 10% of the block's width. It is built by
``make narrow`` (``eco/narrow/``) from base's databases, which base's flow
makes, and base's RTL, flow scripts, constraints and configurations are not
touched. Run 1 started from the base databases as they stood in the build
folder, which are the first pass (switch route run 1 with its ECO, top route
run 6, commit 6c855a0 and before). Base is being closed again, so run 1 tests
the scripts and judges the ideas at placement and global route. It is not the
run of record, which starts from the signed-off base.

Run 1's sections come first. ECO run 2, from the closure pass's base
databases, follows them.

Runs: ``make -f eco/narrow/Makefile switch-grt NUM_CORES=3``, then ``make -f
eco/narrow/Makefile top-place TOP_VIEWS=build/flow/views_narrow_impl
NUM_CORES=3`` (the narrow switch's views from its global route), then
``top-cts`` and ``top-grt`` alike, with the scripts of commit f0b8f85 for the
switch, 6534373 for the top's run 1 and d6b12b1 for its run 2.


Switch
------

``eco/narrow/switch_floorplan.tcl`` reads base's placed database
(``3_place.odb``: the netlist with base's six chains, before the tree and the
hold repair), keeps the die's width and place, and sets the core height so
that base's routed cells, without their hold buffers, fill 51% of it::

    [INFO FLW-0960] narrow outline: base cells 4309.2 um2 (hold buffers 336.6 um2 left out), 59.184 x 145.530 um for 51%

Rows, tracks, pins (``flow/fls_switch/pins.tcl``), taps and grid are made
again, every cell is unplaced, and ORFS places, builds the tree and routes
globally with base's hooks. The chains are not stitched again.

On the first-pass base the outline is only 0.27 um shorter than base's
145.8 um. Base's cells fill 50.9% of its core once its 4,617 hold buffers are
left out, so the 51% target leaves almost nothing to cede. The first narrow
run (``runs/fls_switch_narrow.rst``) was 131.49 um tall by the outline rule
of synthesis area at 51%, and measured 60.6%. A base closed at 46% would give
a narrow switch about 10% shorter by the same script.

Hold at the scan hops
~~~~~~~~~~~~~~~~~~~~~

The first narrow run and base spent 4,407 and 4,436 hold buffers at the clock
tree, most on the scan hops (``QN`` straight to the next flop's ``SI``). We
timed the hops on base's placed database after a stock tree, without repair,
taking the worse of SS and FF (scripts not kept):

- With ideal clocks every hop has at least 15.4 ps of hold slack (median
  16.7 ps).
- After the stock tree 3,306 of the 5,429 ``SI`` pins lie under base's 10 ps
  repair margin and 990 under 0 ps. The hold skew between registers is
  111.6 ps.

A leaf buffer for each run of consecutive chain flops on one clock net was
tried first, so that a hop would have both ends on one leaf. It made things
worse: 2,531 hops under 0 ps and 245.1 ps of hold skew. About 3,200 of the
5,429 chained flops have no chain neighbour on their own clock net, because
base's chains run across the bit-sliced holding entries of all five outputs,
which sit on different clock gates, and the builder does not balance the 473
small leaf nets against the gated trees (``-balance_levels`` changed nothing).
With base's chains frozen, leaf clustering cannot follow them.

The narrow switch therefore keeps the stock tree and repairs hold to 0 ps, not
base's 10 ps (``HOLD_SLACK_MARGIN`` in ``eco/narrow/fls_switch.mk``). Sign-off
on extracted parasitics must show whether 0 ps at estimated parasitics holds.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage (log)
     - narrow ECO run 1
     - first narrow run
     - base, route run 1
   * - outline
     - 59.184 x 145.530 um, core 8,455.8 um2
     - 59.184 x 131.490 um, core 7,637.0 um2
     - 59.184 x 145.800 um, core 8,471.6 um2
   * - placed cells (``3_place``, taps aside)
     - 27,351 cells, no hold buffers
     - 27,332 cells
     - 27,378 cells
   * - clock tree (``4_1_cts``)
     - 1,165 hold endpoints, 1,046 hold buffers; setup at SS +0.1 ps, hold
       at FF -0.0 ps; arrival at SS 263.4 / 275.3 / 288.3 ps (min / mean /
       max), at FF 148.9 / 157.9 / 166.7 ps
     - 4,407 hold buffers; -0.1 ps; 252.6 / 267.5 / 282.4 ps
     - 4,436 hold buffers; +0.2 ps; 238.5 / 276.1 / 291.8 ps
   * - global route (``5_1_grt``)
     - no overflow; M2 49.5%, M3 53.0%, M4 43.1%, M5 37.8%, M6 13.1%;
       216 hold endpoints, 214 hold buffers; setup at SS +0.9 ps (FLW-0009)
     - no overflow; M2 54.6%, M3 56.2%, M4 49.0%; 159 hold buffers; +0.2 ps
     - no overflow; 264 hold buffers; +0.1 ps
   * - detailed route (``5_2_route``), routed ECO (``5_eco_vt.rpt``)
     - markers 12,464, 3,091, 2,836, 147, 9, 0 (2 h 15 min at 3 threads);
       extracted: setup at SS +5.0 ps after 4 swaps, hold at FF -6.8 ps
     - 16,589 down to 0 (1 h 36 min at 4); +5.9 ps, +2.9 ps
     - 15,439 down to 0 (1 h 12 min at 6); +5.2 ps, +0.8 ps
   * - cells after global route, hold buffers among them
     - 29,794; 1,260
     - 33,100 routed; 4,566
     - 33,260; 4,617
   * - utilization (``measure_utilization.tcl``, REVISION=narrow)
     - 51.7% at the tree, 51.9% after global route and routed (target 51%)
     - 53.6% placed, 60.6% routed
     - 54.8% routed (target 46%)

The figures are the flow's, on estimated parasitics. Lines from the logs::

    [INFO RSZ-0046] Found 1165 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1046 hold buffers.
    [INFO GRT-0096] Final congestion report:
    Total          1050826        441348           42.00%             0 /  0 /  0
    [INFO RSZ-0032] Inserted 214 hold buffers.
    [INFO FLW-0009] Clock fab_clk slack 0.878

Detailed route (``make -f eco/narrow/Makefile switch``, 3 threads) ended
without a marker after 2 hours 15 minutes; markers after each iteration:
12,464, 3,091, 2,836, 147, 9, 0. The routed threshold-voltage ECO
(``flow/common/eco_vt.tcl``, on extracted parasitics) then reported::

    routed, extracted: setup at SS -16.18 ps, hold at FF -6.82 ps (at SS 2.19 ps), 32 slew misses, 344 of 29794 cells SL (1.15%)
    after 4 swaps: setup at SS 4.99 ps, hold at FF -6.82 ps (at SS 2.19 ps), 32 slew misses, 348 of 29794 cells SL (1.17%)

Hold repaired to 0 ps on estimated parasitics does not hold on extracted
ones: -6.82 ps at FF. Timed again on the routed database with its extracted
parasitics and the flow's constraints (``scan_en`` free, scripts not kept),
287 ``SI`` and 192 ``D`` endpoints miss hold, the worst by 7.23 ps at a
holding entry's ``D`` and 5.94 ps at a hop's ``SI``. Base's 10 ps margin left +0.8 ps at sign-off. The
narrow switch therefore needs a margin of about 7 ps on the paths that lose
it, or a hold repair on extracted parasitics after the route, which the flow
does not have. A uniform margin brings back hop buffers (on base's
placement 990 hops lay under 0 ps and 3,306 under 10 ps), so a repair after
the route, limited to the endpoints that fail there, is the next step.

Part of sign-off ran on the routed switch, ``signoff run
signoff/fls_switch_narrow.toml --only timing,placement,goals -j 3 --out
build/signoff/fls_switch_narrow.timing``::

    PASS  placement    4 of 4 items passed, 16 s
    PASS  parasitics   3 of 3 items passed, 161 s
    FAIL  electrical   7 of 13 items passed, 162 s
            fail slew/func/SS: 32 pins over; worst u_crossbar/_5377_/C2 0.3699 ns (at most 0.32), u_crossbar/_3874_/C2 0.3697 ns (at most 0.32)
    FAIL  slack        26 of 30 items passed, 162 s
            fail hold/func/TT: -0.002366 ns (at least 0), g_output[2].u_output/out_flit[201]$_DFF_P_/QN to g_output[2].u_output/g_holding[0].entry_q[197]$_DFF_P_/SI; 14 of 10873 endpoints miss, by 0.0132 ns in all
            fail hold/func/FF: -0.006634 ns (at least 0), in1_flit[0] to g_output[2].u_output/g_holding[1].entry_q[0]$_DFF_P_/D; 331 of 10873 endpoints miss, by 0.4302 ns in all
    PASS  corners      11 of 11 items passed, 162 s

Setup passes at every corner in both modes; hold fails as the flow's own
timing said, and shift fails alike. The 32 slew misses are the ones the
routed ECO reported and left (``the wire's RC, not mended``), on crossbar
buffers whose wires the shorter route could not shorten: the first narrow
run and base had none. Both failures have rows in ``signoff/pending``. The
run's clocks, sdc, constrained, exceptions and goals items had not finished
after 29 minutes and were stopped for lack of time, so the goals (utilization
and die area) are judged here only by ``measure_utilization.tcl``. The whole
sign-off (bench, equivalence, DRC, LVS, IR and the rest) was not run.
``--only frozen`` on the routed database passed, as on the tree.

``signoff run signoff/fls_switch_narrow.toml --only frozen -D stage=4_cts``
passed: the placed tree's netlist is base's routed one but for sizes and
buffers (5,331 cells added, 9,016 removed, 515 resized).


Top
---

``eco/narrow/write_def.tcl`` writes base's placed top (``3_place.odb``) as
DEF, and ``eco/narrow/top_floorplan.tcl`` reads it over the narrow switch's
LEF, so the switch master is the narrow one and every pin, partition and
orientation is base's. It cuts the die to 90% of base's width, to the
manufacturing grid, moves the AHB pins to the new edge at their heights and
layer, makes rows, tracks, regions, taps and grid again, and unplaces the
top's own cells::

    [INFO FLW-0970] narrow outline: 400.852 x 178.200 um, base 445.392 x 178.200 um
    [INFO FLW-0973] narrow outline: 86 AHB pins moved to x 400.852 um
    [INFO FLW-0975] region beside_switch_west: no cells of u_req_stage0, left out

- The die is 0.9 of base's width at the same height, so its aspect is 0.9 of
  base's: 2.25:1 against 2.50:1.
- Base's first-pass netlist has no request stages (6f2d766 came after route
  run 6), so their regions are left out. The first placement stopped on them
  (``GPL-0304``, divergence at the first iteration on an empty region).
- The port views and GDS are base's own files. Their digests are taken when the
  floorplan is made and checked before each later stage.

Placement and clock tree ran base's hooks (``flow/fls_top/global_place.tcl``,
``cts.tcl`` and ``cts_repair.tcl``), and global route base's two steps
(``grt_repair.tcl``, ``global_route.tcl``). The switch's views came from its
global route (``build/flow/views_narrow_impl``). Base's column is base's own
placed database of route run 6 (``scripts/report_placed.tcl``) and its logs.

Run 1 held ``u_regs`` to the north strip over port 3. Its global route used
M8 and M9 (``GRT-0096``: 7,289 on M8, 22 on M9) and needed three rounds of
15 congestion iterations, with the clock nets' wide rules dropped twice,
before it ended without overflow. The routing layers live in the database:
the flow's floorplan sets them, and the DEF that the ECO starts from does not
carry them. A global route of run 1's tree with M2 to M7 set
(``-congestion_iterations 2``, scripts not kept) left 6,197 overflowed
tracks, 4,346 of them on M6, all but 3 over ports 1 and 2, where the buses of
ports 0 and 3 cross on M6, as base's route run 1 found. Run 1 was stopped in
its second global route.

Run 2 sets the routing layers as the flow's floorplan does, and gives
``u_regs`` the channel east of port 3 together with the strip over it, beside
the AHB pins, as base had it beside them in the reserve.

.. list-table::
   :header-rows: 1

   * - stage
     - narrow ECO run 1
     - narrow ECO run 2
     - base, route run 6
   * - placement (``scripts/report_placed.tcl`` on ``3_place.odb``, ideal
       clocks)
     - 11,641 cells, 75.8% of the core with the partitions; setup at SS
       -118.9 ps (TNS -1,331.5 ps) at ``ahb_hrdata``; hold at FF -114.6 ps
     - 11,357 cells, 75.7%; -46.5 ps (TNS -1,501.2 ps) at ``u_regs``'s
       ``port_sel_q``, from the far ports; -115.4 ps
     - 11,637 cells, 68.2%; -128.1 ps (TNS -6,308.7 ps) at the switch's
       ``cfg_route`` and ``ahb_hrdata``; -164.3 ps
   * - clock tree (``4_1_cts.log``, after repair)
     - flat insertion 445.5 ps, skew 109.9 ps at SS; top registers 339.4 /
       404.7 / 445.5 ps; setup at SS -7.1 ps (TNS -15.3 ps); hold at FF
       -67.1 ps after 4,234 hold buffers
     - 454.6 ps, 108.2 ps; 348.9 / 405.4 / 445.2 ps; -23.5 ps (TNS -89.8 ps);
       -58.4 ps after 7,253 hold buffers (stopped at the buffer cap)
     - 498.1 ps, 136.1 ps; setup -80.5 ps (TNS -2,995.0 ps); hold -107.1 ps
       after 7,608 hold buffers (stopped at the buffer cap)
   * - global route (``5_0_grt_repair.log``, ``5_1_grt.log``)
     - stopped in the second route (layers M1 to M9)
     - no overflow after 13 and 12 congestion iterations; M2 22.2%, M3 22.1%,
       M4 21.8%, M5 12.8%, M6 19.1%, M7 1.4%; after the repair on its
       parasitics setup at SS -24.9 ps (TNS -241.6 ps), hold at FF -62.7 ps;
       flat insertion 464.9 ps, skew 113.3 ps at SS
     - no overflow after 11 and 12; setup -132.1 ps (TNS -3,812.8 ps), hold
       -104.3 ps; 516.0 ps, 138.5 ps

- Run 2 is not a sound start for the route. Its tree left the clock pin of
  ``u_local/g_entry[4].u_gate/u_cell`` without a net, so the 263 registers of
  that ingress entry have no clock. The pin is on the clock net in run 2's
  placed database and off it in ``4_cts.odb``, and the tree figures already
  count 4,126 top registers in place of run 1's 4,389 before the repair
  (``cts_built``), so it happened inside the tree builder. Run 1's tree, from
  the same netlist and scripts but for the routing layers and the region,
  kept it. Sign-off's frozen check found it on run 2's global route::

      FAIL  frozen
              fail logic: 263 changes: u_local.g_entry[4].entry_q[0] (its logic differs from u_local.g_entry[4].u_gate.u_cell.GCLK on), ...

  Run 2's timing and clock figures leave those registers out. The flow has
  no check of its own that every register keeps its clock after the tree,
  and base's top would not catch this either before sign-off.
- Moving ``u_regs`` beside its pins took the AHB read data off the worst
  paths. The far ports' event inputs into ``u_regs`` now end there, 40 to
  47 ps short at placement, and the tree's repair left -23.5 ps against run
  1's -7.1 ps. After global route run 2 stands at -24.9 ps.
- In both runs hold at FF misses at the PHY outputs of the ports clocked
  ahead of the top's mean (``phy1_tx_flit[12]``, ``phy3_tx_flit[12]``), as in
  base.
- The tree is 40 to 50 ps shorter than base's and its skew 26 to 28 ps
  smaller, on the same scripts. The skew is still over the 100 ps limit, as
  in base.
- ``measure_channels.tcl`` (REVISION=narrow) on run 2's global route passes:
  10.2 to 10.4 um between partitions, 11.3 um under the north strip.
- ``measure_slvt.tcl`` (REVISION=narrow) on the switch's and run 2's global
  routes, with base's port: 3.00% of 101,700 cells SLVT (limit 28%).

Lines from run 2's logs::

    [INFO FLW-0974] region registers: 3110 cells
    [ERROR RSZ-0060] Max buffer count reached.
    Total          3835028        595612           15.53%             0 /  0 /  0
    FIGURE grt_flat_slow_ps insertion 464.9 skew 113.3
    FIGURE grt_setup_wns_slow_ps -24.9
    FIGURE grt_hold_wns_fast_ps -62.7

``signoff run signoff/fls_top_narrow.toml --only frozen -D stage=3_place -D
narrow_views=build/flow/views_narrow_impl`` on run 1's placement passed
against base's routed top (the same on run 2's global route failed, as
above):
no change in logic, pin order or pins beyond the 86 AHB pins, and every
exception name matched a change::

    PASS  frozen       4 of 4 items passed, 122 s
            note: pins: frozen.except allows 86 changes

Pin moves
~~~~~~~~~

``make pin-orders`` with ``NARROW_TOP_ODB`` on run 2's global route, then
``make pin-moves``: 86 pins moved, 3,209 did not, PASS. Each AHB pin keeps
its height and layer (M4) and moves from x 445.344 um to x 400.804 um
(centres)::

    pin                      layer      old x      old y      new x      new y
    ahb_hsel                 M4       445.344     69.324    400.804     69.324
    ahb_haddr[0]             M4       445.344     69.804    400.804     69.804
    ahb_haddr[1]             M4       445.344     70.284    400.804     70.284
    ahb_haddr[2]             M4       445.344     70.716    400.804     70.716
    ahb_haddr[3]             M4       445.344     71.196    400.804     71.196
    ahb_haddr[4]             M4       445.344     71.676    400.804     71.676
    ahb_haddr[5]             M4       445.344     72.108    400.804     72.108
    ahb_haddr[6]             M4       445.344     72.588    400.804     72.588
    ahb_haddr[7]             M4       445.344     73.068    400.804     73.068
    ahb_haddr[8]             M4       445.344     73.548    400.804     73.548
    ahb_haddr[9]             M4       445.344     73.980    400.804     73.980
    ahb_haddr[10]            M4       445.344     74.460    400.804     74.460
    ahb_haddr[11]            M4       445.344     74.940    400.804     74.940
    ahb_htrans[0]            M4       445.344     75.372    400.804     75.372
    ahb_htrans[1]            M4       445.344     75.852    400.804     75.852
    ahb_hwrite               M4       445.344     76.332    400.804     76.332
    ahb_hsize[0]             M4       445.344     76.764    400.804     76.764
    ahb_hsize[1]             M4       445.344     77.244    400.804     77.244
    ahb_hsize[2]             M4       445.344     77.724    400.804     77.724
    ahb_hwdata[0]            M4       445.344     78.156    400.804     78.156
    ahb_hwdata[1]            M4       445.344     78.636    400.804     78.636
    ahb_hwdata[2]            M4       445.344     79.116    400.804     79.116
    ahb_hwdata[3]            M4       445.344     79.548    400.804     79.548
    ahb_hwdata[4]            M4       445.344     80.028    400.804     80.028
    ahb_hwdata[5]            M4       445.344     80.508    400.804     80.508
    ahb_hwdata[6]            M4       445.344     80.940    400.804     80.940
    ahb_hwdata[7]            M4       445.344     81.420    400.804     81.420
    ahb_hwdata[8]            M4       445.344     81.900    400.804     81.900
    ahb_hwdata[9]            M4       445.344     82.380    400.804     82.380
    ahb_hwdata[10]           M4       445.344     82.812    400.804     82.812
    ahb_hwdata[11]           M4       445.344     83.292    400.804     83.292
    ahb_hwdata[12]           M4       445.344     83.772    400.804     83.772
    ahb_hwdata[13]           M4       445.344     84.204    400.804     84.204
    ahb_hwdata[14]           M4       445.344     84.684    400.804     84.684
    ahb_hwdata[15]           M4       445.344     85.164    400.804     85.164
    ahb_hwdata[16]           M4       445.344     85.596    400.804     85.596
    ahb_hwdata[17]           M4       445.344     86.076    400.804     86.076
    ahb_hwdata[18]           M4       445.344     86.556    400.804     86.556
    ahb_hwdata[19]           M4       445.344     86.988    400.804     86.988
    ahb_hwdata[20]           M4       445.344     87.468    400.804     87.468
    ahb_hwdata[21]           M4       445.344     87.948    400.804     87.948
    ahb_hwdata[22]           M4       445.344     88.380    400.804     88.380
    ahb_hwdata[23]           M4       445.344     88.860    400.804     88.860
    ahb_hwdata[24]           M4       445.344     89.340    400.804     89.340
    ahb_hwdata[25]           M4       445.344     89.820    400.804     89.820
    ahb_hwdata[26]           M4       445.344     90.252    400.804     90.252
    ahb_hwdata[27]           M4       445.344     90.732    400.804     90.732
    ahb_hwdata[28]           M4       445.344     91.212    400.804     91.212
    ahb_hwdata[29]           M4       445.344     91.644    400.804     91.644
    ahb_hwdata[30]           M4       445.344     92.124    400.804     92.124
    ahb_hwdata[31]           M4       445.344     92.604    400.804     92.604
    ahb_hready               M4       445.344     93.036    400.804     93.036
    ahb_hrdata[0]            M4       445.344     93.516    400.804     93.516
    ahb_hrdata[1]            M4       445.344     93.996    400.804     93.996
    ahb_hrdata[2]            M4       445.344     94.428    400.804     94.428
    ahb_hrdata[3]            M4       445.344     94.908    400.804     94.908
    ahb_hrdata[4]            M4       445.344     95.388    400.804     95.388
    ahb_hrdata[5]            M4       445.344     95.820    400.804     95.820
    ahb_hrdata[6]            M4       445.344     96.300    400.804     96.300
    ahb_hrdata[7]            M4       445.344     96.780    400.804     96.780
    ahb_hrdata[8]            M4       445.344     97.260    400.804     97.260
    ahb_hrdata[9]            M4       445.344     97.692    400.804     97.692
    ahb_hrdata[10]           M4       445.344     98.172    400.804     98.172
    ahb_hrdata[11]           M4       445.344     98.652    400.804     98.652
    ahb_hrdata[12]           M4       445.344     99.084    400.804     99.084
    ahb_hrdata[13]           M4       445.344     99.564    400.804     99.564
    ahb_hrdata[14]           M4       445.344    100.044    400.804    100.044
    ahb_hrdata[15]           M4       445.344    100.476    400.804    100.476
    ahb_hrdata[16]           M4       445.344    100.956    400.804    100.956
    ahb_hrdata[17]           M4       445.344    101.436    400.804    101.436
    ahb_hrdata[18]           M4       445.344    101.868    400.804    101.868
    ahb_hrdata[19]           M4       445.344    102.348    400.804    102.348
    ahb_hrdata[20]           M4       445.344    102.828    400.804    102.828
    ahb_hrdata[21]           M4       445.344    103.260    400.804    103.260
    ahb_hrdata[22]           M4       445.344    103.740    400.804    103.740
    ahb_hrdata[23]           M4       445.344    104.220    400.804    104.220
    ahb_hrdata[24]           M4       445.344    104.652    400.804    104.652
    ahb_hrdata[25]           M4       445.344    105.132    400.804    105.132
    ahb_hrdata[26]           M4       445.344    105.612    400.804    105.612
    ahb_hrdata[27]           M4       445.344    106.092    400.804    106.092
    ahb_hrdata[28]           M4       445.344    106.524    400.804    106.524
    ahb_hrdata[29]           M4       445.344    107.004    400.804    107.004
    ahb_hrdata[30]           M4       445.344    107.484    400.804    107.484
    ahb_hrdata[31]           M4       445.344    107.916    400.804    107.916
    ahb_hreadyout            M4       445.344    108.396    400.804    108.396
    ahb_hresp                M4       445.344    108.876    400.804    108.876
    pin_moves: 86 pins moved, 3209 pins did not move
    pin_moves: PASS


Scan
----

``SCAN_VARIANT=narrow SCAN_STAGE=4_cts tests/scan/run.sh fls_port fls_switch
fls_top`` shifted a pattern through all 24 chains of the whole narrow block
after its trees (base's port, the narrow switch and top), with base's chain
lengths::

    CHECK PASS fls_switch trace: 5429 of 5429 scan flops chained, 0 flops without scan, 0 scan flops without scan_en on SE
    CHECK PASS fls_top trace: 4387 of 4387 scan flops chained, 2 flops without scan, 0 scan flops without scan_en on SE
    CHECK PASS fls_top chain 12: 904 flops, inverts 0, 186 bits compared
    CHECK PASS fls_top chain 23: 732 flops, inverts 0, 358 bits compared
    scan: 36 passed, 0 failed

The four-state run (``make fourstate``) is of the RTL, which the narrow
revision shares with base, so it has no narrow run of its own.


Not run in run 1
----------------

- The switch's whole sign-off; of it only placement, parasitics, corners,
  slack, electrical and frozen finished.
- The top's detailed route, which took base 2 hours 17 minutes at 8 threads
  and would take about five at 3, its GDS, hand-off views and sign-off. A
  third top run, from run 2's floorplan with the tree rebuilt and the lost
  clock pin found and mended, is the next step.
- Flat timing, the flat clock measure over all levels and the IR sum, which
  read the routed levels' sign-off outputs.
- The scan flush on run 2's tree (it ran on run 1's, whose netlist differs
  only in buffers).
- Of sign-off, frozen ran on both narrow levels and part of timing and
  placement on the switch. The failures have rows in ``signoff/pending``:
  ``fls_switch-narrow:slack``, ``fls_switch-narrow:electrical`` and
  ``fls_top-narrow:frozen:logic``.


ECO run 2
---------

Run 2 starts from the closure pass's base databases, copied from the base
build as they appeared. Neither base level is signed off yet, so run 2 is
not the run of record either: it shows what the ECO gives on the databases
that base closes on.

.. list-table::
   :header-rows: 1

   * - start file
     - made by
     - copied (UTC)
     - sha256, first 16 digits
   * - ``fls_switch`` base ``3_place.odb``
     - switch route run 3 (half-pitch tracks, 66.096 um wide)
     - 23:37
     - ``2fdbad5eb723fe1a``
   * - ``fls_switch`` base ``5_1_grt.odb``
     - switch route run 3
     - 23:37
     - ``3a43001a664e35fc``
   * - ``fls_switch`` base ``6_final.odb``
     - switch route run 3
     - 00:13
     - ``e37d3ec59f75b0ba``
   * - ``fls_top`` base ``3_place.odb``
     - base's top placed at 23:39, with a 6.48 um PHY buffer band (scripts
       later than 7b35779)
     - 23:42
     - ``5a19bd3ef79ccccf``
   * - ``fls_port`` views from its global route (``fls_port.lef``)
     - the base build's port at its global route, written at 23:32
     - 23:42
     - ``7e2b8fbb9ac7ddd8``

Base's switch route run 3, in its own routed threshold-voltage ECO, read
setup +5.53 ps at SS and hold +2.37 ps at FF on extracted wires
(``5_eco_vt.rpt``).

The scripts are those of commits 6f9acde (tracks, the top's tree check and
the routed ECO stage), 91b672b and b4ef4d3 (the stage's route retry and its
constraints), and the switch's sign-off configuration that of 1c49f63. The
flow ran at 3 threads throughout, sign-off at 6.

Switch
~~~~~~

The stages are those of ``make -f eco/narrow/Makefile switch NUM_CORES=3``,
run one at a time. The floorplan ran before base's ``6_final.odb`` existed,
so it took the cell area from base's ``5_1_grt.odb``. Both give the same
area once ``6_final.odb`` came (4,243.3 um2, with 76.4 um2 of hold buffers
left out), so the outline is the one that the Makefile's rule makes::

    [INFO FLW-0960] narrow outline: base cells 4243.3 um2 (hold buffers 76.4 um2 left out), 66.096 x 128.250 um for 51%

The switch keeps base's 66.096 um width and its place in the row, and is
17.55 um shorter than base's 145.8 um. The first start of run 2 laid the
platform's tracks and was stopped in its detailed route once the top's pin
access showed the fault (see Top). The figures below are of the second start.

.. list-table::
   :header-rows: 1

   * - stage (log)
     - narrow ECO run 2
     - narrow ECO run 1
   * - outline
     - 66.096 x 128.250 um, die 8,476.8 um2 (goal at most 9,380)
     - 59.184 x 145.530 um
   * - placement (``3_place``; utilization by ``measure_utilization.tcl``,
       REVISION=narrow)
     - 49.0%
     - 27,351 cells, taps aside
   * - clock tree (``4_1_cts``)
     - 135 hold endpoints, 205 hold buffers; setup at SS +0.8 ps, hold at
       FF -0.1 ps; arrival at SS 255.9 / 268.9 / 298.2 ps, at FF 144.7 /
       153.6 / 170.2 ps; 51.1%
     - 1,165 hold endpoints, 1,046 hold buffers; +0.1 ps, -0.0 ps; 51.7%
   * - global route (``5_1_grt``)
     - no overflow; M2 46.2%, M3 50.9%, M4 41.5%, M5 31.0%, M6 11.1%; 6
       hold endpoints, 5 hold buffers; 51.1%
     - no overflow; 216 hold endpoints, 214 hold buffers; 51.9%
   * - detailed route (``5_2_route``)
     - markers 13,983, 2,482, 2,313, 124, 5, 0 (50 minutes at 3 threads)
     - 12,464, 3,091, 2,836, 147, 9, 0 (2 h 15 min)
   * - routed, extracted (``5_eco_vt.rpt``)
     - setup at SS +11.48 ps, hold at FF -3.02 ps, 0 slew misses
     - +4.99 ps after 4 swaps, -6.82 ps, 32 slew misses
   * - routed hold and slew ECO (``5_3_route_eco.rpt``)
     - 3 slew and 105 hold buffers; hold at FF +2.63 ps, setup at SS
       +11.61 ps; 15 router markers; 51.2%, 315 hold buffers in all
     - not run (no such stage)
   * - sign-off
     - every check but record passes (whole run 3); hold at FF +2.7 ps,
       setup at SS +12.0 ps
     - timing part only: hold at FF -6.6 ps (331 endpoints), 32 slew misses

Why hold misses after the route
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The routed database (``5_2_route.odb``) was timed twice in one session
with the flow's constraints read as sign-off reads them (tree built,
``scan_en`` free): on global route's estimate (``estimate_parasitics
-global_routing`` from the guides in the database) and on its extracted
wires, the SDC read again on each (scripts not kept). At FF, 39 of 12,219
endpoints miss on the extracted wires and none on the estimate:

- 37 are ``D`` pins of the holding entries fed from the flit inputs through
  the crossbar (``in1_flit[121]`` to ``g_output[0]``'s entry 1), 2 are the
  first ``SI`` of a chain (from ``scan_in``). No scan hop between registers
  misses.
- These 39 lose 2.1 to 8.1 ps (median 6.1 ps) from the estimate to the
  extraction, while all endpoints lose 0.6 ps at the median.
- The registers' clock arrivals at FF move by -7.3 to +3.6 ps (median
  -2.9 ps) from the estimate to the extraction, and the mean moves with the
  median (147.4 to 145.3 ps). The failing endpoints' own clocks move by
  +1.7 ps at the median: they are the holding entries at the ends of the
  gated trees, which come out later against the mean on extracted wires.
- Port budgets count from the register nearest the mean arrival, picked
  again on each read. Input data therefore arrives with the mean, earlier,
  and is caught later.

The worst endpoint, split up (FF, ps)::

                                      estimate   extracted
    reference register's clock          148.7       144.9   (g_output[4].out_flit[12] / g_output[2] entry 1 bit 20)
    data from the pin to D               36.4        35.2
    capture clock at entry 1 bit 121    167.1       169.9
    hold slack                           +4.7        -3.2

Base's route run 3 repaired hold to 10 ps and ends at +2.4 ps at FF on
extracted wires. There, the worst endpoint loses 24.3 ps (+26.7 to +2.4 ps
at ``g_output[0]`` entry 1 bit 7), most of it because the register picked
as reference on the estimate arrives 14.9 ps after the mean at FF (166.4
against 151.6 ps), while the one picked on extracted wires sits on it.
Register-to-register paths move little: of base's 380 scan hops under
12 ps, 1% lose more than 2.0 ps. So the flow's own timing before the route
cannot tell, within several ps, what hold the inputs will have: the
reference register, the tree's arrivals behind the gates and the input
wires all shift. A margin large enough to cover that everywhere brings
back the buffers that base's 10 ps margin costs. The narrow flow keeps 0 ps
before the route and mends the few endpoints that miss once the wires are
known.

Slew: run 2's routed database has no slew miss at Liberty's limits. Three
buffers (``BUFx10``, 22 to 36 loads on holding-entry and crossbar nets)
drive pins within 10% of their limits (``5_eco_vt.rpt``: ``the wire's RC,
not mended``). Run 1's 32 misses were on crossbar nets of the 59.184 x
145.53 um outline; run 2's outline, base's width at 128.25 um, has none, and
its routed ECO buffered the three nets nearest their limits.

The routed ECO stage
^^^^^^^^^^^^^^^^^^^^

``eco/narrow/switch_route_eco.tcl`` is the stage between the detailed route
and fill (``make -f eco/narrow/Makefile switch-route-eco``; ``5_2_route.odb``
in, ``5_3_fillcell.odb`` out), in place of the flow's fill step:

- It extracts the routed block in a session of its own (extraction rewrites
  the wires of the block that it runs on, as ``eco_vt.tcl`` notes), and
  reads the wires at SS, TT and FF, the SDC with the tree built and
  ``scan_en`` free, and the wires again, so that the port budgets' reference
  register is picked on them as sign-off picks it.
- ``repair_design`` with a slew margin of 10% (``ECO_SLEW_MARGIN``), then
  ``repair_timing -hold`` with a margin of 3 ps (``ECO_HOLD_MARGIN``): the
  split nets have no parasitics until routed (EST-0027), and TT is timed
  too.
- Every cell but the new ones is locked while the new ones are legalized,
  and the nets whose pins changed lose their wires. The incremental global
  route (``-start_incremental``, ``-end_incremental``) gives their guides,
  and the detailed router routes them.
- On DRT-1231 (a pin without access point on a net that the ECO did not
  touch, the trap that ``signoff help closing`` names), that net loses its
  wires as well and the router starts again, up to five times, before every
  signal wire would go.
- Fill, then the written block is extracted again and timed.

Run (``5_3_route_eco.rpt``, commit b4ef4d3)::

    routed, extracted: slow setup 11.48 ps (0), hold 7.31 ps (0); typical setup 181.93 ps (0), hold 1.96 ps (0); fast setup 263.64 ps (0), hold -3.16 ps (39); 0 slew misses
    repaired, before placement and routing: slow setup 11.48 ps (0), hold 14.08 ps (0); typical setup 181.93 ps (0), hold 9.03 ps (0); fast setup 250.90 ps (0), hold 3.00 ps (0); 0 slew misses
    cells added 108, resized 0
    nets routed again 216
    detailed route stopped: DRT-1231; net net10960 routed again
    detailed route stopped: DRT-1231; net g_output\[0\].u_output/_0353_ routed again
    after the ECO, extracted: slow setup 11.61 ps (0), hold 14.30 ps (0); typical setup 181.91 ps (0), hold 9.02 ps (0); fast setup 249.66 ps (0), hold 2.63 ps (0); 0 slew misses

- 3 buffers on the three ``BUFx10`` nets within 10% of their slew limit, and
  105 hold buffers for 169 endpoints under 3 ps.
- The first route stopped 2 minutes in on
  ``g_output[4].u_output/g_holding[0].entry_q[201]``'s ``SE`` pin (a
  ``scan_en`` branch), the second in its third iteration on
  ``g_output[0]``'s entry 1 bit 163 ``SI``; the third ran its 64 iterations
  and ended at 15 markers (10 shorts, 4 spacing, 1 cut spacing), unchanged
  from its fourth (494, 35, 22, 15), at new hold buffers and their
  neighbours, 11 of them within 11 um of the west edge, where the flit
  inputs enter.
- Hold at FF went from -3.16 ps (39 endpoints) to +2.63 ps, the 3 ps margin
  less 0.37 ps that the split nets' wires took back once routed. Setup at
  SS stayed at +11.5 ps; TT hold is +9.0 ps.
- The stage took 51 minutes at 3 threads, most of it in the three routes.

The first two starts of the stage were killed by the kernel for memory
(about 12 GB each, at the same time as the base top's detailed route of
23 GB on the same machine) and the stage then ran alone. The first of them
ran the stage of 6f9acde, which read the SDC before the wires: it picked
the reference register with no wires and read FF hold 0.35 ps worse than
``eco_vt.tcl`` (-3.37 against -3.02 ps); b4ef4d3 reads them first.

A marker repair then ran on the ECO's ``5_3_fillcell.odb`` with base's
route repair procedures (``flow/fls_top/route_repair.tcl``, from a script
of e6e0ec8, since removed): 15 markers, 21 signal nets unrouted, fill taken
out. Its first iteration took 7 minutes over the whole block and left 140
markers. The second was still running after 7 minutes when the step was
stopped at 02:59 UTC, so that a whole sign-off could still end by 04:15
UTC. It wrote nothing, so the ECO's database with its 15 markers went on
to the route copy, fill, final report and GDS (``do-5_route``,
``do-finish``, ``do-gds``), and is the one signed off below. Sign-off's
routing, drc and lvs checks then passed on it, so the repair is not part of
the flow.

Sign-off
^^^^^^^^

Whole run 1, ``signoff run signoff/fls_switch_narrow.toml -j 6 --out
build/signoff/fls_switch_narrow`` at b4ef4d3's configuration, on the ECO's
database (14 minutes)::

    PASS  routing      6 of 6 items passed, 313 s
    PASS  lvs          7 of 7 items passed, 123 s
    PASS  drc          3 of 3 items passed, 575 s
            note: the deck ran on 36 of the die's 91 windows; --seed draws others
    FAIL  slack        30 of 31 items passed, 114 s
            fail pending/*: nothing fails under the pending row fls_switch-narrow:slack: remove the row
    FAIL  electrical   13 of 14 items passed, 114 s
            fail pending/*: nothing fails under the pending row fls_switch-narrow:electrical: remove the row
    FAIL  sdc          18 of 20 items passed, 835 s
            fail input_delay/shift: cfg_node_id[0], cfg_node_id[1], cfg_node_id[2] and 1420 more: [0, 0.3] ns against the mean clock arrival at SS (min at most 0, max at least 2.5); ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for fls_switch-narrow: run once with --record, and commit it
    SIGNOFF FAIL fls_switch-narrow (not signed off): 25 passed; failed: slack, electrical, sdc, record; not applicable: macros, antenna, rebuilt, levels, faults

- Every other check passed: lock, design, bench, coverage, mutants,
  gatesim, size, equiv, rtl, structure, crossings, frozen, placement, grid,
  routing, power, ir, drc, lvs, corners, parasitics, clocks, constrained,
  exceptions and goals (die area 8,476.8 um2, utilization within 49% to
  53%).
- Slack and electrical failed only on their pending rows, under which
  nothing failed any more, and the rows are removed. The figures:

  .. list-table::
     :header-rows: 1

     * - sign-off, whole run 1
       - SS
       - TT
       - FF
     * - setup WNS, func
       - +12.0 ps
       - +182.0 ps
       - +249.9 ps
     * - hold WNS, func and shift
       - +15.0 ps
       - +9.2 ps
       - +2.7 ps
     * - worst slew at SS
       - 0.285 ns against 0.32 ns
       -
       -

- The sdc check failed because the narrow configuration still asked for
  base's former 2.5 ns shift window at every pin. Base dropped it in
  89181f5 (shift takes the functional budgets, as the same registers on the
  same trees drive and capture the pins) and ``constraints/fls_switch.sdc``
  sets those budgets in both modes. ``signoff/fls_switch_narrow.toml`` now
  has base's port entries (1c49f63).
- Record fails until a run with ``--record`` writes the revision's row.
- The router's 15 markers were not seen by sign-off's routing, drc (36 of
  91 windows) and lvs checks.

Whole run 3, the same command at 1c49f63's configuration (shift budgets as
base's, the two rows removed), on the same database (18 minutes)::

    PASS  frozen       1 of 1 items passed, 116 s
    PASS  electrical   13 of 13 items passed, 146 s
    PASS  slack        30 of 30 items passed, 150 s
    PASS  lvs          7 of 7 items passed, 169 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  routing      6 of 6 items passed, 344 s
    PASS  drc          3 of 3 items passed, 802 s
            note: the deck ran on 36 of the die's 91 windows; --seed draws others
    PASS  sdc          20 of 20 items passed, 975 s
    PASS  goals        4 of 4 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL fls_switch-narrow (not signed off): 28 passed; failed: record; not applicable: macros, antenna, rebuilt, levels, faults
    figures: ... die_area_um2=8476.8 core_area_um2=8330.8 cell_area_um2=4220.9 wire_length_um=2.3663e+05 power_mw=11.449 period_ns=0.909 setup_slack_ns=0.01205 hold_slack_ns=0.002677 timed_endpoints=24438 exceptions=2 excepted_endpoints=0

Every check passed but record, which needs the revision's first row in
``runs/signoff.csv``. Whole run 4 (``--record``, started 03:38 UTC) writes
it::

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fls_switch-narrow: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The narrow switch of run 2 is signed off (whole run 4, 19 minutes), on a
base switch that is not yet signed off itself (route run 3). Its run of
record is to start from the signed-off base. Its views for the top were then
written from the routed database (``make -f eco/narrow/Makefile
switch-views``, ``build/flow/views_narrow``), one corner a session.

Top
~~~

Run 3 of the narrow top starts from base's placed top of the closure pass
(``3_place.odb`` of 23:39 UTC, sha256 ``5a19bd3ef79ccccf...``), which was
placed with a PHY buffer band of 6.48 um, newer than the 3.24 um band of
commit 7b35779. Its partition views are the port's from its global route
(``build/flow/views_impl/fls_port``, written at 23:32 UTC from the base
build's port at its global route, ``fls_port.lef`` sha256
``7e2b8fbb...``) and the narrow switch's
from its own global route (``build/flow/views_narrow_impl``). The port's
final views and GDS did not exist yet when it started. The stages are those of
``make -f eco/narrow/Makefile top-grt TOP_VIEWS=build/flow/views_narrow_impl
VIEWS_DIR=build/flow/views_impl NUM_CORES=3``, run one by one, with the
scripts of commit 6f9acde.

The lost clock pin
^^^^^^^^^^^^^^^^^^

Run 2's tree left ``u_local/g_entry[4].u_gate/u_cell``'s ``CLK`` without a
net. Base's hook ``flow/fls_top/cts.tcl`` moves every sink of the clock mux
onto a tap net and hands the builder the tap nets and the gated nets. The
builder (TritonCTS) then, for each net that it builds:

- puts the clock gates' ``CLK`` pins on a separate tree from the registers
  (the log's ``Clock net "clk_tap_local" for macros has 10 sinks``),
- disconnects every input of the net (``writeClockNetsToDb``,
  ``disconnectAllSinksFromNet``), and
- connects to the new leaf nets only the sinks that it kept, which it
  finds again by their location (``HTreeBuilder``'s ``mapLocationToSink_``,
  one sink to a point). A sink that it did not keep keeps no net, and no
  message names it.

The builder's source shows no other place where a sink leaves its net. Run
2's databases are gone (they were of the first pass), and run 3's tree, on
the closure pass's placement, kept all 4,520 sinks that it was given
(4,506 registers and 14 clock gates), so the trigger in run 2 was not seen
again. Since it cannot be excluded for a placement, the narrow top's tree
now checks for it:

- ``eco/narrow/top_cts.tcl`` (``PRE_CTS_TCL``) runs base's hook and records
  every input pin on the nets given to the builder, with its net.
- ``eco/narrow/top_cts_repair.tcl`` (``POST_CTS_TCL``) joins a recorded pin
  that has lost its net to the leaf net of the nearest pin of the same kind
  (clock gate or register) from the same net, says so (``FLW-0992``), then
  stops the stage if any register or clock gate of the top has a clock pin
  without a net (``FLW-0994``), and runs base's ``cts_repair.tcl``, whose
  balance then pads that pin like any other.
- Base's ``flow/fls_top`` scripts are unchanged.

The check was tested on run 3's placement by cutting the pin by hand after
the builder (scratch script, not kept)::

    [INFO FLW-0990] clock sinks on the builder's nets: 4520
    [WARNING FLW-0992] clock sink u_local/g_entry\[4\].u_gate/u_cell/CLK lost its net clk_tap_local in the builder; joined clknet_1_1__leaf_clk_tap_local beside u_local/g_entry\[5\].u_gate/u_cell
    [INFO FLW-0993] clock sinks left without a net by the builder: 1

and in run 3 itself::

    [INFO FLW-0990] clock sinks on the builder's nets: 4520
    [INFO FLW-0993] clock sinks left without a net by the builder: 0
    FIGURE cts_built_arrival_slow_ps top_registers 4506 min 185.7 mean 395.7 max 509.1

Tracks
^^^^^^

Run 3's first start used the platform's M3 and M5 tracks, as ECO run 1 did,
since ``eco/narrow/Makefile`` did not pass ``MAKE_TRACKS``. The port's PHY
and configuration pins lie on the half-pitch tracks of
``flow/common/tracks.tcl``, and the global route's pin access stopped::

    [ERROR DRT-0073] No access point for u_port0/cfg_enable (fls_port).
    [ERROR DRT-0073] No access point for u_port2/cfg_enable (fls_port).

The Makefile now passes ``MAKE_TRACKS=flow/common/tracks.tcl`` on both narrow
levels, as ``flow/Makefile`` does for base (6f9acde). Both levels were run
again from their floorplans.

Figures
^^^^^^^

Base's column is base's own top from the same placed database, in the base
build, with the scripts later than 7b35779 (its ``4_1_cts.log`` and
``5_1_grt.log``). All figures are the flow's, on estimated parasitics, with
the partitions by their global-route views.

.. list-table::
   :header-rows: 1

   * - stage
     - narrow ECO run 3
     - base, same placed database
   * - outline
     - 407.462 x 184.680 um (75,250 um2, goal at most 72,000), 2.21:1
     - 452.736 x 184.680 um (83,612 um2), 2.45:1
   * - placement (``scripts/report_placed.tcl``, ideal clocks)
     - 14,384 cells, 72.0% of the core with the partitions; setup at SS
       -82.0 ps (TNS -4,733.0 ps); hold at FF -16.3 ps
     -
   * - clock tree (``4_1_cts.log``, after repair)
     - flat insertion 544.2 ps, skew 99.7 ps at SS; top registers 486.0 /
       501.1 / 535.9 ps; setup at SS -29.6 ps (TNS -560.2 ps); hold at FF
       +7.5 ps after 6,185 hold buffers; 480 balance buffers
     - 560.7 ps, 97.2 ps; -30.3 ps (TNS -386.5 ps); +7.3 ps after 6,069
       hold buffers
   * - global route (``5_0_grt_repair.log``, ``5_1_grt.log``)
     - no overflow; M2 20.3%, M3 23.7%, M4 20.1%, M5 15.2%, M6 14.9%, M7
       2.5%; setup at SS -57.4 ps (TNS -2,084.8 ps), hold at FF +3.3 ps;
       flat insertion 553.9 ps, skew 101.4 ps at SS; 91 slew misses after
       the repair
     - no overflow; -39.8 ps (TNS -284.1 ps), -2.6 ps; 582.3 ps, 111.5 ps

- The regions hold 1,110 cells in each outer channel, 17 beside the switch
  on each side (the request stages, which the closure netlist has), 5,083
  in the north strip and 3,095 in the registers' region east of port 3.
- ``measure_channels.tcl`` (REVISION=narrow) on run 3's global route
  passes: 10.224 to 10.368 um between partitions, 11.296 um under the north
  strip.
- At the tree the narrow top's insertion is 16.5 ps shorter than base's
  and its skew 2.5 ps larger. After global route the skew by the views is
  101.4 ps against base's 111.5 ps, both over the 100 ps limit.
- Setup at SS misses by 57.4 ps at global route against base's 39.8 ps. The
  top's detailed route was not started: it took base about 2.5 hours at 8
  threads, and at the narrow flow's 3 threads it could not end by 04:15
  UTC.

Pin moves
~~~~~~~~~

``scripts/pin_order.tcl`` on base's placed top and on run 3's global route
(written under ``build/pins``; the committed ``doc/pins`` files stay those of
the routed tops, which run 2 has not made), then
``scripts/pin_moves.py``::

    pin_moves: 86 pins moved, 3209 pins did not move
    pin_moves: PASS

Each AHB pin keeps its layer (M4) and height and moves from x 452.688 um to
x 407.414 um (centres), for example ``ahb_hsel`` at y 72.540 um and
``ahb_haddr[0]`` at y 73.020 um.

Not run in run 2
~~~~~~~~~~~~~~~~

- The marker repair to its end (stopped in its second iteration, as above).
- The top's detailed route, fill, GDS, hand-off views and sign-off. Base
  took about 2.5 hours at 8 threads for its detailed route; at 3 threads it
  could not end by 04:15 UTC, so it was not started.
- Sign-off's frozen check on the top: its start is base's routed top, which
  does not exist yet.
- The scan flush on run 3's tree, flat timing, the flat clock measure over
  all levels and the IR sum, which read the routed levels' sign-off outputs.
- The port's final views and GDS did not exist when the top started; the
  top ran on the port's views from its global route, as base's own top of
  the same placement did.


ECO run 4: the rebuild of 2026-12-22
------------------------------------

The build machine was replaced and ``build/`` started empty. Base was built
again from committed files (``make -C flow fls_port-final`` and
``fls_switch-final`` at 4 threads), and the narrow levels from the rebuilt
base databases with the ECO flow of commits ca2319b and later.

Switch
~~~~~~

``make -f eco/narrow/Makefile switch NUM_CORES=3`` (18:26 to 20:27 UTC,
beside base's top at 8 threads): floorplan from base's placed database,
place, tree, global and detailed route, the routed ECO stage, fill, GDS and
the three views. Whole sign-off run 5 with ``--record`` (``make -f
eco/narrow/Makefile signoff-switch SIGNOFF_ARGS="-j 2 --record"``)::

    PASS  frozen       1 of 1 items passed, 87 s
    PASS  electrical   13 of 13 items passed, 444 s
    PASS  slack        30 of 30 items passed, 445 s
    PASS  drc          3 of 3 items passed, 1948 s
            note: the deck ran on 36 of the die's 91 windows; --seed draws others
    figures: ... die_area_um2=8476.8 core_area_um2=8330.8 cell_area_um2=4220.9 wire_length_um=2.3663e+05 power_mw=11.449 period_ns=0.909 setup_slack_ns=0.01205 hold_slack_ns=0.002677 timed_endpoints=24438 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS fls_switch-narrow: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The figures equal whole run 4's to the last digit, and ``runs/signoff.csv``
did not change: the ECO repeats exactly at its three threads.
