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
