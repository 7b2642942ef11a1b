Switch partition clock tree: clock gate clones
==============================================

The switch's own tree read 281.5 ps against the specification's 250 ps for
a partition's own tree, and its skew 43.7 ps against 40 ps (``make
measure-clock`` on the switch's sign-off outputs of the rebuild of
2026-12-22; ``signoff/pending``, clock_flat).

Where the delay sits
--------------------

Read on 2026-12-23 with OpenSTA on the switch's sign-off netlist and SS
extraction, derates 1.0, and with OpenROAD on its routed database (scratch
sessions, not in the repository). The latest register
(``g_output[4].u_output/out_flit[230]``, 299.7 ps from the clock pin) and
the earliest (``g_output[2].u_output/out_flit[181]``, 256.0 ps) both sit
behind clock gates. Each gated branch takes seven stages from the clock
pin::

    clk (31.2) -> clkbuf_0_clk (38.6) -> clkbuf_1_0__f_clk (26.8)
      -> clkbuf_leaf_3_clk (30.6) -> u_out_gate ICGx1 (29.0)
      -> clkbuf_0_..._out_clk (30.3) -> clkbuf_1_1__f_..._out_clk (38.3)
      -> clkbuf_leaf_17_..._out_clk (57.7) -> register   = 283.4 ps

The free branch (1,469 registers) was padded to match: three delay buffers
and a splitting buffer (``delaybuf_0`` to ``delaybuf_2``, ``clkbuf_regs_0``,
100.8 ps) ahead of its own four levels. Register arrivals: 147 in 250 to
260 ps, 1,227 in 260 to 270, 2,530 in 270 to 280, 1,382 in 280 to 290,
143 in 290 to 300.

The 15 clock gates (three a switch output: its output register and its two
holding entries) each clock 263 to 269 registers that span 117 to 123 um of
the partition's 145.8 um height and 12 to 44 um of its width, with 33 to 52
tree buffers under each gate. The builder makes three levels under a gate
over that span and three above the gates, and the depth of the gated
branches sets the whole tree's insertion. It is the cause that the top met
under its own adapters' gates (``runs/fls_top_clock_tree.rst``), where the
gates are cloned by span.

The change
----------

``flow/common/clock_gates.tcl`` holds the top's gate cloning, moved out of
``flow/fls_top/cts.tcl`` unchanged, and ``flow/common/cts.tcl`` calls it
where a level sets ``CTS_GATE_CLONE_SPAN``; ``flow/fls_switch/config.mk``
sets 30 um. Each gate is split along its registers' longer side into groups
of equal count, one gate a group with the same enable, test enable and
clock, at its group's centre.

Scratch runs from base's placed database (the rebuild of 2026-12-22), two
threads, the switch's flow at commit 7916db6 with the span given on the
command line, judged at the tree (the flow's ``FIGURE cts_arrival_slow_ps``,
placement parasitics) and at global route (the flow's global route, then
in a second session the same global route again, ``estimate_parasitics
-global_routing``, SS alone, derates 1.0, all 5,429 register clock pins):

.. list-table::
   :header-rows: 1

   * - span
     - gates
     - at the tree, SS min / mean / max (ps)
     - hold buffers at the tree
     - at global route, SS min / mean / max (ps), spread
   * - none (base)
     - 15
     - 261.2 / 275.8 / 291.1
     - 928
     - 274.3 / 289.3 / 310.4, 36.1
   * - 60 um
     - 34
     - 262.5 / 281.6 / 298.3
     - 877
     - not run
   * - 30 um
     - 64
     - 248.3 / 255.8 / 272.4
     - 666
     - 257.0 / 269.9 / 288.1, 31.1
   * - 20 um
     - 94
     - 248.5 / 261.0 / 273.2
     - 719
     - not run

60 um gives no gain and 20 um less than 30 um (the trees' levels in those
two runs were not read). At 30 um the latest register comes 22 ps earlier at global route, the spread
narrows by 5 ps and the tree stage inserts 262 fewer hold buffers. On the
routed tree the base switch's latest register read 10.7 ps less than at
global route (299.7 ps against 310.4 ps), so the own tree at 30 um is
expected near 260 ps: still over 250 ps, by about the first stage's 31 ps
of clock pin and root wire.

Run of record
-------------

Run gc30: the flow's switch with 30 um clones (``flow/fls_switch/config.mk``), its
tree built again from base's placed database of the rebuild of 2026-12-22
(the placement does not change), 4 threads, in the build of 2026-12-23, to
GDS and views; then ``make signoff-fls_switch`` (4 jobs). Its tree stage
repeats the scratch run's figures to the tenth (49 clones, 248.3 / 255.8 /
272.4 ps, 666 hold buffers).

.. list-table::
   :header-rows: 1

   * - figure
     - release run 1.0 (06078cb, no clones)
     - 30 um clones
   * - register arrival at SS on sign-off's extraction, min / mean / max (ps)
     - 256.0 / not read / 299.7
     - 243.6 / 258.1 / 278.7
   * - own tree, skew (``make measure-clock``'s script on the switch alone)
     - 281.5 (FAIL), 43.7 (FAIL)
     - 254.4 (FAIL), 35.1 (PASS)
   * - hold buffers (``scripts/hold_buffers.tcl``): all, hops, inputs, internal
     - 1,048, 301, 577, 161
     - 884, 184, 558, 132
   * - setup, hold at sign-off (ps)
     - +5.5, +3.3
     - +7.2, +1.9
   * - power (mW)
     - 11.66
     - 12.08
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL on ``record`` alone (27 passed), before the run with
       ``--record``

The skew meets its 40 ps budget; the own tree, counted from the first
cells behind the clock pin (24.3 ps), is 254.4 ps, 4.4 ps over 250 ps. The
latest register is ``g_output[4].u_output/g_holding[1].entry_q[144]``, the
earliest ``g_output[3].u_output/owed_q[0]``. Power rises 0.42 mW (3.6%), with
49 more clock gates (power by cell class was not read). The arrivals of the
first column are read on the sign-off outputs of the rebuild of 2026-12-22,
whose figures release run 1.0 repeats. Neither top has yet
been built on this switch, nor the narrow switch, which takes base's
configuration and so clones its gates too.

SLVT clock buffers (2026-12-24)
-------------------------------

The 30 um clones leave the own tree 4.4 ps over its bar, and the first
cells behind the clock pin take 24.3 ps of it. The tree's stages are all
BUFx12 LVT (``CTS_BUF_LIST``), and the tree builder gives every stage the
first buffer of that list. The run below swaps that list for the same
buffer in SLVT, on the same placement.

Scratch run sw_slvt: release run 17's placed database of the switch (commit
a615d21, the same placement as run gc30), the flow's tree stage and global
route at commit 9c639fd with ``CTS_BUF_LIST=BUFx12_ASAP7_75t_SL`` on the
command line, 4 threads; figures from the flow's own lines in
``4_1_cts.log`` and ``5_1_grt.log``, against release run 17's own tree stage
on LVT buffers (the same lines as run gc30, to the tenth):

.. list-table::
   :header-rows: 1

   * - figure
     - LVT BUFx12 (release run 17)
     - SLVT BUFx12 (sw_slvt)
   * - ``FIGURE cts_arrival_slow_ps`` min / mean / max
     - 248.3 / 255.8 / 272.4
     - 214.6 / 223.5 / 238.9
   * - ``FIGURE cts_arrival_fast_ps`` min / mean / max
     - 140.4 / 145.6 / 155.6
     - 130.8 / 135.5 / 145.2
   * - setup WNS at SS, hold WNS at SS and FF after the tree's repair (ps)
     - +0.2, +26.5, +9.8
     - +0.3, +30.0, +10.0
   * - global route overflow; cells after its repair
     - 0; 29,037
     - 0; 28,909

Every register comes 32 to 34 ps earlier at SS and the spread stays 24 ps.
From the routed LVT tree's 254.4 ps the own tree is thus expected near 221
ps. The flow's switch takes SLVT clock buffers from commit 3894ab8; release
run 17 builds the switch again from its placement with it (its LVT branch
was stopped at detailed route), and the top on that switch.
