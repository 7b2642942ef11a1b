Top clock ECO: the crossings between top and partition registers
=================================================================

The specification's Clocking budget keeps a top register within 25 ps of
every partition register that it talks to. On top run 18b (base) and
narrow top run 7e the flat clock measure read 14.1 to 63.7 ps and 25.3 to
66.2 ps; the misses were nearly all flit pins whose top register is a
repeater between an end port and the switch, clocked 35 to 60 ps ahead of
the partition registers across the pin (``runs/base_run18.rst``, "The
crossings' cause"). The top's tree balance aims at the partitions' mean
register arrival with placement parasitics; after the route the trunk to
the partition pins came out about 15 ps later than its estimate.

The remedy taken is a routed ECO, a stage of the top's chain after the last
hold ECO (``flow/fls_top/clock_eco.tcl``, both revisions): delay chains
ahead of the clock pins of top registers clocked earlier than their window
allows, then the hold ECO of single endpoints again for the paths into the
delayed registers. Each window is what keeps one top register within 25 ps
of every partition register across its pins, written by ``make
measure-clock CROSSING_WINDOWS=FILE`` from a flat timing at SS of the
sign-off outputs.

Windows
-------

Written on 2026-12-25 (third session) by ``scripts/measure_clock.tcl`` as
of cea7e19, on the sign-off outputs of top run 18b (clone 2) and of narrow
top run 7e (clone 3); committed as ``flow/fls_top/clock_windows.txt`` and
``eco/narrow/clock_windows.txt``. The measure's other figures were those of
the runs' records. Of the 1,816 top registers with partition registers
across their pins:

========  ======  =====  ====
revision  inside  early  late
========  ======  =====  ====
base      508     1,308  0
narrow    944     871    1
========  ======  =====  ====

The early ones in base: all flit repeaters (``u_rep_in0``, ``u_rep_in3``,
``u_rep_out0``, ``u_rep_out3``, 1,056 registers), 322 of ``u_local``'s,
``u_cfg_stage``, ``u_regs``, ``u_clkrst`` and ``u_req_stage0``; the
delays they lack run from 0.02 to 38.7 ps (median 13.6 ps). The late one
in narrow is ``u_regs/cfg_err_inject[2]``, 0.3 ps past its window; the
stage only adds delay and leaves it.

Run 1 (clone 4)
---------------

Clone 4 is a copy of clone 3's build with its dates kept (base run 18 with
top run 18b, narrow ECO run 7 with top run 7e). The stage ran by hand on
each top's last routed database before fill (base: after its hold ECO;
narrow: after its size stage), with a 3 ps margin inside each window, one
chain per subset of a clock net's registers that one delay serves, and
chains of BUFx2 with the last stage sized by its loads as the tree balance
sizes it; then the hold ECO of single endpoints, fill and the finish, at 8
threads.

- Base (top run 18c): 157 chains of 167 buffers before 1,373 registers,
  1,321 of them within their windows by the stage's own timing (new nets
  without wires); 16 subsets (98 registers) found one stage too long. The
  hold ECO then mended 249 endpoints under 5 ps at FF with 293 buffers
  (the paths into delayed registers, most of them scan shift paths between
  neighbours in a chain). ``make measure-clock`` with the top's netlist and
  the flow's own extraction (``6_final.spef``) and the partitions' sign-off
  outputs: the boundary pins over 25 ps fell from 2,030 to 101:

  ==========  ==============================  ==============================
  partition   top run 18b (worst, pins over)  top run 18c (worst, pins over)
  ==========  ==============================  ==============================
  u_port0     63.7 ps, 442 of 567             36.5 ps, 6
  u_port1     25.9 ps, 1 of 31                44.1 ps, 1
  u_port2     14.1 ps, 0 of 31                32.1 ps, 6
  u_port3     57.0 ps, 518 of 567             24.9 ps, 0 (met)
  u_switch    62.1 ps, 1,069 of 1,720         34.5 ps, 88
  ==========  ==============================  ==============================

  The new misses are top registers now clocked late: ``u_clkrst``'s
  ``rst_port_n[0]`` and ``[1]`` at 512.6 ps against port registers at
  468.7 to 501.3 ps (one chain served both, from their centre between two
  ports, and its wire took them about 18 ps past the delay timed without
  it), ``u_regs``'s retry timeout registers at 509 to 510 ps against 478
  ps in port 2, and ``u_cfg_stage``'s route registers at 505 ps against
  switch registers at 470.7 to 486.6 ps (a chain timed at 28.2 ps, at the
  edge of its 0.6 to 28.3 ps range, took more once routed). The top tree at
  the partition clock pins is unchanged (319.6 ps). Not signed off.
- Narrow (top run 7f): 106 chains of 108 buffers before 817 registers, 608
  within their windows by the stage's timing; 54 subsets (375 registers)
  found one stage too long (one BUFx2 to BUFx8 stage gave 35 to 37 ps
  where they could take 2 to 29 ps). The hold ECO mended 297 endpoints with
  348 buffers. The narrow top's sign-off (``--record``), stopped during its
  drc check to free memory for run 2: electrical FAIL, 7 slews over 0.32
  ns, the worst 0.369 ns at the input of a hold buffer before
  ``u_rep_out3/flit_q[64]``, whose net from ``u_switch`` pin
  ``out3_flit[64]`` the hold ECO's route took to about ten times the length
  it had in run 7e; slack FAIL on hold alone: -3.7 ps at SS from
  ``scan_in[18]`` to ``u_clkrst/rst_port_n[0]``'s scan input and -0.8 ps
  at FF (two endpoints in ``u_local``); setup passed, and every other
  check that ran passed (frozen, routing, lvs, equiv, gatesim, mutants
  among them). Its record line was not written.

Run 2 (clone 5)
---------------

The stage as of 3198b3c, from run 1's reads: a chain serves only registers
within a 20 um box (half perimeter), the last stage also tries stronger
masters (up to BUFx6f for four loads or fewer, BUFx12f for ten, BUFx16f
above), no chain may add a slew miss, the margin inside the window is 5 ps,
and the detour step (``flow/common/detour.tcl``) follows the hold ECO. Clone
5 is another copy of clone 3's build at 3198b3c, with the narrow size
stage's result copied to ``5_2_route_sized.odb``, the chain's name for it
at that commit; both tops ran the committed chain (``make -C flow fls_top-final``, ``make -f
eco/narrow/Makefile top``, 8 threads), which redid only the clock ECO, the
hold ECO, the detour step, fill and the finish.

- Base (top run 18d): 186 chains of 204 buffers before 1,571 registers
  (245 left as they were, inside their windows with the 5 ps margin), all
  1,571 within their windows by the stage's timing; last stages BUFx2 to
  BUFx16f, 18 chains of two stages. At the stage's end, in a frame read
  anew: setup at SS +5.9 ps, hold -11.2 ps at FF (77 endpoints) and -10.7
  ps at SS (8 endpoints), no slew or capacitance miss.
- Narrow (top run 7g): 161 chains of 163 buffers before 1,167 registers
  (545 inside, 1 late), 1,088 within their windows; 17 subsets (103
  registers) found even the shortest chain too long. Setup +15.4 ps, hold
  -12.2 ps at FF (47 endpoints) and -21.3 ps at SS (22 endpoints), no
  slew miss.

The hold ECO that the chain then ran mends FF alone, so both were stopped
during it, with the clock ECO's databases kept, and the hold ECO was made
to mend SS too after the clock ECO (fbcd54e, ``HOLD_ECO_CORNERS`` 'fast
slow'). The rest of the chain as committed at fbcd54e (the hold ECO, the
detour step, fill and the finish) then ran on the clock ECO's databases,
by the chain's own commands (``make -n`` of the chain's targets, from the
hold ECO on); the clock ECO of fbcd54e is that of 3198b3c.

The hold ECO (both corners) then mended 190 endpoints under 5 ps with 196
buffers in base and 202 endpoints with 206 buffers in narrow; the detour
step found no detour in either. ``make measure-clock CROSSING_LIST=3`` on
each top's sign-off outputs (below) with the partitions':

==========  =======================  ======================  ======================  =======================
partition   base, top run 18b        base, top run 18d       narrow, top run 7e      narrow, top run 7g
==========  =======================  ======================  ======================  =======================
u_port0     63.7 ps, 442 pins over   22.7 ps, 0              42.7 ps, 176            29.2 ps, 23
u_port1     25.9 ps, 1               23.5 ps, 0              30.0 ps, 1              24.8 ps, 0
u_port2     14.1 ps, 0               20.9 ps, 0              25.3 ps, 1              24.5 ps, 0
u_port3     57.0 ps, 518             24.7 ps, 0              66.2 ps, 476            26.7 ps, 2
u_switch    62.1 ps, 1,069           25.2 ps, 1              54.3 ps, 440            32.1 ps, 118
==========  =======================  ======================  ======================  =======================

In base every boundary pin but one meets 25 ps: ``u_switch/in4_flit[46]``
reads 25.2 ps, from ``u_local/out_flit_q[46]`` at 502.9 ps against 15
switch registers at 477.7 to 501.1 ps (a register the stage did not
delay). In narrow the repeaters ahead of the switch are now late
(``u_rep_in0`` at 517.8 ps against switch registers at 485.7 to 504.6 ps
on ``in0_flit[56]``): their chains, timed here at their aim, came out
later once routed and extracted, so the narrow windows need a second pass
on this layout's own figures, not yet run. Insertion and skew over all
levels are unchanged in kind (base 514.3 ps and 83.1 ps, narrow 527.3 ps
and 73.3 ps), and the top tree at the partition clock pins too (319.7 ps
and 332.7 ps against 300 ps): the stage delays top registers only.

Sign-off of run 2 (``--record``, clone 5 at fbcd54e, from 13:59 UTC):

- Narrow top run 7g::

     SIGNOFF FAIL fls_top-narrow (not signed off): 27 passed; failed: electrical; open: ir, levels, goals; not applicable: antenna, faults, record
     figures: ... power_mw=137.3 period_ns=0.909 setup_slack_ns=0.014107 hold_slack_ns=0.004939 timed_endpoints=29343 ...

  electrical: one slew over 0.32 ns, 0.333 ns at the output of
  ``u_rep_in3/_398_`` (INVx1), the same pin and figure as in run 1; the
  flow's stages read no slew over the limit on their own extraction. Setup
  +14.1 ps, hold +4.9 ps (est.). Every other check passed but the pending
  rows (ir, levels, goals). No record line was written.

A slew step for that pin (drivers sized by the route ECO's mend on the
flow's timing, with every limit lowered by 15 ps) was written (6be512a)
and started on run 7g's database before fill. On the flow's extraction it
sized 177 drivers and buffered several switch output pins, far more than
the one pin that sign-off read, and it listed some pins about 300 ps over
the lowered limit that no stronger size cleared (not studied). Its detailed
route was stopped after 35 minutes for the session's time, and the step was
removed again; the narrow slew stays open with the clock ECO.

- Base top run 18d::

     SIGNOFF OPEN fls_top-base (not signed off): 27 passed; open: ir, levels, goals; not applicable: frozen, antenna, faults, record
     figures: ... power_mw=137.65 period_ns=0.909 setup_slack_ns=0.005368 hold_slack_ns=0.004793 timed_endpoints=29343 ...

  The same verdict as top run 18b, open only on the pending rows; setup
  +5.4 ps (from +18.7 ps), hold +4.8 ps (from +5.7 ps), power 137.65 mW
  (from 136.84 mW), all est. ``make flat`` on its outputs: func setup at SS
  +1.6 ps (PASS), shift +4046.0 ps and +5.2 ps (PASS), and func hold at FF
  FAIL, -0.3 ps on two paths from the switch's output registers into
  delayed repeaters (``u_switch/g_output[3].u_output/out_flit[106]`` to
  ``u_rep_out3/flit_q[106]``, -0.3 ps; ``[115]``, -0.1 ps), which the
  top's timing with the switch's views reads over the hold ECO's 5 ps.

Run 3 (clone 5, base only)
--------------------------

Base's hold ECO after the clock ECO again, on run 2's clock ECO database
(kept), with a 10 ps margin (``HOLD_ECO_MARGIN=10`` on the by-hand
commands of run 2; the rest as run 2): 429 endpoints under 10 ps at FF or
SS, 468 buffers, 0 markers; then the detour step, fill and the finish
(top run 18e). Its sign-off (``make signoff-fls_top``, no record), from
15:21 UTC::

   SIGNOFF OPEN fls_top-base (not signed off): 28 passed; open: ir, levels, goals; not applicable: frozen, antenna, faults

with setup +4.4 ps, hold +6.2 ps and 137.69 mW (est.). On its outputs:
``make flat`` func hold at FF +4.5 ps and shift +4046.6 ps /
+7.2 ps (PASS), but func setup at SS FAIL, -1.4 ps on 9 endpoints, the AHB
inputs from ``ahb_haddr[9]`` into ``u_regs/port_sel_q`` (their budgets
count from the mean clock arrival, which the delayed registers moved
later); ``make measure-clock``: crossings as run 2 (one pin over, 25.3 ps),
top tree 319.7 ps.

Not adopted
-----------

The layouts of record stay top runs 18b and 7e: base's run 2 fails the
flat hold by 0.3 ps and run 3 the flat setup by 1.4 ps, and narrow's run 2
fails sign-off's electrical check on one slew and leaves 143 pins over 25
ps. The stage stays as by-hand targets (``make -C flow fls_top-clock-eco``,
``make -f eco/narrow/Makefile top-clock-eco``, 6be512a), out of the chains,
so that the chains rebuild the layouts of record. Next, not run: in base
the AHB inputs' setup once the mean moves (the setup ECO after the clock
ECO, or delays that keep the mean); in narrow a second pass on windows
written from run 7g's own outputs, and the slew at ``u_rep_in3/_398_``.
