Switch partition sign-off
=========================

Run 6: SIGNOFF PASS, route run 2
--------------------------------

``signoff run signoff/fls_switch.toml -j 3 --out build/signoff/fls_switch
--record`` at commit 67d90d6, on route run 2 (``runs/fls_switch_route.rst``),
both modes, corners SS, TT and FF. The shift mode now takes the functional
budgets at every pin (89181f5). Verdict::

    SIGNOFF PASS fls_switch: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

``goals`` is judged for the first time (``die_area_um2`` at most 10,400) and
passes. The run took 63 minutes.

.. list-table::
   :header-rows: 1

   * - figure (``report.json``)
     - run 5 (route run 1)
     - run 6 (route run 2)
   * - die, core (um)
     - 59.184 x 145.8, 58.32 x 145.26
     - 66.096 x 145.8, 65.232 x 145.26
   * - die area (goal at most 10,400 um2)
     - 8,629.0 um2
     - 9,636.8 um2
   * - utilization
     - 54.8%
     - 45.6%
   * - placed cells, logic cells, registers
     - 33,260, 22,943, 5,429
     - 29,241, 22,943, 5,429
   * - setup WNS at SS, func (TT, FF)
     - +5.1 ps (+128.8 ps, +186.2 ps)
     - +5.8 ps (+192.4 ps, +242.0 ps)
   * - hold WNS at FF, func and shift (SS, TT)
     - +0.8 ps (+17.4 ps, +7.4 ps)
     - +1.9 ps (+20.3 ps, +12.8 ps)
   * - setup WNS at SS, shift
     - +6,847 ps
     - +9,096.8 ps
   * - clock latency, skew at SS; port skew; clock slew
     - 280.9 ps, 51.9 ps; 33.2 ps; 29.4 ps
     - 275.1 ps, 41.5 ps; 21.8 ps; 48.7 ps
   * - static IR drop
     - 0.19% (1.35 mV)
     - 0.15% (1.04 mV)
   * - power (workload)
     - 12.6 mW
     - 11.6 mW
   * - wire length
     - 
     - 235,822 um
   * - router markers, DRC markers judged
     - 0, 0
     - 0, 0
   * - lines, branches; mutants (control)
     - 100%, 100%; 93.3% (95.0%)
     - 100%, 100%; 93.3% (95.0%)

The mutant draw left the same survivors as run 5: a clock gate's clock
inverted at another output's holding gate, bit 237 of holding entry 1 of the
local output stuck at 0, and the control survivor in ``count_q``. The bench
figures are those of the RTL with the request stages of 6f2d766 (13 cycles).

The switch's own tree, at SS from its clock pin on extracted parasitics,
has a mean arrival of 275.1 ps against its 250 ps budget and 41.5 ps of
skew against 40 ps; neither is a check of this configuration. The scan
shift simulation passed on the routed netlist (``SCAN_STAGE=6_final
tests/scan/run.sh fls_switch``: six chains of 904 and 905 flops, 5,429 of
5,429 scan flops chained). ``scripts/check_floorplan.tcl`` on the placed
database fails utilization (43.0% against its window of 44% to 54%) and bit
lanes, as pending states.

Run 4: SIGNOFF PASS
-------------------

``make signoff-fls_switch SIGNOFF_ARGS=--record`` at commit dd36bd9 (the
pending row for setup removed before the run), on route run 1 with the routed
threshold-voltage ECO (``runs/fls_switch_route.rst``), fill, final report and
GDS made again, and the views written again. Both modes, corners SS, TT and
FF. Since run 3: shift-mode budgets count from the registers' mean arrival
(c9bb96e), and the bench's first reset falls as an event (4a6b3d7). Verdict::

    SIGNOFF PASS fls_switch: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Check lines (``build/signoff/fls_switch.log``)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 33 s
    PASS  size         2 of 2 items passed, 65 s
    PASS  grid         7 of 7 items passed, 67 s
    PASS  structure    7 of 7 items passed, 71 s
    PASS  design       14 of 14 items passed, 107 s
    PASS  crossings    2 of 2 items passed, 151 s
    PASS  equiv        5 of 5 items passed, 179 s
    PASS  bench        15 of 15 items passed, 191 s
    PASS  coverage     3 of 3 items passed, 193 s
    PASS  rtl          5 of 5 items passed, 226 s
    PASS  parasitics   3 of 3 items passed, 248 s
    PASS  electrical   13 of 13 items passed, 252 s
    PASS  corners      11 of 11 items passed, 259 s
    PASS  slack        30 of 30 items passed, 263 s
    PASS  lvs          7 of 7 items passed, 337 s
    PASS  routing      6 of 6 items passed, 670 s
    PASS  power        3 of 3 items passed, 861 s
    PASS  gatesim      24 of 24 items passed, 863 s
    PASS  drc          3 of 3 items passed, 1022 s
    PASS  ir           2 of 2 items passed, 1023 s
    PASS  mutants      2 of 2 items passed, 1050 s
    PASS  exceptions   3 of 3 items passed, 2092 s
    PASS  clocks       10 of 10 items passed, 2093 s
    PASS  constrained  19 of 19 items passed, 2094 s
    PASS  sdc          20 of 20 items passed, 2100 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared

.. list-table::
   :header-rows: 1

   * - figure (``report.json``)
     - run 4
   * - setup WNS at SS, func (TT, FF)
     - +5.1 ps (+128.8 ps, +186.2 ps)
   * - hold WNS at FF, func and shift (SS, TT)
     - +0.8 ps (+17.4 ps, +7.4 ps)
   * - setup WNS at SS, shift
     - +6,847 ps
   * - clock latency, skew at SS; port skew; clock slew
     - 280.9 ps, 51.9 ps; 33.2 ps; 29.4 ps
   * - static IR drop
     - 0.19% (1.35 mV)
   * - power (workload)
     - 12.6 mW
   * - placed cells, logic cells, registers
     - 33,260, 22,943, 5,429
   * - utilization
     - 54.8%
   * - router markers, DRC markers judged
     - 0, 0
   * - lines, branches; mutants (control)
     - 100%, 100%; 93.3% (95.0%)


Run 3
-----

``make signoff-fls_switch SIGNOFF_ARGS=--record`` at commit b92155a, on the
routed database of route run 1 (``runs/fls_switch_route.rst``), both modes,
corners SS, TT and FF. Verdict::

    SIGNOFF FAIL fls_switch (not signed off): 25 passed; failed: slack; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Check lines (``build/signoff/fls_switch.log``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 32 s
    PASS  size         2 of 2 items passed, 60 s
    PASS  grid         7 of 7 items passed, 62 s
    PASS  structure    7 of 7 items passed, 71 s
    PASS  design       14 of 14 items passed, 105 s
    PASS  crossings    2 of 2 items passed, 141 s
    PASS  equiv        5 of 5 items passed, 190 s
    PASS  rtl          5 of 5 items passed, 223 s
    PASS  coverage     3 of 3 items passed, 224 s
    PASS  bench        15 of 15 items passed, 224 s
    PASS  parasitics   3 of 3 items passed, 239 s
    PASS  electrical   13 of 13 items passed, 242 s
    FAIL  slack        26 of 30 items passed, 246 s
    PASS  corners      11 of 11 items passed, 247 s
    PASS  lvs          7 of 7 items passed, 328 s
    PASS  power        3 of 3 items passed, 580 s
    PASS  gatesim      24 of 24 items passed, 623 s
    PASS  ir           2 of 2 items passed, 724 s
    PASS  routing      6 of 6 items passed, 765 s
    PASS  mutants      2 of 2 items passed, 774 s
    PASS  drc          3 of 3 items passed, 780 s
    PASS  exceptions   3 of 3 items passed, 1826 s
    PASS  clocks       10 of 10 items passed, 1828 s
    PASS  constrained  19 of 19 items passed, 1828 s
    PASS  sdc          20 of 20 items passed, 1836 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared

Failing items, as printed::

    fail setup/func/SS: -0.00625 ns (at least 0), in0_req_dst[0] to g_mirror[0].u_mirror/g_vn[2].head_q[2]$_SDFFE_PN0P_/D; 7 of 10873 endpoints miss, by 0.02881 ns in all
    fail hold/shift/SS: -0.23902 ns (at least 0), scan_in[1] to g_output[1].u_output/g_holding[1].entry_q[69]$_DFF_P_/SI; 5421 of 10873 endpoints miss, by 950.9 ns in all
    fail hold/shift/TT: -0.1732 ns (at least 0), scan_in[1] to g_output[1].u_output/g_holding[1].entry_q[69]$_DFF_P_/SI; 5395 of 10873 endpoints miss, by 716.4 ns in all
    fail hold/shift/FF: -0.14463 ns (at least 0), in0_flit[5] to g_output[0].u_output/g_holding[0].entry_q[5]$_DFF_P_/D; 5381 of 10873 endpoints miss, by 606.5 ns in all

Figures (``report.json``):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die, core (um)
     - 59.184 x 145.8, 58.32 x 145.26
   * - placed cells, of them logic
     - 33,260, 22,943 (synthesized 25,022)
   * - utilisation
     - 54.8%
   * - setup slack at SS, func
     - -6.2 ps
   * - hold slack at FF, func; worst hold, shift at SS
     - +0.8 ps; -239.0 ps
   * - clock latency, skew at SS
     - 280.9 ps, 51.9 ps
   * - static IR drop
     - 0.19% (1.35 mV)
   * - power
     - 12.6 mW
   * - router markers, judged DRC markers, LVS
     - 0, 0, pass
   * - lines, branches; mutants, control mutants
     - 100%, 100%; 93.3%, 95%

Causes, as far as read:

- slack, setup: seven endpoints from ``in0_req_dst`` into the request
  mirrors' heads (``g_mirror[0].u_mirror/g_vn[*].head_q``); the flow saw
  +0.1 ps at global route on estimated parasitics.
- slack, hold in shift: inputs and scan inputs timed from the pin's scan
  clock edge reach registers clocked about 281 ps later; the flow repairs hold
  in the functional mode only.

Earlier runs of the same database: run 1 (f2e1b0f configuration) also failed
structure (the overlay bits and the input valids, now under [[allow]]) and
gatesim, where the port RTL's assertion ``a_window`` judged the state before
the pipelined reset had reached it. Run 2 (a47f93d) failed gatesim on the
synthesized netlist, test=drops from seed 1 and all ones (one partner without
a loss in the window), mended in the bench at b92155a.

Scan
----

``SCAN_STAGE=6_final tests/scan/run.sh fls_port fls_switch`` at commit
611a8b4 shifted a pattern through every chain of both routed netlists::

    CHECK PASS fls_port trace: 1498 of 1498 scan flops chained, 0 flops without scan, 0 scan flops without scan_en on SE
    CHECK PASS fls_port chain 0: 499 flops, inverts 1, 102 bits compared
    CHECK PASS fls_port chain 1: 499 flops, inverts 1, 102 bits compared
    CHECK PASS fls_port chain 2: 500 flops, inverts 0, 101 bits compared
    CHECK PASS fls_switch trace: 5429 of 5429 scan flops chained, 0 flops without scan, 0 scan flops without scan_en on SE
    CHECK PASS fls_switch chain 0: 904 flops, inverts 0, 114 bits compared
    CHECK PASS fls_switch chain 1: 905 flops, inverts 1, 113 bits compared
    CHECK PASS fls_switch chain 2: 905 flops, inverts 1, 113 bits compared
    CHECK PASS fls_switch chain 3: 905 flops, inverts 1, 113 bits compared
    CHECK PASS fls_switch chain 4: 905 flops, inverts 1, 113 bits compared
    CHECK PASS fls_switch chain 5: 905 flops, inverts 1, 113 bits compared
    scan: 11 passed, 0 failed

Run 5
-----

``signoff run signoff/fls_switch.toml -j 3 --out build/signoff/fls_switch`` at commit
b03cdb0, on the same routed database and GDS as run 4, after the RTL of the
top's reset distribution changed (9d52a36), which the top's ``levels`` check
needs the partition's run to have seen. SIGNOFF PASS in both modes, with run
4's timing, power and IR figures. Its mutants, which ran after the bench
change of 27e8d35 had landed, left two survivors beside the known control
one: a clock gate's clock inverted at another output's holding gate, and bit
237 of holding entry 1 of the local output stuck at 0 (no test written yet).

Run 7 (route run 3, half-pitch tracks)
--------------------------------------

Route run 3 is the switch on the half-pitch M3 and M5 tracks of
``flow/common/tracks.tcl`` (commit 355abcf), which the top's M3 and M5 pins
need. It was built on this machine from the committed flow (``make -C flow
fls_switch-final NUM_CORES=4`` at commit 7b35779, from synthesis; detailed
route 0 markers), and signed off with ``make signoff-fls_switch
SIGNOFF_ARGS="-j 3 --record"`` at commit 8a9dca1, whose switch flow and
configuration are 7b35779's. SIGNOFF PASS in both modes; the run renewed the
switch's rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure (sign-off run 7)
     - value
   * - die, utilization
     - 66.096 x 145.8 um (9,636.8 um2, goal 10,400); 45.6% (target 46%)
   * - placed cells, of which hold buffers
     - 29,228; 1,048 (``scripts/hold_buffers.tcl``: scan hops 301, scan
       input 9, functional inputs 577, internal 161; route run 2: 1,124)
   * - setup slack, func
     - +5.5 ps SS, +179.8 ps TT, +262.0 ps FF
   * - hold slack, func and shift
     - +21.4 ps SS, +13.4 ps TT, +3.3 ps FF
   * - clock at SS
     - 269.3 ps of insertion, 42.3 ps of skew, 22.6 ps of port skew, 42.3
       ps of clock slew (own tree; budgets 250 ps and 40 ps)
   * - power, IR drop
     - 11.66 mW; 0.16% (1.11 mV)
   * - mutants
     - 93.3%, control 95.0%; survivors 6, 11 and 102 as before
