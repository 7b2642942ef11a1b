Integration notes
=================

Burbot-FLS is delivered as one hard block, ``fls_top``, in two revisions. The
base revision has an east reserve of 10% of its width. The narrow revision cedes
that strip to the snoop filter and is otherwise the same block: the same
netlist, the same port partitions and every pin but the AHB pins at the same
coordinates. The block sits with its long edge on the PHY PCS to the south, the
coherence engine to the north and the AHB fabric to the east. It has one
functional clock, one asynchronous reset and one supply pair. The ports and
registers are described in the interface description (Burbot-FLS interface).

=============  =====================  ==========  ===============================
Revision       Die (um)               Aspect      Source
=============  =====================  ==========  ===============================
base           452.736 x 184.680      2.45:1      top run 18b (routed)
narrow         407.462 x 184.680      2.21:1      narrow ECO run 7e (routed)
=============  =====================  ==========  ===============================

The narrow die is 90% of base's width, to the manufacturing grid, at the same
height and origin, so its aspect is 0.9 of base's. The figures below come
from the layouts of the repaired RTL: base's top run 18b (base run 18) and
the narrow revision's ECO run 7 with its top's size stage run again (run
7e), each with its top's sign-off run.


Hand-off views
--------------

``make handoff`` writes both revisions' views from their routed tops:
``make handoff-base`` to ``build/handoff/fls_top/`` and ``make
handoff-narrow`` to ``build/handoff/fls_top_narrow/``. Nothing under
``build/`` is committed.

==================  ================================  ===================================
View                File                              Note
==================  ================================  ===================================
layout              ``fls_top.gds``                   partitions and SRAMs merged
abstract            ``fls_top.lef``                   pins, M1-M7 obstruction, M7 supply
                                                      straps as pins
timing              ``fls_top_<corner>.lib``          slow, typical and fast
netlist             ``fls_top.v``                     partitions and SRAMs as cells
parasitics          ``fls_top_<corner>.spef``         SS, TT and FF
constraints         ``fls_top_func.sdc``,             one per mode, as OpenSTA reads
                    ``fls_top_shift.sdc``             the project's SDC
pin order           ``doc/pins/fls_top_base.txt``,    committed, written by
                    ``doc/pins/fls_top_narrow.txt``   ``make pin-orders``
==================  ================================  ===================================

- Each Liberty model is written in a session of its own, from the SDC without
  driving cells, so that each corner's arcs are its own. The typical model
  reads the partitions' typical views.
- ASAP7 has one set of RC rules, so the three SPEF files of a revision hold the
  same extraction.
- The partitions' own LEF and Liberty stay under ``build/flow/views/`` (base)
  and ``build/flow/views_narrow/`` (the narrow switch). The narrow top uses
  base's port views and GDS unchanged.
- The views come from the routed tops of base's top run 18b and narrow ECO
  run 7e.


Pins
----

Every signal pin is on the block's edge. The pin order files list every pin
edge by edge, with its layer and centre, and are the authority for coordinates.
They are generated from the routed databases by ``scripts/pin_order.tcl``.

=======  ======================================  ======  ==========  ==========
Edge     Interface                               Pins    Layers      Order
=======  ======================================  ======  ==========  ==========
south    PHY PCS, ports 0 to 3                   2,568   M3          west to east
north    local port, clock, reset, test          641     M3, M5      west to east
east     AHB-Lite                                86      M4          south to north
west     none                                    0
=======  ======================================  ======  ==========  ==========

- South: each port's 642 pins lie directly under its partition, ports 0 to 3
  from west to east. Within a port the receive and transmit bits alternate.
- North: the local flit bits alternate in and out over the local adapter, with
  the clock, reset, test and scan pins in the middle over the switch
  (``fab_clk`` at x 189.990 um).
- East: ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
  ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``, ``ahb_hrdata``,
  ``ahb_hreadyout``, ``ahb_hresp``, each bus from bit 0 up, from y 72.540 um
  (``ahb_hsel``) up.
- In the narrow revision the 86 AHB pins stand on the new east edge, with
  their centres at x 407.414 um in place of 452.688 um, in the same order, on
  the same layer and at the same pitch, the whole field raised by 70.416 um
  (``ahb_hsel`` at y 142.956 um, ``ahb_hresp`` at y 182.556 um), beside the
  register block, which stands over port 3 once the east reserve is gone (the
  late change keeps their order; at base's heights the read data crossed
  about 130 um). The other 3,209 pins keep base's coordinates (``make
  pin-moves`` on narrow ECO run 7e's routed database; ``doc/pins/fls_top_narrow.txt``).


Clock and reset
---------------

- ``fab_clk`` runs at 1.1 GHz. The insertion delay over all levels is at most
  595 ps at SS, with at most 100 ps of skew, in both revisions.
- The PHY PCS and the coherence engine balance their clocks to the mean arrival
  at our registers, from which our port budgets count (320 ps PHY, 410 ps
  local, 500 ps AHB). The table gives that arrival at SS over all flops of
  all levels, timed flat on each revision's sign-off outputs by ``make
  measure-clock`` (base) and ``make -f eco/narrow/Makefile measure-clock``
  (narrow), the same script for both.

=============  ==========  ========================================================
Revision       SS          Source
=============  ==========  ========================================================
base           480.1 ps    mean over all 15,931 flops (431.5 to 514.3 ps), top
                           run 18b
narrow         491.3 ps    mean over all 15,931 flops (454.1 to 527.5 ps), narrow
                           ECO run 7e
=============  ==========  ========================================================

- Flat at SS: insertion 514.3 ps and skew 82.8 ps over all levels in base,
  527.5 ps and 73.4 ps in narrow, within 595 ps and 100 ps. The partitions'
  own trees meet their budgets. The top tree at the partition clock pins
  (319.7 ps base, 332.9 ps narrow, against 300 ps) and the crossings between
  partition and top registers (up to 63.7 ps base and 66.2 ps narrow, against
  25 ps) are open items.
- ``scan_clk`` comes from the tester and is used only with ``test_mode`` 1. The
  two clocks never run at once.
- ``fab_rst_n`` may be asserted at any time. It must stay low for at least 4
  ``fab_clk`` cycles with the clock running, and its release may come at any
  time because it is synchronized inside.
- No chip-level clock gate is needed. The block gates its own clocks.


Power
-----

- The supply pins are the top's M7 straps, VDD and VSS, which run north to
  south over the whole height (0.544 um wide, 5.4 um pitch).
- The IR figures assume that the chip feeds them with vias where its M8 straps
  cross them, at an M8 pitch of 40 um from y 20 um (rows at y 20, 60, 100 and
  140 and 180 um). That gives 415 feed points a net in base and 375 in narrow, listed in
  ``signoff/fls_top.sources.toml`` and ``signoff/fls_top_narrow.sources.toml``.
  A wider M8 pitch needs a new IR run.
- Static IR drop is at most 3% from the block's pins to any cell: 2.0% in the
  top and 1.0% inside a partition.
- The 40 SRAMs are fed inside the block. Their estimated power is 70 mW in all,
  17.5 mW under each port partition. The block's power at TT is 136.84 mW in
  base and 136.56 mW in narrow, estimates (the tops' sign-off runs on top
  run 18b and narrow ECO run 7e, which rest on the partitions' abstracts
  and the SRAMs' typical view).
- Sign-off's own IR check at the top loads each hardened partition at one row
  and reads 3.11% / 3.26%; the project's solve with each partition's current
  where its cells are stands in (``make measure-ir-top``, ``make
  measure-ir-sum``: 0.964% / 1.038% base and 0.964% / 1.116% narrow against
  2.0%, estimates; open item).


Scan
----

- There are 24 chains, each from ``scan_in[k]`` to ``scan_out[k]``, stitched
  once in base and kept as they are in narrow.

==========  ==========  ============================
Chains      Level       Flops a chain
==========  ==========  ============================
0 to 11     fls_port    499 to 500 (three a port)
12 to 17    fls_switch  904 to 905
18 to 23    fls_top     750 to 751
==========  ==========  ============================

- Shift runs at up to 100 MHz with ``test_mode`` 1 and ``scan_en`` 1. The
  tester drives inputs 4 to 6 ns after the ``scan_clk`` edge and strobes
  outputs 7.5 ns after it.
- The reset is held off in ``test_mode``, and the clock gates pass the clock
  while ``scan_en`` is 1.


Narrow revision
---------------

The narrow revision is built by ``make narrow`` (``eco/narrow/``) from base's
databases, which base's own flow makes. The frozen items are checked by
sign-off's ``frozen`` check against base's routed databases.

- The netlist of every level is frozen, with base's scan chains. Only cell
  sizes and buffers may differ.
- The port partition is frozen: the narrow top reads base's port LEF, Liberty
  and GDS, and ``make -f eco/narrow/Makefile check-port`` compares their
  digests with those taken when the narrow floorplan was made. The four
  instances keep their places and orientations.
- Every pin but the AHB pins keeps base's coordinates, and the AHB pins keep
  base's order (``pin_order`` and ``pins`` frozen, the AHB pins excepted).
- The switch is placed and routed again in its place in the row and at base's
  width, at 51% utilization: 0.27 um shorter than the first-pass base, whose
  cells without their hold buffers already fill 50.9% of its core.
- ``u_regs`` moves from the east reserve into one region over port 3, from
  port 3's top edge to the core's north edge, beside the raised AHB pins.


Open items
----------

- Release 1.0 (tag ``v1.0``, commit 06078cb) was built on the RTL before
  the repairs of the local link and the retry timer; the figures here are
  those of the repaired RTL's layouts.
- Neither top is signed off; their timing and IR figures in this item rest
  on the partitions' abstracts and the SRAMs' typical view and are
  estimates. Base's top (top run 18b): setup at SS +18.7 ps, hold +5.7 ps;
  open on its IR row, a tool limit with the project's solve standing in
  (0.964% / 1.038%), its die (83,611 um2 against 80,000) and the
  partitions' verdicts (``levels``). The narrow top (narrow ECO run 7e):
  setup at SS +19.3 ps, hold +1.5 ps, the frozen netlist and pins pass;
  open on the same IR tool limit, its die (75,250 um2 against 72,000) and
  the port's OPEN verdict.
- The port partition passes every check but its die-area goal (10,518.6 um2
  against 9,650). The switch passes in both revisions.
- Flat timing passes in both revisions (func setup at SS +2.6 ps in base,
  +3.3 ps in narrow, estimates on the SRAMs' typical view; hold and shift
  pass). The flat clock measure
  misses on the top tree and the crossings (above), in both revisions.


Coherence engine
----------------

- The engine need not share ``fab_rst_n``. Each side can be reset alone.
- The engine drives ``lcl_peer_rdy`` low during its own reset and whenever it
  cannot take flits, for any number of cycles, one included.
- A flit can still appear on ``lcl_out_valid`` in the first cycle in which
  ``lcl_peer_rdy`` is low, and the engine takes it. No flit follows until the
  link rises again and the engine has announced its entries.
- When the link falls, ``lcl_rdy`` is 0 for the next 8 cycles, so the link is
  down for at least 9 cycles. Apart from these cycles, ``lcl_rdy`` equals
  ``ahb_hreadyout``.
- When the link goes down (``lcl_rdy`` or ``lcl_peer_rdy`` low), the engine
  drops every credit it holds for our ingress and stops sending.
- When both levels are high again, the engine announces each free entry of its
  buffer once on ``lcl_out_crd``, and we announce ours on ``lcl_in_crd``.
- The engine holds at least 3 flits a VN for the full rate, and at most 31.


PHY and link partners
---------------------

- The PHY passes link flits unchanged in both directions, without flow control.
- For the full rate it adds at most 20 cycles each way beyond a direct register
  to register connection.
- A link restart is safe only while the PHY and channel add at most 26 cycles
  each way, because the ``INIT`` quiet time must cover a full round trip
  (Burbot-FLS specification, Why the quiet time).
- The far end runs the same link protocol. A port whose partner never comes up
  stays out of ``UP``, and the other ports are not affected.


Software
--------

- After reset, software writes ``NODE_ID`` and the 32 ``ROUTE`` entries, then
  sets ``PORT_ENABLE``.
- Route tables must be deadlock-free. With one buffer class a VN, the routes of
  all nodes together must have no cycle of channel dependencies in any VN. The
  block does not check this.
- Software changes ``ROUTE`` or ``NODE_ID`` only while no traffic for the
  entries concerned is in flight.
- Software reads ``LINK_STATE`` to see a link come up and the counters for
  errors. Counters saturate and are cleared by a write.
