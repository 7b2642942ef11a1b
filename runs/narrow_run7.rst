Narrow ECO run 7: the narrow revision on the repaired RTL
=========================================================

The narrow switch and the narrow top built again, as ``eco/narrow/Makefile``
gives them, from base run 18's databases (``runs/base_run18.rst``): the
RTL repairs of d619baf and da7abfa, in clone 2 under the build cache, on
2026-12-24 and 2026-12-25, the switch at 3 threads and the top at 8 (their
pinned counts).

Narrow switch
-------------

Placed, given its tree and globally routed on 2026-12-24 (clone 2 at
f29d836 and later); its detailed route ran again from ``5_1_grt.odb`` on
2026-12-25 at 0b9358c, since the session before had ended in it. Detailed
route ended with 0 violations. Its routed ECO (``5_3_route_eco``): before
it, hold at FF -2.50 ps on 14 endpoints; 102 cells added, 204 nets routed
again; after it, extracted: setup at SS +5.72 ps, hold +16.16 ps at SS,
+7.60 ps at TT, +0.30 ps at FF, 0 slews (flow's figures).

Sign-off (``make -f eco/narrow/Makefile signoff-switch SIGNOFF_ARGS="--record
-j 3"``)::

   SIGNOFF PASS fls_switch-narrow: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   figures: ... die_area_um2=8583.9 ... cell_area_um2=4274.4 ... power_mw=12.666 ... setup_slack_ns=0.005716 hold_slack_ns=0.000311 timed_endpoints=24524

Narrow top
----------

From base run 18's placed top (``3_place.odb``, written to DEF) and the
narrow switch's routed views, from 02:12 UTC on 2026-12-25 at c5757e0 and
later (the flow's routed ECO mends of ``runs/base_run18.rst``: nets
without wires are routed with the touched nets and each stage fails if one
is left; the detour step as ``flow/common/detour.tcl`` with base's test).

- Tree, after the balance (flow's figures at SS): top registers 462.8 to
  493.0 ps, the ports' clock pins 289.5 to 323.9 ps, the switch's 286.0
  ps, flat insertion 518.2 ps and skew 71.2 ps.
- Global route: 0 overflow; setup -4.3 ps at SS, hold -2.9 ps at FF; flat
  514.4 ps and 67.9 ps.
- Detailed route: 0 violations.
- Routed ECOs, as the flow's figures on the extracted block:

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - route ECO (``5_eco.rpt``)
     - before: setup +9.2 ps at SS, hold -3.7 ps at FF (15 endpoints),
       156 slews; 1,267 nets routed again, 0 markers
   * - detour step (``5_detour.rpt``, ``5_detour2.rpt``)
     - 0 detours each time
   * - threshold swaps (``5_eco_vt.rpt``), before
     - setup -117.8 ps at SS, hold +9.7 ps at FF, 2 slews
   * - setup ECO (``5_setup_eco.rpt``), before / after
     - setup -11.1 / +7.1 ps (5 endpoints before), hold +6.1 ps at FF; 6
       hold buffers removed, 11 branch buffers, 34 nets routed again, 0
       markers
   * - swaps at 20 ps (``5_setup_vt.rpt``), before
     - setup +7.4 ps at SS, hold +6.2 ps at FF, 0 slews
   * - later pass (``5_setup_eco2.rpt``)
     - setup +16.3 ps, no change needed; hold -3.8 ps at FF on 140
       endpoints in the stage's own frame (port budgets counted from the
       SS reference register)
   * - split (``5_split.rpt``)
     - no slew to split (0 buffers)
   * - size (``5_size.rpt``)
     - one driver sized (``input206`` BUFx3 to BUFx4f, SL); setup +19.7
       ps at SS

The top reached GDS at 04:34 UTC. The split step (``eco/narrow/top_split.tcl``)
found nothing to do on this layout; the size step still changed one
driver.

Narrow top sign-off
-------------------

``make -f eco/narrow/Makefile signoff-top SIGNOFF_ARGS="--record -j 4"``
from 04:37 UTC (``make sources`` wrote the feed points from the routed
database again, equal to ``signoff/fls_top_narrow.sources.toml``: 375 a
net)::

   SIGNOFF OPEN fls_top-narrow (not signed off): 28 passed; open: ir, levels, goals; not applicable: antenna, faults, record
   figures: ... die_area_um2=75250 ... power_mw=136.56 period_ns=0.909 setup_slack_ns=0.01288 hold_slack_ns=0.001934 ...

The three open checks are the pending rows: ir (3.1134% on VDD at
``u_port3``, 3.2559% on VSS at ``u_port2``, the 'tool:' row), levels (the
port's OPEN verdict) and goals (die 75,250 um2 against 72,000). Every other
check passed, drc, lvs, routing, slack, electrical, frozen and mutants
among them (mutants: survivor 99 of the switch's logic, as before).

The project's scripts on the narrow revision
--------------------------------------------

Run in clone 2 on the outputs of the narrow top's sign-off on this run (below) and the
routed databases, 2026-12-25:

- ``make pin-orders`` (narrow): ``doc/pins/fls_top_narrow.txt`` written
  again, unchanged; ``make pin-moves``: PASS, 86 pins moved, heights
  +70.416 um, 3,209 pins did not move.
- ``make -f eco/narrow/Makefile check-port``: the port's views and GDS
  unchanged since the floorplan (5 files).
- ``measure-clock``: FAIL. 15,931 flops, arrival 454.1 / 491.3 / 527.5 ps
  (min / mean / max); insertion 527.5 ps and skew 73.4 ps over all levels
  (met); each port's own tree 194.6 ps and skew 38.1 ps, the switch's 231.6
  ps and 34.8 ps (met); the top tree at the partition clock pins 332.9 ps
  (``u_port0``) against 300 ps; partition to top registers 25.3 to 66.2 ps
  against 25 ps (every partition misses).
- ``flat``: FAIL on one endpoint, func setup at SS -0.5 ps
  (``lcl_in_flit[257]`` into ``u_local/g_entry[7].u_gate/u_cell``, a clock
  gate enable; the size step had read "2 endpoints under 20 ps, 0.47 ps
  short in all" and found no size that gains); func hold at FF +3.1 ps,
  shift +4056.1 ps and +3.8 ps.
- ``measure-ir-sum``: PASS. The top's solve 0.964% on VDD (``u_port3``) and
  1.116% on VSS (the top's cells) against 2.0%; top plus partition at most
  1.312% against 3%.
- ``measure-utilization``: the narrow switch 51.2% (target 51%, met); FAIL
  on the port's 46.8% against 52% (the pending row).
- ``measure-channels``: PASS (row to north strip 11.296 um).
- ``measure-slvt``: PASS, 1,376 of 100,318 cells (1.37%): port 4 x 12,903,
  narrow switch 28,783, narrow top 19,923.
- ``scan``: 36 passed, 0 failed.

Picture: ``runs/fls_top_narrow_run7_routed.png`` (the flow's final report's
picture, scaled to 900 pixels wide).

Narrow top runs 7b to 7e: the size stage mended
-----------------------------------------------

The flat miss of run 7 came from the size stage (``eco/narrow/top_size.tcl``),
found by reading it. Each run below is the narrow top's ``5_route.odb``
stage and the finish again, by the top-level ``make narrow-top`` at 8
threads in clone 3 (a copy of clone 2's build with its dates kept, made on
2026-12-25 at 06:26 UTC, so that base's sign-off could run in clone 2
meanwhile), from run 7's ``5_2_route_split.odb``; the stages before it did
not run again.

- A probe session (a script in a scratch folder, not in the repository) on
  run 7's sized database read the enable's path at +12.9 ps at SS, as
  sign-off did, through ``hold9142`` (BUFx2, 83.7 ps into 16.1 fF, with
  64.8 ps of hold at FF on its own path); BUFx3 to BUFx6f there gains 9 to
  29 ps. The stage left hold buffers out of its trials.
- Run 7b (7bcfd8a: hold buffers tried under the stage's hold floor, and the
  routed result timed again): the same one change as run 7 (``input206``
  BUFx3 to BUFx4f, +19.7 ps before the route), then +13.2 ps once routed,
  6 endpoints 20.85 ps short of the 20 ps margin. The last 0.47 ps before
  the route was under the stage's 0.5 ps step, so nothing more was tried,
  and the route of the four touched nets took back 6.5 ps.
- Run 7c (287ea49: rounds, each sizing on the routed timing the round before
  left): round 2 kept nothing. Run 7d (1408de3: the report lists every
  trial) showed why: ``hold9142`` BUFx2 to BUFx3 gained 20.35 ps within the
  setup and slew bars, and each trial read hold -3.80 ps at FF against a
  floor of -3.80 ps taken before round 1's route (the stage's own frame,
  with the port budgets from the SS reference register), so the comparison
  failed by a hair.
- Run 7e (a04e161: the floor is the lower of the floor and the hold before
  the trials, less 0.01 ps): round 1 sized ``input206``, round 2
  ``hold9142`` BUFx2 to BUFx3 (+20.35 ps); routed: setup +19.7 ps at SS,
  hold -3.8 ps at FF in the stage's frame as before, 0 markers; round 3
  found no trial over 0.5 ps for the 2 endpoints left under 20 ps
  (``ahb_hrdata[4]``, ``[0]``, 0.50 ps short in all). The finish wrote the
  GDS at 08:49 UTC. The top-level make called base's three ``-final``
  targets first, and each printed "newer than its inputs; no merge" (the
  mend of 7bcfd8a).

Narrow top sign-off on run 7e
-----------------------------

``make -f eco/narrow/Makefile signoff-top SIGNOFF_ARGS="--record -j 8"`` in
clone 3 at a04e161, from 08:57 UTC::

   SIGNOFF OPEN fls_top-narrow (not signed off): 28 passed; open: ir, levels, goals; not applicable: antenna, faults, record
   figures: ... die_area_um2=75250 ... power_mw=136.56 period_ns=0.909 setup_slack_ns=0.019261 hold_slack_ns=0.001483 timed_endpoints=29343 ...

Open only on the pending rows: ir (the 'tool:' row, retried: 3.1134% on VDD
at ``u_port3``, 3.2559% on VSS at ``u_port2``, as before), levels (the
port's OPEN verdict) and goals (die 75,250 um2). Every other check passed,
frozen, drc, lvs, routing, slack and mutants among them (survivor 99 of the
switch's logic, as before). Setup +19.3 ps at SS (from +12.9 ps), hold +1.5
ps (from +1.9 ps).

The project's scripts on run 7e, in clone 3 on the sign-off's outputs and
the routed databases:

- ``flat``: PASS in both modes. Func setup at SS +3.3 ps (worst group
  partition to partition; the top's own paths +5.8 ps, from -0.5 ps), func
  hold at FF +3.1 ps, shift +4064.0 ps and +3.8 ps.
- ``measure-clock``: FAIL, as run 7 (the tree is unchanged): 15,931 flops at
  454.1 / 491.3 / 527.5 ps, insertion 527.5 ps and skew 73.4 ps (met), top
  tree 332.9 ps, crossings 25.3 to 66.2 ps. With ``CROSSING_LIST=3``: 176
  of ``u_port0``'s 567 boundary pins miss (worst its reset, 42.7 ps from
  ``u_clkrst/rst_port_n[0]`` at 471.9 ps against 258 registers at 489.5 to
  514.6 ps), 476 of ``u_port3``'s (``sw_in_valid`` 66.2 ps from a repeater
  at 458.7 ps against 284 registers at 486.8 to 524.9 ps), 440 of the
  switch's 1,720 (``cfg_route`` pins 54.3 ps from ``u_cfg_stage`` at 463.7
  ps against 892 registers at 486.9 to 518.0 ps), one pin each of ports 1
  and 2 (30.0 and 25.3 ps). The cause is read in ``runs/base_run18.rst``.
- ``measure-ir-sum``: PASS; the top's solve 0.964% (VDD, ``u_port3``) and
  1.116% (VSS, the top's cells); sums at most 1.312%.
- ``measure-utilization``: narrow switch 51.2% (met); FAIL on the port's
  46.8% (the pending row). ``measure-channels``: PASS. ``measure-slvt``:
  PASS, 1,376 of 100,318 cells (1.37%; the top's 19,923 cells, 378 SLVT).
  ``scan``: 36 passed, 0 failed.
- ``make pin-orders``: both ``doc/pins/`` files written again, unchanged;
  ``make pin-moves``: PASS (86 pins moved +70.416 um, 3,209 unmoved).
- ``make -f eco/narrow/Makefile check-port``: 5 files unchanged. Its digest,
  written in clone 2 at the narrow floorplan, named clone 2's files by
  their absolute paths, so the check read clone 2's port files; clone 3's
  copies are equal to them byte for byte (``cmp``). Since 9fdee9a the
  digest names its files relative to its own folder.
- ``make handoff-narrow``: the narrow views written again from run 7e.

Picture: ``runs/fls_top_narrow_run7e_routed.png``.

The routed ECO stages' reference register (read on run 7e)
----------------------------------------------------------

The size stage of run 7d took its port budgets from
``u_local/g_entry[1].entry_q[127]`` and read hold -3.8 ps at FF; a probe
session on its sized database took ``u_rep_out3/flit_q[208]`` and read
+6.1 ps. Read on 2026-12-25 (third session) with an OpenROAD session in a
scratch folder on run 7e's final database and its extraction
(``6_final.odb``, ``6_final.spef``, both corners loaded), the SDC read as
the routed ECO stages read it (``FLS_REFERENCE_CORNER`` = slow): the mean
clock arrival is 467.74 ps at SS and 259.78 ps at FF, and the 40 registers
nearest the SS mean lie within 0.08 ps of it. Their FF arrivals lie 3.7 to 5.8 ps under
the FF mean (``u_local`` entries and egress registers) or 9.5 to 9.7 ps
over it (``u_rep_out3``); over the 200 registers nearest the SS mean,
-6.1 to +10.1 ps. ``entry_q[127]`` is 0.005 ps and ``flit_q[208]`` 0.007
ps from the SS mean, and 5.8 ps under and 9.7 ps over the FF mean.

So the pick is a near tie, which any small change to the database (a sized
cell, a net routed again) turns, and the stages' hold at FF counts from a
register up to about 10 ps away from the FF mean, against which sign-off's
FF session times hold. The SS budgets move by hundredths of a ps. The hold
ECO of single endpoints (``flow/fls_top/hold_eco.tcl``) is not touched: it
takes the register nearest the FF mean. The size stage's hold floor and
the route ECO's hold repair count in the SS frame (the route ECO's 12 ps
input hold margin covers it on the input paths). A remedy, not made: break
the SS tie by the FF arrival, so that the frame's register is near both
means (the stages' results would then change and need a run).
