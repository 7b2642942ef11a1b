Top clock tree: trunk, taps and balance
=======================================

The first pass left the top's tree to the stock builder. Top sign-off run 2
and flat run 2 read 529.0 ps of insertion and 150.3 ps of flat skew at SS, the
top's registers 139 ps apart, and 34 to 122 ps between partition registers and
the top registers that they talk to. Run 7 replaces it with a designed tree
(``flow/fls_top/cts.tcl``, ``flow/fls_top/cts_balance.tcl``).

Structure
---------

- The scan clock mux stays beside ``fab_clk``. From it a row of BUFx16f
  repeaters runs west and east along the channel over the partition row, at
  most 40 um apart, with a repeater over each partition clock pin.
- The top's registers fall in seven groups by the data flow: the local
  adapter and route table stage in the north strip, the registers in the east
  reserve, the repeater stages of ports 0 and 3 in the channels beyond ports 1
  and 2, the request stages beside the switch, and the reset distribution.
  Each group has a BUFx12 tap on the trunk at its centre's x.
- The builder makes the trees under the taps and under the 14 clock gates
  only (``-clk_nets``), so the trunk stays as drawn.
- The balance step then brings every top register, and every partition (its
  pin's arrival plus the middle of its view's clock tree path), to the latest
  of them at SS. Delay buffers (BUFx2 RVT, the last stage of a chain sized by
  its loads) go as high in the tree as the registers below allow. The target
  is the first round's latest sink, and each round rounds down, so the rounds
  approach it from below.

A first trunk of BUFx12 repeaters 80 to 100 um apart reached the east end 278
ps after the mux at SS. The first balance counted 22 ps a stage, and the
chains took 30 to 45 ps with their loads, so each round overshot and the next
raised every other sink to the new latest (710 ps at SS after four rounds). A
BUFx2 last stage driving a leaf's twenty flops took 60 to 80 ps.

Partition views
---------------

The balance showed that the first pass's partition views were written with
an ideal clock: the switch's view gave ``out3_flit`` 94 ps after ``clk`` at SS,
while its routed database gives 391 ps through its own tree (305 ps to the
output register). The top therefore timed each partition as if its registers
stood at its clock pin, which is where the first pass's hold misses on
partition paths and its PHY output hold came from. The views are now written
with the tree propagated (``flow/common/abstract.tcl``); on the first pass's
partitions, the hold misses on paths out of the partitions went from 134 ps to
none, before repair.

Figures
-------

Scratch trees on run 7's placement (first-pass partition views, synthesized
before the rtl naming fix), estimated parasitics, at SS unless marked:

.. list-table::
   :header-rows: 1

   * - tree
     - top registers (ps)
     - partition registers by their views (ps)
     - flat insertion, skew (ps)
     - balance buffers
   * - builder alone under the taps, BUFx12 trunk
     - 215.4 to 496.7
     - 247.8 to 448.8
     - 496.7, 281.3
     - none
   * - BUFx16f trunk, balance at 22 ps a stage
     - 581.1 to 710.4
     - 627.6 to 693.6
     - 710.4, 129.2
     - 705
   * - BUFx16f trunk, balance at 35 ps a stage, sized last stage
     - 464.1 to 517.4
     - 439.3 to 516.0
     - 517.4, 78.1 (FF: 306.4, 62.3)
     - 473

The flow's own tree stage on the same placement with the propagated views
(``do-4_1_cts``) gave 464.3 to 519.2 ps at the top's registers and 79.9 ps of
flat skew by the views, with 445 balance buffers; setup -144.5 ps and hold
-47.2 ps before repair. Its hold repair (2,807 buffers for 5,857 endpoints,
most of them the local adapter's entry registers against ``lcl_in_flit`` and
the PHY inputs) left 17 port and hold buffers without a site in the ten-row
PHY buffer band, so the band has twelve rows from run 8 on.

Run 9 (commit 147c6f3) is the first top run on the closure pass's partitions: switch
route run 2 (66.096 um) from its routed database, port route run 9 (72.144 um,
PHY pins on M3 and M5) from its global-routed database, both written with the
clock propagated. Eight threads, from synthesis to the tree:

.. list-table::
   :header-rows: 1

   * - figure
     - builder alone
     - after the balance
     - after repair
   * - top registers at SS (ps)
     - 
     - 454.8 to 507.8, mean 476.1
     - 456.1 to 509.2, mean 477.2
   * - partition registers at SS by their views (ps)
     - 
     - 427.1 to 519.5
     - 429.2 to 520.5
   * - flat insertion, skew at SS by the views (ps)
     - 
     - 519.5, 92.4
     - 520.5, 91.4
   * - top registers at FF (ps)
     - 104.8 to 290.5
     - 248.1 to 291.8
     - 250.8 to 292.1
   * - setup WNS at SS, hold WNS at FF (ps)
     - 
     - -137.4, -45.3
     - -12.1, +8.2
   * - clock buffers (balance)
     - 345
     - 951 (606)
     - 951

Hold repair inserted 6,510 buffers for 5,559 endpoints. Most are the local
adapter's 2,104 entry registers against ``lcl_in_flit`` (its minimum input
delay is 0 ps against the registers' mean arrival, so every entry register
clocked after the mean needs delay) and the PHY inputs.

Its global route stopped at pin access (DRT-0073, no access point for
``u_switch/cfg_node_id[0]``). The port's PHY pins on M3 and M5 put the port's
and the top's M3 and M5 tracks at half a pitch, and the switch, built on the
platform's tracks, has its local-port and configuration pins 9 nm (M3) and
12 nm (M5) off them. No x of the switch puts both layers on the tracks, since
the two offsets differ by 3 nm and the pitches share 12 nm, so the switch is
built on the half-pitch tracks too from the next commit on.

Not yet measured: the flat figures over all levels on routed databases
(``make measure-clock`` needs each level's sign-off run), clock-pin slew at TT,
and the spread inside the local adapter's gated groups, which reaches 50 ps
where a chain overshoots.

Run 10: the port's new pin field, and the band at global route
----------------------------------------------------------------

Run 10 (commit df30bf6 for the tree, eight threads) reads the switch's route
run 3 (half-pitch tracks) and the port's route run 10 (M5 PHY pins two tracks
clear of the straps), both from their global-routed databases. Its tree gave
the top's registers 499.7 to 547.8 ps at SS after repair, 561.3 ps of flat
insertion and 103.8 ps of flat skew by the views (the port's global-route
view spreads its registers over 88 ps), with setup -8.8 ps at SS and hold
+8.1 ps at FF on estimated parasitics (5,886 hold buffers).

Its global route overflowed under the PHY pin fields of the ports:

.. list-table::
   :header-rows: 1

   * - global route before the repair step
     - overflow (M2, M4, M6, M7)
     - setup WNS at SS
   * - band's M4 and M6 at a tenth of their capacity
     - 15,635 (4,587, 1,761, 5,005, 2,208)
     - -1,627.9 ps
   * - band at full capacity
     - 6,404 (1,052, 982, 2,714, 963)
     - -1,384.3 ps

The congested gcells lie in the band under each port's PHY field (x 40 to
60, 260 to 280 and 340 to 360 um, y under 10 um), with 24 to 26 horizontal
tracks a gcell and 27 to 30 nets: the PHY pins' own nets and their buffers'
outputs. A port now has its 642 PHY pins on about 31 um of its south edge on
M3 and M5, and the band's eight usable rows hold their buffers over about 22
um, so most nets jog sideways in a band only 3.24 um tall. The capacity cut,
meant for the far ports' buses, took the jogs' own layers and is taken out
again. The band needs more height (or the buffers a wider spread with more
rows) before the top routes; run 10 was stopped in the repair step after its
first global route.

Run 11: a taller band, buffers on their pins' columns
-----------------------------------------------------

Run 11 (session of 2026-12-22, eight threads) reads the port's route run 11
and the switch's route run 3, both rebuilt on this machine from the
committed flow. Two changes to the band (commit 360d9a0):

- ``flow/fls_top/geometry.tcl``: the band is 24 rows (6.48 um) in place of
  12, so 20 rows stay free under the partitions' halo. The die grows to
  452.736 x 184.68 um (83,611 um2; aspect 2.45:1).
- ``flow/fls_top/global_place.tcl``: each PHY pin's port buffer is placed
  on its pin's column, and consecutive pins (sorted by x) take the band's
  free rows in turn (FLW-0906: 2,568 buffers over 20 rows), before
  legalization. No PHY net then jogs sideways by more than a buffer's width.

.. list-table::
   :header-rows: 1

   * - figure
     - run 10 (12 rows)
     - run 11a (24 rows, on columns)
   * - global route overflow before the repair step
     - 6,404 (M2 1,052, M4 982, M6 2,714, M7 963)
     - 0
   * - global route overflow after it (``5_1_grt.log``)
     - not reached
     - 0; usage M2 17.2%, M3 15.4%, M4 16.0%, M5 8.6%, M6 11.9%, M7 1.0%
   * - setup WNS at SS, global route, after repair
     - 
     - -20.9 ps (229.8 ps TNS), at ``ahb_hready`` into
       ``u_regs/port_sel_q[3][4]`` and at ``u_local``'s clock gate enables
   * - hold WNS at FF, global route
     - 
     - -0.4 ps (``u_rep_out3/flit_q[100]``)

The picture ``runs/fls_top_placed.png`` is run 11a's global route: the
band's buffers stand in columns under each port's PHY field.

Views at global route against routed views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 11a was placed, its tree balanced and globally routed on the
partitions' views written at their global route (``build/flow/views_impl``),
so that the top could start before the partitions' detailed routes. The
routed partitions' views (``build/flow/views``) have shorter clock tree
paths, as the extracted wires are faster than global route's estimate:

.. list-table::
   :header-rows: 1

   * - view, SS
     - min clock tree path (ps)
     - max clock tree path (ps)
   * - fls_port, global route
     - 146.1
     - 233.8
   * - fls_port, routed
     - 125.4
     - 202.6
   * - fls_switch, global route
     - 230.9
     - 295.1
   * - fls_switch, routed
     - 209.4
     - 265.5

Timed again on run 11a's global-routed database with the routed views (a
scratch script, the global route redone, not kept), hold at FF fell from
-0.4 ps to -30.0 ps at ``u_rep_out3/flit_q[100]`` (switch output 3 into
the top's repeater), and setup stayed at -20.8 ps.

The views' min clock tree path is the port's SRAM clock pins: timed on the
routed port alone (scratch script), its 1,498 flops' clock pins arrive at
172.8 to 212.8 ps at SS and its 10 SRAMs' at 136.5 to 176.4 ps; the switch's
5,429 flops at 232.8 to 278.7 ps. ``cts_balance.tcl`` aims each partition at
the middle of its view's clock tree path, SRAMs included, so it places the
port's flops' middle (192.8 ps) about 29 ps after the view's (164.0 ps)
at SS. Noted as a weakness of the balance step; not changed in this run.

Detailed route of run 11a was started at once on the views of global
route and was killed by the kernel's out-of-memory killer 40 minutes in (at
the 8th iteration, 36 markers, 25.7 GB resident), while other runs shared the
machine's 47 GB. Since it had to start again, run 11b redoes the tree, its
balance and global route from run 11a's placed database, on the routed views.

Run 11b: the tree on the routed views, measured flat
----------------------------------------------------

Run 11b redoes run 11a's tree and global route from its placed database, with
the routed partitions' views (commit 935e18e, eight threads). The balance
moved the switch's pin 43 ps later than in run 11a (237.3 -> 280.6 ps at
SS) and the ports' 18 to 42 ps later, as the routed views' paths are
shorter. Figures of the flow (estimated parasitics):

.. list-table::
   :header-rows: 1

   * - stage
     - top registers at SS (min / mean / max)
     - setup WNS at SS
     - hold WNS at FF
   * - tree, balanced (765 pad buffers in 5 rounds)
     - 492.0 / 515.8 / 555.9 ps
     - -155.3 ps before repair, -30.3 ps after
     - -49.9 ps before repair, +7.3 ps after
   * - global route
     - 510.8 / 537.1 / 582.3 ps
     - -39.8 ps
     - -2.6 ps

Measured flat on the sign-off outputs (``make measure-clock``: port sign-off
run 8, switch sign-off run 7, top sign-off run 3; SS, extracted, derates 1.0)::

    registers: 15927 flops, arrival 477.9 / 526.5 / 584.0 ps (min / mean / max)
    SRAM clock pins: 40, arrival 470.5 to 530.6 ps, not judged
    insertion, all levels                584.0 ps  (at most 595)  ok
    skew, all levels                     106.1 ps  (at most 100)  FAIL
    u_port0..3 own tree                  224.6 to 225.0 ps  (at most 250)  ok
    u_port0..3 skew                       57.6 ps  (at most 40)  FAIL
    u_switch own tree                    281.5 ps  (at most 250)  FAIL
    u_switch skew                         43.7 ps  (at most 40)  FAIL
    top tree (top flops, partition pins)   565.0 ps  (at most 300)  FAIL
    u_port0 to top registers              82.4 ps  (at most 25)  FAIL
    u_port1 to top registers              14.7 ps  (at most 25)  ok
    u_port2 to top registers              25.5 ps  (at most 25)  FAIL
    u_port3 to top registers              87.5 ps  (at most 25)  FAIL
    u_switch to top registers             64.7 ps  (at most 25)  FAIL

The skew over all levels fell from the first pass's 150.3 ps to 106.1 ps,
with insertion inside its limit. What is left: the repeater flops of ports 0
and 3 (``u_rep_in0``, ``u_rep_in3``, ``u_rep_out3``) against the ports'
receive buffers and the switch's outputs (64.7 to 87.5 ps), and each
partition's own skew: the port's 57.6 ps (its own sign-off run 8 read 56.4
ps) and the switch's 43.7 ps, against the 40 ps budget.

Top run 15d: where the remaining misses sit
-------------------------------------------

Read on 2026-12-23 from top sign-off run 12 (top run 15d) and the partitions'
sign-off outputs, at SS with extracted parasitics and derates 1.0, with a
scratch copy of ``scripts/measure_clock.tcl`` that also prints the arrival
at each partition clock pin, and an OpenSTA session on the port's sign-off
netlist and SPEF alone (neither script is in the repository)::

    registers: 15927 flops, arrival 456.6 / 487.9 / 550.7 ps (min / mean / max)
    insertion, all levels                550.7 ps  (at most 595)  ok
    skew, all levels                      94.0 ps  (at most 100)  ok
    partition clock pins   u_switch 235.5, u_port0 308.2, u_port1 325.9,
                           u_port2 308.5, u_port3 316.9 ps
    top's own flops, latest              497.3 ps

- The top tree. ``make measure-clock`` judges the latest of the top's own
  registers and the partition clock pins against 300 ps. The top's
  registers talk to partition registers, which the crossing bar (25 ps)
  puts at 456.6 to 550.7 ps, so no tree meets both bars as the script reads
  them. The specification's budget (mux and top tree 300 ps, a partition's
  own tree 250 ps, 45 ps spare) holds for the partition clock pins: the
  switch's pin is reached at 235.5 ps and the ports' at 308.2 to 325.9 ps,
  8 to 26 ps over it, since the ports' own trees (224.7 ps) are shorter
  than the switch's (281.5 ps) and the top balances the two. The script's
  reading is kept for release 1.0 and listed as a weakness
  (``signoff/pending``, clock_flat). After release 1.0's commit the script
  judges the top tree at the partition clock pins alone, prints each pin's
  arrival and the top's own registers, and leaves those registers to the
  insertion and crossing bars (see "The top tree bar after release 1.0"
  below).
- The ports' own skew (57.6 ps). The latest port registers are the receive
  buffer's outputs (``u_rx_buf/out_data_q``); the earliest are the credit
  registers of the receive check (``sw_crd_inc``). Both sit under level-2
  buffers of the same level-1 buffer, but the receive buffer's branch
  (``clkbuf_4_2__f_clk``, eight leaves, 30.3 fF, 41.8 ps of slew at its
  leaves' inputs) feeds leaf buffers that take 54 to 62 ps, against 27 ps
  for the credit registers' leaf behind a branch of 8.2 fF. The leaf net
  of ``out_data_q[107]`` (``clknet_leaf_3_clk``) is routed over 76.6 um,
  74.1 um of it on M2 and M3; the port's clock nets as a whole have 1,950
  of 3,534 um on M2 and M3. The tree was built on wires estimated on M5.
- The crossings (28.5 to 73.1 ps) follow from both: the worst pairs are the
  receive buffer's outputs of ports 3 and 0 against the repeater flops
  ``u_rep_in3`` and ``u_rep_in0``, and the switch's local output against
  ``u_rep_in3``.

Clock layers at global route
----------------------------

The platform's clock layer range (``MIN_CLK_ROUTING_LAYER``, M4, to the
level's top layer) is set by its ``fastroute.tcl`` in the floorplan's
session and kept in the database: the port's tree-stage database gives
M4 to M5 for clock nets (``dbBlock`` getMinLayerForClock and
getMaxLayerForClock). The global router applies it to the tree's upper
nets and not to its leaf nets: in the port's ``route.guide`` the non-leaf
clock nets have 1,933 of 2,344 um of guides on M4 and M5, the leaf nets
44 of 4,598 um. The leaf nets' own lengths are short, but behind the
receive buffer's outputs they run across the rows of the SRAM field on M2
and M3 (``clknet_leaf_3_clk``: 74.1 of 76.6 um routed there).

A first reading took the range for lost between sessions. Base's
tree-stage databases of the port and the switch (the rebuild of
2026-12-22) were routed globally again in a scratch session, 3 threads,
with the flow's layer adjustment (0.25), once with the clock range opened
to M2 and once at M4, and timed at SS on global-route parasitics
(registers' clock pins, the SDC's driving cell included, derates 1.0):

.. list-table::
   :header-rows: 1

   * - level
     - clock range M2 up: min / max (ps), spread
     - clock range M4 up (the flow's): min / max (ps), spread
   * - fls_port (1,498 registers)
     - 222.3 / 290.9, 68.6 ps
     - 220.5 / 259.0, 38.5 ps
   * - fls_switch (5,429 registers)
     - 288.0 / 340.0, 52.0 ps
     - 288.0 / 324.1, 36.1 ps

The M4 column is the flow's own case: a hook that set the range again
before the flow's global route, tried on 2026-12-23 and not kept, gave the
port the same global route (200,371 um in all) and the same slacks after
detailed route as the rebuild of 2026-12-22. So on global-route parasitics the port's spread
is 38.5 ps and the switch's 36.1 ps, inside the 40 ps budget; extracted
after detailed route they read 57.6 ps and 43.7 ps. The difference lies
in the leaf nets, which the global router leaves on M2 and M3 and whose
routed RC the estimate under-reads. Leaf nets held on M4 and above (a
route rule or guides of their own), or leaves that do not cross the SRAM
field, are the changes that follow from this; neither was tried here.

The top tree bar after release 1.0
----------------------------------

``scripts/measure_clock.tcl`` now judges "top tree (partition clock pins)":
the latest first-cell arrival behind the five partition clock pins, against
the specification's 300 ps for the mux and top tree, which with a
partition's own 250 ps and 45 ps spare makes the 595 ps to a partition
register. It prints each pin's arrival and the span of the top's own
registers, which the insertion bar over all levels and the crossing bar
(25 ps to the partition registers they talk to) judge. ``make
measure-clock`` on top sign-off run 12's outputs (top run 15d, the port's
and switch's sign-off outputs of the rebuild of 2026-12-22), 2026-12-23::

    top registers: 4506 flops, arrival 456.6 to 497.3 ps, judged by insertion and crossings
    clock pin of u_port0: first cells at 308.2 ps
    clock pin of u_port1: first cells at 325.9 ps
    clock pin of u_port2: first cells at 308.5 ps
    clock pin of u_port3: first cells at 316.9 ps
    clock pin of u_switch: first cells at 235.5 ps
    top tree (partition clock pins)      325.9 ps  (at most 300)  FAIL  u_port1/clk
    measure_clock: FAIL (u_port0 skew 57.6 ps; ... top tree (partition
    clock pins) 325.9 ps; ... u_switch to top registers 50.3 ps)

Every other line is as before. The bar still fails, by 8 to 26 ps at the
ports' pins: the ports' own trees are 57 ps shorter than the switch's, and
the top balances them by clocking the ports later.

