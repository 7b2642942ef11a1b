Port partition sign-off
=======================

Run 5: SIGNOFF PASS
-------------------

``make signoff-fls_port SIGNOFF_ARGS=--record`` at commit 276bf1e (with the
pending rows for the port's setup and slews removed before the run), on route
run 5 (``runs/fls_port_route.rst``: slew margin 20%, routed
threshold-voltage ECO), views written again. Both modes, corners SS, TT and
FF. Verdict::

    SIGNOFF PASS fls_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Check lines (``build/signoff/fls_port.log``)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 19 s
    PASS  grid         7 of 7 items passed, 28 s
    PASS  macros       11 of 11 items passed, 37 s
    PASS  size         2 of 2 items passed, 53 s
    PASS  structure    7 of 7 items passed, 57 s
    PASS  parasitics   3 of 3 items passed, 82 s
    PASS  electrical   13 of 13 items passed, 83 s
    PASS  slack        36 of 36 items passed, 86 s
    PASS  design       14 of 14 items passed, 87 s
    PASS  corners      11 of 11 items passed, 87 s
    PASS  crossings    2 of 2 items passed, 89 s
    PASS  equiv        6 of 6 items passed, 156 s
    PASS  lvs          7 of 7 items passed, 167 s
    PASS  exceptions   3 of 3 items passed, 269 s
    PASS  clocks       10 of 10 items passed, 269 s
    PASS  constrained  19 of 19 items passed, 270 s
    PASS  sdc          20 of 20 items passed, 274 s
    PASS  bench        15 of 15 items passed, 400 s
    PASS  coverage     3 of 3 items passed, 431 s
    PASS  rtl          7 of 7 items passed, 458 s
    PASS  gatesim      24 of 24 items passed, 547 s
    PASS  routing      6 of 6 items passed, 554 s
    PASS  power        3 of 3 items passed, 563 s
    PASS  mutants      2 of 2 items passed, 568 s
    PASS  drc          3 of 3 items passed, 590 s
    PASS  ir           2 of 2 items passed, 621 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared

.. list-table::
   :header-rows: 1

   * - figure (``report.json``)
     - run 5
   * - setup WNS at SS, func (TT, FF)
     - +9.1 ps (+120.5 ps, +166.2 ps)
   * - hold WNS at FF, func and shift (SS, TT)
     - +5.5 ps (+29.1 ps, +15.3 ps)
   * - setup WNS at SS, shift
     - +6,910 ps
   * - clock latency, skew at SS; port skew; clock slew
     - 204.9 ps, 14.7 ps; 7.5 ps; 23.9 ps
   * - static IR drop
     - 0.43% (3.04 mV)
   * - power (workload)
     - 74.2 mW
   * - placed cells, logic cells, registers
     - 13,178, 8,632, 1,498
   * - utilization
     - 47.2%
   * - die, core (um)
     - 72.144 x 145.8, 71.28 x 145.26
   * - router markers, DRC markers judged
     - 0, 0
   * - lines, branches; mutants (control)
     - 100%, 100%; 100% (100%)


Run 4
-----

``make signoff-fls_port SIGNOFF_ARGS=--record`` at commit b92155a, on the
routed database of route run 4 (``runs/fls_port_route.rst``), both modes,
corners SS, TT and FF. Verdict::

    SIGNOFF FAIL fls_port (not signed off): 25 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Check lines (``build/signoff/fls_port.log``)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 18 s
    PASS  grid         7 of 7 items passed, 24 s
    PASS  macros       11 of 11 items passed, 34 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    7 of 7 items passed, 45 s
    PASS  parasitics   3 of 3 items passed, 73 s
    FAIL  electrical   7 of 13 items passed, 76 s
    FAIL  slack        32 of 36 items passed, 78 s
    PASS  crossings    2 of 2 items passed, 84 s
    PASS  corners      11 of 11 items passed, 86 s
    PASS  design       14 of 14 items passed, 87 s
    PASS  equiv        6 of 6 items passed, 139 s
    PASS  lvs          7 of 7 items passed, 145 s
    PASS  bench        15 of 15 items passed, 187 s
    PASS  rtl          7 of 7 items passed, 204 s
    PASS  routing      6 of 6 items passed, 322 s
    PASS  exceptions   3 of 3 items passed, 327 s
    PASS  clocks       10 of 10 items passed, 327 s
    PASS  constrained  19 of 19 items passed, 327 s
    PASS  sdc          20 of 20 items passed, 332 s
    PASS  power        3 of 3 items passed, 389 s
    PASS  coverage     3 of 3 items passed, 392 s
    PASS  gatesim      24 of 24 items passed, 402 s
    PASS  mutants      2 of 2 items passed, 432 s
    PASS  ir           2 of 2 items passed, 443 s
    PASS  drc          3 of 3 items passed, 450 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared

Failing items, as printed::

    fail slew/func/SS: 5 pins over; worst u_rx_check.u_crc32/_2235_/A 0.3552 ns (at most 0.32), u_rx_check.u_crc32/_2725_/A 0.355 ns (at most 0.32)
    fail slew/func/TT: 5 pins over; worst u_rx_check.u_crc32/_2235_/A 0.3412 ns (at most 0.32), u_rx_check.u_crc32/_2725_/A 0.341 ns (at most 0.32)
    fail slew/func/FF: 5 pins over; worst u_rx_check.u_crc32/_2235_/A 0.3383 ns (at most 0.32), u_rx_check.u_crc32/_2725_/A 0.3381 ns (at most 0.32)
    fail slew/shift/SS: 5 pins over; worst u_rx_check.u_crc32/_2235_/A 0.3552 ns (at most 0.32), u_rx_check.u_crc32/_2725_/A 0.355 ns (at most 0.32)
    fail slew/shift/TT: 5 pins over; worst u_rx_check.u_crc32/_2235_/A 0.3412 ns (at most 0.32), u_rx_check.u_crc32/_2725_/A 0.341 ns (at most 0.32)
    fail slew/shift/FF: 5 pins over; worst u_rx_check.u_crc32/_2235_/A 0.3383 ns (at most 0.32), u_rx_check.u_crc32/_2725_/A 0.3381 ns (at most 0.32)
    fail setup/func/SS: -0.021969 ns (at least 0), u_rx_check.wr_flit[255]$_DFF_P_/QN to u_rx_check.s2_crc_ok_q$_SDFF_PN0_/D; 1 of 3703 endpoints miss, by 0.02197 ns in all
    fail hold/shift/SS: -0.17301 ns (at least 0), phy_rx_flit[316] to u_rx_check.wr_flit[316]$_DFF_P_/D; 818 of 3703 endpoints miss, by 95.91 ns in all
    fail hold/shift/TT: -0.12952 ns (at least 0), phy_rx_flit[316] to u_rx_check.wr_flit[316]$_DFF_P_/D; 827 of 3703 endpoints miss, by 77.06 ns in all
    fail hold/shift/FF: -0.10878 ns (at least 0), cfg_retry_timeout[1] to cfg_retry_timeout_q[1]$_SDFF_PN0_/D; 833 of 3703 endpoints miss, by 68.39 ns in all

Figures (``report.json``; run 3 at a47f93d gave the same figures):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die, core (um)
     - 72.144 x 145.8, 71.28 x 145.26
   * - placed cells, of them logic
     - 13,037, 8,632 (synthesized 9,337)
   * - utilisation (cells, taps and SRAMs over the core)
     - 47.1%
   * - setup slack at SS, func
     - -22.0 ps (1 of 3,703 endpoints)
   * - hold slack at FF, func; worst hold, shift at SS
     - +6.8 ps; -173.0 ps
   * - clock latency, skew at SS
     - 211.0 ps, 22.9 ps
   * - static IR drop
     - 0.43% (3.04 mV)
   * - power, of it the SRAMs (estimates)
     - 74.1 mW, 63.3 mW
   * - router markers, judged DRC markers, LVS
     - 0, 0, pass
   * - lines, branches; mutants, control mutants
     - 100%, 100%; 100%, 100%

Causes, as far as read:

- slack, setup: the receive CRC into ``u_rx_check.s2_crc_ok_q``; the flow saw
  +0.4 ps at global route on estimated parasitics, sign-off -22 ps on extracted
  ones. The routed ECO that was to mend it and the five slews stopped in the
  detailed router (``flow/common/eco.tcl``, ``runs/fls_port_route.rst``).
- electrical: five input pins in the receive CRC tree (``u_rx_check.u_crc32``)
  at 0.355 ns of slew against Liberty's 0.32 ns, on extracted parasitics.
- slack, hold in shift: inputs timed from the pin's scan clock edge (the
  specification's rule for shift) reach registers clocked 211 ps later; the
  flow repairs hold in the functional mode only. Shift-mode hold repair after
  the clock tree is the fix, not yet made.

Earlier runs of the same database: run 1 (f2e1b0f configuration) also failed
structure, since the overlay bits 287:263 of the fabric flits (constant
outputs, unread inputs) had no [[allow]], and gatesim from all ones and seed
3, where an RTL assertion judged the partitions' state before the pipelined
reset reached them. Run 2 (a874b48) counted the shift budgets from the
registers' mean arrival and failed sdc, which the specification's shift rule
judges from the pin edge; they went back. Run 3 (a47f93d) failed gatesim,
test=drops on the final netlist from seed 1 and all ones: one partner made no
random loss in the run's one window, which b92155a mended in the bench.

Run 6
-----

``signoff run signoff/fls_port.toml -j 3 --out build/signoff/fls_port`` at commit
b03cdb0, on the same routed database and GDS as run 5, after the RTL of the
top's reset distribution changed (9d52a36), which the top's ``levels`` check
needs the partition's run to have seen. SIGNOFF PASS in both modes, with run
5's timing, power and IR figures.

Run 7 (route run 11)
--------------------

``make signoff-fls_port SIGNOFF_ARGS="-j 3 --record"`` at commit 8a9dca1 on
route run 11 (PHY pins on M3 and M5, half-pitch tracks, 72.144 um). FAIL:
equiv and rtl (``u_rx_check.s2_crc_ok_q`` and one SRAM input differed),
gatesim (all 12 tests), power and ir (the workload failed on the final
netlist), electrical (``output1141/Y`` 342.9 ps at SS against 320 ps).
Causes and fixes are in ``runs/fls_port_route.rst`` (route run 11): the chain
restitch moved a buffer that also drove functional logic, and a port buffer
stood 88 um from its pin. Its rows of ``runs/signoff.csv`` were written over
by run 8.

Run 8 (route run 11b)
---------------------

``make signoff-fls_port SIGNOFF_ARGS="-j 3 --record"`` at commit 3347d17 on
route run 11b. SIGNOFF OPEN: all 27 checks pass in both modes, and the
``die_area_um2`` goal is open (10,518.6 um2 against 9,650; pending row
``fls_port:goals:die_area_um2``). The run renewed the port's rows of
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure (sign-off run 8)
     - value
   * - die, utilization
     - 72.144 x 145.8 um (10,518.6 um2); 46.8% (target 52%)
   * - placed cells
     - 12,728 (cell area 1,803.9 um2)
   * - setup slack, func
     - +13.0 ps SS, +142.7 ps TT
   * - hold slack, func and shift
     - +24.6 ps SS, +5.8 ps FF
   * - clock at SS
     - 207.3 ps of insertion, 56.4 ps of skew, 43.2 ps of
       port skew, 42.6 ps of clock slew
   * - power, IR drop
     - 28.29 mW (SRAMs 17.67 mW); 0.28% (1.93 mV)
   * - mutants
     - 100%, control 100%
   * - router and sign-off drc
     - 0 markers; 0 violations
