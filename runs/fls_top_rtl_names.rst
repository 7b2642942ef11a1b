Top rtl check: register names through synthesis
===============================================

Cause
-----

Top sign-off run 2 (route run 6) left ``rtl`` open with 3 outputs
(``ahb_hrdata[2:0]``), 329 register next states and 6 switch inputs
(``cfg_route``) differing over random cycles, while equiv and gatesim passed
on the same netlist. The check pairs registers by name, and 27 RTL and 3
netlist registers had no partner::

    note: 27 registers of the RTL have no partner: u_regs.route_q[16][2], u_regs.ev_q[5][3], u_regs.ev_q[4][3], u_regs.ev_q[3][3], u_regs.ev_q[2][3] and 22 more
    note: 3 registers of the final netlist have no partner: u_regs.route_q[0][3], u_regs.route_q[0][4], u_regs.route_q[0][5]

All of them belong to three unpacked register arrays: the route table
``u_regs.route_q`` (32 entries of 3 bits), the event registers ``u_regs.ev_q``
(6 of 4) and the credits owed to the engine, ``u_local.owed_q`` (4 of 2). The
slang front end hands each array to Yosys as a memory. In the flow's coarse
synthesis, ``memory_share`` merges the ports of neighbouring entries into wide
ports, and ``opt_mem_widen`` then reshapes the array into fewer, wider words.
Shapes of the memories around the two passes, printed by a Yosys session that
repeats the flow's coarse synthesis on the top's first synthesis result at
commit 090bf91::

    before_share: route_q size 32 width 3
    before_share: ev_q size 6 width 4
    before_share: owed_q size 4 width 2
    after_widen: route_q size 2 width 48
    after_widen: ev_q size 1 width 32
    after_widen: owed_q size 2 width 4

``memory_map`` names flip-flops after the word, so entry 16 of the route table
became ``route_q[1][2:0]`` and entry 1 became ``route_q[0][5:3]``. The
check's reading of the RTL maps each array word by word and keeps
``route_q[16][2:0]``. Entries with the same name but a different meaning were
paired and started from the same state, and every counter fed by ``ev_q`` and
the local credit outputs fed by ``owed_q`` then differed. The other arrays of
the top (``count_q``, ``port_sel_q``, ``pending_q``, the local pointers) keep
their shape and paired correctly.

Fix
---

The top's canonicalize step (``flow/fls_top/canonicalize.tcl``) runs
``memory_collect`` and ``memory_map`` right after the sources are read, before
any memory pass of synthesis, so each array becomes one flip-flop word for each
entry under the RTL's name. The partitions have no canonicalize step and
their netlists are unchanged. Their rtl checks pass (fls_port sign-off run 6,
fls_switch sign-off run 5). The flow does not count the canonicalize script
among the inputs of synthesis, so ``flow/Makefile`` now removes the top's
``1_1_yosys_canonicalize.rtlil`` when the script changes.

Runs
----

Both runs synthesized the top at the RTL of commit 090bf91, which has the
request and route-table stages of 6f2d766, with ``make -C flow fls_top-netlist
NUM_CORES=2``, then wrote the database ``1_synth.odb`` with the flow's synth
step. The rtl check cannot read a netlist directly, so each run used a
configuration equal to ``signoff/fls_top.toml`` except for ``files.synth`` and
``files.odb``, which named that netlist and its database. It was run as
``signoff run CONFIG --only rtl -j 1``, into ``build/signoff/top.rtl_before``
and ``build/signoff/top.rtl_after``. ``size`` and ``structure`` were run the
same way.

Before, at commit 090bf91::

    FAIL  rtl          4 of 6 items passed, 97 s
            fail outputs: 3 of 1612 outputs differ from the RTL: ahb_hrdata[0], ahb_hrdata[1], ahb_hrdata[2]
            fail registers: 335 of 4474 registers' next states differ from the RTL: u_local.lcl_in_crd[1], u_regs.route_q[1][0], u_regs.route_q[1][1], u_regs.route_q[1][2], u_local.owed_q[0] and 330 more

After, at commit ed92f2e::

    PASS  rtl          6 of 6 items passed, 51 s

with ``points.txt`` empty. No difference was left once every register was
paired, so the design is unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off run 2 (route run 6, RTL before 6f2d766)
     - synthesized top, 090bf91
     - synthesized top, ed92f2e
   * - rtl outputs differing
     - 3 of 1,612
     - 3 of 1,612
     - 0 (1,612 proved)
   * - register next states differing
     - 329 of 4,357
     - 335 of 4,474
     - 0 (4,506 proved)
   * - macro inputs differing
     - 6 of 4,279 (``cfg_route``)
     - 0 (the stage's 6 ``out_route`` registers are among the next states above)
     - 0 (4,279 proved)
   * - registers without a partner, RTL and netlist
     - 27, 3
     - 27, 3
     - 0, 0
   * - synthesized cells (``size``: synth_cells), flip-flops
     - 
     - 10,985, 4,506
     - 10,886, 4,506

Not checked
-----------

- The routed top was not run again. Route run 6 and its sign-off hold the
  netlist from before the fix, so ``fls_top:rtl`` stays in ``signoff/pending``
  until the next routed top is signed off.
- ``structure`` fails on both synthesized netlists in the same way: 6
  constant scan outputs, 6 unread scan inputs and the partitions' supply pins
  undriven. Scan stitching after global placement and the power grid supply
  these, so the item says nothing about the fix.
- The check compares functional mode only (``scan_en`` and ``test_mode`` at
  0). gatesim and equiv were not run on the new netlist. The rtl proof covers
  every register and output in that mode.
- The top's early check (``signoff run signoff/fls_top.toml --early`` on the
  new netlist) passes lock, sdc, constrained and exceptions.
