First synthesis: cell counts
============================

Run: synthesis (ORFS ``1_synth``, Yosys with read_slang, hierarchical, LVT only,
empty adder map, WC corner), ``N_HOLD`` = 1. fls_port at commit 002d7d6; fls_switch
and fls_top at commit 667efab with their RTL not yet committed.
Each level was synthesized alone; the top's figure is its own logic, with the
partitions as black boxes. Counts are standard cells and macros as Yosys reports
them in ``synth_stat.txt``.

.. list-table::
   :header-rows: 1

   * - level
     - copies
     - cells each
     - flops each
     - clock gates each
     - cell area each (um2)
     - cells in all
   * - fls_port
     - 4
     - 9,336 (10 SRAMs among them)
     - 1,476
     - 0
     - 1,305 without SRAMs
     - 37,344
   * - fls_switch
     - 1
     - 23,710
     - 4,447
     - 12
     - 3,258
     - 23,710
   * - fls_top, own logic
     - 1
     - 10,623
     - 4,338 (2 with asynchronous reset)
     - 14
     - 1,839
     - 10,623
   * - all
     -
     -
     -
     -
     -
     - 71,677

Against the planned 113,000 the design is 37% small at ``N_HOLD`` = 1. The port
partition is the difference: 9,336 cells against the planned 20,000. Its two
CRC-32 trees (receive check and framer) are 4,300 cells, and the rest is the
flit registers and the buffers' control.

``N_HOLD`` = 2 comes nearest 113,000. The switch was synthesized again with a
run-time copy of the package that sets it (same commit, same settings):

.. list-table::
   :header-rows: 1

   * - ``N_HOLD``
     - fls_switch cells
     - fls_switch flops
     - cell area (um2)
     - all levels
   * - 1
     - 23,710
     - 4,447
     - 3,258
     - 71,677
   * - 2
     - 26,700
     - 5,897
     - 3,779
     - 74,667

A holding entry level costs about 3,000 cells (1,450 flops and their muxes) across
the five outputs, not 5,800. Neither value reaches 113,000; the planned size
should be corrected to the synthesized one rather than padded. At ``N_HOLD`` = 2
the switch's 5,897 flops need six chains of at most 1,000, one more than
``SCAN_SWITCH`` gives.

Scan adds no cells: each DFFHQNx1 (0.292 um2) becomes an SDFHx1 (0.365 um2),
which the outlines already count. Placement adds buffers, taps and hold cells,
so placed counts come out above these.

At commit 7abb20b
-----------------

``N_HOLD`` is now 2 and ``SCAN_SWITCH`` 6 (commit e33ee4c), and the port
registers its configuration inputs (commit 3c5e29b). The same synthesis gives:

.. list-table::
   :header-rows: 1

   * - level
     - copies
     - cells each
     - flops each
     - cells in all
   * - fls_port
     - 4
     - 9,338 (10 SRAMs among them)
     - 1,498
     - 37,352
   * - fls_switch
     - 1
     - 26,632
     - 5,892
     - 26,632
   * - fls_top, own logic
     - 1
     - 10,623
     - 4,338
     - 10,623
   * - all
     -
     -
     -
     - 74,607

The switch's six chains hold 982 flops each, under the limit of 1,000.
