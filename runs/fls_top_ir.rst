Top static IR drop: where the 7.75% comes from, and grid variants
===================================================================

Top sign-off run 1 (route run 5, commit abb7236) failed ``ir``: 7.75% (54.3
mV) on VDD and 8.14% (57.0 mV) on VSS, against 3.0% in the lock and 2.0% for
the top in the specification's split. This record reads that run's solver
output and then compares grid variants on the same database. The variants
are a study, not a flow stage: a scratch OpenROAD script, kept out of the
repository, that takes ``6_final.odb`` of route run 5, removes the supply
wires, runs ``pdngen`` with a variant of ``flow/fls_top/pdn.tcl``, loads each
port with 74.2 mW and the switch with 12.6 mW (their sign-off runs' power),
every other logic cell with 0.6 uW (12.6 mW over the top's cells), uses the
layer resistances of the sign-off run's solver script and feeds VDD at the
crossings of the M8 straps (y = 20, 60, 100, 140 um) with the M7 straps, as
``signoff/fls_top.sources.toml`` does, and runs ``analyze_power_grid -net
VDD``. VSS was not solved (the scratch script's VSS run stopped on
PSM-0069, a connectivity check of the first row); sign-off run 1 had VSS 5%
worse than VDD.

Where the drop is (sign-off run 1, ``ir/VDD.current.csv``)
-----------------------------------------------------------

- The solver loads each partition as one current at its mid-height: every
  port's 106 mA enters its M5 supply straps at y = 74.0 um, and the worst
  voltage of the run is that of each port instance there (0.6457 V at
  ``u_port3`` and ``u_port0``, 0.6477 V at ``u_port1`` and ``u_port2``). The
  switch (12.6 mW) and the top's own cells drop little (0.74% for the switch,
  ``scripts/measure_ir_sum.py``).
- From that row the current climbs through V5 to the top's M6 straps over the
  port (0.288 um, 5.76 um pitch), through V6 to the M7 straps (0.544 um a
  net, 5.4 um pitch), and along M7 to the feed rows at 60 and 100 um: up to
  5.0 mA on a single M7 strap, 14 um from the feed row, which at 0.401 ohm a
  square is about 50 mV.

The scratch script reproduces the run: variant A (the grid as built) gives
54.3 mV, 7.75%, at the same instances.

Variants (VDD, worst drop)
--------------------------

Each variant changes only the grid over the four ports, as one grid a port
instance whose M7 straps replace the core's over its area.

.. list-table::
   :header-rows: 1

   * - variant
     - M7 over the ports (a net)
     - M6 over the ports (a net)
     - worst drop
   * - A (as built)
     - core's 0.544 um, 5.4 um pitch
     - 0.288 um, 5.76 um pitch
     - 54.3 mV, 7.75%
   * - C
     - 1.0 um, 5.4 um
     - 0.288 um, 5.76 um
     - 29.9 mV, 4.27%
   * - B
     - 1.6 um, 5.4 um
     - 0.288 um, 5.76 um
     - 25.2 mV, 3.60%
   * - E
     - 1.6 um, 5.4 um
     - 0.288 um, 2.88 um
     - 25.6 mV, 3.65%
   * - D
     - 1.6 um, 5.4 um
     - 0.576 um, 5.76 um
     - 18.8 mV, 2.68%
   * - G
     - 2.0 um, 5.4 um
     - 0.576 um, 5.76 um
     - 17.6 mV, 2.51%
   * - F
     - 1.6 um, 5.4 um
     - 0.864 um, 5.76 um
     - 16.1 mV, 2.30%
   * - H2
     - 0.544 um, 1.8 um
     - 0.288 um, 5.76 um
     - 27.9 mV, 3.99%
   * - H3
     - 0.64 um, 2.7 um
     - 0.576 um, 5.76 um
     - 28.5 mV, 4.08%
   * - H
     - 0.544 um, 1.8 um
     - 0.576 um, 5.76 um
     - 21.7 mV, 3.10%
   * - J
     - 0.544 um, 1.8 um
     - 0.576 um, 2.88 um (offset 1.44 um)
     - 28.5 mV, 4.06%
   * - H4
     - 0.544 um, 1.5 um
     - 0.576 um, 5.76 um
     - 21.0 mV, 3.01%

(Variant K, M7 at 1.35 um pitch, is below the smallest pitch that pdngen
takes for the pair, 1.408 um: PDN-0175.)

What follows
------------

- B, D, F and G are out: the sign-off deck limits M7 and M6 to 640 nm
  across (M7.W.2, M6.W.2), a class of error that a stock block does not have.
- Within 640 nm the best found is H4 (3.01%) and H (3.10%), both above the
  lock's 3.0% with no margin for VSS. Past M7 at 1.8 um pitch, more M7 gains
  little (H to H4: 0.7 mV): what is left is the local path from the
  injection row through the port's M5 straps and V5 to the nearest M6 strap,
  and J shows it moves with where the M6 straps fall against that row (M6
  twice as dense but shifted by 1.44 um: 28.5 mV, worse than H). A grid
  tuned to the solver's injection row would tune to the model, not to the
  port's current, which its SRAMs and logic draw over the whole partition.
- So no grid change went into route run 6; the top's ``ir`` item stays open
  with this record as its reason. Next: the port's own supply pins (M5 strap
  width and the V5 arrays under the top's M6) and a feed per M8 strap on the
  wider M7, judged on VDD and VSS together.
