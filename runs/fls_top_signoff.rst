Top sign-off
============

Run 1
-----

``make signoff-fls_top SIGNOFF_ARGS=--record`` at commit 23cdc4f (patience
4), on top route run 5 (``runs/fls_top_route.rst``: one router marker), its
GDS merged with fls_port route run 5's and the switch's ECO GDS, the
partitions by their views written from those databases
(``build/flow/views``). Feed points: the 328 crossings of the chip's M8
straps with the top's M7 straps a rail (``make sources``, equal to the
committed ``signoff/fls_top.sources.toml``: rebuilt passes). Both modes,
corners SS, TT and FF; 44 minutes, drc most of it. Verdict::

    SIGNOFF FAIL fls_top-base (not signed off): 22 passed; failed: rtl, structure, routing, ir, drc, slack, clocks, electrical; not applicable: frozen, antenna, faults, record

Check lines (``build/signoff/fls_top.log``)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 46 s
    PASS  size         2 of 2 items passed, 52 s
    FAIL  structure    4 of 6 items passed, 66 s
    PASS  grid         7 of 7 items passed, 86 s
    PASS  design       14 of 14 items passed, 101 s
    PASS  equiv        6 of 6 items passed, 112 s
    PASS  crossings    3 of 3 items passed, 112 s
    PASS  parasitics   3 of 3 items passed, 118 s
    FAIL  electrical   0 of 13 items passed, 120 s
    FAIL  slack        20 of 33 items passed, 122 s
    PASS  corners      11 of 11 items passed, 128 s
    PASS  bench        16 of 16 items passed, 140 s
    PASS  macros       11 of 11 items passed, 160 s
    PASS  coverage     3 of 3 items passed, 204 s
    PASS  gatesim      24 of 24 items passed, 235 s
    PASS  power        3 of 3 items passed, 291 s
    PASS  mutants      2 of 2 items passed, 769 s
    PASS  exceptions   3 of 3 items passed, 905 s
    FAIL  clocks       8 of 10 items passed, 908 s
    PASS  constrained  19 of 19 items passed, 910 s
    FAIL  ir           0 of 2 items passed, 924 s
    PASS  sdc          21 of 21 items passed, 929 s
    FAIL  routing      5 of 6 items passed, 988 s
    FAIL  rtl          3 of 6 items passed, 1155 s
    PASS  lvs          7 of 7 items passed, 1849 s
    FAIL  drc          3 of 4 items passed, 2612 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared

Failing items, as printed (lines cut at 260 characters)::

    fail constant_output: 42 constant outputs not listed under [[allow]] what = "constant_output": ahb_hrdata[16], ahb_hrdata[17], ahb_hrdata[18], ahb_hrdata[19], ahb_hrdata[20] and 37 more
    fail unread_input: 47 unread inputs not listed under [[allow]] what = "unread_input": ahb_haddr[0], ahb_haddr[1], ahb_hsize[0], ahb_hsize[1], ahb_hsize[2] and 42 more
    fail slew/func/SS: 1139 pins over; worst u_local/g_entry[3].entry_q[122]$_DFF_P_/D 1.215 ns (at most 0.32), u_local/g_entry[2].entry_q[122]$_DFF_P_/D 1.215 ns (at most 0.32)
    fail capacitance/func/SS: 54 pins over; worst u_rep_in0/_379_/Y 59.77 fF (at most 46.08), u_rep_in0/_377_/Y 59.6 fF (at most 46.08)
    fail slew/func/TT: 578 pins over; worst u_local/g_entry[3].entry_q[122]$_DFF_P_/D 1.139 ns (at most 0.32), u_local/g_entry[2].entry_q[122]$_DFF_P_/D 1.139 ns (at most 0.32)
    fail capacitance/func/TT: 54 pins over; worst u_rep_in0/_379_/Y 59.8 fF (at most 46.08), u_rep_in0/_377_/Y 59.63 fF (at most 46.08)
    fail slew/func/FF: 309 pins over; worst u_local/g_entry[3].entry_q[122]$_DFF_P_/D 1.107 ns (at most 0.32), u_local/g_entry[2].entry_q[122]$_DFF_P_/D 1.107 ns (at most 0.32)
    fail capacitance/func/FF: 55 pins over; worst u_rep_in0/_379_/Y 59.84 fF (at most 46.08), u_rep_in0/_377_/Y 59.68 fF (at most 46.08)
    fail slew/shift/SS: 1139 pins over; worst u_local/g_entry[3].entry_q[122]$_DFF_P_/D 1.215 ns (at most 0.32), u_local/g_entry[2].entry_q[122]$_DFF_P_/D 1.215 ns (at most 0.32)
    fail capacitance/shift/SS: 54 pins over; worst u_rep_in0/_379_/Y 59.77 fF (at most 46.08), u_rep_in0/_377_/Y 59.6 fF (at most 46.08)
    fail slew/shift/TT: 578 pins over; worst u_local/g_entry[3].entry_q[122]$_DFF_P_/D 1.139 ns (at most 0.32), u_local/g_entry[2].entry_q[122]$_DFF_P_/D 1.139 ns (at most 0.32)
    fail capacitance/shift/TT: 54 pins over; worst u_rep_in0/_379_/Y 59.8 fF (at most 46.08), u_rep_in0/_377_/Y 59.63 fF (at most 46.08)
    fail slew/shift/FF: 309 pins over; worst u_local/g_entry[3].entry_q[122]$_DFF_P_/D 1.107 ns (at most 0.32), u_local/g_entry[2].entry_q[122]$_DFF_P_/D 1.107 ns (at most 0.32)
    fail capacitance/shift/FF: 55 pins over; worst u_rep_in0/_379_/Y 59.84 fF (at most 46.08), u_rep_in0/_377_/Y 59.68 fF (at most 46.08)
    fail setup/func/SS: -0.61183 ns (at least 0), lcl_in_flit[122] to u_local/g_entry[2].entry_q[122]$_DFF_P_/D; 128 of 12789 endpoints miss, by 11.64 ns in all
    fail output_setup/func/SS: -0.052842 ns (at least 0), u_local/egress_flit_q[15]$_DFF_P_/QN to lcl_out_flit[15]; 29 of 1594 endpoints miss, by 0.5735 ns in all
    fail hold/func/SS: -0.070171 ns (at least 0), u_rep_out0/flit_q[144]$_DFF_P_/QN to u_rep_in0/out_valid$_SDFF_PN0_/SI; 132 of 12789 endpoints miss, by 2.762 ns in all
    fail output_hold/func/SS: -0.026371 ns (at least 0), u_port0/phy_tx_flit[12] to phy0_tx_flit[12]; 352 of 1594 endpoints miss, by 4.011 ns in all
    fail setup/func/TT: -0.49614 ns (at least 0), lcl_in_flit[122] to u_local/g_entry[2].entry_q[122]$_DFF_P_/D; 16 of 12789 endpoints miss, by 4.64 ns in all
    fail hold/func/TT: -0.099554 ns (at least 0), u_rep_out0/flit_q[144]$_DFF_P_/QN to u_rep_in0/out_valid$_SDFF_PN0_/SI; 344 of 12789 endpoints miss, by 8.96 ns in all
    fail output_hold/func/TT: -0.021235 ns (at least 0), u_port0/phy_tx_flit[12] to phy0_tx_flit[12]; 548 of 1594 endpoints miss, by 4.3 ns in all
    fail setup/func/FF: -0.44221 ns (at least 0), lcl_in_flit[122] to u_local/g_entry[2].entry_q[122]$_DFF_P_/D; 10 of 12789 endpoints miss, by 3.613 ns in all
    fail hold/func/FF: -0.1141 ns (at least 0), u_rep_out0/flit_q[144]$_DFF_P_/QN to u_rep_in0/out_valid$_SDFF_PN0_/SI; 550 of 12789 endpoints miss, by 17.31 ns in all
    fail output_hold/func/FF: -0.01941 ns (at least 0), u_port0/phy_tx_flit[12] to phy0_tx_flit[12]; 812 of 1594 endpoints miss, by 6.315 ns in all
    fail hold/shift/SS: -0.44809 ns (at least 0), lcl_in_flit[44] to u_local/g_entry[0].entry_q[44]$_DFF_P_/D; 3772 of 12788 endpoints miss, by 1260 ns in all
    fail hold/shift/TT: -0.3238 ns (at least 0), lcl_in_flit[44] to u_local/g_entry[0].entry_q[44]$_DFF_P_/D; 3991 of 12788 endpoints miss, by 948.7 ns in all
    fail slew/func/TT: 89.131 ps (at most 60), u_rep_out3/flit_q[262]$_DFF_P_/CLK; 58 of 4383 pins over
    fail slew/shift/TT: 89.131 ps (at most 60), u_rep_out3/flit_q[262]$_DFF_P_/CLK; 58 of 4383 pins over
    fail drop/VDD: 7.7517 % (at most 3), 54.3 mV at u_port3 (353.958, 74.004)
    fail drop/VSS: 8.1409 % (at most 3), 57 mV at u_port3 (354.15, 74.004)
    fail rules/Metal_Spacing/M3: 1 in build/signoff/fls_top/routing/violations.txt: VSS and net6244 at 127.881 163.104 um
    fail outputs: 22 of 1612 outputs differ from the RTL: ahb_hreadyout, lcl_rdy, ahb_hrdata[0], ahb_hrdata[1], ahb_hrdata[2] and 17 more
    fail registers: 2913 of 4251 registers' next states differ from the RTL: u_local.out_flit_q[0], u_local.out_flit_q[100], u_local.out_flit_q[101], u_local.out_flit_q[102], u_local.out_flit_q[103] and 2908 more
    fail macros: 31 of 4279 macro inputs differ from the RTL: u_switch/cfg_node_id[0], u_switch/cfg_node_id[1], u_switch/cfg_node_id[2], u_switch/cfg_node_id[3], u_switch/cfg_node_id[4] and 26 more
    fail rule/V6.S.1-2-3: 45317 of 'Min. spacing between V6 : 45nm' at (247.48, 163.35) in fls_top, (252.88, 163.35) in fls_top, (252.95, 163.35) in fls_top and 45314 more; stock blocks have none (in the grid's via arrays, give add_pdn_connect a wider -cut

.. list-table::
   :header-rows: 1

   * - figure (``report.json``)
     - run 1
   * - setup WNS at SS, func; shift
     - -611.8 ps; +6,450.7 ps
   * - hold WNS, func at FF; shift at SS; shift at FF
     - -114.1 ps; -448.1 ps; -270.4 ps
   * - clock latency, skew (the top's registers and the partitions' pins); port skew; clock slew at TT
     - 464.9 ps, 180.7 ps; 34.4 ps; 89.1 ps
   * - static IR drop, worst rail
     - 8.14% (57.0 mV) on VSS at u_port3; VDD 7.75%
   * - power (workload, each partition at its own run's figure)
     - 322.0 mW
   * - placed cells, logic cells, registers
     - 19,993, 9,887, 4,383
   * - router markers; DRC markers judged (on 162 of 810 windows)
     - 1; 45,317 (V6.S.1-2-3)
   * - lines, branches; mutants (control)
     - 100%, 99.2%; 100% (95.0%)

Passing checks of note: levels (both partitions signed off, their views
and GDS as sign-off read them), lvs (traced to the partitions' pins, not
inside them), gatesim (24 of 24: the bench on the top's final netlist with
both partitions' final netlists), equiv, crossings, exceptions,
constrained, sdc, power and mutants.

Structure after the run: the 42 constant outputs and 47 unread inputs are
the AHB bits that the interface fixes or does not decode (read data and write
data above bit 15, the response, haddr[1:0], hsize, htrans[0]) and the
local flits' overlay (bits 287:263, zero inside the block). Listed under
``[[allow]]`` in ``signoff/fls_top.toml`` with those reasons, ``signoff run
signoff/fls_top.toml --only structure`` at commit 269a991 passed it ("constant
outputs that are listed: 42", "unread inputs that are listed: 47").

What each other failing item needs is in the pending rows (``signoff/pending``)
and in the README's open list. The IR sum over levels (``make
measure-ir-sum`` on this run and the partitions' runs)::

    supply 0.7000 V, from the top's ir_drop_mv over ir_drop_pct
    VDD  u_port0   top 7.751% + port 0.434% = 8.185% (at most 3.0%) FAIL  [top over its 2.0%]
    VDD  u_port1   top 7.465% + port 0.434% = 7.899% (at most 3.0%) FAIL  [top over its 2.0%]
    VDD  u_port2   top 7.449% + port 0.434% = 7.884% (at most 3.0%) FAIL  [top over its 2.0%]
    VDD  u_port3   top 7.752% + port 0.434% = 8.186% (at most 3.0%) FAIL  [top over its 2.0%]
    VDD  u_switch  top 0.547% + switch 0.193% = 0.740% (at most 3.0%) ok
    VSS  u_port0   top 8.133% + port 0.328% = 8.461% (at most 3.0%) FAIL  [top over its 2.0%]
    VSS  u_port1   top 7.834% + port 0.328% = 8.162% (at most 3.0%) FAIL  [top over its 2.0%]
    VSS  u_port2   top 7.839% + port 0.328% = 8.167% (at most 3.0%) FAIL  [top over its 2.0%]
    VSS  u_port3   top 8.141% + port 0.328% = 8.468% (at most 3.0%) FAIL  [top over its 2.0%]
    VSS  u_switch  top 0.539% + switch 0.188% = 0.727% (at most 3.0%) ok
    measure_ir_sum: FAIL (VDD u_port0 8.185%; VDD u_port1 7.899%; VDD u_port2 7.884%; VDD u_port3 8.186%; VSS u_port0 8.461%; VSS u_port1 8.162%; VSS u_port2 8.167%; VSS u_port3 8.468%)

Run 2
-----

``make signoff-fls_top`` at commit 6c855a0 (patience 4), on top route run 6
(``runs/fls_top_route.rst``: no router marker), its GDS merged with fls_port
route run 5's and the switch's ECO GDS, the partitions by their sign-off views
(``build/flow/views``) and their sign-off runs of this session (fls_port run
6, fls_switch run 5). Feed points as in run 1 (``make sources`` equal to the
committed file). Both modes, corners SS, TT and FF; 55 minutes on a loaded
machine, drc most of it. Verdict::

    SIGNOFF FAIL fls_top-base (not signed off): 23 passed; failed: routing, drc, record; open: rtl, ir, slack, clocks, electrical; not applicable: frozen, antenna, faults

Check lines (``build/signoff/fls_top.log``)::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 69 s
    PASS  size         2 of 2 items passed, 80 s
    PASS  structure    7 of 7 items passed, 110 s
    PASS  design       14 of 14 items passed, 114 s
    PASS  grid         7 of 7 items passed, 119 s
    PASS  parasitics   3 of 3 items passed, 175 s
    OPEN  electrical   6 of 13 items passed, 182 s
    PASS  crossings    3 of 3 items passed, 186 s
    PASS  corners      11 of 11 items passed, 190 s
    OPEN  slack        23 of 33 items passed, 191 s
    PASS  equiv        6 of 6 items passed, 199 s
    PASS  bench        16 of 16 items passed, 211 s
    PASS  macros       11 of 11 items passed, 213 s
    PASS  coverage     3 of 3 items passed, 234 s
    PASS  gatesim      24 of 24 items passed, 387 s
    PASS  power        3 of 3 items passed, 468 s
    FAIL  routing      6 of 7 items passed, 751 s
    PASS  mutants      2 of 2 items passed, 924 s
    PASS  exceptions   3 of 3 items passed, 1168 s
    OPEN  clocks       8 of 10 items passed, 1170 s
    PASS  constrained  19 of 19 items passed, 1171 s
    OPEN  ir           0 of 2 items passed, 1202 s
    PASS  sdc          21 of 21 items passed, 1210 s
    OPEN  rtl          3 of 6 items passed, 1255 s
    PASS  lvs          7 of 7 items passed, 2144 s
    FAIL  drc          3 of 4 items passed, 3110 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       18 of 20 items passed, 0 s

Failing items, as printed (lines cut at 260 characters, the pending rows'
text left out)::

    fail slew/func/SS: 101 pins over; worst place5536/A 0.5165 ns (at most 0.32), place5533/A 0.5165 ns (at most 0.32)
    fail slew/func/TT: 17 pins over; worst place5536/A 0.5098 ns (at most 0.32), place5533/A 0.5098 ns (at most 0.32)
    fail slew/func/FF: 16 pins over; worst place5536/A 0.5084 ns (at most 0.32), place5533/A 0.5084 ns (at most 0.32)
    fail slew/shift/SS: 101 pins over; worst place5536/A 0.5165 ns (at most 0.32), place5533/A 0.5165 ns (at most 0.32)
    fail slew/shift/TT: 17 pins over; worst place5536/A 0.5098 ns (at most 0.32), place5533/A 0.5098 ns (at most 0.32)
    fail slew/shift/FF: 16 pins over; worst place5536/A 0.5084 ns (at most 0.32), place5533/A 0.5084 ns (at most 0.32)
    fail port_buffers: 2568 ports meet logic with no buffer or pad between: phy0_rx_flit[0], phy0_rx_flit[100], phy0_rx_flit[101], phy0_rx_flit[102], phy0_rx_flit[103] and 2563 more
    fail setup/func/SS: -0.11181 ns (at least 0), u_port3/sw_out_req_dst[1] to u_switch/in3_req_dst[1]; 62 of 12801 endpoints miss, by 1.638 ns in all
    fail hold/func/SS: -0.14564 ns (at least 0), u_switch/out3_flit[129] to u_rep_out3/flit_q[129]$_DFF_P_/D; 734 of 12801 endpoints miss, by 35.79 ns in all
    fail output_hold/func/SS: -0.11156 ns (at least 0), u_port0/phy_tx_flit[12] to phy0_tx_flit[12]; 1174 of 1594 endpoints miss, by 86.06 ns in all
    fail hold/func/TT: -0.1264 ns (at least 0), u_switch/out3_flit[129] to u_rep_out3/flit_q[129]$_DFF_P_/D; 926 of 12801 endpoints miss, by 42.02 ns in all
    fail output_hold/func/TT: -0.081453 ns (at least 0), u_port0/phy_tx_flit[12] to phy0_tx_flit[12]; 1190 of 1594 endpoints miss, by 67.21 ns in all
    fail hold/func/FF: -0.12052 ns (at least 0), u_switch/out4_flit[251] to u_local/egress_flit_q[251]$_DFF_P_/D; 1266 of 12801 endpoints miss, by 47.65 ns in all
    fail output_hold/func/FF: -0.065743 ns (at least 0), u_port0/phy_tx_flit[12] to phy0_tx_flit[12]; 1211 of 1594 endpoints miss, by 57.28 ns in all
    fail hold/shift/SS: -0.46617 ns (at least 0), scan_in[20] to u_local/g_entry[4].entry_q[111]$_DFF_P_/SI; 4383 of 12794 endpoints miss, by 1245 ns in all
    fail hold/shift/TT: -0.34592 ns (at least 0), scan_in[20] to u_local/g_entry[4].entry_q[111]$_DFF_P_/SI; 4580 of 12794 endpoints miss, by 969.4 ns in all
    fail hold/shift/FF: -0.28076 ns (at least 0), lcl_out_crd[3] to u_local/out_crd_q[3]$_SDFF_PN0_/D; 4910 of 12794 endpoints miss, by 826.1 ns in all
    fail pending/*: nothing fails under the pending row fls_top:routing: remove the row
    fail slew/func/TT: 69.176 ps (at most 60), u_local/g_entry[3].entry_q[237]$_DFF_P_/CLK; 16 of 4389 pins over
    fail slew/shift/TT: 69.176 ps (at most 60), u_local/g_entry[3].entry_q[237]$_DFF_P_/CLK; 16 of 4389 pins over
    fail drop/VDD: 7.7517 % (at most 3), 54.3 mV at u_port3 (353.958, 74.004)
    fail drop/VSS: 8.1409 % (at most 3), 57 mV at u_port3 (354.15, 74.004)
    fail outputs: 3 of 1612 outputs differ from the RTL: ahb_hrdata[0], ahb_hrdata[1], ahb_hrdata[2]
    fail registers: 329 of 4357 registers' next states differ from the RTL: u_local.lcl_in_crd[1], u_regs.route_q[1][0], u_regs.route_q[1][1], u_regs.route_q[1][2], u_local.owed_q[0] and 324 more
    fail macros: 6 of 4279 macro inputs differ from the RTL: u_switch/cfg_route[3], u_switch/cfg_route[4], u_switch/cfg_route[5], u_switch/cfg_route[48], u_switch/cfg_route[49] and 1 more
    fail pending/*: nothing fails under the pending row fls_top:drc: remove the row
    fail setup_slack_ns: -0.11181, recorded as -0.61183 (within 0.0182)
    fail wire_length_um: 3.6929e+05, recorded as 4.5347e+05 (within 9.07e+03)

routing and drc fail only on their pending rows, under which nothing fails
any more: the router left no marker, and the deck's judged rules have no
marker (the V6 spacing of run 1 is gone with the cut pitch on the core grid's
M2-M7 stacks). Both rows are removed. record fails because
``runs/signoff.csv`` holds run 1's figures; it has a pending row until a whole
run is made with ``--record``.

.. list-table::
   :header-rows: 1

   * - figure (``report.json``)
     - run 1
     - run 2
   * - setup WNS at SS, func; shift
     - -611.8 ps; +6,450.7 ps
     - -111.8 ps; +6,543.2 ps
   * - hold WNS, func at SS / FF; shift at SS / FF
     - -70.2 / -114.1 ps; -448.1 / -270.4 ps
     - -145.6 / -120.5 ps; -466.2 / -280.8 ps
   * - clock latency, skew (the top's registers and the partitions' pins); port skew; clock slew at TT
     - 464.9 ps, 180.7 ps; 34.4 ps; 89.1 ps
     - 487.8 ps, 148.2 ps; 45.1 ps; 69.2 ps
   * - static IR drop, worst rail
     - 8.14% (57.0 mV) on VSS at u_port3; VDD 7.75%
     - the same
   * - power (workload, each partition at its own run's figure)
     - 322.0 mW
     - 321.4 mW
   * - placed cells, logic cells, registers
     - 19,993, 9,887, 4,383
     - 19,693, 9,838, 4,389
   * - wire length, vias
     - 453,470 um, 246,046
     - 369,291 um, 210,602
   * - router markers; DRC markers judged (on 162 of 810 windows)
     - 1; 45,317 (V6.S.1-2-3)
     - 0; 0 (72,971 in 16 rules that stock blocks break too, not judged)
   * - lines, branches; mutants (control)
     - 100%, 99.2%; 100% (95.0%)
     - 100%, 99.2%; 100% (95.0%)

rtl: 3 outputs (``ahb_hrdata[2:0]``), 329 register next states and 6 switch
inputs (``cfg_route``) differ over random cycles, against 22, 2,913 and 31 in
run 1: keeping the reset copies apart paired them. What is left is 27 RTL and
3 netlist registers that have no partner by name, in unpacked arrays of
``u_regs`` and ``u_local`` (``route_q``, ``ev_q``, ``owed_q``; the netlist
has ``u_regs.route_q[0][5:3]`` where the RTL has ``route_q[16][2:0]``), so
their start states are not matched. equiv and gatesim pass on the same
netlist. Sign-off's help names the cure (flip-flops that keep their names
through synthesis); it is not yet in the top's synthesis.

The IR sum over levels (``make measure-ir-sum`` on this run and the
partitions' runs) is unchanged from run 1: top + port 7.88% to 8.47% at the
four ports, top + switch 0.73% to 0.74% (``runs/fls_top_ir.rst``).

Scan
----

``SCAN_STAGE=6_final tests/scan/run.sh fls_port fls_switch fls_top`` at
commit abb7236, on fls_port route run 5, the switch's ECO database and top
route run 5: a pattern shifted through every chain of the whole block, the
top's netlist with both partitions' netlists (24 chains; the top's own six
of at most 731 flops)::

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
    CHECK PASS fls_top trace: 4381 of 4381 scan flops chained, 2 flops without scan, 0 scan flops without scan_en on SE
    CHECK PASS fls_top chain 0: 499 flops, inverts 1, 591 bits compared
    CHECK PASS fls_top chain 1: 499 flops, inverts 1, 591 bits compared
    CHECK PASS fls_top chain 2: 500 flops, inverts 0, 590 bits compared
    CHECK PASS fls_top chain 3: 499 flops, inverts 1, 591 bits compared
    CHECK PASS fls_top chain 4: 499 flops, inverts 1, 591 bits compared
    CHECK PASS fls_top chain 5: 500 flops, inverts 0, 590 bits compared
    CHECK PASS fls_top chain 6: 499 flops, inverts 1, 591 bits compared
    CHECK PASS fls_top chain 7: 499 flops, inverts 1, 591 bits compared
    CHECK PASS fls_top chain 8: 500 flops, inverts 0, 590 bits compared
    CHECK PASS fls_top chain 9: 499 flops, inverts 1, 591 bits compared
    CHECK PASS fls_top chain 10: 499 flops, inverts 1, 591 bits compared
    CHECK PASS fls_top chain 11: 500 flops, inverts 0, 590 bits compared
    CHECK PASS fls_top chain 12: 904 flops, inverts 0, 186 bits compared
    CHECK PASS fls_top chain 13: 905 flops, inverts 1, 185 bits compared
    CHECK PASS fls_top chain 14: 905 flops, inverts 1, 185 bits compared
    CHECK PASS fls_top chain 15: 905 flops, inverts 1, 185 bits compared
    CHECK PASS fls_top chain 16: 905 flops, inverts 1, 185 bits compared
    CHECK PASS fls_top chain 17: 905 flops, inverts 1, 185 bits compared
    CHECK PASS fls_top chain 18: 730 flops, inverts 0, 360 bits compared
    CHECK PASS fls_top chain 19: 730 flops, inverts 0, 360 bits compared
    CHECK PASS fls_top chain 20: 730 flops, inverts 0, 360 bits compared
    CHECK PASS fls_top chain 21: 730 flops, inverts 0, 360 bits compared
    CHECK PASS fls_top chain 22: 730 flops, inverts 0, 360 bits compared
    CHECK PASS fls_top chain 23: 731 flops, inverts 1, 359 bits compared
    scan: 36 passed, 0 failed

Run 3 (top run 11b)
-------------------

``make sources`` then ``make signoff-fls_top SIGNOFF_ARGS="-j 10 --record"``
at commit 6dafcde (``signoff/fls_top.sources.toml`` of 84dfd21), on top run
11b's ``6_final.odb`` and GDS after its routed ECOs and the net renaming
(``runs/fls_top_route.rst``, route run 7), with port route run 11b and switch
route run 3 and their routed views. A first start on the database before the
renaming stopped at ``crossings``: Yosys refused the netlist, in which a net
and a cell were both named ``clk_pad_0``; it was stopped and its results
dropped.

Verdict: SIGNOFF FAIL, 23 checks passed. ``rtl`` and ``record`` failed only
because their pending rows had nothing left under them (both rows removed
after the run: every register pairs and the RTL matches, and the run's
figures went to ``runs/signoff.csv``). Open under pending rows:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup at SS -22.0 ps (11 endpoints, ``lcl_in_flit[256:257]`` into
       ``u_local``'s entry gate enables); hold -6.0 ps at SS (2), -7.3 ps at
       TT (5), -7.9 ps at FF (8), -2.8 ps at FF in shift (1)
   * - electrical
     - 32 slews at SS and 2 at TT over 0.32 ns, worst 0.379 ns at
       ``u_rep_out3/flit_q[87]/D``, on ``u_switch``'s output nets
   * - clocks
     - port skew 47.0 ps against 45.5 ps at SS on 2 of 3,013 port registers
       (``u_local`` entries); clock-pin slew 58.8 ps
   * - ir
     - 3.18% (VDD) and 3.32% (VSS) by the one-row load ('tool:' row)
   * - levels
     - the port's run 8 reads SIGNOFF OPEN for its die-area goal
   * - goals
     - die 83,611 um2 against 80,000 um2

Passed, among others: equiv, crossings, structure, bench, gatesim, power
(137.78 mW), coverage, mutants (100%, control 95%), sdc, constrained,
exceptions, routing (0 router markers), lvs (metal traced to pins) and drc
(0 violations on 175 of 874 windows; 77,282 markers in 16 rules that stock
blocks break are not judged). Placed cells 22,756; wire length 358,949 um.

Scan on the routed netlists (``SCAN_STAGE=6_final tests/scan/run.sh
fls_port fls_switch fls_top``): 36 chains of 36 shift through, 1,498, 5,429
and 4,504 scan flops chained (the top's 2 flops without scan are the reset
synchronizer's).

Run 4 (top run 12)
------------------

``make signoff-fls_top SIGNOFF_ARGS="-j 10 --record"`` on the working tree
of a3c3687, on top run 12c's ``6_final.odb`` and GDS (route run 8 in
``runs/fls_top_route.rst``), with port route run 11b and switch route run 3
and their routed views.

Verdict: SIGNOFF FAIL with 24 checks passed. ``clocks`` passed (skew 40.6
ps, port skew 26.0 ps, clock slew 22.6 ps), and the run failed only because
its pending row then had nothing under it; the row was removed after the
run, and the figures went to ``runs/signoff.csv``. Open under pending rows:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup at SS -13.8 ps on 62 endpoints, the AHB address inputs into
       ``u_regs``'s one-hot selects (``ahb_haddr[5]`` to
       ``u_regs/port_sel_q[3][3]``), 277.5 ps short in all; hold passes at
       every corner in both modes (+6.5 ps); ``u_local``'s gate enables pass
   * - electrical
     - 3 slews at SS over 0.32 ns: ``u_rep_in0/_400_/Y`` 0.3555 ns (an
       inverter driving across port 1), ``u_rep_out0/flit_q[189]/D``
       0.3221 ns and ``u_rep_out0/flit_q[219]/D`` 0.3217 ns
   * - ir
     - 3.18% (VDD) and 3.32% (VSS) by the one-row load ('tool:' row),
       unchanged
   * - levels
     - the port's run 8 reads SIGNOFF OPEN for its die-area goal
   * - goals
     - die 83,611 um2 against 80,000 um2

Passed, among others: clocks, drc, lvs, rtl, equiv, gatesim, crossings,
routing (0 router markers), power (137.81 mW). Placed cells 21,284; wire
length 355,118 um; clock insertion 461 ps at SS in func.

Against run 3: setup -22.0 -> -13.8 ps (11 -> 62 endpoints, another
group), hold -7.9 -> +6.5 ps, slews 32 -> 3, clocks passes. The remaining
setup sits between the AHB inputs' hold (the route ECO times them with 12
ps more than the SDC, since run 3 read -7.9 ps at FF on ``ahb_haddr[2]``
into the same selects) and their 500 ps input budget; eco_vt found no swap
that gains there. The databases of this run were on a machine that was
replaced before the next session; the rebuild from committed files is
recorded as a run of its own.


Run 6a (top run 14a) and run 7 (top run 14b): the setup and slew ECO
--------------------------------------------------------------------

Second rebuild of 2026-12-22 (``make signoff-fls_top SIGNOFF_ARGS="-j 6
--record"``), the partitions by their rebuilt sign-off runs (fls_port SIGNOFF
OPEN on its die-area goal alone, fls_switch SIGNOFF PASS, both with the same
figures as before). The databases: ``runs/fls_top_route.rst``, top run 14.

Run 6a, on top run 14a, was stopped after lvs once the stage's name match was
found wrong, so it has no drc and no verdict line. Its failing items::

    FAIL  electrical   13 of 14 items passed, 92 s
            fail pending/*: nothing fails under the pending row fls_top:electrical: remove the row
    OPEN  slack        32 of 33 items passed, 95 s
            fail setup/func/SS: -0.007243 ns (at least 0), ahb_hready to u_regs/port_sel_q[0][3]$_DFF_P_/D; 11 of 13072 endpoints miss, by 0.02134 ns in all
    OPEN  ir           0 of 2 items passed, 567 s
            fail drop/VDD: 3.1793 % (at most 2), 22.3 mV at u_port3 (360.816, 80.49)
            fail drop/VSS: 3.3249 % (at most 2), 23.3 mV at u_port2 (278.496, 80.496)

The worst path passed ``u_regs/hold11244`` (a ``BUFx2`` of the route's hold
repair inside ``u_regs``, 28 ps at SS), which the stage's first match, on
the full name, did not take for a hold buffer.

Run 7, on top run 14b (whole run, 38 minutes)::

    SIGNOFF FAIL fls_top-base (not signed off): 25 passed; failed: electrical; open: ir, slack, levels, goals; not applicable: frozen, antenna, faults, record

- electrical: every slew and capacitance passes; it fails only because the
  pending row ``fls_top:electrical`` had nothing left under it, and the row
  is removed.
- slack: setup at SS -8.9 ps on 11 endpoints, 37.6 ps in all: two clock
  gate enables of ``u_local`` (``lcl_in_flit[257]`` through
  ``u_local/hold11783``, a ``BUFx2`` that takes 100.9 ps at SS into 9.5 fF,
  to ``g_entry[3].u_gate/u_cell_clone3/ENA`` -8.9 ps and ``clone2`` -5.6
  ps) and ``u_regs``'s ``route_sel_q`` (-4.3 ps and less, behind shared
  hold buffers). Hold passes at every corner in both modes. The stage's own
  timing had the gate enables over 15 ps: a gap of 24 ps or more with
  sign-off on these paths, as top run 11b's ECO showed (25 ps).
- ir: 3.18% / 3.32%, retried and unchanged; its 'tool:' row stands.
- drc, lvs, rtl, equiv, gatesim, clocks, mutants and the rest pass; levels
  and goals are open on the port's and the top's die-area goals.
- figures: power 137.81 mW, wire 354,800 um, 13,072 timed endpoints.

Run 8 (top run 14c)
-------------------

``make signoff-fls_top SIGNOFF_ARGS="-j 6 --record"`` on top run 14c (flow of
95f74d5), 36 minutes::

    OPEN  slack        32 of 33 items passed, 270 s
            fail setup/func/SS: -0.008872 ns (at least 0), lcl_in_flit[257] to u_local/g_entry[3].u_gate/u_cell_clone3/ENA; 8 of 13072 endpoints miss, by 0.02756 ns in all
    PASS  mutants      2 of 2 items passed, 1001 s
    PASS  drc          3 of 3 items passed, 1972 s
    figures: ... die_area_um2=83611 core_area_um2=82239 cell_area_um2=3135.2 wire_length_um=3.548e+05 power_mw=137.81 period_ns=0.909 setup_slack_ns=-0.008872 hold_slack_ns=0.006549 ...
    SIGNOFF OPEN fls_top-base (not signed off): 26 passed; open: ir, slack, levels, goals; not applicable: frozen, antenna, faults, record

- electrical passes with its row removed; hold passes at every corner in
  both modes (+6.5 ps).
- slack: the same worst path as run 7 (``u_local/hold11783`` on
  ``lcl_in_flit[257]`` into two entry clock gates); the stage's timing had
  every gate enable over its 35 ps margin. Fewer ``u_regs`` endpoints miss
  (8 in all, against 11).
- ir: retried, 3.18% / 3.32%, unchanged; ``make measure-ir-sum`` on this
  run passes (top 0.962% on VDD and 1.092% on VSS by the project's solve,
  1.308% with the partition's own at most).
- levels (the port's OPEN verdict) and goals (die 83,611 um2) stay open.
- Flat on this run's outputs (``make flat THREADS=4``): func setup at SS
  -26.4 ps on 40 endpoints (TNS -456.9 ps), func hold at FF +3.9 ps, shift
  setup +4,022.6 ps and hold +6.0 ps. ``make measure-clock``: 550.7 ps and
  94.1 ps over all levels (met); ports' skew 57.6 ps, the switch's tree
  281.5 ps and 43.7 ps, the top tree 497.2 ps, crossings 28.5 to 73.1 ps
  (FAIL). Scan flush (``SCAN_STAGE=6_final tests/scan/run.sh fls_port
  fls_switch fls_top``): 36 passed, 0 failed. ``make handoff-base``: all
  views written to ``build/handoff/fls_top``.

Runs 9 and 10 (top runs 15 and 15b, 2026-12-23)
-----------------------------------------------

The build cache was kept from the session before. Each run is ``make
signoff-fls_top SIGNOFF_ARGS="-j 6 --record"`` with signoff 1.6d, about 36
minutes.

Run 9, on top run 15 (the setup ECO with its margins counting, 8881e75)::

    OPEN  slack        32 of 33 items passed, 279 s
            fail setup/func/SS: -0.006749 ns (at least 0), ahb_haddr[3] to u_regs/route_sel_q[21]$_SDFF_PN0_/D; 6 of 13072 endpoints miss, by 0.02272 ns in all
    OPEN  ir           0 of 2 items passed, 543 s
            fail drop/VDD: 3.1793 % (at most 2), 22.3 mV at u_port3 (360.816, 80.49)
            fail drop/VSS: 3.3249 % (at most 2), 23.3 mV at u_port2 (278.496, 80.496)
    SIGNOFF OPEN fls_top-base (not signed off): 26 passed; open: ir, slack, levels, goals; not applicable: frozen, antenna, faults, record

Run 10, on top run 15b (threshold-voltage swaps after the setup ECO,
b76291f)::

    OPEN  slack        32 of 33 items passed, 86 s
            fail setup/func/SS: -0.002367 ns (at least 0), ahb_haddr[2] to u_regs/route_sel_q[14]$_SDFF_PN0_/D; 2 of 13072 endpoints miss, by 0.004723 ns in all
    PASS  electrical   13 of 13 items passed, 83 s
    PASS  routing      6 of 6 items passed, 350 s
    PASS  lvs          7 of 7 items passed, 666 s
    PASS  drc          3 of 3 items passed, 1794 s
    figures: ... die_area_um2=83611 cell_area_um2=3134.5 wire_length_um=3.5473e+05 power_mw=137.81 setup_slack_ns=-0.002367 hold_slack_ns=0.006549 timed_endpoints=29327 ...
    SIGNOFF OPEN fls_top-base (not signed off): 26 passed; open: ir, slack, levels, goals; not applicable: frozen, antenna, faults, record

- slack: every clock gate enable of ``u_local`` passes from run 9 on. Run
  10 leaves ``ahb_haddr[2]`` into ``route_sel_q[14]`` and ``[22]`` at -2.4
  ps. The run's record first said that they sat behind hold buffers shared
  with endpoints that need them at FF; that was not so. A timing session on
  run 10's own outputs (its layout database, extraction and effective SDC,
  2026-12-23) shows each behind two hold buffers of its own at its D pin
  (``hold11790`` and ``hold10952``; ``hold11776`` and ``hold11055``), with
  +37.8 and +31.0 ps of hold at FF: the setup ECO's pass had not taken
  them, since its own reading of them was over its 15 ps margin
  (``runs/fls_top_route.rst``, top run 15c).
- ir: tried again on both runs with signoff 1.6d, as its notice asks of
  every 'tool:' row: 3.18% / 3.32%, unchanged; the row stands and ``make
  measure-ir-sum`` stands in.
- hold passes at every corner in both modes (+6.5 ps); electrical, drc, lvs
  and the rest pass; levels and goals stay open on the die-area goals.

Run 11 (top run 15c, 2026-12-23)
--------------------------------

``make signoff-fls_top SIGNOFF_ARGS="-j 6 --record"`` on top run 15c (the
setup ECO's second pass on run 15b's route), about 36 minutes::

    OPEN  slack        32 of 33 items passed, 279 s
            fail setup/func/SS: -0.002057 ns (at least 0), ahb_haddr[2] to u_regs/route_sel_q[22]$_SDFF_PN0_/D; 1 of 13072 endpoints miss, by 0.002057 ns in all
    PASS  electrical   13 of 13 items passed, 278 s
    OPEN  ir           0 of 2 items passed, 544 s
            fail drop/VDD: 3.1793 % (at most 2), 22.3 mV at u_port3 (360.816, 80.49)
            fail drop/VSS: 3.3249 % (at most 2), 23.3 mV at u_port2 (278.496, 80.496)
    PASS  mutants      2 of 2 items passed, 958 s
    PASS  drc          3 of 3 items passed, 2142 s
    figures: ... die_area_um2=83611 cell_area_um2=3134.6 wire_length_um=3.5473e+05 power_mw=137.81 setup_slack_ns=-0.002057 hold_slack_ns=0.006549 timed_endpoints=29327 ...
    SIGNOFF OPEN fls_top-base (not signed off): 26 passed; open: ir, slack, levels, goals; not applicable: frozen, antenna, faults, record

- slack: ``route_sel_q[14]`` passes (the pass took its two hold buffers
  off). ``route_sel_q[22]`` misses by 2.1 ps: the pass had read it over its
  margin after a trial on ``route_sel_q[14]`` had taken ``hold10930`` off
  the shared address net and put it back, which leaves the session timing
  that net without its wire. Hold passes at every corner in both modes
  (+6.5 ps at FF, +14.6 ps at SS).
- The mutant draw notes its control survivor in ``count_q`` of output 1, as
  every draw of the switch since run 5 (``runs/fls_switch_mutants.rst``).

Run 12 (top run 15d, 2026-12-23)
--------------------------------

``make signoff-fls_top SIGNOFF_ARGS="-j 6 --record"`` on top run 15d (setup
ECO passes 3 and 4), at f53af22. Its first start stopped on the slack
check's "nothing fails under the pending row fls_top:slack: remove the
row"; the row was removed (f53af22) and the run started again, about 31
minutes::

    PASS  electrical   13 of 13 items passed, 212 s
    PASS  slack        33 of 33 items passed, 213 s
    OPEN  ir           0 of 2 items passed, 522 s
            fail drop/VDD: 3.1793 % (at most 2), 22.3 mV at u_port3 (360.816, 80.49)
            fail drop/VSS: 3.3249 % (at most 2), 23.3 mV at u_port2 (278.496, 80.496)
    PASS  lvs          7 of 7 items passed, 650 s
    PASS  mutants      2 of 2 items passed, 1110 s
    PASS  drc          3 of 3 items passed, 1840 s
    OPEN  levels       1 of 2 items passed, 0 s
            fail fls_port: build/signoff/fls_port/report.json says OPEN
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 83611 (at most 80000)
    figures: ... die_area_um2=83611 cell_area_um2=3134.4 wire_length_um=3.5473e+05 power_mw=137.81 setup_slack_ns=0.017364 hold_slack_ns=0.006549 timed_endpoints=29327 ...
    SIGNOFF OPEN fls_top-base (not signed off): 27 passed; open: ir, levels, goals; not applicable: frozen, antenna, faults, record

- Setup passes at every corner in both modes: +17.4 ps at SS (func), the
  figure that pass 4 of the stage read on the same route. Hold +6.5 ps at
  FF, +14.6 ps at SS.
- Open: ir (the 'tool:' row, 3.18% / 3.32% as before), levels (the port's
  own OPEN verdict, its die-area goal) and goals (the top's die area).

Scripts on run 12's outputs (2026-12-23):

- ``make flat THREADS=4``: func setup at SS +0.2 ps (0 failing endpoints;
  run 15b's flat read -19.5 ps on 3), func hold at FF +3.9 ps, shift setup
  +4,060.6 ps and hold +6.0 ps: PASS.
- ``make measure``: SLVT 0.93% (939 of 101,399), channels PASS, IR top
  0.962% / 1.092% and sum 1.308% PASS; utilization FAIL (port 46.8%);
  clock FAIL: insertion 550.7 ps and skew 94.0 ps met, the ports' skew 57.6
  ps, the switch's tree 281.5 ps and 43.7 ps, the top tree 497.3 ps,
  crossings 28.5 to 73.1 ps.
- ``SCAN_STAGE=6_final tests/scan/run.sh fls_port fls_switch fls_top``: 36
  passed, 0 failed.
