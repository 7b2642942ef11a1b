Integration notes
=================

Burbot-FLS is delivered as one hard block, ``fls_top``, about 445 x 178 um in the
base revision and about 400.5 x 178 um in the narrow one. It sits with its long
edge on the PHY PCS to the south, the coherence engine to the north and the AHB
fabric to the east. The block has one functional clock, one asynchronous reset and
one supply pair. The ports and registers are described in the interface
description (Burbot-FLS interface).

The widths assume a switch partition 46 um wide. The switch at ``N_HOLD`` 2 comes
out wider, and the outline grows with it (Burbot-FLS specification, Partition
sizes).


Hand-off views
--------------

``make handoff`` writes the views below under ``build/handoff/fls_top/``
from the routed top (``flow/common/handoff.tcl`` and
``flow/common/abstract.tcl``; first built from top route run 6). Two rows
are not built yet: the kit has one set of RC rules, so the SPEF is one file
(``fls_top.spef``) for every corner, and no pin order file is written. The
narrow revision has no top run. The partitions' own views, which the top
reads, stay under ``build/flow/views/`` (``make -C flow fls_port-views
fls_switch-views``, one corner a session). Nothing under ``build/`` is
committed.

==================  ================================  ===================================
View                File                              Note
==================  ================================  ===================================
layout              ``fls_top.gds``                   partitions and SRAMs merged
abstract            ``fls_top.lef``                   pins, M1-M7 obstruction, M7 supply
                                                      straps as pins
timing              ``fls_top_<corner>.lib``          one per corner (SS, TT, FF)
netlist             ``fls_top.v``                     hierarchical, partitions and SRAMs
                                                      as cells
parasitics          ``fls_top_<corner>.spef``         one per corner
constraints         ``fls_top_func.sdc``,             one per mode
                    ``fls_top_shift.sdc``
pin order           ``fls_top.pins``                  each pin with its edge, layer and
                                                      coordinates
==================  ================================  ===================================

The Liberty models are written in one session per corner, from an SDC without a
driving cell on the clock port, so that each corner's arcs are its own. The
partitions' LEF and Liberty stay under ``build/flow/views/``, their GDS under
each partition's flow results.


Pins
----

Every pin is on the block's edge. The pin order file is the authority for
coordinates. The order below is the rule it follows.

South edge, PHY
~~~~~~~~~~~~~~~

- Ports in order 0, 1, 2, 3 from west to east, each port's pins directly under
  its partition (x 13 to 85, 95 to 167, 233 to 305 and 315 to 387 um).
- Within a port the pins run ``phyN_rx_valid``, ``phyN_tx_valid``, then
  ``phyN_rx_flit[b]`` and ``phyN_tx_flit[b]`` side by side for b = 0 to 319.
- The order runs west to east for ports 0 and 1, and east to west for the mirrored
  ports 2 and 3, so that it matches the partition's own pins.
- Pins are on M5, about one on every second track.

North edge
~~~~~~~~~~

West to east, centred on the switch (x 200 um):

- ``scan_in[23:0]``, ``scan_en``, ``test_mode``, ``fab_rst_n``
- ``lcl_in_valid``, ``lcl_in_flit[287:0]``, ``lcl_in_crd[3:0]``, ``lcl_peer_rdy``
- ``fab_clk``, ``scan_clk``
- ``lcl_rdy``, ``lcl_out_crd[3:0]``, ``lcl_out_valid``, ``lcl_out_flit[287:0]``
- ``scan_out[23:0]``

East edge, AHB
~~~~~~~~~~~~~~

South to north, in the upper part of the edge near ``u_regs``:
``ahb_hsel``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
``ahb_hready``, ``ahb_haddr[11:0]``, ``ahb_hwdata[31:0]``, ``ahb_hrdata[31:0]``,
``ahb_hreadyout``, ``ahb_hresp``.


Clock and reset
---------------

- ``fab_clk`` runs at 1.1 GHz. Our insertion delay from the pin to the registers is
  at most 595 ps at SS, with at most 100 ps of skew, in both revisions.
- The PHY PCS and the coherence engine balance their clocks to our insertion
  delay. Our port budgets (320 ps PHY, 410 ps local, 500 ps AHB) count from the
  mean clock arrival at our registers.
- ``scan_clk`` comes from the tester and is used only with ``test_mode`` 1. The two
  clocks never run at once.
- ``fab_rst_n`` may be asserted at any time. It must stay low for at least 4
  ``fab_clk`` cycles with the clock running, and its release may come at any time
  because it is synchronized inside.
- No chip-level clock gate is needed. The block gates its own clocks.


Power
-----

- The supply pins are the top's M7 straps, VDD and VSS, which run north to south
  over the whole height.
- The chip feeds them with vias where its M8 straps cross them. The
  specification assumes an M8 strap pitch of 40 um, so each M7 strap has four or
  five feed points.
- Static IR drop is at most 3% from the block's pins to any cell. The block
  takes 2.0% in the top and 1.0% inside a partition. A wider M8 pitch needs a new
  IR run.
- The 40 SRAMs are fed inside the block. Their estimated power is 70 mW in all,
  17.5 mW under each port partition.


Scan
----

- There are 24 chains, each from ``scan_in[k]`` to ``scan_out[k]``, at most 1,000
  flops long. Chains 0 to 11 are in the ports (three each), 12 to 17 in the switch
  and 18 to 23 in the top's own logic.
- Shift runs at up to 100 MHz with ``test_mode`` 1 and ``scan_en`` 1. The reset is
  held off in ``test_mode``, and the clock gates pass the clock while ``scan_en``
  is 1.
- The chain lengths and orders are in the scan report of each level's build.


Coherence engine
----------------

- The engine need not share ``fab_rst_n``. Each side can be reset alone.
- The engine drives ``lcl_peer_rdy`` low during its own reset and whenever it
  cannot take flits.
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
  each way, because the ``INIT`` quiet time must cover a full round trip (Burbot-FLS
  specification, Why the quiet time).
- The far end runs the same link protocol. A port whose partner never comes up
  stays out of ``UP``, and the other ports are not affected.


Software
--------

- After reset, software writes ``NODE_ID`` and the 32 ``ROUTE`` entries, then
  sets ``PORT_ENABLE``.
- Route tables must be deadlock-free. With one buffer class a VN, the routes of all
  nodes together must have no cycle of channel dependencies in any VN. The block
  does not check this.
- Software changes ``ROUTE`` or ``NODE_ID`` only while no traffic for the entries
  concerned is in flight.
- Software reads ``LINK_STATE`` to see a link come up and the counters for errors.
  Counters saturate and are cleared by a write.


Narrow revision
---------------

After base sign-off the block cedes the east 10% of its width (44.5 um) to the
snoop filter.

- The die becomes about 400.5 x 178 um.
- The AHB pins move to the new east edge in the same order and at the same
  heights. No other pin moves.
- ``u_regs`` moves from the east reserve into the north strip.
- The port partition's database is frozen. Its four instances keep their places,
  so the PHY, local, clock and test pins keep their coordinates.
- The netlist is frozen. The switch partition is placed and routed again about
  10% shorter (46% to 51% utilization), and the top is placed and routed again.
- The narrow revision is made from the base database by an ECO script and has its
  own sign-off configuration with the same limits. Its views replace those of the
  base revision for chips that take the narrow block.
