Switch mutant survivors at the switch's own pins
================================================

The mutant draw of fls_switch left three survivors in the output stage, and the
top's draw one more of the same kind (see the run record "Switch mutant
survivors"). None of them shows at the pins of ``fls_top``, because the top ties
``out4_hold`` to 0 and the switch's reset always lasts two edges or more. The
switch's unit bench (``tests/unit/switch_tb.sv``) drives ``fls_switch``'s own
pins, so it can stall output 4 and reset the switch for one edge. Two directed
tests are added there. They kill mutants 11, 102 and 99. Mutant 6 stays a
survivor, because no stimulus at the switch's pins can show it.

All runs below are at commit 50f0cfa (``git log -1``), with the changes of this
record not yet committed (they are committed after 50f0cfa). The RTL, ``tb/`` and ``tests/unit/`` are the same at
50f0cfa as at a615d21.

New checks
----------

.. list-table::
   :header-rows: 1

   * - test in ``switch_tb``
     - stimulus
     - check
     - kills
   * - ``test_local_hold``
     - ``out1_hold`` and ``out4_hold`` high for 20 cycles under one stream each
       (input 0 VN 2 to output 4, input 3 VN 1 to output 1), every payload bit
       above the tag at 1. Then random holds on outputs 1 and 4 with traffic from
       every input, payload above the tag all ones or all zeros.
     - both outputs held exactly ``N_HOLD`` (2) flits, and every flit leaves
       intact, once and in per-VN order, with no discard
     - 11
   * - ``test_short_reset``
     - traffic on every output, outputs 1 and 4 stalled with both holding
       entries full, then ``rst_n`` low at exactly one edge. The up pins stay
       high. Every input requests at the first edge after the reset.
     - the holding counts of every output are 0 after the reset edge, the lost
       flits are neither sent nor signalled on ``out<j>_discard``, and the new
       flits are all delivered with no discard
     - 102, 99

The checks follow the specification. "Output stage and holding entries" says
that holding entries are first in, first out, and that only flushed or dropped
flits give an ``out<j>_discard`` pulse. "Reset" says that a reset loses every
flit inside the block and returns every register to its reset value, so the
held flits are lost and owe no discard. ``fls_sw_output`` clears ``count_q``,
``owed_q`` and ``out_discard`` at any edge with ``rst_n`` low.

The bench also gained a per-output peak of ``count_q`` (``held_peak``), so the
local hold test fails if output 1 or 4 never fills both entries. The random
hold driver now covers all five outputs. A bench reset clears the bench's own
hold and up histories, as the switch clears ``hold_q`` and ``up_q``.

Forcing the mutants
-------------------

``tests/unit/mutants/apply.py MUTANT SOURCE COPY`` copies the RTL tree to
``build/mutant_check/rtl`` and edits it by line number and text. It stops with
status 1 if a line does not hold the expected text. The sign-off mutants sit in
one instance each, so every copy passes the output number to ``fls_sw_output``
as a new parameter ``INDEX``, and the mutation acts only in the instance that
``INDEX`` selects. ``tests/unit/mutants/switch.f`` builds the unit bench against
the copy.

.. list-table::
   :header-rows: 1

   * - mutant
     - sign-off site
     - edit in the copy
   * - 11
     - ``fls_sw_output.sv:85``, ``g_output[4].u_output.g_holding[1].entry_q[237]``
       stuck at 0
     - line 86: each load of entry 1 of output 4 writes bit 237 as 0
   * - 102
     - ``fls_sw_output.sv:93``, ``!rst_n`` stuck at 0 in
       ``g_output[4].u_output.count_q``
     - line 96: ``count_q`` of output 4 is cleared by the flush alone, the
       pointers still by the reset
   * - 99 (fls_top draw)
     - the same in ``g_output[1].u_output.count_q``
     - line 96, for output 1
   * - 6
     - ``fls_clkgate.sv:9``, clock of
       ``g_output[3].u_output.g_holding[0].u_gate.u_cell`` inverted
     - line 79: that clock gate gets ``~clk``, which drives only the cell's
       ``CLK``

``tests/unit/mutants/run.sh [MUTANT ...]`` builds and runs the bench against the
copy with no mutant, then with each mutant named (11, 102 and 99 by default). It
uses verilator with ``-j 4`` (``THREADS`` overrides it) and no make. A run
passes on status 0 with a ``BENCH PASS`` line and no ``BENCH FAIL`` line. It
kills the mutant on a non-zero status without ``BENCH PASS``. Anything else,
including a failed patch or build, counts as an error. The script exits
non-zero if the clean copy does not pass, a mutant survives, or a run errs.

Results
-------

``make unit-switch THREADS=4`` passes, and the new tests print::

   local hold   delivered 0 1200 0 0 1200, discarded 0 0 0 0 0, most held 2, stall cycles 3910
   short reset  delivered 100 100 100 100 100, discarded 0 0 0 0 0, most held 0, stall cycles 0
   BENCH PASS

``tests/unit/mutants/run.sh`` exits 0 in 2 min 1 s (wall clock)::

   clean copy: bench PASS
   mutant 11: bench FAIL, killed
     BENCH FAIL cycle 21892: output 4: flit not expected (input 0 vn 2 serial 56)
     BENCH FAIL cycle 21943: output 4: flit not expected (input 2 vn 1 serial 1208)
   mutant 102: bench FAIL, killed
     BENCH FAIL cycle 30103: short reset: output 4 counts 2 held flits after the reset edge
     BENCH FAIL cycle 30249: short reset: output 4 lost 0 flits, 2 discards
   mutant 99: bench FAIL, killed
     BENCH FAIL cycle 30103: short reset: output 1 counts 2 held flits after the reset edge
     BENCH FAIL cycle 30249: short reset: output 1 lost 0 flits, 2 discards
   mutants: 3 killed, 0 survived, 0 errors

Mutant 11 fails on flits of the stream of input 0 VN 2 and of the random
traffic that passed entry 1 of output 4. Bit 237 is the only bit the mutant
changes. Mutant 102 (and 99) fails on the holding
count left at 2 by the reset edge, and at the pins on two ``out4_discard``
(``out1_discard``) pulses after the reset, where the design gives none.

To show that the new tests are the ones that kill, the committed bench (the
same at a615d21 and 50f0cfa) was built against the same copies (``git show
HEAD:tests/unit/switch_tb.sv``, the same verilator command, a scratch ``.f``
file).

.. list-table::
   :header-rows: 1

   * - mutant
     - committed bench
     - bench with the new tests
   * - none
     - BENCH PASS
     - BENCH PASS
   * - 11
     - BENCH PASS
     - BENCH FAIL, killed
   * - 102
     - BENCH PASS
     - BENCH FAIL, killed
   * - 99
     - BENCH PASS
     - BENCH FAIL, killed
   * - 6
     - not run
     - BENCH PASS, survives

``tests/unit/mutants/run.sh 6`` exits 1 in 53 s::

   clean copy: bench PASS
   mutant 6: bench PASS, survived
   mutants: 0 killed, 1 survived, 0 errors

``apply.py 102`` on a copy whose line 96 had been changed stops with
``apply.py: ...fls_sw_output.sv:96 does not contain 'count_q <= '0;'`` and
status 1.

Mutant 6 stays a survivor
-------------------------

With the mutant, entry 0 of output 3 loads at the falling edge of the cycle in
which ``load`` is high, instead of at the next rising edge. The entry's input is
``arrival_flit``, which comes from the crossbar select registers and from flit
pins that the senders drive from registers, so it is the same in both halves of
the cycle. The entry therefore holds the same flit, only half a cycle early. The
pins can see that only if the output register reads entry 0 at the edge that
ends the cycle in which entry 0 is loaded. With ``N_HOLD`` 2 that needs both
entries full, the output up and not stalled, and a kept arrival, all in one
cycle.

The switch's own allocator rules that out, whatever its pins do. A kept arrival
at edge D was granted at D-4 with ``hold_q`` low at D-5. A stall at edge S needs
``hold_q`` high at S-1, S-2 and S-3. Only stalled edges add to ``count_q``, and
each unstalled edge with the output up sends one held flit. Both entries full at
an unstalled edge with an arrival therefore need arrivals at every edge since the
last stalled edge S, so ``hold_q`` low from S-4 on, against ``hold_q`` high at
S-3. A reset or a low ``up_q`` only empties the entries.

A scratch proof confirms it on the RTL of ``fls_sw_output`` itself. SymbiYosys
(``abc pdr``, read with yosys-slang) proved that no edge has ``push``,
``send_held`` and ``write_ptr_q == read_ptr_q`` together with ``rst_n`` high.
The output stage sat behind copies of the switch's pin registers and grant
pipeline. The allocator was replaced by a grant that is free except for its
eligibility rule (``!up_q || !hold_q``, discard tag on ``!up_q``), which
includes every grant the allocator can make. ``hold``, ``up`` and ``rst_n``
were free in every cycle, except that the first cycle is in reset. The proof
passes. Covers reach both entries full while the output is unstalled and up,
and a push with a held send in one cycle. With the eligibility rule removed
(arrivals free), the same proof fails at step 15. Two proofs on all of
``fls_switch`` with free pins gave no result: one with every assertion of the
switch ran into its 25-minute timeout, and one with this property alone was
stopped after 8 minutes.

Two other ways to show the mutant are outside the switch's protocol, so no check
uses them:

- ``scan_en`` high loads every holding entry at every edge, and the mutant then
  loads entry 0 a half cycle early with a different flit. That is the shift
  mode. Its flops shift scan data in the netlist, and the RTL does not model it.
- A flit pin that changes at the falling edge would load another flit. The
  senders drive the flit pins from registers (specification, "Switch").

Not checked
-----------

- The mutants were forced by source edits that match the sign-off's sites, not
  by the sign-off's mutant netlist. ``signoff run`` with its mutants stage was
  not run on this bench, so the sign-off survivor count is not renewed here.
- The proof for mutant 6 and the hand-built runs of the older bench used scratch
  files under ``build/mutant_check/``, which are not kept in the repository.
- Only ``make unit-switch`` was run. The other unit benches and ``fls_tb`` are
  unchanged and were not run.
