Port partition placement
========================

Runs: fls_port through ``3_6_place_repair_timing`` (global and detailed
placement, repair at the slow and fast corners), constraints/fls_port.sdc,
4 threads. Run 1 at commit 667efab with the port RTL uncommitted; run 2 at
commit 002d7d6. Figures from ``make -C flow fls_port-report`` (placement
parasitics, ideal clocks, 5% OCV, 27 ps setup uncertainty, SRAM views derated
10%).

Scan enable
-----------

Run 1 met timing (+44.9 ps at SS), but its scan enable drove all 1,476 scan
flops unbuffered: the SDC holds ``scan_en`` at 0 in the functional mode, and
repair leaves a constant net alone, so the shift mode would fail slew and
fanout at sign-off, and the shift paths got no hold repair. The flow now
removes that case analysis after the scan swap (``flow/common/scan_swap.tcl``);
sign-off still applies it in each mode. In run 2 ``scan_en`` drives one input
buffer and its tree.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - outline (um)
     - util.
     - cells
     - SS WNS (ps)
     - SS TNS (ps)
     - FF hold WNS (ps)
     - hold buffers
     - SLVT
   * - 1
     - 59.6 x 145.3 core
     - 54.3%
     - 11,372
     - +44.9
     - 0
     - 0.0
     - 112
     - 0.1%
   * - 2
     - 59.6 x 145.3 core
     - 54.4%
     - 11,435
     - +0.5
     - 0
     - -0.1
     - 115
     - 0.0%

Hold at this stage is with ideal clocks; the buffers are on SRAM inputs, whose
Liberty asks for about 50 ps of hold.

Worst paths (run 2, SS)
-----------------------

- ``cfg_retry_timeout[11]`` to ``u_replay_buf/timeouts_q[3]``, +0.5 ps: the
  input budget (450 ps of 909) and then 11 cells of compare against the retry
  timer (XNOR, AO221, three OR5, AND2, OA21), 364 ps. RTL: ``cfg_retry_timeout``
  is static, so a register at the port's input (16 flops) would give this path
  a whole cycle; or the SDC may call the input quasi-static, with its reason.
- Register to register: ``u_rx_check.wr_flit[84]`` to ``u_rx_check.s2_crc_ok_q``,
  +46.5 ps: the receive CRC over 288 bits (eight XNOR levels) and the 32-bit
  compare (AND4, AND4, AND5, AND5), 18 cells. An INVx1 with fanout 5 and 276 ps
  slew sits at its head: the input register's QN needs an inverter, as every
  scan flop here has only QN.
- ``u_tx_framer/wr_flit[166]`` to ``phy_tx_flit[288]`` (transmit CRC), +122 ps.

Run 1 and run 2 differ by 44 ps on the same path with the same netlist size:
placement noise on an input path that starts at 450 ps.

Not yet checked: clock tree, routing, hold with real clocks. The global route
estimate is in ``fls_port_congestion.rst``.
