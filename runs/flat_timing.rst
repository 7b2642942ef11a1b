Flat timing and flat clock measure
==================================

Run 1
-----

Runs: ``make flat THREADS=4`` and ``make measure-clock`` at commit 6163292,
on the sign-off outputs of fls_top sign-off run 1 (top route run 5),
fls_port sign-off run 5 and fls_switch sign-off run 4: each level's
``layout/final.v`` and ``parasitics/SS.spef`` or ``FF.spef``, each
partition instance linked as its own netlist with its own parasitics
(``read_spef -path``), the top's SDC, 5% derates, clocks propagated through
all levels. Before this commit the script looked for ``slow.spef`` and
``fast.spef``, which sign-off 1.6d does not write, and could not run.

Verdict lines::

    flat_timing: FAIL (slow func setup: WNS -663.6 ps, TNS -75118.9 ps, 714 failing endpoints)
    flat_timing: FAIL (fast func hold: WNS -114.1 ps, TNS -41037.3 ps, 1600 failing endpoints)
    flat_timing: PASS (slow shift setup: WNS 6446.6 ps, TNS 0.0 ps, 0 failing endpoints)
    flat_timing: FAIL (fast shift hold: WNS -335.1 ps, TNS -467488.9 ps, 1545 failing endpoints)

Setup at SS, functional mode, by group (``build/flat/func-slow/summary.txt``)::

    group                    endpoints  failing     WNS ps       TNS ps
    inside u_port0                3144        0        9.0          0.0
    inside u_port1                3163        0        9.0          0.0
    inside u_port2                3164        0        9.0          0.0
    inside u_port3                3123        0        9.1          0.0
    inside u_switch               7639        0        5.2          0.0
    top to partition              4243       97     -361.2      -9040.6
    partition to top              2641        0       12.9          0.0
    partition to partition        1192      438     -342.6     -54825.5
    top only                      7732      179     -663.6     -11252.8
    Each endpoint is counted once, in the group of its worst path.
    
Hold at FF, functional mode (``func-fast``)::

    group                    endpoints  failing     WNS ps       TNS ps
    inside u_port0                3077        0        5.5          0.0
    inside u_port1                3078        0        5.5          0.0
    inside u_port2                3076        0        5.5          0.0
    inside u_port3                3057        0        5.5          0.0
    inside u_switch               8411        0        1.8          0.0
    top to partition              4271     1561      -46.2     -40543.1
    partition to top              2662        0       36.0          0.0
    partition to partition         698        0        6.0          0.0
    top only                      7709       39     -114.1       -494.2
    Each endpoint is counted once, in the group of its worst path.
    
Hold at FF, shift mode (``shift-fast``)::

    group                    endpoints  failing     WNS ps       TNS ps
    inside u_port0                3340        0        5.5          0.0
    inside u_port1                3323        0        5.5          0.0
    inside u_port2                3338        0        5.5          0.0
    inside u_port3                3057        0        5.5          0.0
    inside u_switch               2803        0        9.0          0.0
    top to partition              1711     1301     -335.1    -412745.0
    partition to top              1340        0       36.0          0.0
    partition to partition         137        0       44.6          0.0
    top only                      1351      244     -270.4     -54743.9
    Each endpoint is counted once, in the group of its worst path.
    
Inside each partition the flat figures equal the partition's own sign-off
(setup +9.0 ps port, +5.2 ps switch; hold +5.5 ps port, +1.8 ps switch at
FF): the partitions close flat. Every miss is on a path that the top carries:

- setup: the worst path is ``lcl_in_flit[122]`` into ``u_local`` (-663.6
  ps; the input buffer, a BUFx2, drives 69 fF at a slew of 1.2 ns), then
  partition to partition (438 endpoints, -342.6 ps; the far ports'
  requests into the switch, ``runs/fls_top_route.rst``) and top to
  partition (97 endpoints, -361.2 ps; configuration from ``u_regs``).
- hold: top registers into partitions (1,561 endpoints at FF, -46.2 ps) and
  the repeaters (-114.1 ps), whose clocks arrive apart; in shift, the top's
  scan and data inputs, timed from the pin (-335.1 ps).

Comparison with the top's abstract-based timing (sign-off run 1, the
partitions by their Liberty views): setup at SS -611.8 ps (128 endpoints)
against -663.6 ps flat (714 endpoints); hold at FF -114.1 ps in both. The
views hide most partition-to-partition misses, since each view's setup
arc carries the budget split, not the partner's real arrival.

Flat clock measure (``scripts/measure_clock.tcl``, SS, derates 1.0)::

    registers: 15804 flops, arrival 358.8 / 476.8 / 540.6 ps (min / mean / max)
    SRAM clock pins: 40, arrival 440.8 to 536.5 ps, not judged
    insertion, all levels                540.6 ps  (at most 595)  ok  u_port2/u_tx_framer/phy_tx_flit[178]$_DFF_P_/CLK
    skew, all levels                     181.8 ps  (at most 100)  FAIL  u_rep_out3/out_valid$_SDFF_PN0_/CLK to u_port2/u_tx_framer/phy_tx_flit[178]$_DFF_P_/CLK
    u_port0 own tree                     187.6 ps  (at most 250)  ok  u_port0/u_tx_framer/phy_tx_flit[178]$_DFF_P_/CLK
    u_port0 skew                          15.4 ps  (at most 40)  ok  u_port0/u_rx_check.s2_crc_ok_q$_SDFF_PN0_/CLK to u_port0/u_tx_framer/phy_tx_flit[178]$_DFF_P_/CLK
    u_port1 own tree                     190.5 ps  (at most 250)  ok  u_port1/u_tx_framer/phy_tx_flit[178]$_DFF_P_/CLK
    u_port1 skew                          15.4 ps  (at most 40)  ok  u_port1/u_rx_check.s2_crc_ok_q$_SDFF_PN0_/CLK to u_port1/u_tx_framer/phy_tx_flit[178]$_DFF_P_/CLK
    u_port2 own tree                     193.6 ps  (at most 250)  ok  u_port2/u_tx_framer/phy_tx_flit[178]$_DFF_P_/CLK
    u_port2 skew                          15.4 ps  (at most 40)  ok  u_port2/u_rx_check.s2_crc_ok_q$_SDFF_PN0_/CLK to u_port2/u_tx_framer/phy_tx_flit[178]$_DFF_P_/CLK
    u_port3 own tree                     182.9 ps  (at most 250)  ok  u_port3/u_tx_framer/phy_tx_flit[178]$_DFF_P_/CLK
    u_port3 skew                          15.4 ps  (at most 40)  ok  u_port3/u_rx_check.s2_crc_ok_q$_SDFF_PN0_/CLK to u_port3/u_tx_framer/phy_tx_flit[178]$_DFF_P_/CLK
    u_switch own tree                    266.6 ps  (at most 250)  FAIL  u_switch/g_output[4].u_output/g_holding[0].entry_q[93]$_DFF_P_/CLK
    u_switch skew                         53.0 ps  (at most 40)  FAIL  u_switch/g_output[4].u_output/g_holding[0].entry_q[100]$_DFF_P_/CLK to u_switch/g_output[4].u_output/g_holding[0].entry_q[93]$_DFF_P_/CLK
    top tree (top flops, partition pins)   540.5 ps  (at most 300)  FAIL  
    u_port0 to top registers             109.2 ps  (at most 25)  FAIL  u_rep_in0/flit_q[185]$_DFF_P_/CLK / u_port0/u_rx_buf/out_data_q[185]$_DFF_P_/CLK
    u_port1 to top registers              98.7 ps  (at most 25)  FAIL  u_regs/cfg_retry_timeout[15]$_SDFFE_PN0P_/CLK / u_port1/cfg_retry_timeout_q[15]$_SDFF_PN0_/CLK
    u_port2 to top registers             110.8 ps  (at most 25)  FAIL  u_regs/cfg_retry_timeout[15]$_SDFFE_PN0P_/CLK / u_port2/cfg_retry_timeout_q[15]$_SDFF_PN0_/CLK
    u_port3 to top registers             152.4 ps  (at most 25)  FAIL  u_rep_out3/out_valid$_SDFF_PN0_/CLK / u_port3/u_tx_framer/wr_flit[82]$_DFF_P_/CLK
    u_switch to top registers            108.1 ps  (at most 25)  FAIL  u_rep_in0/flit_q[93]$_DFF_P_/CLK / u_switch/g_output[4].u_output/g_holding[0].entry_q[93]$_DFF_P_/CLK
    measure_clock: FAIL (skew, all levels 181.8 ps; u_switch own tree 266.6 ps; u_switch skew 53.0 ps; top tree (top flops, partition pins) 540.5 ps; u_port0 to top registers 109.2 ps; u_port1 to top registers 98.7 ps; u_port2 to top registers 110.8 ps; u_port3 to top registers 152.4 ps; u_switch to top registers 108.1 ps)

Insertion over all levels is 540.6 ps (limit 595 ps); skew over all levels
181.8 ps (limit 100 ps), from the early repeater registers of port 3 to the
late port 2 registers. The switch's own tree reads 266.6 ps and 53.0 ps here
(its own sign-off run: latency 280.9 ps, skew 51.9 ps), above the
specification's budget of 250 ps and 40 ps for a partition's own tree, which
sign-off does not judge; the top's tree, from the clock pin to its flops and
the partitions' clock pins, reads 540.5 ps against its budget of 300 ps.

Run 2
-----

Runs: ``make flat THREADS=4`` and ``make measure-clock`` at commit 6c855a0 (work
tree with records only), on the sign-off outputs of fls_top sign-off run 2 (top
route run 6), and of the partitions' sign-off runs of this session on their
unchanged databases (fls_port route run 5, fls_switch route run 1 with its
ECO). Verdict lines::

    flat_timing: FAIL (slow func setup: WNS -120.8 ps, TNS -33025.1 ps, 420 failing endpoints)
    flat_timing: FAIL (fast func hold: WNS -85.1 ps, TNS -17091.5 ps, 1361 failing endpoints)
    flat_timing: PASS (slow shift setup: WNS 6512.6 ps, TNS 0.0 ps, 0 failing endpoints)
    flat_timing: FAIL (fast shift hold: WNS -307.5 ps, TNS -419477.1 ps, 1543 failing endpoints)

Setup at SS, functional mode (``func-slow``)::

    group                    endpoints  failing     WNS ps       TNS ps
    inside u_port0                3125        0        9.0          0.0
    inside u_switch               8798        0        5.2          0.0
    top to partition              3149        0      127.0          0.0
    partition to top              2640        0      128.1          0.0
    partition to partition        1124      415     -120.8     -33006.2
    top only                      7745        5       -4.6        -18.8

The 415 partition-to-partition misses are the requests of ``u_port3``
(-120.8 ps) and ``u_port0`` (-98.6 ps) into the switch's mirror registers; the
five top-only misses are ``ahb_hrdata`` (-4.6 ps). The local inputs (-663.6 ps
in run 1), the repeater into the switch (-361.2 ps) and port 0's credits
(-342.6 ps) are met. The route table into the switch, -96.7 ps in the
abstract timing, is met flat.

Hold at FF, functional mode (``func-fast``)::

    group                    endpoints  failing     WNS ps       TNS ps
    inside u_switch               8915        0        1.6          0.0
    top to partition              3339     1124      -37.0     -16045.5
    partition to top              2662        0       21.3          0.0
    partition to partition        1122        0       21.9          0.0
    top only                      7721      237      -85.1      -1046.0

Hold at FF, shift mode: top to partition 1,299 misses (-307.5 ps), top only
244 (-280.8 ps); every path inside a partition meets hold.

Flat clock measure (``make measure-clock``, SS): insertion 529.0 ps (limit
595 ps), skew 150.3 ps (limit 100 ps; run 1: 540.6 ps and 181.8 ps), the
registers at 378.7 / 443.5 / 529.0 ps (min / mean / max); between a
partition's registers and the top registers they talk to 34.2 ps (port 2) to
121.6 ps (switch) against 25 ps (run 1: 98.7 to 152.4 ps); the switch's own
tree 266.8 ps and 53.0 ps against 250 ps and 40 ps.

Top run 11b (this session)
--------------------------

``make flat`` on the sign-off outputs of port sign-off run 8 (route run
11b), switch sign-off run 7 (route run 3) and top sign-off run 3 (top run
11b), each partition's netlist and SPEF read flat under the top:

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - worst group
   * - setup at SS, func
     - FAIL: WNS -35.0 ps, TNS -275.1 ps, 13 endpoints
     - top only: ``lcl_in_flit[256:257]`` into ``u_local``'s entry clock gate
       enables (-35.0 to -26.4 ps); every group across partitions meets setup
       (top to partition +122.0 ps, partition to top +202.5 ps, partition to
       partition +51.9 ps; first pass -120.8 ps)
   * - hold at FF, func
     - FAIL: WNS -8.8 ps, TNS -75.4 ps, 27 endpoints
     - partition to top -8.8 ps (19), top only -7.3 ps (7), top to partition
       -0.9 ps (1); inside each partition +6.0 ps (ports) and +8.0 ps (switch)
   * - setup at SS, shift
     - PASS: WNS +4,054.0 ps
     - 
   * - hold at FF, shift
     - PASS: WNS +6.0 ps
     - first pass: -307.5 ps top to partition

Sign-off's own timing of the top (by the partitions' Liberty views) read
-22.0 ps of setup and -7.9 ps of hold at FF on the same database; flat
timing is the stricter here by 13 ps at the clock gates.
