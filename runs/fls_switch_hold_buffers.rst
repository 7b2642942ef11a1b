Switch partition hold buffers
=============================

Route run 1 of the switch carried 4,617 hold buffers in its final database,
7.2% of its placed area (336.6 of 4,645.8 um2), and they alone took its
utilization from 50.9% to 54.8%. They were counted by the class of the path
that each one delays with ``scripts/hold_buffers.tcl``, which walks from each
``hold*`` buffer through plain buffers to the driver and the loads:

- hop: scan flop to the next flop's scan input (SI);
- scan input: from a ``scan_in`` pin;
- input: from any other input pin, buffers only between;
- internal: anything else, here all to a D pin through logic.

.. list-table::
   :header-rows: 1

   * - class
     - run 1, tree (``4_cts.odb``)
     - run 1, final (``6_final.odb``)
     - run 2, tree (``4_cts.odb``)
     - run 2, global route (``5_1_grt.odb``)
     - run 2, final (``6_final.odb``)
   * - hop
     - 3,509
     - 3,639
     - 281
     - 357
     - 357
   * - scan input
     - 0
     - 1
     - 6
     - 7
     - 7
   * - input
     - 599
     - 705
     - 448
     - 612
     - 612
   * - internal
     - 254
     - 272
     - 134
     - 148
     - 148
   * - all
     - 4,362
     - 4,617
     - 869
     - 1,124
     - 1,124

The repair log of run 1's tree reports 4,436 buffers inserted
(``RSZ-0032``), and global route added 264. OpenSTA on run 1's final
database, asked for the worst hold path through each buffer, found none on a
register-to-register path outside the chains: the internal class is made of
paths from input pins through the crossbar's first gate (974 buffers on input
paths in all).

Hops
----

The holding entries and the output stages are clocked through 15 clock gates,
263 flops behind each, and every gate's flops are bit-sliced over the whole
height among the 1,484 ungated flops. Chains were ordered by place alone, so
3,592 of the 5,423 hops of run 1's placed database went from one clock net to
another, and each of those ended on a flop of a different subtree. A hop from
QN straight to SI has about 20 ps of data delay at FF against 8 ps of hold
uncertainty, the flow's 10 ps of hold margin and the skew between two
subtrees. In run 1's final database the hops fell into three kinds:

.. list-table::
   :header-rows: 1

   * - hop kind
     - run 1 hops
     - with hold buffers
     - run 2 hops (tree)
     - with hold buffers
   * - same leaf net
     - 904
     - 0
     - 3,138
     - 0
   * - other leaf of the same clock net
     - 771
     - 78
     - 2,128
     - 281
   * - another clock net
     - 3,561
     - 3,251
     - 9
     - 0

Run 2 orders the chains by clock net (``flow/fls_switch/scan_order.tcl``,
read by ``flow/common/scan_stitch.tcl`` through ``SCAN_ORDER_TCL``): the flops
of each clock net are walked alone, in stripes of about 10 um down and up,
and the nets follow one another west to east. The six chains keep 904 and 905
flops. Placed, the chains change clock net at 15 hops in place of 3,592, and
their wire (Manhattan, flop to flop) fell from 18,464 to 16,229 um.

A new placement cannot undo this part of the order, since a flop stays on its
clock gate's tree wherever it is placed. The 281 hops that still need a
buffer cross from one leaf to another of the same net, which a new placement
and a new tree will cross elsewhere. The narrow revision, which re-places the
switch with these chains, should therefore expect about as many new hop
buffers (about 20 um2, 0.3 points of its utilization).

Leaves formed from chain segments would take most of these out. This was tried
on run 2's placed database in a scratch session, not in the flow: the tree
built as the flow builds it, then under each of the 46 nets one level above
the leaves, the flops taken in chain order, cut into as many equal segments
as that net has leaves, and each segment given the nearest free leaf buffer,
moved to the segment's centre. Timed as the flow times the tree (placement
parasitics, SDC read again, 10 ps hold margin):

.. list-table::
   :header-rows: 1

   * - tree
     - hops leaving their leaf
     - hops under the hold margin
     - endpoints under the hold margin
     - arrival at SS, min / mean / max (ps)
   * - as built (run 2)
     - 2,137
     - 281
     - 1,367
     - 261.9 / 276.2 / 297.0
   * - leaves from chain segments
     - 730
     - 123
     - 1,071
     - 259.7 / 275.7 / 299.0

Hops under the margin are those that the repair buffers, and the 281 match
run 2's hop buffers at the tree exactly. The step is not part of the flow yet,
and the remaining 123 cross between the 46 nets, whose segments were not
joined.

Inputs
------

Input budgets count from the registers' mean arrival at the reference pin's
early (0.95) arrival, and the capturing register's clock is taken late
(1.05), so every input path carries about 10% of the insertion delay (about
27 ps at SS and 16 ps at FF) besides the register's own distance from the
mean. The registers that take ``out?_crd_inc`` (about 40 buffers an output)
and the crossbar inputs of ports 1 and 3 sit next to their pins, with 20 to
40 ps of path, and keep their buffers in run 2. These are functional hold
paths, which the shift mode shares, and were not a target of run 2.
