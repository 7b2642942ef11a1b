Burbot-FLS specification
========================

Burbot-FLS is the fabric link and switch layer of the node controller. It joins
four fabric links to the coherence engine. Each link runs a go-back-N protocol
with CRC-32 over 320-bit link flits, and a 5x5 switch moves 288-bit flits between
the four fabric ports and the local port. The block runs on one clock, ``fab_clk``
at 1.1 GHz, in ASAP7.

The ports, budgets and registers seen from outside are in the interface
description (Burbot-FLS interface). Chip integration is covered in the
Integration notes.


Levels and sizes
----------------

The block is built in three levels. Both partitions are hardened on their own and
enter the top as macros with LEF, GDS and Liberty.

================  ================  ========================  ======  =====================
Level             Module            Instances                 Layers  Utilization
================  ================  ========================  ======  =====================
Port partition    ``fls_port``      ``u_port0``..``u_port3``  M1-M5   52%
Switch partition  ``fls_switch``    ``u_switch``              M1-M6   46% base, 51% narrow
Top               ``fls_top``       top's own logic           M1-M7   not set
================  ================  ========================  ======  =====================

- Each port partition holds five ``fakeram7_128x64`` (replay buffer, single port,
  16.72 x 21.6 um) and five ``fakeregfile_64x64`` (receive buffer, 1R1W,
  8.36 x 28 um). The RTL reaches them through ``fls_sram_128x64`` and
  ``fls_sram_64x64``.
- ``fls_pkg::N_HOLD`` sets the holding entries per switch output. It is 2.
- Two revisions share one RTL. ``base`` has the full outline and ``narrow`` cedes
  the east 10% of the width.

The cell counts come from the first synthesis (ORFS ``1_synth``, Yosys, LVT only,
WC corner, each level alone with the partitions as black boxes in the top).
``fls_port`` was run at commit 002d7d6, and ``fls_switch`` and the top at commit
667efab with their RTL not yet committed. The switch was run at both values of
``N_HOLD`` with the same settings. The record is "First synthesis: cell counts".

==========================  ======  ==============================  ===========  ===========
Level                       Copies  Cells each                      Flops each   Cells in all
==========================  ======  ==============================  ===========  ===========
``fls_port``                4       9,336 (10 SRAMs among them)     1,476        37,344
``fls_switch``, N_HOLD 1    1       23,710                          4,447        23,710
``fls_switch``, N_HOLD 2    1       26,700                          5,897        26,700
top's own logic             1       10,623                          4,338        10,623
all, N_HOLD 1                                                                    71,677
all, N_HOLD 2                                                                    74,667
==========================  ======  ==============================  ===========  ===========

- N_HOLD is 2 at this synthesis because it comes nearest the planned
  113,000 cells. A holding entry level costs about 3,000 cells over the five
  outputs (1,450 flops and their muxes), not the 5,800 first estimated.
- Neither value reaches 113,000, and the sizing parameter cannot close the gap.
  The port partition was estimated at 20,000 cells, far above what its function
  needs, because its storage is in SRAM macros. Its two CRC-32 trees are 4,300
  of its 9,336 cells. The planned total stands as a missed estimate and is not
  padded.
- The top's own logic is 10,623 cells against the 10,000 planned, before hold
  buffers.
- The same synthesis at commit 7abb20b, with N_HOLD 2, ``SCAN_SWITCH`` 6 and the
  port's configuration registers, gives 9,338 cells a port, 26,632 for the switch
  and 74,607 in all.

Every size and field position is a parameter of ``fls_pkg``.


Clocks, reset and modes
-----------------------

Clocks
~~~~~~

============  ========  =========  ====================================
Clock         Period    Frequency  Use
============  ========  =========  ====================================
``fab_clk``   0.909 ns  1.1 GHz    functional mode
``scan_clk``  10 ns     100 MHz    scan shift, asynchronous to fab_clk
============  ========  =========  ====================================

``u_clkrst`` selects one of them at the root (``test_mode`` 1 selects
``scan_clk``) and the result, ``clk``, feeds every register at every level. The two
clocks never run at once, so there is no crossing between them. No register runs
on a divided clock.

Reset
~~~~~

``fab_rst_n`` is asynchronous and active low. ``u_clkrst`` passes it through a
two-stage synchronizer (asynchronous assert, synchronous release) and then one
more register stage for each partition instance and one for the top's own logic.
Every copy has the same depth, so all levels leave reset together, at the third
edge that samples the release. Everything but the synchronizer uses
its ``rst_n`` synchronously, so ``fab_clk`` must run while the reset is asserted.
In ``test_mode`` the synchronizer holds the reset released.

A reset of ``fab_rst_n`` alone does the following:

- Every register returns to its reset value. ``PORT_ENABLE`` is 0, so all four
  ports are ``DOWN`` and send nothing. The route table and node id are 0.
- All flits inside the block are lost. This includes the receive, replay, holding
  and local buffers.
- ``lcl_rdy`` is 0 until the reset ends, so the local link is down.
- A link partner sees its link go silent. It leaves ``UP`` after its retry
  timeouts, or at the latest when our port is enabled again and sends ``INIT``.
- After the reset, software writes ``NODE_ID`` and ``ROUTE`` and then
  ``PORT_ENABLE``. The links come up through ``INIT`` as below.

Disabling one port (``PORT_ENABLE`` bit p to 0) puts that port in ``DOWN`` at
once, from any state. It stops sending (``phy<p>_tx_valid`` low) and ignores what
it receives. Its output goes to discard mode in the switch, so flits routed to it
are dropped and counted in ``DISCARD[p]``. Committed entries of its receive buffer
are still read on grants and delivered. Unacknowledged flits in its replay buffer
are lost and are not counted. The other ports carry on unchanged.

When the coherence engine lowers ``lcl_peer_rdy`` (its own reset, for example),
the local link goes down, and ``lcl_rdy`` is 0 for the next ``LINK_QUIET`` (8)
cycles (ready levels below). We ignore ``lcl_in_valid``, serve the ingress
entries that are still occupied, and discard flits routed to output 4 (counted
in ``LOCAL_DISCARD``). A flit on ``lcl_out_valid`` or a ``lcl_in_crd`` pulse can
still come in the first cycle in which ``lcl_peer_rdy`` is low, and none after
it while the link is down. The engine takes that flit. When both ready levels are high again, each
side announces its free entries.

No port accepts a transfer while the logic behind it is in reset:

=============  =========================================================
Interface      While the logic behind it is in reset
=============  =========================================================
PHY port N     the port is ``DOWN``, ``phyN_rx_*`` is ignored and
               ``phyN_tx_valid`` is 0
Local port     ``lcl_rdy`` is 0, so the link is down and
               ``lcl_in_valid`` is ignored
AHB            ``ahb_hreadyout`` is 0
=============  =========================================================

Modes
~~~~~

There are two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0 and
``fab_clk`` runs. In ``shift``, both are 1 and ``scan_clk`` runs.

Scan
~~~~

Scan is full, with every chain inside one partition instance or inside the top's
own logic, and at most 1,000 flops a chain. Each partition declares ``scan_en``,
``scan_in`` and ``scan_out``, with ``scan_out`` tied low in the RTL until the flow
stitches the chains.

=================  ===============  ======  ============================
Level              Parameter        Chains  Top pins
=================  ===============  ======  ============================
``u_port<p>``      ``SCAN_PORT``    3       ``scan_in[3p+2:3p]``
``u_switch``       ``SCAN_SWITCH``  6       ``scan_in[17:12]``
top's own logic    ``SCAN_TOP``     6       ``scan_in[23:18]``
=================  ===============  ======  ============================

``SCAN_ALL`` is 24. The switch has six chains because its 5,897 flops at N_HOLD 2
would exceed 1,000 a chain in five. Clock gates are ``ICGx1_ASAP7_75t_R`` behind
``fls_clkgate``, with ``SE`` on ``scan_en``.


Flit formats
------------

A fabric flit has 288 bits and is used in the switch and at the local port. A link
flit has 320 bits and is used on the PHY. It is the fabric flit with its overlay
filled and a CRC above it. The overlay is zero everywhere except on a link.

===========  =========  ====================================================
Bits         Field      Meaning
===========  =========  ====================================================
255:0        payload
257:256      vn         0 request, 1 snoop, 2 response, 3 non-coherent
262:258      dst        destination node id (32 nodes)
263          kind       1 data, 0 control (overlay)
271:264      seq        sequence number of a data flit (overlay)
279:272      ack        last sequence number received in order (overlay)
280          nack       1 asks for go-back-N from ack+1 (overlay)
282:281      crd_vn     VN whose count is in crd_cnt (overlay)
287:283      crd_cnt    entries freed in that VN, modulo 32 (overlay)
319:288      crc        CRC-32 of bits 287:0 (link flit only)
===========  =========  ====================================================

A control flit has kind 0, seq 0, vn 0 and dst 0. Its ``payload[1:0]`` carries the
sender's link state (``DOWN`` 0, ``INIT`` 1, ``READY`` 2, ``UP`` 3), and the other
payload bits are 0. It carries ack, nack and credit fields like a data flit. A
control flit is never sequenced, written to the receive buffer, stored or
replayed. The transmitter sends one in every cycle that has no data flit, so acks
and credits flow on an idle link.

A flit is believed only if its CRC is good, and then all its fields are believed.

CRC-32
~~~~~~

- Generator x^32 + x^26 + x^23 + x^22 + x^16 + x^12 + x^11 + x^10 + x^8 + x^7 +
  x^5 + x^4 + x^2 + x + 1 (``0x04C11DB7``), from the table in section 2.3 of "A
  Prefetching Scheme for Automatic Repeat-reQuest Fault-Tolerant On-Chip Network".
  Section 2.2 of that paper gives the division it rests on.
- The register starts at all ones. Bits 287 down to 0 are shifted in, most
  significant first, with no reflection and no final inversion. The register's
  bit 31 goes to flit bit 319.
- This equals CRC-32/MPEG-2 over the flit's 36 bytes, bits 287:280 first.
  ``fls_pkg::crc32_flit`` is the reference.
- Because the start value is all ones, the all-zero 288-bit word has the CRC
  ``0x54B292A9``. An all-zero link flit, as a PHY stuck at 0 would give, never
  passes.
- An ``INIT`` control flit with ack 255 and every other overlay field 0 has the
  CRC ``0xF98F54E9``.


Link protocol
-------------

Each port runs one link. Its state is in ``fls_link_ctrl`` and is readable as
``LINK_STATE[p]``. The two ends exchange their states in control flits.

Normal operation
~~~~~~~~~~~~~~~~

The port is ``UP``. Data flits from the switch get the next sequence number and
go out, one a cycle at most, with the current ack and a credit count. Received
data flits are accepted in sequence, and their requests go to the switch. Acks
free the replay buffer and credits return to the switch. Errors are repaired by
go-back-N, described with the transmit side below.

States
~~~~~~

============  ==============================================================
From          To, and when
============  ==============================================================
any           ``DOWN`` at reset, and whenever ``cfg_enable`` is 0
``DOWN``      ``INIT`` when ``cfg_enable`` is 1
``INIT``      ``READY`` when all three hold: at least ``INIT_QUIET`` (64)
              cycles spent in ``INIT``, the receive buffer holds no committed
              entry and no read is in flight, and a good control flit with
              state ``INIT`` or ``READY`` has been received since the quiet
              time ended
``READY``     ``UP`` on a good control flit with state ``READY`` or ``UP``,
              or on a good data flit (which is not accepted)
``UP``        ``INIT`` on a good control flit with state ``INIT`` or ``DOWN``,
              or after ``cfg_n_reinit`` retry timeouts in a row with no ack
              progress
============  ==============================================================

On entry to ``INIT`` the port sets the next sequence number and the expected
number to 0, sends ack 255, holds its sent credit counts and its last-seen partner
counts at 0, empties the replay buffer, discards tentative receive entries,
clears any outstanding NACK, and drives ``sw_hold`` 1 and ``sw_up`` 0. The receive
side clears its registers one edge after the state changes, and the framer covers
that edge (see the framer below).

Committed receive entries are kept. Their requests are already in the switch's
mirror, so they are read on grants as usual (the switch discards them if their
output is down). ``INIT`` waits for them to drain before ``READY``, so the
receive buffer and the mirror always agree.

What each state sends and uses:

=========  ====================  =================  ==================  ===================
State      Sends                 Received data      Ack, nack, credits  Flits from switch
=========  ====================  =================  ==================  ===================
``DOWN``   nothing               ignored            ignored             discarded, counted
``INIT``   control, ``INIT``     ignored            ignored             discarded, counted
``READY``  control, ``READY``    ignored            ignored             discarded, counted
``UP``     data, or control      accepted in        used                framed
           with ``UP``           sequence
=========  ====================  =================  ==================  ===================

- ``sw_up`` is 1 only in ``UP``. ``sw_hold`` is 1 in every other state, and in
  ``UP`` it follows the replay rules below.
- The sent credit counts stay at 0 outside ``UP``, even while committed entries
  drain in ``INIT``.
- A good ``INIT`` received in ``READY`` is expected and ignored.
- ``ev_crc_err`` counts bad flits in ``INIT``, ``READY`` and ``UP``. Nothing is
  counted in ``DOWN``.

Why the quiet time
~~~~~~~~~~~~~~~~~~

A link restart leaves old flits on the wire. If one of them were accepted after
the restart, the expected number would move on and the partner's new flits would
look like duplicates and be dropped without a NACK. So ``INIT`` believes nothing
but control states, and only those received after ``INIT_QUIET`` cycles.

The quiet time must cover a full round trip of the link. Our old flits still
on their way out can move the partner, for example from ``READY`` to ``UP``, and
the partner's replies to them come back after that. Every flit that the partner
framed before it saw our first ``INIT`` must reach us inside the quiet time.
A quiet time that waits only for flits already on their way in lets the partner
keep old data and its expected number while we restart at sequence 0 with a full
set of credits (the Murphi counterexample, Murphi models, Findings).

The round trip is counted from the edge E at which we enter ``INIT``, for a PHY
and channel latency of P cycles each way (defined under the credit loop below).

==============  ==============================================================
Edge            Step
==============  ==============================================================
E               we enter ``INIT``
E+1             our last flit framed in the old state on ``phy_tx_flit``
E+2             our first ``INIT`` flit on ``phy_tx_flit``
E+3+P           it reaches the partner's input register
E+6+P           the partner, if ``UP``, enters ``INIT`` (S2, partner state
                register, state)
E+7+P           the partner's last flit framed in its old state on its
                ``phy_tx_flit``
E+8+2P          that flit in our input register
E+62            first flit whose state we believe in our input register
                (S2 at E+63, partner state register at E+64, the edge at
                which the quiet count reaches ``INIT_QUIET``)
==============  ==============================================================

The round trip is 2P + 8 cycles, and it must end by E+61. Hence 2P + 8 must not
exceed ``INIT_QUIET`` - 3 = 61, and the PHY and channel latency must not exceed
P = 26 cycles each way. This is a limit of the protocol, not only of the rate.
The credit loop below sets the tighter limit of 20.

With the other two conditions met, ``READY`` follows 4 edges after the capture
of the good ``INIT`` or ``READY`` control flit (E+66 at the earliest). ``READY``
to ``UP`` and ``UP`` to ``INIT`` follow 3 edges after the capture of their flit.

``READY`` exists so that neither end goes ``UP`` before both have passed ``INIT``.
A port that restarts while its partner is idle still brings the partner down,
because a good ``INIT`` received in ``UP`` enters ``INIT``. The partner does not
need a timeout for that.


Receive pipeline
----------------

``fls_rx_check`` and ``fls_rx_buf`` check flits and write them into the receive
buffer before the check completes, in the cut-through manner of sections 3.2 to
3.4 of "A Prefetching Scheme for Automatic Repeat-reQuest Fault-Tolerant On-Chip
Network". Only checked, in-sequence flits leave for the switch. Edges count from
the PHY input register.

============  ==================================================================
Edge          Action
============  ==================================================================
1 (S1)        ``phy_rx_flit`` and ``phy_rx_valid`` registered
2 (S2)        CRC of S1[287:0] compared with S1[319:288] and registered as
              ``crc_ok``. ``wr_done`` computed on S1's raw bits and registered
              beside it. If ``wr_done``, S1 is written into the receive buffer
              at its VN's tentative tail, and the tentative tail and tentative
              expected number advance.
3 (S3)        accept = S2 valid, ``crc_ok``, ``wr_done``, not poisoned and
              link state ``UP``. Accept advances the committed tail and
              committed expected number and registers ``{vn, dst}`` on
              ``sw_out_req_*``.
============  ==================================================================

``wr_done`` means that S1 is valid, the port is ``UP``, the flit is a data flit,
its seq equals the tentative expected number, and its VN has a tentatively free
entry. Control flits never write or move a tail.

A flit in S2 with ``wr_done`` that fails its CRC and is not poisoned rolls the
tentative tail and tentative expected number back to the committed ones at edge
3. It also poisons the flit entering S2 at that edge, because that flit was
written on the assumption that this one would be accepted. A failing flit
without ``wr_done`` rolls nothing back.

A poisoned flit is refused but rolls nothing back, because the rollback that
poisoned it has already undone its write. It gives no NACK and no
``ev_seq_err``, and go-back-N resends it. If a poisoned flit rolled back as well,
a replayed flit directly behind it would be written, then rolled back and
poisoned in turn. That flit would be lost while the NACK stays outstanding, and
the sender would wait for a retry timeout.

The following case has D0 failing its CRC, followed by D1 and D2 in VN 0. The
committed tail is t and the committed expected number 0. Each row shows the state
after the edge.

=====  ===========  ==========================  ===========  ==================================
Edge   S1           S2                          Tentative    Decision at this edge
=====  ===========  ==========================  ===========  ==================================
n      D0 (seq 0)   earlier flit                t, 0
n+1    D1 (seq 1)   D0, ``wr_done``             t+1, 1       D0 written at t
n+2    D2 (seq 2)   D1, ``wr_done``, poisoned   t, 0         D0 refused (CRC), rollback, NACK
                                                             requested, D1 written at t+1
                                                             and undone by the rollback
n+3    next         D2, no ``wr_done``          t, 0         D1 refused (poisoned), no
                                                             rollback, no event
n+4    next         next                        t, 0         D2 refused (ahead), no rollback,
                                                             ``ev_seq_err``, no second NACK
=====  ===========  ==========================  ===========  ==================================

Whether a flit is ahead is judged against the committed expected number, so D2
counts as a sequence error. It gives no NACK, because one is outstanding. The
replay resends D0, D1 and D2, and D0 is written at t again and accepted.

Acceptance needs the link state ``UP``. A flit committed at the edge where the
port leaves ``UP`` stands, with its entry and its request, and the expected
numbers are cleared one edge later. Nothing is accepted after that edge, so the
first flit of the next ``UP`` (sequence 0) is accepted. Without the ``UP`` term a
flit written at the edge the port enters ``INIT`` would be committed in ``INIT``:
its request would leave in ``INIT``, and for one edge the committed tail would
stand one entry past the tentative tail (the Murphi counterexample, Murphi models,
Findings).

Good flits and their fields
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``UP`` the ack, nack and credit fields are taken from every good data flit,
whether it is accepted, poisoned, out of sequence or a duplicate, and from every
good control flit whose state is ``UP``. Control flits with another state are
used only for their state, because a partner that has left ``UP`` sends ack 255
and zero credit counts.

- A duplicate is a good data flit with (expected - seq) mod 256 in 1 to 128. It is
  dropped without a NACK.
- A flit is ahead when (seq - expected) mod 256 is in 1 to 127. These two ranges
  and the expected number itself cover all 256 values. They are exact because at
  most 128 flits are unacknowledged.
- ``ev_seq_err`` counts good data flits in ``UP`` that are ahead of the committed
  expected number or refused for lack of space. Poisoned flits are not counted.

NACK
~~~~

In ``UP`` a flit that is not poisoned fails when S2 is valid and its CRC is bad,
or it is a good data flit ahead of sequence, or it is refused for lack of space.
If no NACK is
outstanding, the port then requests one. The next flit sent, data or control,
carries nack 1 with ack = expected - 1, and ``ev_nack`` pulses. The NACK stays
outstanding until a flit is accepted, so a burst of errors gives one NACK.

Acks
~~~~

The ack field sent is the committed expected number minus 1, and 255 after
``INIT``. A received ack a frees the replay entries up to and including a, if a is
within the unacknowledged window. Acks are cumulative, so a lost ack is covered by
the next one.

Credits
~~~~~~~

The receiver keeps a freed count per VN, 5 bits, modulo 32. It advances when an
entry of that VN is read. The framer rotates ``crd_vn`` through 0, 1, 2, 3 over
every flit it sends, data or control, and puts that VN's freed count in
``crd_cnt``.

On a flit whose fields are taken the receiving port computes delta = (crd_cnt -
last_seen[crd_vn]) mod 32 and stores crd_cnt as the new last_seen. A nonzero delta
goes to the switch on ``sw_crd_inc``, in the 5-bit field of that VN. At most one
VN's field is nonzero in a cycle.

Modulo 32 is enough because the count can never run more than 16 ahead of what
the sender has seen. For each VN of an output, the sender's credits, the flits in
flight, the occupied receive entries and the entries freed but not yet seen add up
to 16. A lost or bad flit loses nothing, since the next report of the same VN
carries the cumulative count.

Receive buffer
~~~~~~~~~~~~~~

The receive buffer is five ``fakeregfile_64x64`` side by side (320 bits). VN v
uses addresses 16v to 16v+15 as a circular queue with a tentative tail, a
committed tail and a head.

A grant for VN v arrives on ``sw_grant_valid`` and ``sw_grant_vn`` at edge G. The
read address and enable for that VN's head are driven from the grant wires and
sampled by the SRAM at G+1, and the entry is freed there. The data is registered
on ``sw_out_flit`` (bits 287:0 with the overlay zeroed) with ``sw_out_valid`` at
G+2. Only committed entries are read. A grant for a VN with no committed entry is
a protocol error and an assertion fails.

A write never meets a read of the same entry, because writes go to free entries
beyond the committed tail.


Transmit side
-------------

Framer
~~~~~~

``fls_tx_framer`` takes a new flit from ``sw_in_flit`` (in ``UP`` only, given the
next sequence number and kind 1) or a replayed flit (keeping its stored sequence
number) into its input register at edge F. It fills ack, nack, ``crd_vn`` and
``crd_cnt``, computes the CRC, and registers the link flit on ``phy_tx_flit`` with
``phy_tx_valid`` at F+1. With no data flit it sends a control flit in ``INIT``,
``READY`` and ``UP``, and nothing in ``DOWN``.

Outside ``UP`` the framer fills ack 255, nack 0 and ``crd_cnt`` 0 in every flit,
from the first flit framed after the state changes. The receive side clears its
ack and freed-count registers one edge after the state changes, so without this
the first control flit after leaving ``UP`` would carry the old ack and credit
count.

There is no backpressure towards the switch other than ``sw_hold``, so every flit
that arrives in ``UP`` is taken. Flits that arrive in any other state are dropped
and counted (``ev_discard``).

A ``cfg_err_inject`` pulse inverts CRC bit 0 of the next data flit sent, new or
replayed. A second pulse before that flit has gone out has no further effect.
Control flits are never corrupted by it.

Replay buffer
~~~~~~~~~~~~~

The replay buffer is five ``fakeram7_128x64`` (single port, 320 bits). Each new
data flit is written at address seq mod 128 at F+1, from the framer input
register, with its seq and kind in place and its ack, nack and credit fields zero.
At most 128 flits are unacknowledged. A write and a read never fall in the same
cycle, which an assertion checks.

``sw_hold`` is raised while the unacknowledged count is at least ``RPL_HOLD_AT``
(120). After the edge at which the count reaches it, at most 8 - N_HOLD more new
flits can reach the replay buffer (the hold loop below counts them). The count
then stays at or under 126, within the 128 entries.

Go-back-N
~~~~~~~~~

A replay starts on either of two events:

- a NACK, that is a good flit in ``UP`` with nack 1 and ack+1 within the
  unacknowledged window, which replays from ack+1 (a NACK with ack+1 equal to the
  next sequence number has nothing to resend and is ignored). A replay resends
  from the oldest flit still unacknowledged when it starts, which for a NACK is
  ack+1 or a later flit acknowledged since.
- a retry timeout, ``cfg_retry_timeout`` cycles with unacknowledged flits since
  the last ack progress, valid NACK or timeout, which replays from the oldest
  unacknowledged flit and pulses ``ev_timeout``

The port raises ``sw_hold`` at edge H unless it is already high. It keeps framing
new flits from ``sw_in`` until the replay starts, and issues the first replay read
at H + ``REPLAY_DELAY`` or later. Replayed flits go out one a cycle (read at R,
framer input at R+1, PHY at R+2) up to the next sequence number minus 1. Then
``sw_hold`` drops, unless the buffer is at ``RPL_HOLD_AT`` or the port has left
``UP``. ``ev_replay`` pulses at each replay start.

- A NACK during a replay restarts it from the new point.
- New flits framed after H get new numbers. The far end discards them as out of
  sequence and the replay sends them again in order.
- If ``sw_hold`` is already high because the buffer is full, the first replay read
  still falls no earlier than ``REPLAY_DELAY`` edges after the edge at which
  ``sw_hold`` rose.
- ``cfg_n_reinit`` timeouts in a row with no ack progress send the port to
  ``INIT``. Once the ``cfg_n_reinit``-th timeout has fired, the port enters
  ``INIT``, even if an ack makes progress in the next cycle.

The hold loop
~~~~~~~~~~~~~

The switch registers ``sw_hold`` at its pins before the allocator sees it, so
flits are still granted and in flight when the hold arrives. The loop is longest
for ports 0 and 3, whose flits pass a repeater on the way back. Output j of the
switch stalls once ``hold_q[j]`` has been high at ``STALL_DELAY`` edges. That is,
it stalls at edge e when ``hold_q[j]`` was loaded with 1 at each of the
``STALL_DELAY`` edges before e. Counting the port's own ``sw_hold`` edge, that is
``STALL_DELAY`` + 1 edges of hold.

=================  ===========================================  ========  ========
Edge               Event for output 0 or 3                      N_HOLD 1  N_HOLD 2
=================  ===========================================  ========  ========
H                  port raises ``sw_hold``                      H         H
H+1                switch loads ``hold_q``, last grant          H+1       H+1
H+5                last granted flit reaches the output stage   H+5       H+5
H+1+STALL_DELAY    first stalled edge of the output stage       H+5       H+4
H+5-N_HOLD         last flit out of the output stage            H+4       H+3
H+6-N_HOLD         that flit leaves the repeater                H+5       H+4
H+7-N_HOLD         it enters the framer input register          H+6       H+5
H+8-N_HOLD         it is written into the replay buffer         H+7       H+6
H+9-N_HOLD         first replay read (``REPLAY_DELAY``)         H+8       H+7
=================  ===========================================  ========  ========

The grant registered at H+1 was computed before ``hold_q`` rose, so it is the last
one for this output. Its flit is read at H+2 (input 0, 3) or H+3 (input 1, 2) and
reaches the output stage at G+4 = H+5. The repeater is ``u_rep_out0`` or
``u_rep_out3``.

The flits that reach the output stage at the stalled edges H+6-N_HOLD to H+5 go
into the holding entries, N_HOLD of them, which is exactly the number provided.
Hence ``STALL_DELAY`` = 5 - N_HOLD, which is 3. The first replay read must come
after the last new flit's write, so ``REPLAY_DELAY`` = 9 - N_HOLD, which is 7. The
port counts the cycles since ``sw_hold`` rose, so a replay that raised the hold
has its first read at exactly H + ``REPLAY_DELAY``. For ports 1 and 2 the flit reaches
the framer one cycle earlier, so the same figures are safe.

When ``sw_hold`` drops at edge D, ``hold_q`` falls at D+1 and the output stage
sends its holding entries from D+2. The first new grant is at D+2, and its flit
reaches the output stage at D+6, so the holding entries are empty before new
flits arrive. These flits follow the replay and take the next numbers.


Switch
------

``fls_switch`` has five inputs and five outputs. Indices 0 to 3 are the fabric
ports and 4 is the local port. Every input is registered at the switch's pins
except the flit data, which is already registered by its sender, and the
``cfg_*`` values, which change only by register writes.

Request mirror
~~~~~~~~~~~~~~

Each input has a FIFO of output numbers per VN, 16 deep for a fabric input (its
receive buffer's share per VN) and 2 deep (``LCL_MIRROR_DEPTH``) for the local
input. The FIFO is written at the edge after the request leaves the sender,
straight from the ``in<i>_req_*`` pins. The route lookup sits on this path:
dst equal to ``cfg_node_id`` goes to output 4, and any other dst n goes to the
output in ``cfg_route[3n+2:3n]``, where values 5 to 7 also mean output 4. The
allocator reads only FIFO heads, so no wire from another partition enters its
cycle. A request is never refused, because the FIFO is as deep as the buffer
behind it.

Allocator
~~~~~~~~~

Output j is eligible for VN v in either of two cases:

- ``up_q[j]``, not ``hold_q[j]``, and credit[j][v] above 0
- not ``up_q[j]`` (discard mode), regardless of hold and credit

Each input picks, round robin, one of its VNs whose head's output is eligible for
that VN. Each output then picks, round robin, one of the inputs that chose it. The
round-robin pointers move only past a granted request, so a head that stays
eligible is granted. The grant, the credit decrement and the FIFO pop are
registered at edge G, one cycle from the FIFO heads. At most one input is granted
per output and per cycle.

A grant in discard mode carries a discard tag. Its flit is read and sent to the
output stage, which drops it and pulses ``out<j>_discard``. Traffic for a link
that is down therefore never blocks other outputs.

Credits
~~~~~~~

credit[j][v] has 5 bits and is 0 at reset.

- For j = 0 to 3 it is loaded with ``FABRIC_CREDITS`` (16) for every VN at the
  edge where ``up_q[j]`` rises.
- For j = 4 it starts from 0 when ``up_q[4]`` rises, and grows only by the
  engine's returns.
- While ``up_q[j]`` is high, ``out<j>_crd_inc`` (registered at the pins) adds to
  it. While it is low, the credits are held at 0.

A grant and a return in the same cycle both apply. Assertions check that a fabric
credit never exceeds 16 and that no credit wraps.

Grant delivery
~~~~~~~~~~~~~~

Every input's flit must reach the crossbar in the cycle before G+4.

======================  ====================  ===========  ===========  ========  ============
Input                   ``in<i>_grant``       SRAM read    Port data    Repeater  Output stage
======================  ====================  ===========  ===========  ========  ============
0, 3                    G                     G+1          G+2          G+3       G+4
1, 2                    G+1 (extra register)  G+2          G+3          none      G+4
4 (local)               G                     none         G+3          none      G+4
======================  ====================  ===========  ===========  ========  ============

The crossbar select for output j at G+4 is the granted input number delayed by 4
cycles, with a valid bit and the discard tag.

Output stage and holding entries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``out<j>_flit`` and ``out<j>_valid`` are registers loaded at G+4. Behind each
output are N_HOLD holding entries.

The crossbar, the output stages and the holding entries carry bits 262:0 of a
flit (``BODY_W``). The overlay is zero off a link and the framer refills all of
its 25 bits, so the switch drives it as zero and ignores it at its inputs. This
also leaves the ports' constant overlay outputs without a timing end point at
the switch.

- When the output is not stalled, the oldest holding entry goes out first and a
  new arrival queues behind it. With the holding entries empty, an arrival goes
  straight out.
- While stalled (see the hold loop), ``out<j>_valid`` is 0 and arrivals go into
  the holding entries in order. Overflow is an assertion failure.
- While ``up_q[j]`` is low, the holding entries are flushed one a cycle and
  discard-tagged flits are dropped. Each flushed or dropped flit gives one
  ``out<j>_discard`` pulse. Flits granted while the output was up and arriving
  after it went down are flushed in the same way, or dropped by the port.
- Because the flush runs during the 64 or more cycles an output spends down, no
  old flit can follow the 16 fresh credits of a new ``UP``. The far receive buffer
  therefore never gets a 17th flit.

Per-VN order
~~~~~~~~~~~~

Flits of one VN from one input to one output keep their order:

- The receiver accepts only in sequence and requests in accept order.
- The mirror is a FIFO per input and VN, and only heads are granted.
- The port reads its VN queue's head at each grant, in grant order.
- Every input has the same grant-to-output-stage delay, and the output stage and
  holding entries are first in, first out.
- The framer numbers flits in arrival order, a replay resends them in that order,
  and the far receiver accepts only in sequence.

The order holds across retries because go-back-N resends everything from the
first lost flit and the far end accepts nothing out of sequence.

Route tables must be deadlock-free. With one buffer class a VN, a multi-hop route
set that forms a cycle can deadlock, and preventing that is the job of the
software that writes ``ROUTE``.


Local adapter
-------------

``u_local`` (``fls_local``) connects the coherence engine to switch port 4.

Ingress
~~~~~~~

``lcl_in_flit`` is written from the pins into a free entry of its VN at the
capture edge X. There are 2 entries a VN (``LCL_IN_PER_VN``), in flops, each
clock-gated by ``fls_clkgate``. The request ``{vn, dst}`` is registered to
``in4_req_*`` at the same edge. The engine sends only with a credit, so an entry
is always free.

A grant at edge G gives a ``lcl_in_crd[v]`` pulse at G+1. The entry is read into
the output register (``in4_flit``, ``in4_valid``) and freed at G+3.

=========  =======================================================
Edge       Step of the local credit loop
=========  =======================================================
X          flit captured, request registered
X+1        mirror written
X+2        grant
X+3        ``lcl_in_crd[v]`` pulse registered
X+4        engine samples the pulse
X+5        engine launches the next flit of VN v
X+6        flit captured in the freed entry
=========  =======================================================

The loop is 6 cycles for the 8 entries, which allows 8/6 = 1.33 flits a cycle with
the VNs evenly used. Each VN needs 0.25 flit a cycle, and 2 entries in 6 cycles
give 0.33. The engine may take up to 2 more cycles in the loop before the rate
falls below one flit a cycle. The credit goes back at the grant, not the read, and
reuse is still safe because the earliest reuse (X+6, that is G+4) comes after the
read at G+3.

Egress
~~~~~~

``out4_flit`` and ``out4_valid`` are registered once more onto ``lcl_out_flit``
and ``lcl_out_valid``. Each ``lcl_out_crd[v]`` pulse is registered and sent to the
switch as a 1 in VN v's field of ``out4_crd_inc``. ``out4_hold`` is tied 0,
because the engine never asks for a replay.

The egress credit loop is 10 cycles when the engine returns a credit at the edge it
captures the flit. At one flit a cycle spread evenly, the engine therefore needs
at least 3 entries a VN. It may announce at most 31, the range of the credit
counter.

Ready levels
~~~~~~~~~~~~

``lcl_rdy`` is 0 in reset and in the quiet time after the link falls, and 1
otherwise. It is decoded from two registers, ``rst_done`` and the quiet count. ``lcl_peer_rdy`` is the engine's level, synchronous to ``fab_clk``,
and may be low for any number of cycles, one included. The link is up when both
are high, registered in ``u_local``, and drives ``out4_up``.

- A flit from the engine counts only in a cycle where ``lcl_in_valid``,
  ``lcl_rdy`` and ``lcl_peer_rdy`` are all high, and a ``lcl_out_crd`` pulse only
  in a cycle where the pulse and both levels are high. The engine must not launch
  a flit at the edge that lowers ``lcl_peer_rdy``, because that flit is not taken.
- Flits and ``lcl_in_crd`` pulses to the engine are registered from the link
  level of the cycle before. In the first cycle in which ``lcl_peer_rdy`` is low
  a flit can still appear on ``lcl_out_valid``, sent with a credit of the link
  that fell, and the engine takes it. A ``lcl_in_crd`` pulse in that cycle is
  not counted.
- When the link falls (``lcl_peer_rdy`` low after a cycle with both levels
  high), ``lcl_rdy`` is 0 from the next edge for ``LINK_QUIET`` (8) cycles,
  whatever ``lcl_peer_rdy`` does, so the link is down for at least 9 cycles.
  This keeps ``out4_up`` low until every flit granted to output 4 on the old
  link has been dropped. Those flits reach the output stage within 6 cycles of
  the fall (``out4_up`` at the switch's pin register 2 cycles after it, grant
  to output stage 4 more), where the switch or ``u_local`` drops them, so none
  is delivered against the credits of the next link.
- While the link is down, ``lcl_in_valid`` is ignored and, after the first
  cycle, no ``lcl_in_crd`` pulse is sent. Occupied ingress entries are still
  served on grants, without credit returns. The switch discards flits for
  output 4.
- ``LOCAL_DISCARD`` counts the flits that the switch discards for output 4 and
  the flits that ``u_local`` drops because they were already past the switch when
  the link dropped. Both can come in one cycle.
- When the link rises, ``u_local`` announces each free ingress entry with one
  ``lcl_in_crd[v]`` pulse, one a cycle per VN. The engine does the same on
  ``lcl_out_crd`` for its own buffer. Both sides start from zero credits.
- Levels replace counted handshakes because a pulse can be lost or doubled across
  a reset of either side, while a level is simply read again.


Registers
---------

``u_regs`` is an AHB-Lite slave on ``fab_clk`` with zero wait states. It holds the
node id, route table, port enables, retry timeout, ``N_REINIT``, error injection
and the per-port counters. The map, reset values and counter rules are in the
interface description. Configuration outputs leave ``u_regs`` from registers, and
events come back as registered one-cycle pulses.

Each port registers its configuration inputs (``cfg_enable``,
``cfg_retry_timeout``, ``cfg_n_reinit`` and ``cfg_err_inject``) at its pins, one
cycle after ``u_regs``. This stage was added after placement, because the retry
timer compare had the long wire from the east reserve in its cycle. A write to
``PORT_ENABLE``, ``RETRY_TIMEOUT`` or ``N_REINIT`` therefore reaches the port
one edge after the register changes, and an ``ERR_INJECT`` pulse acts one cycle
later than the register's own pulse. A ``RETRY_TIMEOUT`` write below the cycles
that the retry timer has already counted gives a timeout at once, in the first
cycle in which the port holds the new value. The route table and node id pass one
register stage beside the switch (``u_cfg_stage``), because the switch's route
lookup takes them straight from its pins into the mirror write, and the wire
from the east reserve did not fit in that cycle (top route run 5: -156.8 ps at
``cfg_route``). A ``ROUTE`` or ``NODE_ID`` write therefore reaches the lookup one
edge after the register changes.


Pipeline and latency
--------------------

Without contention a flit takes 12 edges from the PHY input register to the PHY
output register, against the limit of 16, and 13 from inputs 0 and 3.

====  ==========================================  ======
Edge  Stage                                       Level
====  ==========================================  ======
1     PHY input register                          port
2     CRC registered, tentative SRAM write        port
3     accept, request registered                  port
4     mirror write with route lookup              switch
5     grant and credit update                     switch
6     SRAM read (ports 1 and 2 one edge later)    port
7     port output register                        port
8     repeater (ports 0 and 3 only)               top
9     output stage                                switch
10    repeater (outputs 0 and 3 only)             top
11    framer input register                       port
12    PHY output register                         port
====  ==========================================  ======

Outputs 1 and 2 take 11 edges. From the local input to a fabric output is 10
edges, and from a fabric input to the local output is also 10. Requests from
inputs 0 and 3 pass one register stage beside the switch (``u_req_stage0`` and
``u_req_stage3``) before edge 4, which adds one edge to every path from those
inputs. The switch's mirror write takes its request straight from the pins,
through the route lookup, and a request from port 0 or 3 crosses port 1 or 2 on
its way (top route run 5: -174.4 ps flat from ``u_port0``, -161.6 ps from
``u_port3``). A far input's entry is still read at the same edge as before,
because its grant is not held back a cycle as for inputs 1 and 2, so the credit
loop below keeps its length.

Fabric credit loop
~~~~~~~~~~~~~~~~~~

Let P be the cycles that the PHY and channel add each way. A flit launched on
``phy<N>_tx_flit`` at edge T is captured by the far input register at T+1+P. The
far end is taken to be a copy of this block. The longest loop is for our output 0
or 3, a far input 1 or 2, and the worst ``crd_vn`` rotation.

==============  ==================================================
Edge            Step
==============  ==================================================
G               grant, credit taken
G+7             ``phy_tx_flit`` (latency table)
G+8+P           far input register
G+10+P          far accept and request
G+12+P          far grant
G+14+P          far read, entry freed (grant delivered at G+13+P)
G+18+P          far launches the count, after up to 4 flits of
                ``crd_vn`` rotation
G+19+2P         our input register
G+21+2P         ``sw_crd_inc``
G+22+2P         switch pin register
G+23+2P         credit register
G+24+2P         next grant that can use the credit
==============  ==================================================

The loop is 24 + 2P cycles at worst and 20 + 2P at best. One flit a cycle spread
evenly over four VNs needs 0.25 flit a cycle per VN, so 16 credits must return
within 64 cycles. Hence 24 + 2P must not exceed 64, and the largest PHY latency
is P = 20 cycles each way. At most 20 is assumed.

Other loops at P = 20:

- About 2P + 8 = 48 flits are unacknowledged at one flit a cycle, well under
  ``RPL_HOLD_AT``.
- The round trip that ``INIT_QUIET`` must cover is 2P + 8 = 48 cycles, within
  the 61 it covers (see the quiet time above).
- The reset value of ``RETRY_TIMEOUT`` (256 cycles) exceeds the ack round trip.


Floorplan
---------

Outline
~~~~~~~

The die is about 445 x 178 um (2.5:1), long edge south. The partitions stand in
one row on the south edge, each port directly above its PHY pins. The north strip
holds the top's logic.

=====================  ==============  ========  ==================================
Object                 x (um)          Width     Note
=====================  ==============  ========  ==================================
west margin            0 to 13         13        top logic, PHY pin fan-in
``u_port0``            13 to 85        72
channel                85 to 95        10        ``u_rep_in0``, ``u_rep_out0``
``u_port1``            95 to 167       72
channel                167 to 177      10
``u_switch``           177 to 223      46
channel                223 to 233      10
``u_port2``            233 to 305      72        mirrored
channel                305 to 315      10        ``u_rep_in3``, ``u_rep_out3``
``u_port3``            315 to 387      72        mirrored
east margin            387 to 400.5    13.5      top logic
east reserve           400.5 to 445    44.5      ``u_regs`` and AHB pins only
=====================  ==============  ========  ==================================

- The row spans y 3 to 148 (145 um), a 10 um channel lies above it, and the north
  strip spans y 158 to 178 (20 um). It holds ``u_local`` over the switch, the
  clock root and the test logic.
- Channels are 10 um, under the 12 um limit.
- The east reserve holds no partition, PHY pin, clock pin or repeater, so that it
  can be cut off.
- Ports 2 and 3 are mirrored so that their switch-side pins face the switch.

Partition sizes
~~~~~~~~~~~~~~~

The outlines were planned from estimates. The table gives the first synthesis
and the placements built since (records "First synthesis: cell counts", "Port
partition: global route estimate and outline" and "Switch partition placement").

==============================  ======================  ======================
Quantity                        Port                    Switch (base)
==============================  ======================  ======================
cells, first synthesis          9,336 with 10 SRAMs     26,700 at N_HOLD 2
cell area, first synthesis      1,305 um2               3,779 um2 at N_HOLD 2
macro area                      2,976 um2               none
utilization target              52%                     46%
core placed                     71.3 x 145.3 um         54.0 x 145.3 um
                                (commit 002d7d6)        (N_HOLD 1, commit
                                                        667efab)
utilization after placement     45.4%                   46.8%
==============================  ======================  ======================

- The macro area is 5 x 16.72 x 21.6 = 1,806 um2 plus 5 x 8.36 x 28 = 1,170 um2.
- The row height comes from the port's tallest macro column (5 x 28 = 140 um)
  with margins. The partition outlines are 145.8 um high.
- The flow sets each width from the synthesized cell area, with every flop
  counted at its scan flop's size, and the level's utilization target. At 52% the
  port is 60.5 um wide, but the global route of that outline overflowed over the
  replay column. The port is therefore built at the planned 72 um and places at
  45.4%, below its target.
- The switch was placed only at N_HOLD 1. At N_HOLD 2 the same rule gives about
  4,210 um2 of cells and about 63 um of core width. No placement at N_HOLD 2 has
  been run.
- The x positions in the outline table assume a 46 um switch. The top flow places
  the row from the partitions' real widths with 10 um channels, so the die grows
  by the difference.
- In ``narrow`` the switch becomes about 10% shorter, 145 to about 131 um high,
  for 51%. Its width and channels do not change.

Port partition
~~~~~~~~~~~~~~

- The ten SRAMs stand in two columns along the outer edge (west for ports 0 and 1,
  east for the mirrored 2 and 3). The outer column is the five 64x64 macros
  (8.36 um wide, 140 um high), and the inner column the five 128x64 (16.72 um
  wide, 108 um high).
- Both macros have their pins on the left edge on M4. The outer column is flipped
  so that its pins face inwards, and the inner column's pins face the logic.
- The outer column's pins leave through an escape channel of about 15 um between
  the columns. Each 64x64 has 144 signal pins besides its write mask, which is
  tied, so a column has 720. M3 and M5 give 48.6 vertical tracks a micron, so 720
  wires need 14.8 um.
- PHY logic runs along the south edge and the switch interface along the inner
  edge.

Switch partition
~~~~~~~~~~~~~~~~

- The crossbar is bit-sliced. Each bit's five inputs and five outputs lie in one
  horizontal band.
- The allocator sits in the middle of the height.
- The fabric buses enter on the west edge (ports 0 and 1) and east edge (ports 2
  and 3), and the local bus on the north edge.

Crossing buses
~~~~~~~~~~~~~~

The buses of ports 0 and 3 cross ports 1 and 2 on M6, which the ports leave free
(they route to M5). Each bus has about 600 wires, which are the flit and valid in
both directions plus requests, grants, hold, up and credits. At the M6 pitch of
64 nm one bus takes about 40 um of a port's height. The repeaters stand in the channel
on the far side of port 1 or 2, so each bus crosses one port and one channel
without a buffer. M7 runs vertical above them.

Pins
~~~~

PHY pins are on the south edge in port order, west to east, each port's pins
under its own partition. Local, clock, reset and test pins are on the north edge
over the switch, and AHB pins on the east edge. The order is given in the
Integration notes (Pins).


Clocking
--------

``fab_clk`` enters on the north edge over the switch. ``u_clkrst`` muxes it with
``scan_clk`` at the root, and a trunk along the north strip on M6 and M7 feeds
each partition's clock pin and the top's flops. The trunk spans the full width of
the outline, up to about 220 um from the root.

=================================  ==========
Insertion delay at SS              Budget
=================================  ==========
mux and top tree                   300 ps
a partition's own tree             250 ps
spare                              45 ps
total, limit                       595 ps
=================================  ==========

- Skew is at most 100 ps in all. Inside a partition it is under 40 ps.
- Between a top register and a partition register that it talks to, skew is at
  most 25 ps, so that hold at FF needs few buffers.
- Registers on port paths arrive within 45 ps of the mean.
- The PHY and the engine balance to our insertion delay. Port budgets count from
  the mean clock arrival at our registers.
- A partition's port budgets count from the mean clock arrival at its registers
  in both modes, since the top drives and captures its pins from registers on
  the same balanced tree. Only the top's own pins are timed in shift against
  ``scan_clk`` at the pin (interface, budgets).
- Flops, clock buffers and logic are LVT. SLVT comes only from repair, at most
  28% of all cells. RVT is used for hold buffers and logic with slack to spare.
- The same budgets hold in both revisions. ``narrow`` shortens the trunk on the
  east side only.


Power
-----

- The port grid runs to M5, the switch grid to M6 and the top grid to M7.
- SRAM supply pins are on M4 and are strapped on M5.
- The top's M7 straps run north to south over the whole height and are the
  block's supply pins. The chip feeds them where its M8 straps cross them. An
  M8 strap pitch of 40 um is assumed, so every M7 strap is fed at four or five
  points over the 178 um height.

Static IR drop is at most 3% a rail, from the block's pins to any cell. The drops
of the levels add, so the limit is split between them:

=========================================  ======
Part of the path                           Limit
=========================================  ======
top, block pins to each partition's pins   2.0%
inside a partition                         1.0%
total                                      3.0%
=========================================  ======

A project script adds the top's drop at each partition's pins to that partition's
own worst drop and holds the sum to 3%.

The top's drop is solved with each partition's current drawn where its cells
and SRAMs are, from that partition's own per-instance power, since the
partition draws it over its whole area. A port draws about 28.5 mW (41 mA),
which the top's M6 straps take from every M5 pin of the port each 5.76 um
and its M7 straps carry to the M8 feed rows.

The macro power is 1.5 mW a 128x64 and 2.0 mW a 64x64 (estimates). A port's ten
macros draw 17.5 mW, about 25 mA at 0.7 V, all on its outer edge, and the four
ports 70 mW. The logic power comes from the sign-off power run on the workload.


Test
----

Scan and reset checks
~~~~~~~~~~~~~~~~~~~~~

- Full scan with clock gating, as described under modes and scan. The shift mode is
  timed at 10 ns with 2.5 ns budgets at the pins.
- A scan shift simulation must run through every chain, and a four-state
  simulation must show no unknown control output after reset. Neither has been
  run yet.

Bench
~~~~~

The self-checking bench ``fls_tb`` drives four link partners, each with its own
framer, checker and replay, with error and drop injection. It also drives a
coherence engine model and an AHB-Lite master. Its scoreboard checks that every
flit arrives once, unchanged, at the right output and in per-VN order.

- The link partners use P = 20 cycles each way, the largest PHY latency assumed.
- A partner returns a credit within 4 cycles of freeing an entry of its receive
  buffer.
- Each run is selected with ``+test=NAME``, and the bench ends with
  ``BENCH PASS``.

===================  ==========================================================
Run                  What it drives
===================  ==========================================================
``workload``         error-free permutations over all five ports, prints
                     ``FIGURE throughput_pct`` and ``FIGURE latency_cycles``
``regs``             reset values, fields, read-only and unmapped words,
                     counters
``crc_errors``       bad data and control flits both ways, directed cases
``drops``            lost data flits and lost NACKs both ways, so both ends
                     time out
``nack_load``        forced NACKs at full rate on outputs 0 and 3 under full
                     load
``credit_starve``    a partner and the engine free nothing, then free slowly
``contention``       every input to one output
``idle``             long idle periods with control flits only, then data,
                     with sequence wrap
``link_reset``       partner restart with committed flits held,
                     ``PORT_ENABLE`` toggled, restarts with the far side idle
``link_stale``       the partner keeps sending old flits after our restart
``partner_down``     one partner never comes up, another falls silent in
                     mid-traffic
``block_reset``      ``fab_rst_n`` alone in mid-traffic, then the engine's
                     ready
===================  ==========================================================

At commit 32995d1 all twelve runs pass in RTL simulation. The ``workload`` run at
that commit gives a throughput of 100.0% and a latency of 12 cycles, against the
limit of 16.

Unit benches
~~~~~~~~~~~~

Each RTL unit has a directed bench with its own file list, and each may look
inside its unit. All four pass at commit 32995d1.

==============================  ==================================================
Bench                           Unit
==============================  ==================================================
``tests/unit/rx_tb.sv``         ``fls_rx_check`` and ``fls_rx_buf``
``tests/unit/port_pair_tb.sv``  two ``fls_port`` joined back to back, each with a
                                switch model
``tests/unit/switch_tb.sv``     ``fls_switch``
``tests/unit/top_tb.sv``        ``fls_clkrst``, ``fls_regs`` and ``fls_local``
==============================  ==================================================

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models check the link protocol and the receive pipeline. They were
run with rumur 2025.02.02 at commit 0d8680c, and the Murphi models notes give
the details.

==============  ===========================================  ==========  ======  ========
Model           Checks                                       States      Time    Result
==============  ===========================================  ==========  ======  ========
``link.m``      two ends of one link with link states,       2,107,793   124 s   no error
                go-back-N, credits, resets, enable toggles
                and a lossy channel. Each item is delivered
                once and in order, credits never exceed the
                buffer, and the link comes up once faults
                stop.
``rx_pipe.m``   the receive pipeline edge by edge with       150,420     67 s    no error
                tentative write, accept, rollback and
                poison. Committed entries equal a
                write-on-accept reference, and nothing is
                tentative outside ``UP``.
==============  ===========================================  ==========  ======  ========

- ``rx_pipe.m`` found that a flit written at the edge where the port leaves
  ``UP`` was committed in ``INIT``. The design answers it with the ``UP`` term in
  the accept and with the expected numbers cleared outside ``UP`` (receive
  pipeline above).
- ``link.m`` found that a quiet time covering only the flits on their way in
  lets the partner keep old data. The design answers it with the round-trip
  limit on the PHY and channel latency (the quiet time above).
- The models run at small sizes: sequence numbers modulo 4, 2 entries a VN, one
  VN and data in one direction in ``link.m``.
- They leave out ``sw_hold``, ``REPLAY_DELAY``, the holding entries, the replay
  SRAM timing, the switch and the local port. ``rx_pipe.m`` leaves out NACKs,
  the ack and credit fields and the events, and folds ``DOWN`` and ``READY``
  into ``INIT``.
- ``rx_pipe.m`` rolls back every refused flit with ``wr_done``, poisoned or not,
  as the rule was first written. The RTL's rule, in which a poisoned flit rolls
  nothing back, has not been model checked. ``tests/unit/rx_tb.sv`` covers it
  with the case of a replayed flit right behind the poisoned one. The model
  also clears the expected numbers at the edge the port leaves ``UP``, where the
  RTL clears them one edge later.
