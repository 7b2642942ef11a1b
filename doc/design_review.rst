Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. The first round found eight serious faults
(DR-1 to DR-8) and noted four minor points (N-1 to N-4). A second round on the
revised plan found five more serious faults (R-1 to R-5). Each fault was fixed in
the specification, and no requirement was eased. Model checking of the link
protocol and the receive pipeline found two more (M-1 and M-2), which were fixed
in the models, the RTL and the specification. The last column
stays open until the run named beside it has passed, and names the commit or
stage of that run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - DR-1
     - The local input at full rate. A credit returned at the read comes back 8
       cycles after capture, so 2 entries a VN give one flit a cycle only with a
       strict VN rotation, and 0.89 with one spare cycle.
     - serious
     - ``lcl_in_crd`` pulses at the grant. The loop is 6 cycles for 8 entries, and
       reuse (grant+4) still follows the read (grant+3).
     - ``workload`` (throughput 100.0%), RTL assertion in ``fls_local`` that no
       ingress entry is written before it is read
     - passed at 32995d1
   * - DR-2
     - The tentative write and the accept judged space differently. A VN at 15 of
       16 refused a flit it had just written, and idle control flits moved the
       tail until data was refused or overwritten.
     - serious
     - One flag ``wr_done`` decides the write and is required by the accept.
       Control flits never write or move a tail.
     - ``idle`` and ``contention`` (zero NACKs and zero sequence errors read over
       AHB), ``tests/unit/rx_tb.sv`` cases
     - passed at 32995d1
   * - DR-3
     - A failing flit rolled back the tail in the edge where the next flit was
       written, so the next flit overwrote an accepted one and travelled on its
       route.
     - serious
     - The tentative tail and number run one flit ahead. A flit with ``wr_done``
       that fails its CRC and is not poisoned rolls back and poisons the flit
       behind it, and go-back-N resends that flit. A poisoned flit rolls nothing
       back.
     - ``tests/unit/rx_tb.sv`` directed cases, ``crc_errors``, ``drops``
     - passed at 32995d1
   * - DR-4
     - Our reset in mid-traffic restarted sequence numbers while the partner kept
       its own. Replays never matched, false acks and credits appeared, and the
       stalled output locked every input that routed to it.
     - serious
     - Link states exchanged in control flits. ``INIT`` clears numbers and counts,
       credits load only at ``UP``, and flits for an output that is not up are
       discarded and counted.
     - ``link_reset``, ``partner_down``
     - passed at 32995d1
   * - DR-5
     - After our reset the engine kept spent credits and never sent on that VN
       again. A loaded egress count either starved output 4 or overflowed the
       engine.
     - serious
     - Both sides start at zero and announce their free entries (see R-3 for the
       final form).
     - ``block_reset`` (engine ready dropped and block reset in mid-traffic)
     - passed at 32995d1
   * - DR-6
     - The IR limit was given whole to each level, so a port cell could see 3%
       in the top plus 3% inside the port.
     - serious
     - 2.0% for the top and 1.0% inside a partition. A script adds the two and
       holds the sum to 3%. The chip feeds the top at its M8 crossings.
     - static IR at each level, with the split in the locked limits, and the
       summing script. The top's drop is solved by ``make measure-ir-top``,
       which stands in for sign-off's ``ir`` at the top.
     - passed on top route run 6: top 1.44%, at the ports' pins 0.91%, sum
       1.11% (``runs/fls_top_ir.rst``)
   * - DR-7
     - The allocator's one-cycle path began at the hold register in ``u_port3``,
       about 250 um away, and came to about 950 ps at SS against 909 ps.
     - serious
     - Requests, hold and credit returns are registered at the switch's pins. The
       extra cycle is counted in the hold loop.
     - placement of ``fls_switch`` at SS, N_HOLD 1 (allocator paths within 3.9 ps
       of the period, record "Switch partition placement"), ``nack_load``
     - passed at placement (667efab with the switch RTL uncommitted), open until
       sign-off
   * - DR-8
     - Repeaters on all four ports, the local buffers and hold buffers at FF put
       the top at 13,000 to 16,000 cells against 10,000.
     - serious
     - Repeaters only on ports 0 and 3, with ports 1 and 2 granted a cycle later.
       At most 25 ps of skew between talking registers. The estimate is corrected,
       never padded, if the count is still high.
     - first synthesis of ``fls_top`` (10,623 own cells against 10,000, record
       "First synthesis: cell counts"), hold buffers after repair
     - held at synthesis, open for hold buffers (not yet counted)
   * - R-1
     - Link re-initialization emptied the receive buffer but left its requests in
       the switch mirror. Later grants read the wrong entries and flits went to
       the wrong outputs.
     - serious
     - ``INIT`` keeps committed entries, serves them on grants and drains them
       before ``READY``.
     - ``link_reset`` (committed flits keep their requests and are delivered or
       discarded), assertion in ``fls_rx_buf`` on grants without a committed entry
     - passed at 32995d1
   * - R-2
     - An old data flit accepted just after a link restart moved the expected
       number, so the partner's new flits looked like duplicates and were lost
       without a NACK.
     - serious
     - ``INIT`` ignores data and all fields, and believes the partner's state only
       after ``INIT_QUIET`` cycles.
     - ``link_stale``
     - passed at 32995d1
   * - R-3
     - Credit pulses of the local port were lost or counted twice when one side
       was reset while the other was sending them.
     - serious
     - Ready levels each way (``lcl_rdy``, ``lcl_peer_rdy``). Free entries are
       announced when both are high, and pulses count only then.
     - ``block_reset``, ``credit_starve``
     - passed at 32995d1
   * - R-4
     - A link restarted on one side never came up if the partner was idle, since
       the partner had no timeout to leave ``UP``. The rule for ``UP`` also waited
       on itself.
     - serious
     - A good ``INIT`` received in ``UP`` enters ``INIT``. ``READY`` separates
       the two ends' passage through ``INIT`` from their entry to ``UP``.
     - ``link_reset`` (restart with an idle partner)
     - passed at 32995d1
   * - R-5
     - Flits for a down output were never granted and blocked the other outputs
       behind them. A held flit sent after 16 fresh credits gave the partner 17
       flits.
     - serious
     - An up bit per output, discard mode while it is low, holding entries
       flushed while down, credits loaded when up rises.
     - ``partner_down``, ``tests/unit/switch_tb.sv`` discard case, assertion that
       no fabric credit exceeds 16
     - passed at 32995d1
   * - M-1
     - A flit written at the edge where the port leaves ``UP`` was accepted at the
       next edge and committed in ``INIT``. The next link's flit 0 was then
       dropped as a duplicate and lost without an error (``rx_pipe.m``).
     - serious
     - Accept needs the link state ``UP``. A commit at the edge of leaving ``UP``
       stands with its entry and request, and the expected numbers are cleared
       one edge later.
     - ``rx_pipe.m`` with the fix, ``tests/unit/rx_tb.sv`` case of nothing
       accepted outside ``UP``
     - passed, model at 0d8680c, bench at 32995d1
   * - M-2
     - A quiet time that waited only for flits on their way in let the partner go
       ``UP`` on our old flits and keep old data while we restarted with a full
       set of credits. Credits exceeded the receive buffer (``link.m``).
     - serious
     - ``INIT_QUIET`` covers a full round trip, 2P + 8 cycles, which limits the
       PHY and channel latency to 26 cycles each way.
     - ``link.m`` with the fix, ``link_stale`` at P = 20
     - passed, model at 0d8680c, bench at 32995d1
   * - N-1
     - The fabric credit loop depends on the PHY latency, which the plan left
       open.
     - minor
     - The specification counts the loop and assumes at most 20 cycles each way.
     - ``workload`` with link partners at P = 20
     - passed at 32995d1
   * - N-2
     - The outer SRAM column of a port has its pins behind the inner column.
     - minor
     - Escape channel of about 15 um between the columns.
     - placement and global route of ``fls_port`` at 72 um (no overflow, record
       "Port partition: global route estimate and outline")
     - passed at placement (002d7d6), open until routing
   * - N-3
     - Multi-hop routes with one buffer class a VN can deadlock.
     - minor
     - None in hardware. Route tables must be deadlock-free, which is software's
       rule.
     - none, a rule for software
     - not applicable
   * - N-4
     - The framer's wording did not say which sequence number a replayed flit
       carries.
     - minor
     - New flits take the next number, replayed flits keep their stored one.
     - ``nack_load``
     - passed at 32995d1

Review of the closure plan
--------------------------

The plan for closing the base revision and for the late change was reviewed in
the same way. It found five faults (CR-1 to CR-5), each fixed in the plan and
in the locked limits before the runs that they concern.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - CR-1
     - Sign-off adds each SRAM's estimated power to the power that its Liberty
       view already carries. The kit's views carry about 3.1 mW (128x64) and
       6.05 mW (64x64) at 1.1 GHz, so a port read 74.1 mW with 63.3 mW in its
       SRAMs, against 17.5 mW of SRAM power in the requirements, and the top's
       IR drop grew with it.
     - serious
     - The flow and sign-off read views of the two SRAMs without power groups,
       written from the kit's files at build time (``scripts/sram_views.py``),
       so each macro counts exactly 1.5 or 2.0 mW.
     - port sign-off power and the top's ``ir`` after the change
     - port power 28.29 mW with 17.67 mW in its SRAMs (port sign-off run 8,
       and the same on the rebuild of 2026-12-22); the top's ``ir`` open as a
       'tool:' row (3.18% / 3.32% by sign-off's one-row load, 0.962% /
       1.092% by the own solve, top sign-off run 12 on top run 15d)
   * - CR-2
     - The own IR check that stands in for the solver judged the top's drop plus
       the partition's against 3%, which let the top take more than its 2.0%.
     - serious
     - The stand-in judges the top's drop alone against 2.0%. The sum of the
       top's drop at each partition and that partition's own worst drop is a
       separate check against 3% (``make measure-ir-sum``).
     - the stand-in and ``make measure-ir-sum``
     - both pass on top run 15d (0.962% and 1.092% against 2.0%, sum 1.308%;
       top run 11b read 1.309%) and fail on their bad inputs (bc84f12); the
       narrow top's stand-in (``make -f eco/narrow/Makefile measure-ir-top``)
       passes too
   * - CR-3
     - A mirrored port cannot put PHY pins on both M3 and M5 on the top's tracks
       with the first pass's offsets (M3 at 0.009 um, M5 at 0.012 um differ by
       6 nm modulo 12 nm), and on M3 alone the port needs about 69.5 um, over
       its 52% outline.
     - serious
     - M3 and M5 track offsets that agree modulo 6 nm at both levels, and a
       script that finds every PHY pin of the four instances on the top's
       track of its layer.
     - that script on the top's floorplan, and the port's ``die_area_um2`` goal
     - script passes on top floorplans with port route runs 7 and 9 and on
       the routed top run 11b (2,568 PHY pins, 0 off track), and fails on its
       bad input; the goal is open (three outlines at 52% missed global
       route)
   * - CR-4
     - A top outline of 78,000 um2 left no room for the band of PHY port
       buffers under the partition row, nor for 12 um channels (78,214 um2
       without the band).
     - serious
     - The goal is 80,000 um2, with the band and channels up to 12 um. The base
       aspect comes out near 2.4:1, and the narrow one is 0.9 of it by the late
       change itself.
     - the top's ``die_area_um2`` goal
     - open: 83,611 um2 with the ports at 72.144 um and the band at 24
       rows (top runs 11b to 15d; 82,144 um2 with 12 rows in runs 9 and 10,
       whose band overflowed at global route)
   * - CR-5
     - The late change freezes the netlist with its scan chains, while the
       closure plan restitched chains after each tree. The narrow re-placement
       would then either fail the frozen netlist or keep base's chains and
       bring back the hold buffers that cost the first narrow switch its
       utilization (4,407 buffers, 60.6% against 51%).
     - serious
     - Base's chains are frozen with the netlist. The chain order and the
       tree's leaf clusters are chosen so that chain hops meet hold after a new
       placement too.
     - the narrow switch's hold-buffer count and utilization
     - closed for the switch: the narrow switch keeps base's chains with 315
       hold buffers at 51.2% and SIGNOFF PASS (narrow ECO runs 2 and 4; run 1
       had 1,260 buffers and missed hold by 6.6 ps). The narrow top keeps
       base's chains too, but is not routed (narrow ECO run 4)
