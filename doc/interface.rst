Burbot-FLS interface
====================

Everything at the ports of ``fls_top`` is synchronous to ``fab_clk`` in functional
mode, except ``fab_rst_n``, which is asynchronous. There are four fabric PHY
ports, one local port to the coherence engine, one AHB-Lite register port, and the
clock, reset and test pins. The link protocol, the switch and the pipeline are
described in the specification (Burbot-FLS specification). This page gives what is needed to
drive and check the block from its pins.


Ports
-----

PHY PCS, port N (N = 0 to 3), south edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ===  =====  ==================================================
Port                   Dir  Width  Meaning
=====================  ===  =====  ==================================================
``phyN_rx_flit``       in   320    link flit from the PHY
``phyN_rx_valid``      in   1      ``phyN_rx_flit`` holds a flit this cycle
``phyN_tx_flit``       out  320    link flit to the PHY, registered
``phyN_tx_valid``      out  1      ``phyN_tx_flit`` holds a flit, registered
=====================  ===  =====  ==================================================

Local port to the coherence engine, north edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ===  =====  ==================================================
Port                   Dir  Width  Meaning
=====================  ===  =====  ==================================================
``lcl_in_flit``        in   288    fabric flit from the engine, overlay bits zero
``lcl_in_valid``       in   1      ``lcl_in_flit`` holds a flit this cycle
``lcl_in_crd``         out  4      one-cycle pulse on bit v returns one credit of
                                   VN v, registered
``lcl_out_flit``       out  288    fabric flit to the engine, registered
``lcl_out_valid``      out  1      registered
``lcl_out_crd``        in   4      one-cycle pulse on bit v returns one credit of
                                   VN v
``lcl_rdy``            out  1      level, 1 when our side of the link can run,
                                   decoded from registers
``lcl_peer_rdy``       in   1      level, 1 when the engine's side can run
=====================  ===  =====  ==================================================

AHB-Lite, east edge
~~~~~~~~~~~~~~~~~~~

=====================  ===  =====  ==================================================
Port                   Dir  Width  Meaning
=====================  ===  =====  ==================================================
``ahb_hsel``           in   1      slave select
``ahb_haddr``          in   12     byte address, bits 11:2 decoded
``ahb_htrans``         in   2      bit 1 marks NONSEQ or SEQ
``ahb_hwrite``         in   1      1 write, 0 read
``ahb_hsize``          in   3      not decoded, every access is a word
``ahb_hwdata``         in   32     write data, in the data phase
``ahb_hready``         in   1      previous transfer complete
``ahb_hrdata``         out  32     read data, in the data phase
``ahb_hreadyout``      out  1      0 while the register logic is in reset
``ahb_hresp``          out  1      always 0 (OKAY)
=====================  ===  =====  ==================================================

Clock, reset and test, north edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ===  =====  ==================================================
Port                   Dir  Width  Meaning
=====================  ===  =====  ==================================================
``fab_clk``            in   1      functional clock, 0.909 ns
``fab_rst_n``          in   1      asynchronous reset, active low
``scan_clk``           in   1      scan clock, 10 ns
``scan_en``            in   1      scan shift enable
``test_mode``          in   1      1 selects ``scan_clk`` and holds the reset off
``scan_in``            in   24     chain inputs
``scan_out``           out  24     chain outputs
=====================  ===  =====  ==================================================

Scan bits [3p+2:3p] are the chains of ``u_port<p>``, bits [17:12] those of
``u_switch`` and bits [23:18] those of the top's own logic.

Budgets
~~~~~~~

==================  =========  ============  =============  ===========
Interface           Mode       Input delay   Output delay   Counted from
==================  =========  ============  =============  ===========
``phy*``            func       320 ps        320 ps         mean clock
``lcl_*``           func       410 ps        410 ps         mean clock
``ahb_*``           func       500 ps        500 ps         mean clock
every port          shift      2.5 ns        2.5 ns         ``scan_clk``
                                                            at its pin
==================  =========  ============  =============  ===========

- Functional budgets count from the mean arrival of the clock at our registers,
  because the PHY and the engine balance their clocks to our insertion delay (at
  most 595 ps).
- An input delay is the time after the edge at which the signal reaches our pin.
  An output delay is the time the receiver needs before the next edge.
- Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF.
- ``fab_rst_n`` is synchronized inside and has no budget. ``test_mode`` and
  ``scan_en`` are held static in each mode.


Reset
-----

- ``fab_rst_n`` takes effect asynchronously at the synchronizer and reaches every
  register at the next ``fab_clk`` edges. It must stay low for at least 4
  ``fab_clk`` cycles with the clock running.
- After ``fab_rst_n`` rises, the internal resets release at the third edge that
  samples the release, and the logic runs from the next edge. This may vary by one
  cycle with the release's timing.
- During reset, every PHY port is ``DOWN`` (``phyN_tx_valid`` 0, ``phyN_rx_*``
  ignored), ``lcl_rdy`` is 0 and ``ahb_hreadyout`` is 0.
- After reset, ``ahb_hreadyout`` and ``lcl_rdy`` rise at the same edge. That
  edge still falls in reset. The first transfer that is taken has its address
  phase at the next edge, and one at the rising edge completes with OKAY and no
  effect (a read returns 0).


PHY timing
----------

- ``phyN_tx_valid`` is 0 in reset and while the port is ``DOWN``. From the port's
  entry to ``INIT`` it is 1 in every cycle, each cycle carrying a data flit or a
  control flit, until the port returns to ``DOWN``. When it is 0,
  ``phyN_tx_flit`` has no defined value.
- A ``PORT_ENABLE`` write that lands at edge W changes the port's state at W+2.
  ``LINK_STATE`` shows it in a data phase from W+3, and ``phyN_tx_valid`` follows
  from W+4.
- The PHY may deliver a flit in any cycle on ``phyN_rx_valid``. Gaps are allowed.
  There is no backpressure, and every flit presented is taken.
- A flit with a bad CRC is counted and dropped. Sequence and link state rules
  decide whether a good flit is used.
- The PHY and channel may add at most 20 cycles each way (P in the specification)
  for one flit a cycle to be sustained. A flit launched at edge T is then captured
  by the far input register by T+21.
- The link partner runs the same link protocol. A disabled partner sends nothing.
  Our port then leaves ``UP`` after ``cfg_n_reinit`` retry timeouts, once it has
  flits to send, and waits in ``INIT`` until the partner returns.

Control flits seen on ``phyN_tx_flit``:

==========  =======================================================================
State       Fields
==========  =======================================================================
``INIT``    kind 0, seq 0, vn 0, dst 0, payload[1:0] 1, ack 255, nack 0, crd_cnt 0
``READY``   as ``INIT`` with payload[1:0] 2
``UP``      payload[1:0] 3, current ack, nack and credit count
==========  =======================================================================

``crd_vn`` steps 0, 1, 2, 3 on every flit sent in every state.


Local port timing
-----------------

The link of the local port is up while ``lcl_rdy`` and ``lcl_peer_rdy`` are both
high. We register the pair, so our side acts one cycle after both are seen high,
and stops one cycle after the link falls.

- ``lcl_peer_rdy`` may be low for any number of cycles, one included.
- When the link falls (``lcl_peer_rdy`` low after a cycle with both levels high),
  ``lcl_rdy`` is 0 from the next edge for 8 cycles, whatever ``lcl_peer_rdy``
  does. The link is therefore down for at least 9 cycles.
- Apart from these 8 cycles, ``lcl_rdy`` equals ``ahb_hreadyout``.

Ingress (engine to block)
~~~~~~~~~~~~~~~~~~~~~~~~~

- The engine holds no credits while the link is down. When the link rises, we
  send one ``lcl_in_crd[v]`` pulse for each free entry of VN v, one a cycle, with
  all VNs together (two for an empty VN). An entry still occupied at the rise
  returns its credit when it is granted.
- The engine counts a ``lcl_in_crd`` pulse only when ``lcl_rdy`` and
  ``lcl_peer_rdy`` are both high in the cycle in which it is seen.
- The engine sends a flit of VN v only while it holds a credit for v, and spends
  one credit per flit. It launches ``lcl_in_flit`` with ``lcl_in_valid`` from its
  register at an edge, and we capture it at the next edge. The overlay bits
  (287:263) must be 0.
- We pulse ``lcl_in_crd[v]`` one cycle after the switch grants the flit. For the
  full rate the engine samples a pulse at an edge and may launch the next flit at
  the following edge. The loop is then 6 cycles, and up to 2 cycles more still
  sustain one flit a cycle with the VNs evenly used.
- A flit counts only in a cycle where ``lcl_in_valid``, ``lcl_rdy`` and
  ``lcl_peer_rdy`` are all high. A flit launched at the edge that lowers
  ``lcl_peer_rdy`` is therefore not taken, and the engine must not send one then.
  After that, ``lcl_in_valid`` is ignored until the link rises again.
- A flit sent without a credit is a protocol error of the engine, and its outcome
  is not defined.

Egress (block to engine)
~~~~~~~~~~~~~~~~~~~~~~~~

- We send a flit on ``lcl_out_flit`` with ``lcl_out_valid`` for one cycle, only
  with a credit for its VN. The engine takes every flit. Flits of one VN from one input
  arrive in order. The overlay bits are 0.
- A flit can still appear on ``lcl_out_valid`` in the first cycle in which
  ``lcl_peer_rdy`` is low, sent with a credit of the link that fell, and the
  engine takes it. From the next cycle no flit comes until the link rises again
  and the engine has announced its entries.
- When the link rises, the engine announces each free entry of its buffer with
  one ``lcl_out_crd[v]`` pulse. Afterwards it pulses once for each entry it frees.
- A pulse counts only when ``lcl_rdy`` and ``lcl_peer_rdy`` are both high in the
  cycle in which it is seen. Several VNs may pulse in the same cycle.
- For the full rate the engine holds at least 3 flits a VN (the egress loop is 10
  cycles when it returns a credit at the edge it takes the flit). It announces at
  most 31 a VN.
- While the link is down, flits for the local output are dropped and counted in
  ``LOCAL_DISCARD``. This covers flits that the switch discards and flits that
  were already past the switch when the link dropped. Both can come in one cycle
  (the counter then adds 2).


AHB timing
----------

- A transfer's address phase is registered at the edge where ``ahb_hsel``,
  ``ahb_htrans[1]`` and ``ahb_hready`` are all 1. ``ahb_haddr[11:2]`` selects the
  word. ``ahb_haddr[1:0]`` and ``ahb_hsize`` are not decoded.
- There are no wait states. A write lands at the next edge (the end of the data
  phase). It takes ``ahb_hwdata`` and the register changes at that edge.
- A read drives ``ahb_hrdata`` during the data phase with the register's value in
  that cycle.
- A read that directly follows a write to the same register returns the written
  value.
- An address phase at an edge that falls in reset, the edge at which
  ``ahb_hreadyout`` rises included, is not taken. Its data phase waits while
  ``ahb_hreadyout`` is 0 and then completes with OKAY. A write has no effect and
  a read returns 0.
- Unmapped addresses read 0 and ignore writes. Writes to read-only registers are
  ignored, except that a write to a counter clears it.


Register map
------------

All registers are 32 bits. Bits not listed read 0 and ignore writes.

=====================  ==================  ======  ===========  ======================================
Offset                 Name                Access  Reset        Fields
=====================  ==================  ======  ===========  ======================================
0x000                  ``NODE_ID``         RW      0            [4:0] own node id
0x004                  ``PORT_ENABLE``     RW      0            [3:0] bit p enables port p
0x008                  ``RETRY_TIMEOUT``   RW      256          [15:0] cycles with unacknowledged
                                                                flits since the last ack
                                                                progress, valid NACK or timeout,
                                                                before a replay
0x00C                  ``N_REINIT``        RW      4            [3:0] timeouts in a row that send
                                                                the port to ``INIT``
0x010                  ``ERR_INJECT``      W       0            [3:0] writing 1 to bit p corrupts
                                                                the next data flit of port p. A
                                                                write that lands at edge W
                                                                corrupts the first data flit on
                                                                ``phyN_tx_flit`` at W+3 or later.
0x014                  ``LOCAL_DISCARD``   RC      0            [15:0] flits dropped for output 4
0x080 + 4n             ``ROUTE[n]``        RW      0            [2:0] output for destination n
                                                                (n = 0 to 31), 5 to 7 mean 4
0x100 + 0x20p          ``LINK_STATE[p]``   RO      0            [1:0] 0 DOWN, 1 INIT, 2 READY,
                                                                3 UP
0x104 + 0x20p          ``CRC_ERR[p]``      RC      0            [15:0] flits with a bad CRC
0x108 + 0x20p          ``SEQ_ERR[p]``      RC      0            [15:0] good data flits ahead of
                                                                sequence or refused for space
0x10C + 0x20p          ``NACK[p]``         RC      0            [15:0] NACKs sent
0x110 + 0x20p          ``TIMEOUT[p]``      RC      0            [15:0] retry timeouts
0x114 + 0x20p          ``REPLAY[p]``       RC      0            [15:0] replays started, also a
                                                                replay that resends nothing
                                                                because every flit was
                                                                acknowledged by the time it
                                                                started
0x118 + 0x20p          ``DISCARD[p]``      RC      0            [15:0] flits for port p dropped,
                                                                by the port or the switch
=====================  ==================  ======  ===========  ======================================

Access RC means read-only, cleared by any write. p is the port, 0 to 3. ``ERR_INJECT``
reads 0.

- ``NODE_ID`` and ``ROUTE`` decide the output of each request. A destination equal
  to ``NODE_ID`` goes to output 4 whatever its ``ROUTE`` entry.
- ``RETRY_TIMEOUT`` and ``N_REINIT`` are used with values of 1 and above. The
  outcome of 0 is not defined.

Counters
~~~~~~~~

- Counters are 16 bits and saturate at 0xFFFF.
- Any write to a counter clears it, whatever the data.
- If a write and an event fall on the same edge, the write wins and the counter
  reads 0 afterwards.
- ``DISCARD[p]`` adds the port's drops (flits from the switch while the port is not
  ``UP``) and the switch's drops for output p (discard mode and flushed holding
  entries). Both can come in one cycle, and it then adds 2, still saturating.
- An event counts at the edge after its pulse leaves the partition. A read shows
  the count as it stands in the data-phase cycle.


Where requests meet
-------------------

===========================================  ===================================================
Case                                         Outcome
===========================================  ===================================================
write to a counter on the edge it counts     the write wins, the counter is 0
port and switch drops in one cycle           ``DISCARD[p]`` adds 2
two inputs request one output                one is granted a cycle, round robin, the order
                                             between inputs is free
two VNs of one input are eligible            one is granted a cycle, round robin, the order
                                             between VNs is free
flits of one VN from one input to one        delivered in the order they arrived
output
a credit return and a grant on the same      both apply
credit in one cycle
``ERR_INJECT`` write during a replay         the next data flit sent, which is a replayed
                                             one, has a bad CRC. If the far end has no
                                             NACK outstanding it NACKs it and the replay
                                             restarts from it. If the corrupted flit is
                                             the first of the replay, the far end's NACK
                                             is still outstanding, and recovery waits for
                                             the retry timeout.
two ``ERR_INJECT`` writes for a port before  one flit is corrupted
it sends a data flit
``ERR_INJECT`` while the port is not ``UP``  the first data flit after ``UP`` is corrupted
``PORT_ENABLE`` bit cleared during a         the port goes ``DOWN`` at once and the replay
replay                                       stops. Unacknowledged flits are lost and not
                                             counted. Flits for the port are dropped and
                                             counted. Committed received flits are
                                             still delivered.
``PORT_ENABLE`` bit set again                the port enters ``INIT``, drains its committed
                                             entries and comes up with the partner
NACK and retry timeout in one cycle          the replay starts from either point, the order
                                             is free (the far end drops duplicates)
``ROUTE`` or ``NODE_ID`` written with        a request already in the switch keeps its
flits in flight                              output. Requests that reach the switch from the
                                             second edge after the write's data phase use the
                                             new value. A request that meets the write may use
                                             either value. Per-VN order
                                             holds on each route, but order between two
                                             routes to one destination is free.
AHB write then read of one register          the read returns the new value
AHB address phase in reset, the edge at      wait states while ``ahb_hreadyout`` is 0,
which ``ahb_hreadyout`` rises included       then OKAY with no effect (a read returns 0)
holding entry and new arrival at one         the holding entry goes out first
output stage
===========================================  ===================================================

Software changes ``ROUTE`` and ``NODE_ID`` only while no traffic for the entries
concerned is in flight, if it needs a known route for every flit.
