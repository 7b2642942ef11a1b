Port partition hold buffers
===========================

The port's hold buffers were counted by the class of the path that each one
delays, with ``scripts/hold_buffers.tcl`` (``ODB=... openroad -exit -no_splash
-threads 1 scripts/hold_buffers.tcl``). The script walks from each instance
named ``hold*`` through plain buffers back to the driver and forward to the
loads, and sorts it as follows:

.. list-table::
   :header-rows: 1

   * - class
     - driver
     - loads
   * - scan hop
     - a flop's QN
     - SI pins only
   * - scan input
     - ``scan_in``
     - SI pins
   * - functional input
     - any other input port
     - any
   * - internal
     - a cell
     - at least one pin other than SI

The flow repairs hold once, after the clock tree, with the functional SDC and
``scan_en`` left free, so the SI paths are timed against ``fab_clk`` there.
In ``shift`` sign-off holds ``scan_en`` at 1, and the D paths of the scan flops
are not timed at all.

Route run 5
-----------

The routed database of route run 5 (72.144 um, commit dd36bd9) holds 1,227
buffers named ``hold*``, all BUFx2 RVT; 1,103 of them were there after the
tree (``4_cts.odb``) and the rest came from repair at global route.

.. list-table::
   :header-rows: 1

   * - class
     - after the tree
     - routed
   * - functional input
     - 970
     - 1,029
   * - scan hop
     - 89
     - 102
   * - scan input
     - 5
     - 6
   * - internal
     - 39 (17 of them on a net that also feeds an SI pin)
     - 90 (28)
   * - total
     - 1,103
     - 1,227

Most of the port's hold buffers are not on shift paths. Of the 1,029 on inputs,
697 are on ``phy_rx_flit`` and 293 on ``sw_in_flit``, whose budgets have a
``-min`` of 0 ps at the registers' mean clock arrival. Each such input reaches
its first register through the input buffer and one wire, against the SDFH
hold time, 8 ps of uncertainty and the flow's 10 ps margin, and takes about two
BUFx2 (697 on the 321 receive pins). These are functional paths, and the
top's PHY inputs have the same 0 ps at their pins, so the delay is needed at
one of the two levels. The flow repairs hold only with the functional SDC, so
no buffer here was added for a path that only shift times, and the shift
budgets, whose minimum is the same 0 ps, add none.

The scan hops are the class that the port itself causes. The chains were
stitched by location after global placement (vertical stripes, down and up),
and the tree then clustered the same flops by its own rule, so the chains
changed leaf at 916 of their 1,495 hops (route run 6, before the restitch).
A hop between two leaves sees their skew, and where the capture leaf is the
later one the hop misses hold.

Fix
---

``flow/fls_port/cts_repair.tcl`` stitches each chain again once the tree is
built: the chain keeps its flops, takes them leaf by leaf in the order in which
it first reached each leaf, and keeps the old order within a leaf. The chains
then change leaf at 237 hops (``4_1_cts.log``, FLW-0953). The chains keep
their lengths (499, 499 and 500 flops), so a shifted pattern inverts as
before: ``SCAN_STAGE=4_cts tests/scan/run.sh fls_port`` on run 7's tree
shifted a pattern through all three chains and passed. The port's database is frozen with its chains and its copies at the
top only move or mirror, so no later placement of the port changes a leaf.

.. list-table::
   :header-rows: 1

   * - class
     - route run 5 (72.144 um)
     - route run 6 (65.664 um)
     - route run 7 (66.096 um)
     - route run 8 (65.664 um)
   * - functional input
     - 970
     - 956
     - 1,038
     - 858
   * - scan hop
     - 89
     - 17
     - 5
     - 13
   * - scan input
     - 5
     - 9
     - 10
     - 9
   * - internal
     - 39
     - 2
     - 23
     - 3
   * - total
     - 1,103
     - 984
     - 1,076
     - 883
   * - chain hops between leaves
     - not counted
     - 916 -> 237
     - 1,025 -> 238
     - 934 -> 245

These are counted on ``4_cts.odb``, since runs 6 to 8 (commits 4c0ef16,
050885f, 6f7001f) stopped at global route. The scan hops fell from 89 to 5
to 17, and the internal buffers on nets that also feed an SI pin from 17 to
none. The functional inputs move with each new placement (``phy_rx_flit``
took 692, 660, 743 and 567), and in run 7 they took back more than the
chains gave.

Route run 9 went back to route run 5's outline and reached detailed route, so
the two compare at the same outline. Its global-route database holds every
hold buffer that a routed one would (detailed route and the routed ECO add
none; route run 5 had 1,227 at both stages).

.. list-table::
   :header-rows: 1

   * - class
     - route run 5, global route (dd36bd9)
     - route run 9, global route (2a8c959)
     - route run 10, global route (106e334)
   * - functional input
     - 1,029 (``phy_rx_flit`` 697, ``sw_in_flit`` 293)
     - 1,149 (816, 290)
     - 1,013
   * - scan hop
     - 102
     - 20
     - 17
   * - scan input
     - 6
     - 9
     - 6
   * - internal
     - 90 (28 on a net that also feeds an SI pin)
     - 37 (2)
     - 26
   * - total
     - 1,227
     - 1,215
     - 1,062

The chains' own buffers (hops, and internal nets that feed an SI pin) fell
from 130 to 22 in run 9. The receive inputs took 119 more there, whose PHY
pins stand on M3 and M5 and whose input registers were placed afresh, so the
total moved by 12 only; in run 10 the inputs took 1,013 and the total was
1,062 (-165).

Not done
--------

- The inputs' buffers stay. Lowering them means a ``-min`` above 0 ps on
  ``phy_rx_flit`` and ``sw_in_flit``, which the top's budgets would have to
  give (a PHY port buffer in the band under each port would be one source of
  that delay), and is not changed here.
- The switch's count is not part of this record.
