Release run 1.0
===============

The release run builds both revisions from a clean clone of commit 06078cb,
with an empty ``build/`` (no cache), by ``make -j3 signoff`` (Makefile,
"FULL SIGN-OFF"), on the 15-core build machine, started 2026-12-23 at
13:31 UTC. Each level runs at its pinned thread count (port and switch 4,
base top 8, narrow switch 3, narrow top 8; sign-off runs ``-j 4``). It
ended on 2026-12-23 with every level built, a last ``make -j3 signoff`` in
the same clone (22:02 UTC) that ran every level's sign-off again and the
project's scripts on both revisions, then ``make handoff``, ``make
pin-orders`` and ``make pin-moves`` in that clone. Release 1.0 is tagged
``v1.0`` on 06078cb.

Course of the run
-----------------

1. ``make -j3 signoff`` built the port and the switch side by side, then
   their sign-off runs, the base top and the narrow switch.
2. The base top's first detailed route was ended by the kernel for lack of
   memory (``Out of memory: Killed process ... openroad.bin``, 25.8 GB), 32
   minutes in: a scratch detailed route of the switch (12.1 GB, the clock
   experiment of ``runs/fls_port_clock_tree.rst``) and the narrow switch's
   route (10.7 GB) ran beside it on the 47 GB machine. The scratch run was
   stopped. After a failed prerequisite, make starts no new recipe, so the
   narrow switch was finished but its sign-off run was not started.
3. The base top was resumed in the same clone by the recipe's own command
   (``make -j1 -C flow fls_top-final NUM_CORES=8``), from its global-routed
   database; the narrow switch's sign-off by its recipe's command (``make
   -f eco/narrow/Makefile signoff-switch SIGNOFF_ARGS=" -j 4"``).
4. The base top reached GDS at 17:35. The narrow top was started from it
   at 17:43 and was ended by the session's stop in its detailed route; its
   finished stages stayed in the clone's ``build/``.
5. The narrow top was resumed at 18:22 by its recipe's command (``make
   -f eco/narrow/Makefile top NUM_CORES=8``) from its global-routed
   database: detailed route 42 min 59 s, 19.7 GB, 0 violations; GDS at
   22:02. The FIGURE lines of all 27 of its stage reports that narrow ECO
   run 6d also has are equal to run 6d's, line for line.
6. The last ``make -j3 signoff`` (22:02 to 23:35 UTC) found every level
   built (its recipes reran only the GDS merges, see below), ran the five
   sign-off runs and then the project's scripts on each revision. Its
   verdict lines are below. It exits with status 1, as its recipe does
   when a script fails: ``measure-clock`` and ``measure-utilization``
   fail on both revisions (both listed open).
7. ``make handoff`` (22:34) built the hand-off views of both revisions;
   ``make pin-orders`` wrote ``doc/pins/`` again, byte for byte the
   committed files (``git status`` clean in the clone), and ``make
   pin-moves`` passed (86 AHB pins moved, heights +70.416 um, 3,209 pins
   did not move).

Verdicts of record
------------------

The last line of each sign-off run of the last ``make -j3 signoff``::

    SIGNOFF OPEN fls_port (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fls_switch: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN fls_top-base (not signed off): 28 passed; open: ir, levels, goals; not applicable: frozen, antenna, faults
    SIGNOFF PASS fls_switch-narrow: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN fls_top-narrow (not signed off): 29 passed; open: ir, levels, goals; not applicable: antenna, faults

``record`` passes at all five (each figure within 2% of ``runs/signoff.csv``
at 06078cb).

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS, hold (ps)
     - die (um2)
     - open items (``signoff/pending``)
   * - fls_port
     - +13.0, +5.8
     - 10,518.6
     - goals: die area against 9,650
   * - fls_switch
     - +5.5, +3.3
     - 9,636.8
     - none
   * - fls_top-base
     - +17.4, +6.5
     - 83,611
     - ir ('tool:' row, 3.1793% VDD / 3.3249% VSS, against 2%); levels
       (fls_port OPEN); goals: die area against 80,000
   * - fls_switch-narrow
     - +12.05, +2.7
     - 8,476.8
     - none
   * - fls_top-narrow
     - +6.9, +7.7
     - 75,250
     - ir ('tool:' row, 3.1793% / 3.3249%); levels (fls_port OPEN); goals:
       die area against 72,000

Every figure equals the earlier runs of the same flow: the rebuild of
2026-12-22 for the partitions, top run 15d (sign-off run 12), narrow ECO
run 4 and narrow ECO run 6d (narrow top sign-off run 3).

The project's scripts (base)
----------------------------

From the same ``make -j3 signoff``, on base's sign-off outputs::

    measure_slvt: PASS
    measure_channels: PASS
    measure_utilization: FAIL (fls_port 46.8% against 52%)
    measure_clock: FAIL (u_port0..3 skew 57.6 ps; u_switch own tree 281.5 ps;
      u_switch skew 43.7 ps; top tree (top flops, partition pins) 497.3 ps;
      u_port0..3 to top registers 59.3, 44.7, 28.5, 73.1 ps; u_switch to top
      registers 50.3 ps)
    measure_ir_top: PASS
    measure_ir_sum: PASS
    flat_timing: PASS (slow func setup: WNS 0.2 ps), PASS (fast func hold: WNS 3.9 ps),
      PASS (slow shift setup: WNS 4060.6 ps), PASS (fast shift hold: WNS 6.0 ps)
    fourstate: every CHECK PASS
    scan: 36 passed, 0 failed (every chain of the routed netlists flushes)

The script at 06078cb judges the top tree at the latest of the top's own
registers and the partition clock pins; the script after 7916db6 reads the
partition clock pins alone (325.9 ps at ``u_port1/clk`` on the same
outputs, ``runs/fls_top_clock_tree.rst``).

The project's scripts (narrow)
------------------------------

From the same run, ``make -f eco/narrow/Makefile measure``::

    flat_timing: PASS (slow func setup: WNS 1.5 ps), PASS (fast func hold: WNS 1.9 ps),
      PASS (slow shift setup: WNS 4050.7 ps), PASS (fast shift hold: WNS 3.1 ps)
    measure_clock: FAIL (u_port0..3 skew 57.6 ps; u_switch own tree 285.1 ps;
      top tree (top flops, partition pins) 495.6 ps; u_port0..3 to top registers
      89.7, 40.7, 29.3, 89.9 ps; u_switch to top registers 57.8 ps)
    measure_ir_top: PASS
    measure_ir_sum: PASS
    measure_utilization: FAIL (fls_port 46.8% against 52%; the narrow switch 51.2%, met)
    measure_channels: PASS
    measure_slvt: PASS (1,125 SLVT cells of 101,090, 1.11%)
    scan: 36 passed, 0 failed

The script of 7916db6 on the same outputs reads the narrow top tree at the
partition clock pins as 324.0 ps (``u_port0/clk``; ``u_switch`` 232.4 ps).

Hand-off and pins
-----------------

``make handoff`` wrote ``build/handoff/fls_top`` and
``build/handoff/fls_top_narrow`` in the clone: GDS, LEF, netlist, Liberty at
SS, TT and FF, SPEF under each corner's name and the SDC of each mode. The
base func SDC is byte for byte the one of the earlier hand-off from top run
15d. The pin orders equal the committed ``doc/pins/`` files.

A weakness found: the GDS merge reruns
--------------------------------------

Each call of a level's ``-final`` target runs the flow's GDS merge again
(the merge recipe of the ORFS Makefile has a phony prerequisite,
``check-klayout``), and KLayout writes new dates into the file. The last
``make -j3 signoff`` thus rewrote the port's ``6_final.gds`` (22:02), and
``make -f eco/narrow/Makefile check-port``, which compares the port's views
and GDS with the digests taken at the narrow top's floorplan, now fails on
the GDS alone (the LEF and the three Liberty files pass). The geometry is
the same: a layer-by-layer XOR of the port cell of the rewritten port GDS
against the port cell inside the narrow top's GDS (written before the
rewrite) is empty on all 35 layers (a KLayout script in a scratch folder,
not in the repository; text labels not compared). The digest check should
read the GDS without its dates; listed in the README as open.
