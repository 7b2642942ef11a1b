Base run 17: the base levels on the partitions' new trees
=========================================================

Run 17 builds every base level again on a new build machine, whose build
cache was empty, with the partitions' trees of f3dce68 (the port's 20 um
leaves and lone sinks, the switch's clock gate clones), so that the top is
built on them for the first time. It runs in a clean clone of the
repository under the build machine's cache, with ``make -j3 signoff`` (the
Makefile's "FULL SIGN-OFF"), each level at its pinned thread count (port
and switch 4, base top 8, narrow switch 3, narrow top 8; sign-off runs ``-j
4``), on 2026-12-24 from 00:13 UTC.

Course of the run
-----------------

1. ``make -j3 signoff`` at a615d21 built the port and the switch side by
   side. The port reached GDS at 00:55.
2. The switch's tree stage read 248.3 / 255.8 / 272.4 ps at SS (min / mean
   / max, the flow's ``FIGURE cts_arrival_slow_ps``), run gc30's figures to
   the tenth, so its own tree stays near run gc30's 254.4 ps against 250
   ps. Scratch run sw_slvt on this placement with SLVT clock buffers read
   214.6 / 223.5 / 238.9 ps (``runs/fls_switch_clock_tree.rst``), and the
   switch's flow takes them from 3894ab8. The switch's branch of the run
   was stopped in its detailed route (00:47); the port's went on. The
   switch's results from the tree stage on were removed in the clone, the
   clone was brought to 3894ab8, and the switch was built again from its
   placement by its recipe's command (``make -j1 -C flow fls_switch-final
   NUM_CORES=4``), to GDS at 01:44.
3. ``make -j3 signoff`` was started again in the clone at ca2b34b, whose
   flow files equal 3894ab8's but for 50f0cfa (the top's trunk and taps
   take the threshold voltage of ``CTS_BUF_LIST``'s first buffer, LVT as
   before, so the same masters). It found both partitions built, ran
   their sign-off runs and built the top and the narrow switch.

Partitions
----------

The port's sign-off ran twice on the same outputs (by hand after its GDS,
then by ``make -j3 signoff``), with the same verdict::

    SIGNOFF OPEN fls_port (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +5.6 ps, hold +8.9 ps, 27.58 mW, die 10,519 um2: run clk3's figures,
so ``record`` passes.

The switch on SLVT clock buffers::

    SIGNOFF FAIL fls_switch (not signed off): 26 passed; failed: electrical, record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

- ``electrical``: ``slew/func/SS`` and ``slew/shift/SS``, 6 pins over, the
  worst ``g_output[4].u_output/g_holding[1].u_gate.u_cell/SE`` at 0.3286 ns
  against 0.32 ns. These are clock gates' scan-enable pins. The flow's
  global route had the same pin at 0.299 ns (a scratch OpenROAD session on
  ``5_1_grt.odb``, global-route parasitics at SS), and its routed
  threshold-voltage ECO reported the driving net as "the wire's RC, not
  mended". The port has repaired slews to 80% of the limit since its
  sign-off run 4 for the same cause; the switch did not. From 594a5fc the
  switch does (``SLEW_MARGIN = 20``): scratch run sw_margin, the tree stage
  and global route on the same placement, reads the worst clock gate SE pin
  at 0.119 ns at global route, with 92 more buffers (29,001 cells after
  global route against 28,909). Not yet routed or signed off.
- ``record``: power 12.764 mW against run gc30's 12.08 mW (the SLVT clock
  buffers; power by cell class not read).
- Setup +5.3 ps, hold +0.7 ps, 30 of 30 slack items and 10 of 10 clock items
  pass.

The switch with the slew margin (run 17c): the clone brought to 3323f5f
(594a5fc's flow), the switch's results from the tree stage on removed
again, and the switch built from run 17's placement by its recipe's command
at 4 threads (detailed route 0 violations; the routed threshold-voltage ECO
reported no slew net left). Its placement was made without the margin; a
clean build applies it at placement too. Sign-off with ``--record``::

    SIGNOFF FAIL fls_switch (not signed off): 26 passed; failed: electrical; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    fail pending/*: nothing fails under the pending row fls_switch:electrical: remove the row

Every check passes: electrical 13 of 14 items, the fourteenth being the
pending row of run 17's slews, under which nothing now fails. Setup +5.7
ps, hold +1.4 ps, 12.77 mW, cell area 4,298.5 um2; ``runs/signoff.csv``
carries these figures (a34e71e), and the row is removed there.
Run again on the same outputs at a34e71e, without the row::

    SIGNOFF PASS fls_switch: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``record`` passes against the figures just recorded.

The switch's registers, in the views' own session at SS (from the clock
pin, no driving cell), are clocked at 178.5 / 190.9 / 211.9 ps (min /
mean / max). ``make measure-clock``'s own-tree figure needs a top's
sign-off outputs and was not read.

The top's tree stage
--------------------

The flow's own lines (``4_1_cts.log``, ``5_1_grt.log``), SS, estimated
parasitics; the partitions' registers as the balance then read them (pin
arrival plus the view's clock tree path, 126.8 to 190.5 ps for the port and
175.6 to 217.3 ps for the switch):

.. list-table::
   :header-rows: 1

   * - figure
     - built, before the balance
     - balanced
     - global route
   * - top registers, min / mean / max (ps)
     - 190.6 / 378.5 / 479.8
     - 456.0 / 468.9 / 486.9
     - 455.4 / 475.1 / 499.0
   * - port clock pins (ps)
     - 122.5 to 270.7
     - 307.9 to 326.7
     - 305.9 to 322.9
   * - switch clock pin (ps)
     - 105.9
     - 273.0
     - 278.8
   * - setup WNS at SS, hold WNS at FF (ps)
     - -209.6, -89.9
     - -180.4, -32.3 (before repair); -12.0, +9.0 after
     - -5.8, -5.2
   * - balance buffers; hold buffers at the tree
     - 
     - 104 in 5 rounds; 3,676
     - 

Global route had no overflow (11.33% usage). Detailed route took 38 min
02 s at 8 threads, 20.1 GB, and ended with 0 violations.

The route ECO (``flow/common/route_eco.tcl`` on the router's database)
read hold at FF -23.9 ps on 527 endpoints and at SS -15.1 ps on 79,
setup +2.2 ps and 149 slews before repair; it mended the slews, repaired
hold on 2,186 endpoints and routed the 2,687 touched nets again, and the
router's iterations stopped at 235 markers (``FLW-0981``; the run's
``make -j3 signoff`` stopped there):

.. list-table::
   :header-rows: 1

   * - marker, layer
     - count
   * - cut spacing table, V6
     - 104 (10 to 17 each on ``switch_out_flit[81]``, ``[210]``, ``[92]``,
       ``[949]``, ``switch_in_flit[128]``, ``[86]`` and one more net)
   * - short, M3 / M2
     - 47 / 38 (some against VDD in the north strip)
   * - spacing, end-of-line and others
     - 46

They lie in the partition row (101, 61 of them at x 100 to 150 um), in
the PHY buffer band (48, 38 of them at x 250 to 300 um) and in the north
strip above y 150 um (85). A second pass that routed the 143 marked nets again from
nothing (commit 5d0b241, stage run again by ``make -C flow fls_top-eco``)
left the same 235 markers, and was taken out again (39b6f57). Top run
15d's route ECO on the old partitions ended clean; the cause here (hold
buffers placed where their pins cannot be reached, or V6 cuts against the
grid's M6 to M7 vias) was not found in this session. The top was not
taken further, so no top was signed off on the new partitions.

The latest of the top's own registers comes 479.8 ps after the clock
root before any balance, so the balance's target is the top's registers;
each port's pin then lands at that target less the port's inside delay,
over the 300 ps of the specification's mux and top tree.

Balance aim and threshold voltage: scratch trees on run 17's placement
----------------------------------------------------------------------

The partitions' registers are not where the balance aimed: in the views'
own sessions (one corner a session, no driving cell on the clock port, as
the views are written) the port's 1,498 registers are clocked at 152.9 /
168.4 / 185.0 ps at SS (min / mean / max) where the view's clock tree path
has its middle at 158.7 ps, and the switch's 5,429 at 178.6 / 191.1 /
212.1 ps against 196.5 ps. The balance thus clocked the port's registers
9.7 ps late and the switch's 5.4 ps early. From 591ea61
``flow/common/abstract.tcl`` writes each partition's register arrivals
beside its views (``<level>_<corner>.clock``), and the balance and the
flow's figures read them.

Two scratch runs from run 17's placed top (``3_place.odb``), the views
written again by the new ``abstract.tcl`` from run 17's routed partitions
(their ``.lib`` and ``.lef`` files byte for byte run 17's), the flow's tree
stage, global-route repair and global route: A with the top's tree in LVT
as run 17 (2 then 3 threads), B with the top's whole tree (trunk, taps and
the builder's trees) in SLVT by ``CTS_BUF_LIST=BUFx12_ASAP7_75t_SL`` (3
threads). Run 17's column is read again here with the register arrivals
(pin plus 152.9 to 185.0 ps for a port, 178.6 to 212.1 ps for the switch):

.. list-table::
   :header-rows: 1

   * - at global route, SS (the flow's figures)
     - run 17 (view's middle, LVT)
     - A (registers' mean, LVT)
     - B (registers' mean, SLVT)
   * - top registers min / mean / max (ps)
     - 455.4 / 475.1 / 499.0
     - 455.0 / 475.0 / 499.0
     - 398.3 / 413.4 / 430.1
   * - port clock pins (ps)
     - 305.9 to 322.9
     - 297.4 to 313.5
     - 241.0 to 285.9
   * - switch clock pin (ps)
     - 278.8
     - 278.9
     - 224.7
   * - latest register over all levels; flat skew (ps)
     - 507.9; 52.5
     - 499.0; 48.7
     - 470.9; 77.0
   * - setup WNS at SS; hold WNS at FF (ps)
     - -5.8; -5.2
     - -6.4; -4.8
     - -0.2; -6.4
   * - balance buffers; hold buffers at the tree
     - 104; 3,676
     - 102; 3,397
     - 56; 23 (``RSZ-0064``: unable to repair all hold checks)

A is the flow from 591ea61. It brings the ports' pins 8 to 9 ps earlier
and narrows the flat skew by 3.8 ps, but the ports' pins stay 5 to 14 ps
over 300 ps, since the top's own registers set the target. B meets 300 ps
at every pin, with 14 ps to spare at the latest (``u_port0``), but the
balance took ``u_port0`` past its target (round 2 of four: 431.9 to 458.8
ps at the latest sink against a target of 420.0 ps), so the mean of
``u_port0``'s registers stands 41 ps after the top registers' mean, and
the tree stage's hold repair stopped after 23 buffers with 5,180 endpoints in violation. B is not taken
into the flow: the overshoot's cause was not found in this session.
