Project measures: first runs and failure checks
===============================================

The scripts ``scripts/measure_*`` cover the targets that sign-off does not
judge: SLVT share over all levels, channels and east reserve, partition
utilization, static IR drop summed over the levels, and clock insertion and
skew timed flat. Each prints one line an item and ends with
``measure_NAME: PASS`` or ``measure_NAME: FAIL (...)`` and exit status 1.
The databases were those of the working tree at commit 48310ae.

Results
-------

.. list-table::
   :header-rows: 1

   * - script
     - databases (variant, stage)
     - figure
     - target
     - verdict
   * - measure_slvt
     - fls_port final 5_1_grt, fls_switch base 3_6, fls_top base 3_6
     - 314 of 92,409 cells, 0.34%
     - at most 28%
     - PASS
   * - measure_channels
     - fls_top base 3_6
     - 10.224 to 10.422 um in the row, 11.296 um under the north strip;
       reserve from x 405.518 um holds nothing
     - at most 12 um
     - PASS
   * - measure_utilization
     - fls_port final 5_1_grt, fls_switch base 3_6
     - port 46.8%, switch 48.3%
     - 52% and 46%, within 2 points
     - FAIL
   * - measure_clock
     - fls_port final 4_cts and 5_1_grt, alone, placement parasitics
     - own tree 177.7 ps, skew 17.7 ps (arrival 202.6 / 211.1 / 220.3 ps)
     - 250 ps and 40 ps
     - PASS
   * - measure_ir_sum
     - hand-made inputs only (``tests/cases/ir_sum``)
     - 
     - 3% a rail
     - not run on a sign-off result

Notes on the figures:

- Cells exclude macros, fill, decap and taps. The port counts four times.
- The north strip is taken as the specification's 20 um under the die's north
  edge. The flow's region starts 1.08 um lower, which gives 10.2 um. The line
  ``533 u_local cells below it, lowest at y 80.190 um`` shows that part of the
  local adapter was placed outside the strip once the regions were removed.
- The utilization tolerance of 2 points is the project's own. The specification gives
  targets, not windows. The port is 72 um wide for routing (see "Port
  partition: global route estimate and outline"), and the switch at N_HOLD 2
  places 2.3 points above its target.
- Clock arrivals are at SS with the OCV derates set to 1.0. The own tree is
  counted from the first cells on ``clk`` (42.6 ps of driving cell and wire).
  The ten SRAM clock pins (168.0 to 214.5 ps) are shown and not judged.

Failure checks
--------------

Each script was run once on a faulty input, made under ``build/measure/bad``::

    measure_slvt: FAIL (SLVT 29.72% over 28%)              port copy, 8,148 LVT cells swapped to SLVT
    measure_slvt: FAIL (fls_port has no database)
    measure_channels: FAIL (channel u_port2-u_port3 15.368 um; 1 repeater cells in the reserve)
    measure_utilization: FAIL (fls_port not measured; fls_switch has no database)
    measure_ir_sum: FAIL (VDD u_port3 3.200%)               tests/cases/ir_sum/over_limit
    measure_ir_sum: FAIL (cannot measure: top VSS has no node at the pins of u_switch)
    measure_clock: FAIL (cannot run: no SPEF for fls_port ())

The flat clock run was tried on levels without a tree (top and switch placed,
port at 4_cts), to exercise the flat path. It failed as expected, with 16,224
flops and 9,147.3 ps of insertion, and took 2 minutes.

Not run
-------

- ``measure_ir_sum`` has not read a real sign-off IR result. No level has one.
- ``measure_clock`` flat over all levels, since only the port has a clock tree.
  The top-to-partition skew (25 ps) has therefore no real figure.
- No SPEF from sign-off exists, so every clock figure rests on placement
  parasitics.
- The ``narrow`` revision, which has no database yet.
