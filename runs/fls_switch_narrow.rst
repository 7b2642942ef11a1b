Switch partition, narrow revision
=================================

In the narrow revision the block cedes its east reserve, and the switch is
placed and routed again about 10% shorter, at 51% utilization in place of 46%
(requirements, Late change; specification, Floorplan). The netlist is the
base revision's. The switch keeps its x position and width in the top, and its
bottom edge stays at y = 1.104 um there.

Outline
-------

The outline script (``flow/common/outline.tcl``) sets the width from the
synthesized cell area (3,890.2 um2, each flop counted at its scan flop's size),
the utilization and the height, in steps of 0.432 um. At 51% the base width
comes out only for heights from 131.49 to 132.30 um. 131.22 um (exactly 90%)
would give 59.616 um. The outline takes 131.49 um, which is 487 rows of 0.27 um.

.. list-table::
   :header-rows: 1

   * - setting (``flow/fls_switch/config.mk``)
     - base
     - narrow
   * - ``PARTITION_HEIGHT``
     - 145.8 um
     - 131.49 um
   * - ``PARTITION_UTILIZATION``
     - 0.46
     - 0.51
   * - ``PLACE_DENSITY``
     - 0.56
     - 0.61
   * - die (``2_1_floorplan.log``, FLW-0901)
     - 59.184 x 145.800 um
     - 59.184 x 131.490 um

- The narrow settings stand under ``ifeq ($(FLOW_VARIANT),narrow)``. Base's
  variables, as make reads them from the file, are unchanged (compared
  before and after the edit with ``FLOW_VARIANT`` unset and set to ``base``),
  and no stage rule of ORFS lists ``config.mk`` as a prerequisite.
- Placement density keeps base's margin of about 9 points over the placed
  utilization.
- The pin script (``flow/fls_switch/pins.tcl``) takes the height from the
  die, so it needs no setting of its own. The 319 lanes on the west and east
  edges are 0.406 um apart in place of 0.451 um. The M6 pins of ports 0 and 3
  still fit between the M6 straps.

Run 1
-----

Runs: the ORFS makefile on ``flow/fls_switch/config.mk`` with
``FLOW_VARIANT=narrow``, ``NUM_CORES=4``, from the project's root::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/fls_switch/config.mk \
      WORK_HOME=$PWD/build/flow/fls_switch FLOW_VARIANT=narrow NUM_CORES=4 \
      DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*' TARGET

Synthesis ran with ``*_ASAP7_75t_R *_ASAP7_75t_SL`` added to
``DONT_USE_CELLS``, as ``flow/Makefile`` does for base. The targets were
``synth``, then ``floorplan place place_repair_timing``, ``cts``, ``grt``,
``route`` (with the routed threshold-voltage ECO as its POST_DETAIL_ROUTE
hook) and ``finish``. The configuration is that of commit 9d52a36. No flow
input of the switch changed from there to 27e8d35. Results are in
``build/flow/fls_switch/results/asap7/fls_switch/narrow/``.

.. list-table::
   :header-rows: 1

   * - stage (log)
     - narrow, run 1
     - base, route run 1
   * - synthesis (``synth_stat.txt``)
     - 25,022 cells, the base netlist (only the source paths in its
       attributes differ)
     - 25,022 cells
   * - placement (``3_6_place_repair_timing``, ``scripts/report_placed.tcl``)
     - 27,332 cells with taps, 5,429 flops, 15 clock gates; 53.6%;
       setup at SS +1.3 ps (the stage's own timer), -2.0 ps in the report
       (5 endpoints, TNS -6.4 ps); hold at FF +10.1 ps
     - 27,378 cells; setup at SS +0.2 ps (the stage's own timer)
   * - placement, global route for overflow (``scripts/route_estimate.tcl``'s
       command with ``-verbose``, which alone prints the congestion table)
     - no overflow after 3 extra iterations; M2 51.7%, M3 53.4%, M4 48.2%,
       M5 36.4%, M6 16.2%
     - not run
   * - clock tree (``4_1_cts.log``)
     - setup at SS -0.1 ps, hold at SS +15.3 ps, at FF +9.7 ps; arrival at SS
       252.6 / 267.5 / 282.4 ps (min / mean / max), at FF 144.6 / 153.0 /
       163.4 ps; 4,407 hold buffers
     - +0.2 ps, +24.1 ps, +9.8 ps; 238.5 / 276.1 / 291.8 ps; 4,436 hold buffers
   * - global route (``5_1_grt.log``)
     - no overflow; M2 54.6%, M3 56.2%, M4 49.0%, M5 42.4%, M6 16.6%; 159 hold
       buffers; setup at SS +0.213 ps (FLW-0009); 12 minutes
     - no overflow; M2 50.0%, M3 54.3%, M4 43.3%, M5 39.0%, M6 13.3%; 264 hold
       buffers; +0.084 ps
   * - detailed route (``5_2_route.log``)
     - markers after each iteration: 16,589, 4,038, 3,559, 219, 6, 5, 5, 0;
       1 hour 36 minutes at 4 threads
     - 15,439, 3,486, 3,141, 163, 6, 1, 1, 8, 0; 1 hour 12 minutes at 6
   * - routed ECO (``5_eco_vt.rpt``)
     - setup at SS +0.41 ps before, +5.91 ps after one swap (a BUFx6f in
       ``g_mirror[3]``, LVT to SLVT); hold at FF +2.89 ps; 0 slew misses; 304
       of 33,100 cells SLVT (0.92%)
     - -6.75 ps before, +5.15 ps after ten swaps; +0.84 ps; 340 of 33,260
   * - final report (``6_report.log``)
     - 4,625 um2 of cells, 61%; the flow's drop analysis, fed over all top
       straps, 0.25% on VDD and on VSS
     - 0.26% on VDD, 0.28% on VSS

The placement and global-route figures are the flow's, on estimated
parasitics. The ECO report times extracted parasitics with the SDC read
again. Sign-off's figures follow.

Judgement before detailed route:

- The placement report missed by 2.0 ps on five request-mirror heads
  (``g_mirror[*].u_mirror/g_vn[*].head_q``), the loop from the allocator's
  grant into the mirror's pop that base also ended on. The clock tree's repair
  took it to -0.1 ps and global route's to +0.2 ps.
- Global route had no overflow. Usage rose by 2 to 6 points a layer against
  base, as the area fell by 10%.
- The pictures of the placed and globally routed databases
  (``scripts/write_boxes.tcl`` and ``scripts/save_picture.py``, not kept;
  flops red, logic green, buffers orange) showed the cells spread evenly
  over the shorter core, with no empty band or hot spot.
- Detailed route therefore started on run 1's database, and no second run was
  needed.

The picture ``fls_switch_narrow_routed.png`` is the flow's final report
picture of run 1 (``final_all``).

Sign-off run 1
--------------

``signoff run signoff/fls_switch.toml -D variant=narrow -j 4 --out
build/signoff/fls_switch.narrow`` at commit 27e8d35, with ``[vars] variant``
in ``signoff/fls_switch.toml`` (not yet committed), on run 1's routed database
and GDS. Both modes, corners SS, TT and FF. Verdict::

    SIGNOFF FAIL fls_switch (not signed off): 26 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Check lines (``build/signoff/fls_switch.narrow``, as printed)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 30 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  structure    7 of 7 items passed, 55 s
    PASS  design       14 of 14 items passed, 86 s
    PASS  equiv        5 of 5 items passed, 152 s
    PASS  lvs          7 of 7 items passed, 184 s
    PASS  crossings    2 of 2 items passed, 210 s
    PASS  parasitics   3 of 3 items passed, 397 s
    PASS  electrical   13 of 13 items passed, 397 s
    PASS  corners      11 of 11 items passed, 398 s
    PASS  slack        30 of 30 items passed, 398 s
    PASS  grid         7 of 7 items passed, 747 s
    PASS  power        3 of 3 items passed, 858 s
    PASS  routing      6 of 6 items passed, 1374 s
    PASS  coverage     3 of 3 items passed, 1395 s
    PASS  bench        15 of 15 items passed, 1488 s
    PASS  rtl          5 of 5 items passed, 1489 s
    PASS  ir           2 of 2 items passed, 1915 s
    PASS  gatesim      24 of 24 items passed, 2866 s
    PASS  drc          3 of 3 items passed, 2965 s
    PASS  exceptions   3 of 3 items passed, 3034 s
    PASS  mutants      2 of 2 items passed, 3035 s
    PASS  clocks       10 of 10 items passed, 3036 s
    PASS  constrained  19 of 19 items passed, 3036 s
    PASS  sdc          20 of 20 items passed, 3044 s
    FAIL  record       16 of 19 items passed, 0 s
            fail core_area_um2: 7637, recorded as 8471.6 (within 169)
            fail die_area_um2: 7782.1, recorded as 8629 (within 173)
            fail wire_length_um: 2.5884e+05, recorded as 2.6485e+05 (within 5.3e+03)

The one failing check is ``record``. It compares the run with the rows of
``runs/signoff.csv`` under the configuration's name, ``fls_switch``, and those
are base's figures (sign-off run 4 in ``fls_switch_signoff.rst``). The narrow
die and core are 9.8% smaller by design, and the wires 2.3% shorter. The
layout is not at fault. Mending it needs narrow's own rows under a name of its
own (``fls_switch-$variant`` and a run with ``--record``), which renames base's
rows in ``runs/signoff.csv``. That is left open here.

.. list-table::
   :header-rows: 1

   * - figure (``report.json``)
     - narrow, sign-off run 1
     - base, sign-off run 4
   * - die, core (um)
     - 59.184 x 131.49, 58.32 x 130.95
     - 59.184 x 145.8, 58.32 x 145.26
   * - placed cells, logic cells, registers
     - 33,100, 22,943, 5,429
     - 33,260, 22,943, 5,429
   * - utilization
     - 60.6%
     - 54.8%
   * - setup WNS at SS, func (TT, FF)
     - +5.9 ps (+132.7 ps, +190.0 ps)
     - +5.1 ps (+128.8 ps, +186.2 ps)
   * - hold WNS at FF, func and shift (SS, TT)
     - +2.9 ps (+16.0 ps, +9.9 ps)
     - +0.8 ps (+17.4 ps, +7.4 ps)
   * - setup WNS at SS, shift
     - +6,847 ps
     - +6,847 ps
   * - clock latency, skew at SS; port skew; clock slew
     - 276.3 ps, 30.8 ps; 15.8 ps; 28.9 ps
     - 280.9 ps, 51.9 ps; 33.2 ps; 29.4 ps
   * - static IR drop
     - 0.17% (1.21 mV)
     - 0.19% (1.35 mV)
   * - power (workload)
     - 12.5 mW
     - 12.6 mW
   * - wire length
     - 258,835 um
     - 264,850 um
   * - router markers, DRC markers judged
     - 0, 0
     - 0, 0
   * - lines, branches; mutants (control)
     - 100%, 100%; 93.3% (95.0%)
     - 100%, 100%; 93.3% (95.0%)

Against the specification's clock budget, the switch's own tree takes
276.3 ps at SS, 26.3 ps over the 250 ps planned for a partition (base 280.9
ps). The 595 ps limit is judged over all levels, which needs the narrow top. Skew is
30.8 ps, under the 40 ps allowed inside a partition. SLVT is 304 of 33,100
cells (0.92%).

Scan
----

``tests/scan/run.sh fls_switch`` with ``SCAN_STAGE=6_final`` shifted a pattern
through every chain of run 1's routed netlist. The script reads the ``base``
folder, so ``SCAN_RESULTS`` pointed at a scratch folder whose ``base`` entry
links to the narrow results::

    CHECK PASS fls_switch trace: 5429 of 5429 scan flops chained, 0 flops without scan, 0 scan flops without scan_en on SE
    CHECK PASS fls_switch chain 0: 904 flops, inverts 0, 114 bits compared
    CHECK PASS fls_switch chain 5: 905 flops, inverts 1, 113 bits compared
    scan: 7 passed, 0 failed

Open items
----------

- Utilization 60.6% against the 51% target
  (``scripts/measure_utilization.tcl`` with ``REVISION=narrow`` on
  ``6_final.odb``: cells 4,582.6 + taps 42.5 um2 over a core of 7,637.0 um2).
  The outline is set for 51% from the synthesized area. Repair adds 4,566
  hold buffers, most on the shift paths, at the clock tree and global route,
  as in base (54.8% against 46%). The pending row ``fls_switch_utilization``
  names base's figure only.
- ``record`` fails as above.

Not run for narrow: the floorplan and scan check (``scripts/check_floorplan.tcl``
holds the base target of 46%), the views for the top (``flow/common/abstract.tcl``),
flat timing and the clock measure over all levels (the top has no narrow
database), and the early run.
