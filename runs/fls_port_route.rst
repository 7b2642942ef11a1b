Port partition routing
======================

Runs: fls_port in the ORFS variant ``final`` from the clock tree of run 4 in
"Port partition clock tree", global route (FastRoute, M2-M5, 30 congestion
iterations, repair of slew, setup and hold on its parasitics), then detailed
route, fill and GDS. Commit 4602771, 4 threads.

Global route
------------

The first global route of run 4 stopped inside repair_design::

    [ERROR GRT-0183] Net u_rx_check.u_crc32/net5642: heap underflow during 3D maze routing.

The clock root nets ``clk`` and ``clknet_0_clk`` carry the tree builder's
double-spacing rule. ``flow/common/route.tcl`` (PRE_GLOBAL_ROUTE_TCL) takes the
rule off before global routing, and the second attempt finished.

.. list-table::
   :header-rows: 1

   * - layer
     - resource
     - demand
     - usage
     - overflow
   * - M2
     - 193,693
     - 69,928
     - 36.1%
     - 0
   * - M3
     - 245,308
     - 116,732
     - 47.6%
     - 0
   * - M4
     - 190,793
     - 66,475
     - 34.8%
     - 0
   * - M5
     - 178,052
     - 51,654
     - 29.0%
     - 0

The router needed 20 of its extra iterations to clear the overflow of the first
pass. At iteration 5 the last spots (one or two tracks each) lie at the pins of
the replay SRAMs, x 40 to 47 um, where their data meets the receive buffer's
read data and the switch flits, and one over the transmit CRC at x 67 um.

After repair at global route (21 slew repairs, 3 resized cells, 21 hold
buffers), setup at SS is +2.0 ps, with TNS 0. The worst path is the receive
CRC into ``u_rx_check.s2_crc_ok_q``.

The database after global route (``5_1_grt.odb``): die 72.144 x 145.8 um,
core 71.28 x 145.26 um, 12,804 cells besides taps and SRAMs, 46.8% utilization
with taps and SRAMs, 0.4% SLVT.

With the clock tree of run 3 the same step read -52.7 ps at SS on
``phy_rx_flit[270]`` to ``u_rx_check.wr_flit[270]``. Two faults added up: the
reference register of the port budgets arrived 45 ps late (see the clock tree
record), and the input buffer at the pin drives 97 um of wire to that register,
which is placed by the CRC tree that it feeds (601 ps of slew at its D pin at
global route). The second remains in run 4, within repair's reach.

Detailed route (stopped)
------------------------

Detailed route ran from that global route and was stopped at its eighth
iteration, after 40 minutes, because it had stopped converging:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - violations
     - 5,531
     - 2,129
     - 1,928
     - 691
     - 457
     - 422
     - 293
     - 278

Its report at iteration 5 (422 markers) places every marker within 5 um of
the south edge, between x 45 and 65 um, on M2 to M5 and V3 and V4. By kind:
181 end-of-line keep-out, 101 shorts, 49 metal spacing, 43 end-of-line
spacing, 43 cut spacing, 5 cut shorts. The nets are the PHY pins
(``phy_rx_flit[55]`` and ``[67]``, ``phy_tx_flit[60]`` and the like).

Cause: the 642 PHY pins stand on consecutive M3 tracks (0.036 um), 23.1 um of
edge, so every pin's via to M2 or M4 lands one track from its neighbour's, and
the router has no room to stagger them. Global routing cannot see this,
because it counts tracks per tile and not pin access.

Fix, not yet made: PHY pins on every second M3 track, which takes 46 um of
the 72 um edge and so reaches under the SRAM columns (whether their lower edge
leaves room there is not checked), or the pin field split into two rows of
pins at different depths. Either changes the pin script and the top's pin
offsets, and needs a new placement. No 6_final, GDS, views or sign-off came
from this run.

Run 2
-----

Runs: fls_port in the ORFS variant ``final``, 6 threads. Attempt A at commit
b639800 (synthesis of run 1), attempt B at commit 1c6fe3a (synthesized again,
LVT only, the same 9,337 cells). Both from a new floorplan, since the pin
script is part of it.

The package changed while B was being placed, so the stock ``cts`` target
synthesized again with the placement's cell list, which lets in RVT and
SLVT (2,481 and 4,576 cells). That try was stopped; synthesis ran through
``make -C flow fls_port-place`` and the later stages ran with the ``do-``
targets, which do not look back at the RTL.

Pin access in run 1
~~~~~~~~~~~~~~~~~~~

The pin positions of run 1, read back from its ``3_place.odb``, spread the 642
PHY pins over x 42.0 to 71.6 um (29.6 um), not 23.1 um: 460 neighbours stand
one M3 track apart (0.036 um) and 181 two tracks apart. 86 pins stood on
the tracks under the M5 strap pairs, where the M2-M5 via stack of every rail
(every 0.54 um) puts an M3 landing 0.2 um above the pin. Its marker report at
iteration 5 shows the nets of pins 12 to 20 bits apart meeting on V3 and V4
in the first micron above the edge (``phy_rx_flit[107]`` against
``phy_rx_flit[124]``), and 150 of the 422 markers lie within 0.3 um of a strap
pair's centre, against 21% of the edge's length.

``strap_spans`` placed each span 0.06 um east of the straps: pdngen puts the
first strap's centre line at the offset, not its edge. It now matches the
grid (VSS 1.812 to 1.932 um, VDD 2.004 to 2.124 um for the first pair).

Attempt A: every second track
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

PHY pins on every second M3 track with the strap tracks skipped take the
easternmost 53 um of the edge, x 18.6 to 71.6 um, so 290 pins stand under the
replay SRAM column (x 23.8 to 40.5 um) or in the channel west of it. Their
wires can only leave eastwards below the lowest replay SRAM, 6.2 um high
(about 190 horizontal tracks on M2 and M4 after the router's adjustment).
Global route failed::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              193602         90104           46.54%             2 /  0 / 190
    M3              245308        151901           61.92%             0 /  2 / 142
    M4              190793         66668           34.94%             3 /  1 / 117
    M5              178052         57449           32.27%             0 /  1 / 53
    Total           807755        366122           45.33%             5 /  4 / 502
    [ERROR GRT-0116] Global routing finished with congestion.

The overflow sat at x 25 to 40 um, y 0 to 30 um, with nets routed across the
SRAMs (capacity 0). Every second track does not fit this floorplan, since
the logic strip east of the SRAM columns is 30.1 um wide and the pins need 46
to 53 um.

Attempt B: pin field east of the SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pin field now runs from 4 um inside the replay column's edge to the east
corner (x 37.5 to 71.6 um), skips the strap tracks, and each M3 pin is 0.252
um long (up to the first rail) instead of 0.072 um, so that the router can
put a pin's via at any of five M4 heights or several M2 heights and stagger it against
its neighbours. The 642 pins take 642 of 828 free tracks: 448 neighbours one
track apart, 181 two tracks apart, and none on a strap's track. The pin order
is unchanged.

The top's pins stand under the ports' pins, so they move with these: the top
reads them from the port's abstract, which must be written again from this
run before the top is placed again.

Global route of attempt B again overflowed at the column's edge, x 38 to 40
um, below and beside the lowest replay SRAM::

    M2              193576         72688           37.55%             2 /  0 / 15
    M3              245308        118338           48.24%             0 /  3 /  9
    M4              190793         64456           33.78%             2 /  0 / 21
    M5              178052         47141           26.48%             0 /  1 /  4
    Total           807729        302623           37.47%             4 /  4 / 49
    [ERROR GRT-0116] Global routing finished with congestion.

It ran again with ``-allow_congestion`` in GLOBAL_ROUTE_ARGS, to see the
detailed router's markers at the pins. The first pass ended with the same 49
overflows, repair_design inserted 31 buffers on 20 slew violations, and the
incremental route after it stopped, 24.5 minutes in::

    [INFO RSZ-0038] Inserted 31 buffers in 20 nets.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2, A
     - run 2, B
   * - PHY pin field (um)
     - 42.0 to 71.6
     - 18.6 to 71.6
     - 37.5 to 71.6
   * - pins one track from a neighbour
     - 460
     - 0
     - 448
   * - pins on a strap's track
     - 86
     - 0
     - 0
   * - M3 pin length (um)
     - 0.072
     - 0.072
     - 0.252
   * - SS setup WNS at placement (ps)
     - +89.1
     - +55.0
     - +98.0
   * - SS setup / hold WNS after the tree (ps)
     - +61.4 / +23.4
     - +66.3 / +21.7
     - +70.7 / +23.6
   * - FF hold WNS after the tree (ps)
     - +7.5
     - +10.0
     - +9.4
   * - global route overflow
     - 0
     - 502
     - 49
   * - detailed route markers
     - 278 at iteration 7, stopped
     - not run
     - not run

The tree figures are the FIGURE lines of ``4_1_cts.log``. Setup at placement
in attempt A lost 34 ps to the longer input wires from the western pins.

The incremental pass does not take ``-allow_congestion``, so attempt B never
reached detailed route. No detailed route, 6_final, GDS, views or sign-off
came from run 2, and no marker count of the new pins exists.

Open
~~~~

- Every second track needs 46 um of edge (53 um with the strap tracks
  skipped), and the strip east of the SRAM columns is 30.1 um. Pins under the
  replay column need an escape lane below it: the lowest replay SRAM stands
  6.2 um above the core edge and carries about 190 horizontal tracks, and 290
  pins overflowed it. Raising that SRAM by about 8 um, or ending the pin
  field at the column's edge, are the two changes left to try.
- Whether the longer pins and the free strap tracks alone clear the markers
  of run 1 is not known. A run with the pin field east of x 41.5 um (about
  720 free tracks for 642 pins) would answer it without the overflow at the
  column's edge.

The pin-script changes of attempts A and B are not committed, because neither
passed global route. The committed scripts are those of run 1. Two findings
from reading run 1 carry over to the next attempt: the strap spans that the
pin script avoids sit 0.06 um east of the straps that pdngen draws, and 86 PHY
pins stand on M3 tracks under the M5 strap pairs, where the power via stacks
land 0.2 um above the pins.

Run 3
-----

Runs: ``make -C flow fls_port-final NUM_CORES=8`` at commit f2e1b0f, from
synthesis on an empty build folder. The pin field runs from x 41.5 um
(``port_logic_x0`` + 0.5) to the east edge, pins 0.252 um long and off the M5
strap tracks, with a soft placement blockage 4.32 um deep over it
(``flow/fls_port/field.tcl``; a hard one stopped detailed placement with
DPL-0033 on the taps and end caps inside it).

.. list-table::
   :header-rows: 1

   * - stage
     - figure (log)
   * - clock tree (``4_1_cts.log``)
     - SS setup +26.6 ps, SS hold +21.9 ps, FF hold +9.9 ps; arrival at SS
       201.9 / 207.3 / 213.9 ps (min / mean / max), at FF 116.6 / 120.8 /
       125.9 ps; 1,231 hold buffers
   * - global route (``5_1_grt.log``)
     - no overflow; usage M2 39.9%, M3 53.7%, M4 34.8%, M5 33.9%; 171 hold
       buffers; setup slack at SS +0.368 ps (the flow's FLW-0009 line)
   * - detailed route (``5_2_route.log``)
     - 4,525 markers after iteration 0, 937 after 1, then 1 from iteration
       about 10 to the last (64)

The one marker left was a short on M4 between replay SRAM 2
(``u_replay_buf/g_slice[2].u_sram/u_macro``) and the net of its pin
``wd_in[51]``, box (40.453, 79.248) to (40.456, 79.272) um. The routed DEF
shows the cause: the net comes up on M5 along x 40.476 um, 0.004 um inside the
macro's east edge, from y 60.5 to 79.26 um, and drops onto the 0.024 um pin
with a V4 via whose M4 enclosure reaches 0.003 um west of the pin into the
macro's obstruction. Every other pin of that macro is reached along M4 from
the east; no other wire stands on that M4 track east of the pin.

A second routing pass of the marker's net alone, with its wire removed and
M5 blocked over the pin, was tried in a scratch session. The detailed router,
started on the routed database, assigned tracks to every net again and took
about 7 minutes an iteration at 4 threads, with one marker still open after
two iterations, so it was stopped; no result of it is used.

Run 4
-----

Runs: ``make -C flow fls_port-final NUM_CORES=8`` at commit 88b78d6, from run
3's global route (``5_1_grt.odb`` kept; the detailed route and later stages
removed). ``flow/common/macro_pin_guard.tcl`` (PRE_DETAIL_ROUTE_TCL) blocks
M5 over each SRAM signal pin and 0.1 um around it, 1,730 blockages, and
``macro_pin_guard_off.tcl`` (POST_DETAIL_ROUTE_TCL) removes them before the
database is written.

Detailed route, markers after each iteration (``5_2_route.log``)::

    4551 961 760 23 2 2 0

It took 29 minutes 40 seconds. Fill, the final report and the GDS followed
(``6_final.odb``, ``6_final.gds``, ``6_final.spef``). The flow's own drop
analysis in ``6_report.log`` gives 0.62% on VDD and 0.69% on VSS, fed over
all top straps; sign-off's figures are in the sign-off record.

Routed ECO on run 4 (stopped)
-----------------------------

``make -C flow fls_port-eco NUM_CORES=8`` at commit 88b78d6 plus the ECO
script (``flow/common/eco.tcl``, committed in a874b48). On the routed
database with its extracted parasitics the script read setup -22.0 ps at SS,
hold +6.5 ps at FF and five slew misses, as sign-off does. Repair inserted 7
buffers on 9 slew nets and resized 10 cells (9 of them to a faster Vt) for the
one setup endpoint. The detailed router, started on the routed database after
the changed nets lost their wires, reported 75 "checkConnectivity break"
errors and stopped with a segmentation fault before anything was written, so
route run 4's database stands. A first attempt of the same script read no
parasitics (extraction fills the database; the timer needs the SPEF that it
writes) and was stopped. The ECO is not part of ``fls_port-final``.

Route run 5 (slew margin, threshold-voltage ECO)
------------------------------------------------

Runs: ``make -C flow fls_port-final NUM_CORES=8`` at commit dd36bd9, from
synthesis (the edited configuration made the flow start again), with
SLEW_MARGIN = 20: placement and global route repair slews to 80% of
Liberty's limits, since run 4's five receive-CRC pins were under the limit on
estimated parasitics and at 0.355 ns against 0.32 ns on extracted ones, and
a threshold-voltage ECO cannot mend a miss that the wire's own RC makes. The
macro pin guard stays; the routed ECO ``flow/common/eco_vt.tcl`` is the
POST_DETAIL_ROUTE hook and takes the guard away.

.. list-table::
   :header-rows: 1

   * - stage
     - figure (log)
   * - clock tree (``4_1_cts.log``, placement parasitics)
     - SS setup +58.6 ps, SS hold +22.8 ps, FF hold +9.9 ps; arrival at SS
       203.2 / 207.6 / 213.4 ps, at FF 117.6 / 120.9 / 124.6 ps
   * - global route (``5_1_grt.log``)
     - no overflow; usage M2 40.3%, M3 54.0%, M4 34.6%, M5 34.2%; 8 minutes
   * - detailed route (``5_2_route.log``)
     - markers after each iteration: 4,465, 1,079, 739, 34, 1, 1, 0; 40 minutes
   * - routed ECO (``5_eco_vt.rpt``, extracted parasitics)
     - setup at SS -31.75 -> +9.05 ps with 6 swaps to SLVT; hold at FF
       +5.50 ps unchanged; 0 slew misses; SLVT 66 of 13,178 cells (0.50%)
   * - final report (``6_report.log``)
     - design area 4,888 um2, 47% utilization

The margin cleared the slews (0 misses on extracted parasitics, against 5);
setup on extracted parasitics came out at -31.75 ps before the ECO, which the
hook mended.

Route run 6 (65.664 um, PHY pins on M3 and M5)
----------------------------------------------

Runs: ``make -C flow fls_port-place`` and ``fls_port-final``, NUM_CORES=4, at
commit 4c0ef16 with the chain restitch as committed in 050885f, from synthesis on an empty build folder (the SRAM views
without power groups changed the flow's library input). The outline is 65.664
x 145.8 um (die 9,573.8 um2 against the goal of 9,650). The 642 PHY pins run
in port order over x 42.0 to 65.1 um, 364 on M3 and 278 on M5, with M3 tracks
at 0.018 um and M5 tracks at 0.024 um (``flow/common/tracks.tcl``). The chains
are stitched again leaf by leaf after the tree (``runs/fls_port_hold_buffers.rst``).

.. list-table::
   :header-rows: 1

   * - stage
     - figure (log)
   * - placement (``3_3_place_gp.log``, ``3_6_place_repair_timing.json``)
     - RUDY at its minimum 1.24 (route run 5: 1.20); setup at SS +66.6 ps;
       design area 4,710 um2, 50% utilization
   * - clock tree (``4_1_cts.log``)
     - SS setup +23.7 ps, SS hold +21.3 ps, FF hold +10.0 ps; arrival at SS
       211.7 / 217.3 / 227.9 ps, at FF 120.7 / 125.6 / 133.0 ps; chain hops
       between leaves 916 -> 237
   * - global route (``5_1_grt.log``)
     - stopped with GRT-0116 after 30 congestion iterations

The router's overflow stood near 1,800 from the tenth iteration on::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              168508         83206           49.38%             3 /  1 / 758
    M3              214737        150369           70.02%             1 /  2 / 464
    M4              167504         66314           39.59%             2 /  1 / 325
    M5              155700         64868           41.66%             1 /  2 / 258
    Total           706449        364757           51.63%             7 /  6 / 1805
    [ERROR GRT-0116] Global routing finished with congestion.

Sorted by place (``congestion.rpt``), 1,023 of the overflows are horizontal
over the replay column (x 23.8 to 40.5 um), 824 of them in gcells over an SRAM
(capacity 0), and 520 are vertical in the logic strip east of it; 60% lie
below y 50 um. The receive buffer's pins face the channel, so its 700 or so
nets cross the replay column in the six gaps between the replay SRAMs, on M2
and M4 alone (the SRAMs block M1 to M4). Those gaps held 327 cells, whose
pins and wires took the same lanes. The strip is 23.6 um wide here against
30.1 um in route run 5, which is where the vertical overflow comes from.

Route run 7 (66.096 um, replay gaps kept free)
----------------------------------------------

Runs: the same targets at commit 050885f, from the floorplan (synthesis kept).
The outline is 66.096 x 145.8 um (9,636.8 um2), the widest under the goal, and
the soft blockage of the channel now reaches over the replay column, so global
placement leaves its gaps to the router.

.. list-table::
   :header-rows: 1

   * - stage
     - figure (log)
   * - placement (``3_3_place_gp.log``, ``3_6_place_repair_timing.json``)
     - RUDY at its minimum 1.27; setup at SS +70.4 ps; design area 4,716 um2,
       50% utilization
   * - clock tree (``4_1_cts.log``)
     - SS setup +20.4 ps, SS hold +27.0 ps, FF hold +10.0 ps; arrival at SS
       194.5 / 204.0 / 211.9 ps, at FF 111.1 / 118.0 / 123.5 ps; chain hops
       between leaves 1,025 -> 238
   * - global route (``congestion-5.rpt``, ``congestion-10.rpt``)
     - overflow 8,362 after 5 congestion iterations and 3,908 after 10,
       against 4,194 and 1,895 in run 6; stopped by hand at iteration 14

Keeping the gaps free made both parts worse. At the tenth iteration, the
overflow across the replay column was 2,088 (run 6: 1,294), 1,800 of it over
the SRAMs, and the vertical overflow in the strip 1,317 (run 6: 356). The
cells that had stood in the gaps were the receive buffer's own, beside its
SRAMs' nets; moved into the strip, they crowded it and lengthened the nets
that cross. The blockage over the gaps is taken out again, and the outline
is back at 65.664 um, so the configuration is run 6's again. The floorplan
check (``scripts/check_floorplan.tcl``) passed every target on the placed
databases of both runs but utilization, 49.9% (run 6, ``3_place.odb``) and
49.8% (run 7, ``3_6_place_repair_timing.odb``) against its window of 50 to
60%, which the pending row of the port's utilization covers.

Route run 8 (65.664 um, gaps wider at the bottom)
-------------------------------------------------

Runs: the same targets at commit 6f7001f, from the floorplan. In run 6 the
three lowest gaps of the replay column overflowed and the upper three did
not, so the column's free height was shared over its six gaps in the weights
6, 6, 5, 4, 4 and 3 from the bottom (8.0 um at the bottom, 4.0 um at the top,
against 6.2 um each).

.. list-table::
   :header-rows: 1

   * - stage
     - figure (log)
   * - placement (``3_3_place_gp.log``)
     - RUDY at its minimum 1.25
   * - clock tree (``4_1_cts.log``)
     - SS setup +15.3 ps, SS hold +22.5 ps, FF hold +9.9 ps; arrival at SS
       204.6 / 212.8 / 224.6 ps, at FF 116.9 / 123.3 / 132.7 ps; chain hops
       between leaves 934 -> 245
   * - global route (``congestion-*.rpt``)
     - overflow 8,030 after 5 congestion iterations, 6,623 after 10 and 6,748
       after 15; stopped by hand

The overflow now ran the whole height of the replay column (4,226 across it,
3,245 of that over the SRAMs) and 1,603 in the strip, at y 30 to 50 and 80 to
90 um. The three placements of runs 6 to 8 ended far apart at global route
(1,805, about 3,900 and about 6,700), so the gaps' order was not the cause.
Counted on run 8's tree, 725 nets cross the replay column, 719 of them from
a receive buffer SRAM pin; the six gaps carry about 1,200 M2 and M4 tracks
after the router's derating, more than those nets need. The nets went over
the SRAMs because the strip east of the column had no vertical room left to
take them to a free gap.

Where the outline stands
~~~~~~~~~~~~~~~~~~~~~~~~

At 52% the strip east of the SRAM columns is 23.6 um wide, and all of the
port's logic and its 1,292 signal pins share it. Its 320-bit buses run its
whole height (PHY pins at the bottom, switch lanes along the east edge, SRAMs
in every row), and the strip's M3 and M5 tracks, about 860 after derating,
do not carry them; route run 5 routed with a 30.1 um strip. Three tries at
65.664 to 66.096 um (runs 6 to 8) stopped at global route, so no 6_final,
GDS, views or sign-off came from them. What the 52% outline needs is more
vertical room beside the logic, for example a narrower escape channel (the
floorplan check holds it at 15 um) or a different place for the replay
column, which changes the floorplan's plan and is not tried here. Route run 9
went back to 72.144 um with everything else of these runs kept.

Route run 9 (72.144 um, PHY pins on M3 and M5)
----------------------------------------------

Runs: ``make -C flow fls_port-final NUM_CORES=4`` at commit 2a8c959, from the
floorplan: route run 5's outline with the pin field, tracks and chains of
runs 6 to 8. The 642 PHY pins run over x 42.0 to 71.6 um, 367 on M3 and 275
on M5.

.. list-table::
   :header-rows: 1

   * - stage
     - figure (log)
   * - placement (``3_3_place_gp.log``, ``3_6_place_repair_timing.json``)
     - RUDY at its minimum 1.19; setup at SS +88.6 ps; design area 4,719
       um2, 46% utilization
   * - clock tree (``4_1_cts.log``)
     - SS setup +0.9 ps, SS hold +21.6 ps, FF hold +10.0 ps; arrival at SS
       201.5 / 207.2 / 218.5 ps, at FF 116.8 / 120.7 / 128.5 ps; chain hops
       between leaves 855 -> 244
   * - global route (``5_1_grt.log``)
     - no overflow, with no extra iteration (route run 5 needed 20); usage M2
       37.0%, M3 51.7%, M4 37.7%, M5 37.9%; repair added 75 slew buffers and
       193 hold buffers; setup at SS +0.447 ps (FLW-0009); design area 4,867
       um2, 47%
   * - detailed route (``5_2_route.log``)
     - markers after each iteration: 4,584, 763, 578, 25, 9, 8, 8, 7, 7, 7,
       7; stopped by hand in the twelfth, about 65 minutes in

All 7 markers left were M5 spacing between a PHY pin's net and a strap, at
the straps' south end (``5_route_drc.rpt-10.rpt``)::

    violation type: Metal Spacing
        srcs: net:VDD net:phy_tx_flit[252]
        bbox = (65.4840, 0.3240) - (65.5320, 0.3710) on Layer M5

The VDD strap of that pair spans x 65.364 to 65.484 um from y 0.324 um up,
and the pin stands at 65.532 to 65.556 um, one M5 track clear. The router's
wire leaves the pin northwards on the same track, and its V4 via just above
the strap's end came closer than the spacing allows. Seven of the 275 M5 pins
had such a via, and the stubborn-tile iterations did not move them.

Fix (commit c50c92e): an M5 pin keeps two tracks clear of a strap (0.096 um
edge to edge, checked on a new floorplan). No 6_final, GDS, sign-off views or
sign-off came from run 9. Views for the top's implementation were written from
its global route (``make -C flow fls_port-impl-views``, ``build/flow/views_impl``);
their pins are run 9's. With the fix the pins are spread over a different
set of tracks, and 364 of the 642 stand elsewhere on a new floorplan (285 of
them on the other layer), so the top must read new views after the next run.

Route run 10 (72.144 um, M5 pins two tracks off the straps)
-----------------------------------------------------------

Runs: ``make -C flow fls_port-final NUM_CORES=4`` at commit 106e334 (the flow
of c50c92e), from the floorplan.

.. list-table::
   :header-rows: 1

   * - stage
     - figure (log)
   * - clock tree (``4_1_cts.log``)
     - SS setup +30.5 ps, SS hold +25.3 ps, FF hold +10.0 ps; arrival at SS
       199.2 / 208.1 / 217.5 ps, at FF 115.5 / 121.3 / 128.7 ps; chain hops
       between leaves 873 -> 239
   * - global route (``5_1_grt.log``)
     - no overflow after 13 extra iterations; usage M2 34.6%, M3 46.9%, M4
       34.2%, M5 30.0%; repair added 74 slew buffers and 133 hold buffers;
       setup at SS +0.431 ps (FLW-0009)
   * - detailed route (``5_2_route.log``)
     - markers after iterations 0 to 2: 5,013, 1,040, 944; stopped at the end
       of the session, 42 minutes in, on a machine with a load of about 9

The run was stopped for lack of time, not for want of convergence, so whether
the M5 markers of run 9 are gone is not known. No 6_final, GDS, views or
sign-off came from it.

PHY pins at the top
~~~~~~~~~~~~~~~~~~~

``make check-phy-pins`` ran on two top floorplans (``2_1_floorplan.odb``),
built from the top's netlist as synthesized at commit 090bf91 with the top's
tracks from ``flow/common/tracks.tcl``: one with the port's abstract written
from run 7's floorplan (66.096 um, 276 M5 pins), and one with run 9's views
for the top's implementation (72.144 um)::

    top M3 tracks: offset 0.018 um, pitch 0.036 um
    top M5 tracks: offset 0.024 um, pitch 0.048 um
    u_port0 R0: 642 PHY pins (M5 275, M3 367), 0 off track
    u_port1 R0: 642 PHY pins (M5 275, M3 367), 0 off track
    u_port2 MY: 642 PHY pins (M5 275, M3 367), 0 off track
    u_port3 MY: 642 PHY pins (M5 275, M3 367), 0 off track
    CHECK PASS phy_pins: 2568 PHY pins of 4 copies on the top's M3 and M5 tracks

Both passed. With u_port2 moved one M3 pitch east
(``tests/cases/phy_pins/port2_one_track.txt``, ``make check-phy-pins-test``)
the check fails on every M5 pin of that copy (276 and 275) and none of its M3
pins, as it should. The top floorplan used the switch's views
of the switch's sign-off run, whose M3 and M5 pins still stand on the
platform's tracks (0.009 and 0.012 um), a quarter pitch off
the top's new ones; the check covers only PHY pins and did not look at them.

Route run 11 (72.144 um, rebuilt on a new machine)
--------------------------------------------------

Runs: ``make -C flow fls_port-final NUM_CORES=4`` at commit 7b35779 (route
run 10's flow), from synthesis, into an empty build folder (the machine was
new). Detailed route ended with 0 markers (markers after iterations 0 to 2:
5,013, 1,040, 944, 43, 3, 3 and 0, as in route run 10 up to its stop); the final report read setup +9.3
ps at SS and hold +4.9 ps at FF, utilization 46.8%.

Sign-off run 7 (``make signoff-fls_port SIGNOFF_ARGS="-j 3 --record"``)
failed equiv, rtl, gatesim, power, ir and electrical:

- equiv and rtl: one register (``u_rx_check.s2_crc_ok_q``) and one SRAM
  input (``u_rx_buf.g_slice[4].u_sram.u_macro/wdata_in[55]``) differed from
  the synthesized netlist and the RTL; gatesim failed all 12 tests from all
  four starts (CRC errors, NACKs with no replay, links re-initialized), and
  power and ir, which run the workload on the final netlist, could not run.
  Cause: the chain restitch after the tree (``flow/fls_port/cts_repair.tcl``,
  commit 4c0ef16, first run to GDS here) took as the tail of chain 0 the
  input of the first buffer after the last flop, ``place4153``, which also
  drove ``u_tx_framer``'s and ``u_rx_check``'s CRC logic (``_1706_``,
  ``_1177_``), and moved it from ``u_rx_check.wr_flit[311]``'s QN to the new
  last flop's (``u_tx_framer/phy_tx_flit[259]``). Fix (commit 5196717): the
  tail is the input of the buffer whose output reaches the port alone. Test:
  ``tests/flow/chain_restitch_test.tcl`` (``make flow-test``) on a three-flop
  case, which also fails the restitch of run 11.
- electrical: one slew over the limit at SS, ``output1141/Y`` 342.9 ps
  against 320 ps: the port buffer of ``phy_tx_flit[209]`` stood at (52.1,
  87.8) um, 88 um above its pin. The threshold-voltage ECO cannot mend a
  wire's own RC. Fix (commit b9ceaf6): the route's hook runs
  ``flow/common/route_eco.tcl`` first, which repairs slews, loads and hold on
  the extracted block and routes the touched nets again. Its trial on a copy
  of run 11's routed database (hold margin 8 ps, scratch) inserted 5 hold
  buffers and routed 18 nets again to 0 markers in 15 minutes.

Route run 11b is route run 11 again from the tree (``4_*`` to ``6_*`` of run
11 removed, 3_place.odb kept), with both fixes.

Route run 11b (the fixed restitch and the routed ECO)
-----------------------------------------------------

Runs: ``make -C flow fls_port-final NUM_CORES=4`` from run 11's placed
database, at commit 7cff87c for the tree (chain tail fixed) and 3347d17 for
the route's hook. A first try at b9ceaf6 routed to 0 markers and then lost
its detailed route to an error in the hook (the route stage drops
``CELL_PAD_IN_SITES_DETAIL_PLACEMENT``); since 50770f9 the hook writes the
router's database (``5_2_route_dr.odb``) before its ECOs, and the padding
falls back to the flow's default of 0.

.. list-table::
   :header-rows: 1

   * - stage
     - figure (log or report)
   * - clock tree (``4_1_cts.log``)
     - chain hops between leaves 873 -> 239, as in run 11
   * - detailed route (``5_2_route.log``)
     - markers after each iteration 4,567, 1,027, 850, 18, 6, 5, 5, 0
   * - routed ECO (``reports/5_eco.rpt``)
     - on the extracted block: setup at SS -28.5 ps (1 endpoint), hold at FF
       +4.2 ps, 0 slew misses (run 11's ``output1141`` miss does not recur);
       1 hold buffer; 4 nets routed again, 0 markers
   * - threshold-voltage ECO (``reports/5_eco_vt.rpt``)
     - 6 swaps (3 for slew margin, 3 for setup; ``wire5452`` BUFx16f R to SL
       gained 23.5 ps); setup at SS +13.0 ps, hold at FF +5.5 ps
   * - final report (``6_report.json``)
     - setup +13.0 ps, hold +5.6 ps; utilization 46.8%; 15,026 instances
   * - hold buffers (``scripts/hold_buffers.tcl``)
     - 1,056: scan hops 19, scan inputs 6, functional inputs 1,014,
       internal 17 (route run 5: 1,227)
