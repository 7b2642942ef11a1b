Top placement
=============

Runs: fls_top through ``3_6_place_repair_timing`` (run 1 at commit 4602771,
run 3 at 48310ae, top RTL as of 32995d1 in both), with the partitions as blocks from their placed databases: port views
from fls_port run 5, switch views from fls_switch run 3 (``make -C flow
fls_port-views fls_switch-views``, one corner a session, the SDC read with
``FLS_VIEWS`` so the clock port has no driving cell). Timing through the
partitions is that of their Liberty models at placement, so it is an estimate.

Floorplan
---------

The outline follows from the partitions: 450.6 x 178.2 um (2.53:1). The row
stands 1.1 um above the south edge: u_port0, u_port1, u_switch, u_port2 and
u_port3 (both mirrored), with 10.0 to 10.4 um channels; the east reserve starts
at 405.5 um, 45 um wide, and holds u_regs and the AHB pins. Above the row lie a
10 um channel and the 20 um north strip for u_local. Regions hold the
repeaters of ports 0 and 3 in the channels beyond ports 1 and 2, u_local in the
north strip and u_regs in the reserve during global placement.

Three faults on the way:

- ``MPL-0005`` on u_port2: no mirrored position puts both M3 and M5 pins on the
  top's tracks; the PHY pins moved to M3 alone (``fls_port_place.rst``) and the
  mirrored copies stand by odb at an east edge 0.018 um past a 0.036 um step.
  All 2,568 PHY pins stand directly under their port pins.
- ``PDN-0179``: the top's M2 rails and M6 straps run the same way and never
  meet; the rails now join the M7 straps (pitch 5.4 um, a pair in every
  channel), and M6 straps belong to the port partitions' macro grid only.
- ``DPL-0034`` on 471 repeater flops: the scan swap had made new flops outside
  their region's group, and later the detailed placer fenced the port and
  repair buffers out of the regions. The swap now keeps the group and place,
  and the regions are removed after global placement.

Run 1
-----

.. list-table::
   :header-rows: 1

   * - cells
     - flops
     - clock gates
     - SLVT
     - SS WNS (ps)
     - SS TNS (ps)
     - FF hold WNS (ps)
   * - 14,836
     - 4,340
     - 14
     - 1.0%
     - -54.5
     - -351.7
     - +2.2

Worst path of run 1: ``u_port0`` (``phy_tx_flit[144]``, 227 ps clock to output in the
port's model) through two wire buffers and the output buffer to
``phy0_tx_flit[144]``, 616 ps against 562 ps: the last buffer sits in a
channel and drives 54 fF of wire to the pin with 605 ps of slew, because no
top row lies under a partition. The PHY inputs fail the same way
(``phy0_rx_flit[306]`` into ``u_port0``, -51.7 ps). The top's buffers on PHY
ports are now removed after global placement (``flow/fls_top/global_place.tcl``):
the partition's own pin buffers stand right above the pin.

Runs 2 and 3
------------

Run 2 removed the buffers on PHY nets once; timing-driven placement had chained
a second buffer on 189 of them, which repair then stretched with wire buffers
(``phy0_tx_flit[319]``, -97.4 ps). Run 3 removes them until none is left (2,573
in all). Repair at the fast corner then adds 184 hold buffers on PHY inputs,
which is expected with a minimum input delay of 0.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - SLVT
     - SS WNS (ps)
     - SS TNS (ps)
     - FF hold WNS (ps)
     - worst endpoint
   * - 1
     - 14,836
     - 1.0%
     - -54.5
     - -351.7
     - +2.2
     - ``phy0_tx_flit[144]``
   * - 2
     - 11,943
     - 0.6%
     - -97.4
     - -102.0
     - +0.1
     - ``phy0_tx_flit[319]``
   * - 3
     - 11,934
     - 0.6%
     - -2.5
     - -7.9
     - +0.1
     - ``ahb_hrdata[6]``

In run 3 five ``ahb_hrdata`` outputs miss by up to 2.5 ps: u_regs sits in the
middle of the reserve, and its read data reach the east pins with 382 ps
against the 500 ps output budget. Between partitions the worst is
``u_port3`` to ``u_switch/in3_req_dst[0]``, +45.3 ps: the request crosses port 2
as a plain wire, as planned. ``make -C flow fls_top-check`` passes: pins on
their edges, ports 2 and 3 mirrored, channels of at most 10.4 um, nothing in
the reserve but u_regs' cells, all 2,568 PHY pins under their port pins, six
top chains of 723 flops.

Global route estimate
---------------------

``make -C flow fls_top-route-estimate`` on run 3 (M2-M7, 25 minutes on one
thread) finished with congestion: 843 congested cells, 815 tracks of
horizontal and 28 of vertical overflow, all at x 125 to 250 um and y 75 to
150 um, near the switch's east edge. The nets are port 3's flits into
``u_switch/in3_flit`` (seven nets with 112 cells each lead the list): they
cross port 2 on M6 from the east channel and must drop to M4 for the switch's
pins in the 10 um channel, where port 2's own 578 lane wires arrive on M4. A
fix for the next run: put the switch's slots 0 and 1 (the buses of ports 0 and
3) on M6 pins between its M6 straps, so that those buses never leave M6.

The picture ``fls_top_placed.png`` shows run 3 after ``3_6_place_repair_timing``
(partitions blue, flops red, logic green, buffers orange).

Not checked: clock tree (the top's tree reaches the partitions' clock pins,
whose insertion is inside their models), routing, IR drop and the supply
connection to the partitions beyond pdngen's own messages (a few
``PDN-0110`` where an M7 strap only grazes the switch's M6 pins).

Run 4
-----

Run 4 (commit b0c8442) places the top again on views of fls_switch place 4
(the switch that carries only the flit body, slow, fast and typical views) and
the port views of run 5. ``signoff run --early`` on its ``3_place.odb`` with
these views passes every judged item (lock, placement, exceptions,
constrained 19 of 19, sdc 21 of 21); run 3's views had left 50 switch inputs
(the ports' constant overlay bits) unconstrained.

Setup repair ended worse than in run 3::

    final |      11 |     578 |       41 |      6 |    40 |    +0.0% |  -88.515 |   -21456.6 |     -242.9 |      6 | ahb_hrdata[2]

The six failing endpoints are AHB read-data outputs from u_regs to the east
pins against their 500 ps budget (run 3 missed five of them by 2.5 ps).
``make -C flow fls_top-report`` on run 4 (setup -89.9 ps, TNS -259.8 ps at
SS; hold +0.1 ps at FF; 3.0% SLVT) gives the worst path::

    u_regs/route_index_q[0]  SDFHx4_ASAP7_75t_SL   QN          55.9
    rebuffer6132, rebuffer6133, place5230, u_regs/rebuffer6141,
    u_regs/rebuffer6139, u_regs/rebuffer6134 (six buffers)    252.4
    OA211x2, OA21x2, OR4x1, AND4x2, OR3x2 (route entry select) 409.8
    place3912  BUFx12f, then ahb_hrdata[2]                     471.9
    required 382.0 (909 - 27 uncertainty - 500 output budget)  -89.9

The registered route index is binary and fans out to the select of all 32
route entries, so repair strings six buffers ahead of a five-level select.
The read data then has 382 ps from the registered address for the whole
select. A one-hot word select registered in the address phase (the
specification's own rule for the data phase) removes the decode and most of
the fanout; that RTL change is the next step and has not been made.
