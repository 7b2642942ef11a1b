Port partition clock tree
=========================

Runs: fls_port in the ORFS variant ``final``, synthesis to ``4_1_cts`` at
commit 4602771 (the pin scripts as in the working tree then), 4 threads.
The tree is built with ``clock_tree_synthesis`` and a BUFx12 LVT buffer list,
clock wires estimated on M5 (``set_wire_rc -clock -layer M5``). Timing repair
runs in ``flow/common/cts_repair.tcl`` after the tree, with the SDC read again
so that port budgets count from the mean register arrival, at the slow and fast
corners (10 ps hold margin). Figures are from that script, with placement
parasitics and 5% OCV.

Tree
----

The tree has 1,498 register sinks under four levels of BUFx12 (137 buffers,
116 leaves, 101 dummy loads). The builder puts macro clock pins on a tree of
their own, so the SRAM clock pins leave the net before the build
(``flow/common/cts.tcl``) and join the register tree after it. Four ways of
joining them were tried.

.. list-table::
   :header-rows: 1

   * - run
     - SRAM clock pins
     - SRAM arrival, SS (ps)
     - registers, SS (ps)
     - SS setup WNS (ps)
     - FF hold WNS (ps)
   * - 1
     - on the leaf net of the nearest register
     - up to 338
     - from 177
     - -1.2
     - -12.7
   * - 2
     - own BUFx12 beside the SRAM, fed one level above the nearest register
     - up to 255
     - from 177
     - +44.1
     - +7.5
   * - 3
     - as 2, fed two levels above
     - 
     - 190 to 228
     - +57.2
     - +9.2
   * - 4
     - own branch from the root net: BUFx12 tap beside the root buffer, BUFx24
       beside the SRAM
     - about 160
     - 198 to 216
     - +61.4
     - +7.5

Each SRAM clock pin loads 25 fF, and the outer column's pins lie 20 to 50 um
from the nearest register, because the pins face the escape channel. In run 1
a leaf with four SRAM pins carried 119 fF and gave 251 ps of slew at the
far SRAM; hold repair then stalled at -60 ps on ``wd_in`` of the replay SRAMs,
which were clocked 160 ps after the registers that feed them.

In runs 2 and 3 the buffer with 50 fF on it took 72 ps, against 27 to 35 ps
for a leaf. Run 3 looked well at placement, but at global route the level-2
net that fed the outer column's buffers had 143 ps of slew and its registers
arrived 45 ps late. The reference register of the port budgets was among them,
so every PHY input lost that much: -52.7 ps at SS on ``phy_rx_flit[270]``.

Run 4 keeps the SRAM branches off the register levels. The SRAMs are clocked
about 45 ps before the mean register arrival, which costs setup on SRAM
inputs (none fails) and eases their 50 ps hold.

Run 4 figures
-------------

.. list-table::
   :header-rows: 1

   * - corner
     - register arrival, min / mean / max (ps)
     - spread (ps)
     - setup WNS (ps)
     - hold WNS (ps)
   * - SS
     - 198.4 / 206.7 / 215.6
     - 17.2
     - +61.4
     - +23.4
   * - FF
     - 114.9 / 120.6 / 126.6
     - 11.7
     - +255.3
     - +7.5

The insertion delay includes 45 ps at the clock port from the BUFx4 driving
cell of the SDC. Every register lies within 9 ps of the mean at SS, against
the 30 ps that sign-off allows at ports.

Hold buffers
------------

Hold repair inserted 1,276 buffers (750 endpoints). In run 3, 508 of 974
sat in front of the input buffers of ports, 325 on register D and SI pins and
96 in chains. The inputs are constrained with a minimum input delay of 0 ps
from the mean arrival, so a register later than the mean needs its whole
hold time, the 8 ps uncertainty and the margin from the input path.

Leaf clusters of 20 um (scratch run clk1, 2026-12-23)
-----------------------------------------------------

The routed port's own skew is 57.6 ps at SS against the 40 ps budget
(``make measure-clock`` and the port's sign-off outputs). Its latest
register, ``u_rx_buf/out_data_q[107]`` at x 36.2 um, y 32.1 um, sits in
the channel between replay SRAM slices 0 and 1, but the tree builder's
automatic clustering put it on the leaf ``clknet_leaf_3_clk``, whose other
eleven registers stand 27 um north, in the channel above slice 1. That
leaf net runs across the slice on M2 and M3 (74.1 of 76.6 um), which the
global router leaves to leaf nets (the clock layer range, M4 and M5,
holds for the tree's upper nets), and its buffer takes 54 to 62 ps against
27 ps at a compact leaf.

Run clk1 builds the tree again from base's placed database of the rebuild
of 2026-12-22 with ``CTS_CLUSTER_DIAMETER = 20`` (the builder's
``-sink_clustering_max_diameter``, in um), all else as the flow at commit
06078cb, 3 threads, to GDS in a scratch folder (ORFS ``FLOW_VARIANT=clk1``,
not in the repository). Both are measured the same way: ``make
measure-clock``'s script on the port alone (``PORT_NETLIST`` and
``PORT_SPEF``), with the flow's own extracted ``6_final.spef``; on base it
gives the sign-off figure to the tenth.

.. list-table::
   :header-rows: 1

   * - figure
     - base (rebuild of 2026-12-22)
     - run clk1 (20 um clusters)
   * - register arrival at SS, min / mean / max (ps)
     - 198.1 / 211.8 / 255.7
     - 195.5 / 209.7 / 228.8
   * - own tree, skew (ps)
     - 217.9, 57.6 (FAIL)
     - 185.3, 33.3 (PASS)
   * - leaf buffers; clock buffers and inverters
     - 116; 142 and 96
     - 51; 56 and 10
   * - hold buffers at the tree's repair
     - 1,184
     - 1,349
   * - setup at SS before the routed ECO (ps)
     - -28.5 (1 endpoint)
     - -9.1 (1 endpoint)
   * - final report: setup, hold (ps)
     - +13.0, +5.6
     - +11.1, +4.7
   * - cells; utilization
     - 15,026; 46.81%
     - 15,193; 46.77%

The 20 um limit keeps each leaf inside one channel, and the builder then
groups about 29 registers a leaf. The port's skew passes its budget and its
latest registers come 27 ps earlier, which should also shorten the
crossings to the top's repeater flops (``u_rep_in0``, ``u_rep_in3``; not
yet measured at a top). The change was kept out of release 1.0, whose run
had been started at commit 06078cb with base's tree, since a new port tree
changes the port's views and with them both tops; it entered the flow after
that release, with a step of its own ("Leaf clusters in the flow" below).

The same setting on the switch (scratch run clk1 of fls_switch) was judged
at global route only: its detailed route was stopped, since beside the
release run's top route it left the machine short of memory (the kernel
ended the top's first detailed route; ``runs/release_1_0.rst``). Its tree,
timed as the table of ``runs/fls_top_clock_tree.rst`` (global route with
the flow's clock range, SS, global-route parasitics), spreads 62.0 ps
(259.3 to 321.3 ps) against base's 36.1 ps (288.0 to 324.1 ps): the
registers behind the switch's clock gates (holding entries) come 29 ps
earlier, with 52 leaves on the free branch in place of 135 and one buffer
level fewer. So the 20 um limit serves the port, whose registers are all
on one free branch, and not the switch, whose gated and free branches the
builder balances apart.

Leaf clusters in the flow (build of 2026-12-23)
-----------------------------------------------

After release 1.0's commit, ``flow/fls_port/config.mk`` sets
``CTS_CLUSTER_DIAMETER = 20``, and the port's tree was built again from its
placed database of the rebuild of 2026-12-22 (placement unchanged), 4
threads, in the build of 2026-12-23, then signed off (``make
signoff-fls_port``, 4 jobs).

First run (clk2), clusters alone: sign-off gave **SIGNOFF FAIL** on ``clocks``:
the clock pin of ``u_rx_buf/out_data_q[107]`` read 60.3 ps of slew at TT
in both modes, against 60 ps (1 of 1,498 pins), and on ``record`` (power
27.604 mW against the recorded 28.293 mW, a changed design). The port's
skew was 33.1 ps (``make measure-clock``'s script on that run's netlist and
SS extraction, own tree 185.1 ps), as in scratch run clk1. The builder had
again left ``out_data_q[107]`` on a leaf (``clknet_leaf_1_clk``) whose
nearest other sink stands 20.7 um off and whose other 28 registers sit 21
to 28 um north, in spite of the 20 um limit: scratch run clk1 had the same
leaf, and its slew was not judged there.

``flow/fls_port/cts_repair.tcl`` then gained a step ahead of the chain
restitch, ``split_lone_sinks``: a register whose nearest other sink on its
leaf is farther than 15 um moves to a clock buffer of its own beside it, of
the leaf buffer's cell, fed from the leaf buffer's input, so that it keeps
its level. A first try at 10 um moved six registers, and the global route
that followed stopped with ``[ERROR GRT-0183] Net net3573: heap underflow
during 3D maze routing`` on a net of the design repair; the router's error
is known upstream (OpenROAD issues 3494, 10156 and 10273, a recovery
merged in pull request 11404; the installed build still stops on it). At 15 um (run clk3) three
registers move (``u_rx_buf/out_data_q[84]``, 20.1 um from its leaf's
nearest sink; ``u_tx_framer/wr_flit[279]``, 15.7 um;
``u_rx_buf/out_data_q[107]``, 20.7 um) and the flow runs to GDS.

.. list-table::
   :header-rows: 1

   * - figure
     - release run 1.0 (06078cb, stock clusters)
     - 20 um clusters and lone sinks split
   * - tree stage, SS arrival min / mean / max (ps), placement parasitics
     - not read
     - 188.5 / 199.4 / 208.5
   * - own tree, skew at SS on sign-off's extraction (ps)
     - 224.8, 57.6 (FAIL)
     - 181.9, 32.8 (PASS)
   * - sign-off ``clocks``
     - PASS
     - PASS (10 of 10)
   * - setup, hold at sign-off (ps)
     - +13.0, +5.8
     - +5.6, +8.9
   * - hold buffers (``scripts/hold_buffers.tcl``): all, inputs, hops
     - 1,056, 1,014, 19
     - 1,371, 1,319, 17
   * - power (mW)
     - 28.29
     - 27.58
   * - verdict
     - SIGNOFF OPEN (goals)
     - SIGNOFF FAIL on ``record`` alone (27 passed; open: goals), before the
       run with ``--record``

The skew now meets the 40 ps budget on sign-off's extraction, with the
latest register ``u_tx_framer/phy_tx_flit[1]``. The tree is 43 ps shorter,
which widens the gap to the switch's tree that the top must balance. The
inputs take 305 more hold buffers. Register arrivals at SS on sign-off's
extraction are 188.0 / 203.8 / 220.7 ps (min / mean / max), against 198.1 /
211.8 / 255.7 ps; port budgets count from the mean arrival, and the
earliest register now sits 15.8 ps before it against 13.7 ps, but which
inputs took the new buffers was not read. The top has
not yet been built on this port; the flat clock and the crossings are
measured when it is.
