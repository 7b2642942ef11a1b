Port partition: global route estimate and outline
=================================================

Runs: global route (``make -C flow fls_port-route-estimate``: FastRoute with the
platform's layer adjustment, M2-M5, 20 congestion iterations) on the placed
port, commit 002d7d6. The switch had the same estimate (commit 667efab with its
RTL uncommitted).

At 52% utilization the port is 60.5 um wide. The SRAM columns and the escape
channel take the west 41.1 um, so the logic and all 1,292 signal pins share a
strip 19 um wide and 145 um tall. The global router finished with congestion::

    [WARNING GRT-0115] Global routing finished with congestion.

Its report lists 11,435 congested cells, with 16,427 tracks of horizontal and
27,568 of vertical overflow. By x, in um:

.. list-table::
   :header-rows: 1

   * - x
     - 20-30
     - 30-40
     - 40-50
     - 50-60
   * - overflow
     - 10,242
     - 19,735
     - 7,771
     - 6,247

The worst part lies over the replay column (x 23.8 to 40.5), where M1-M4 are
blocked and only the gaps between the five macros carry the receive buffer's
720 nets east; the rest is the strip, where the CRC trees and the pins meet.
Placement already saw it: the top 5% of RUDY congestion read 1.25.

The port was then built 72.1 um wide, the planned outline (45.4% at placement),
from the same netlist. Global routing finished with no congestion and no
overflow, and placed timing stayed the same (+2.6 ps at SS against +0.5 ps).
The switch at 47% routed globally without overflow too.

.. list-table::
   :header-rows: 1

   * - outline
     - utilization after placement
     - RUDY top 5%
     - global route overflow
     - SS WNS (ps)
   * - 59.6 x 145.3 core
     - 54.4%
     - 1.25
     - 44,000
     - +0.5
   * - 71.3 x 145.3 core
     - 45.4%
     - 1.16
     - 0
     - +2.6

The port's outline is therefore set by its routing, not by the 52% of the
specification: the port config keeps a 72 um floor (``PARTITION_MIN_WIDTH``).
The specification's 52% assumed 20,000 cells a port; at 9,336 it cannot be met
with two SRAM columns and M1-M5, and needs the team's decision. A smaller
width between the two was not tried; 66 um is the least that fits the PHY pins
on M3.

Not checked: detailed routing, which decides in the end.
