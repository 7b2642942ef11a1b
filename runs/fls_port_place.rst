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

Run 3: 72 um outline, PHY pins on M3
------------------------------------

The top's floorplan stopped at the first mirrored port::

    [ERROR MPL-0005] Couldn't align pin u_port2/phy_tx_flit[319] from the RightWayOnGridOnly layer M5 with the track-grid.

Mirroring about the port's height maps an M3 pin at x to W - x. The top's M3
tracks lie at 0.009 um plus 0.036 um steps and its M5 tracks at 0.012 um plus
0.048 um steps, so a mirrored copy lands M3 pins on track only if its east
edge is 0.018 um off a 0.036 um step, and M5 pins only if it is 0.024 um off a
0.048 um step. No position does both. The PHY pins now use M3 alone, which
needs 23.1 um of edge for 642 pins, and the outline keeps the planned 72 um
(see ``fls_port_congestion.rst`` for its routing). The top places the mirrored
copies by odb at an east edge of 0.018 um past a 0.036 um step.

Run 3 (commit 002d7d6): 71.3 x 145.3 um core, 45.5%, 11,372 cells, +3.9 ps at
SS (``cfg_retry_timeout[11]`` again), register to register +96.6 ps
(``s2_crc_ok_q``), 174 hold buffers, 0.0% SLVT. The floorplan check fails only
on utilization (45.5% against the specification's 52%).

Run 4 (commit 3c5e29b, configuration inputs registered at the pins, 22 more
flops): 11,343 cells, 45.5%, +102.6 ps at SS, 164 hold buffers. The worst path
is now the receive CRC into ``s2_crc_ok_q`` (+102.6 ps), then
``got_ack`` into the retry timer (+118.9 ps).

Run 5 (commit 4602771, port RTL as of 32995d1, the framer's fill outside UP):
9,347 cells synthesized, 11,390 placed, 45.5%, +89.1 ps at SS
(``wr_flit[173]`` into ``s2_crc_ok_q``), 162 hold buffers, 0.0% SLVT. Its views
serve the top.

The picture ``fls_port_placed.png`` shows run 5 after ``3_6_place_repair_timing``
(SRAMs blue, flops red, logic green, buffers orange, the channel keep-out
yellow).

Not yet checked: clock tree, routing, hold with real clocks. The global route
estimate is in ``fls_port_congestion.rst``.
