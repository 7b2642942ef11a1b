Switch mutant survivors
=======================

The mutant draw of fls_switch sign-off run 5 left three survivors, and the
top's draw one of the same kind. Each was forced into the bench, and a check
that kills it was looked for. None of them changes any pin of ``fls_top`` in any run,
and none can, so the bench is unchanged and the four stay survivors.

.. list-table::
   :header-rows: 1

   * - draw, number
     - mutant
     - what it needs to show
   * - fls_switch, 6 (all)
     - ``rtl/top/fls_clkgate.sv:9``: the clock of
       ``g_output[3].u_output.g_holding[0].u_gate.u_cell`` inverted
     - entry 0 of output 3 written and read in the same cycle
   * - fls_switch, 11 (all)
     - ``rtl/switch/fls_sw_output.sv:85``:
       ``g_output[4].u_output.g_holding[1].entry_q[237]`` stuck at 0
     - a flit of the local output kept in holding entry 1
   * - fls_switch, 102 (control)
     - ``rtl/switch/fls_sw_output.sv:93``: ``!rst_n`` stuck at 0 in
       ``g_output[4].u_output.count_q``
     - a switch reset of one edge while output 4 holds a flit
   * - fls_top, 99 (control)
     - the same mutant in ``u_switch.g_output[1].u_output.count_q``
     - a switch reset of one edge while output 1 holds a flit

Method
------

Each mutant was forced in through the sign-off's mutant netlist
(``mutants/mutated.v``, chosen by ``+signoff_mutant=N`` as in the
``mutants/runs/N.log.cmd`` files), built with the bench at commit 090bf91
and run with all twelve runs, from all ones and seed 1 as the mutants check
runs them. Two scratch copies, kept out of the repository, gave the evidence
below. One copy of ``tb/fls_tb.sv`` folds every output pin of ``fls_top``
(the four ``phyN_tx_*``, ``lcl_out_*``, ``lcl_in_crd``, ``lcl_rdy`` and the
AHB outputs) into a 64-bit hash at each edge after the reset has acted. One
copy of ``fls_sw_output.sv`` counts, per output, the cycles with a push, with
both holding entries full, and with a push and a read of the same entry.

Every run passes with each of the four mutants, and the hash of each run is
the same with and without the mutant. As a control, mutant 10 of the switch
draw (a bit of ``count_q`` of output 0 stuck at 0) fails ``crc_errors`` with
a lost flit and gives another hash in ``block_reset``. The top's draw was
checked the same way with its own mutant netlist, and mutant 99 leaves the
hash of all twelve runs unchanged as well.

.. list-table::
   :header-rows: 1

   * - run
     - output pins hash, no mutant
     - with 6, 11, 102
   * - workload
     - 17056b6469f830cf
     - the same
   * - nack_load
     - 3888d20aaacd0ede
     - the same
   * - block_reset
     - 9e14b2fddd57becf
     - the same
   * - the other nine
     - 
     - the same

Causes
------

Mutants 11 and 102 sit in the local output's holding logic, which the top
never uses. ``out4_hold`` is tied to 0 in ``fls_top`` (specification,
"Egress"), so output 4 never stalls. Without a stall nothing is pushed, the
holding entries of output 4 are never loaded, and its ``count_q`` stays 0
from the first reset on. The counters confirm it: output 4 has no push in
any run, while outputs 0 to 3 push up to 44 flits in ``nack_load``.

Mutants 102 and 99 also need a reset of one edge. With the mutant,
``count_q`` is not cleared at the first reset edge, but ``up_q`` falls at that
edge, so the flush clears ``count_q`` at the second. The discard pulses that
the flush owes are reset at the same edge. The switch's ``rst_n`` comes
through the two-stage synchronizer and one more register (specification,
"Reset"), so even the shortest pulse on ``fab_rst_n`` holds it low for at
least two edges. In ``block_reset`` outputs 0, 1 and 3 do hold flits when
the reset comes, and the hash is still unchanged.

Mutant 6 loads entry 0 of output 3 at the falling edge instead of the next
rising edge. The crossbar data come from registers and stay the same through
the cycle, so the entry gets the same flit half a cycle early. An output can
see that only where the entry is read in the cycle in which it is written,
which needs both entries full, no stall and an arrival at once. The hold loop
rules this out (specification, "The hold loop"). A flit kept at the output
stage in cycle c was granted on ``hold_q`` of cycle c-4, and a stall needs
``hold_q`` high in the cycle and the two before it, so flits reach a stall
only in its first two cycles. A scratch search over every state of one
output stage, with ``hold_q`` and ``up_q`` free in every cycle and arrivals
only where ``hold_q`` was low and ``up_q`` high four cycles before, reaches
560 states and none with a write and a read of one entry, or an overflow.
With arrivals left free, the same search finds both. In the runs, output 3
had both entries full in 1,082 cycles of ``nack_load`` and 215 of
``block_reset``, and no output ever pushed into the entry it was reading.

Outcome
-------

No check at the pins of ``fls_top`` can tell any of the four from the design,
so no bench check was added. The search for mutant 6 does not depend on the
top, so a bench of the switch alone would miss it too. Mutants 11 and 102
would show at the switch's pins with ``out4_hold`` driven high, and 102 and
99 with a reset of one edge, but neither happens in this block.

Runs of this branch at commit 090bf91 (bench and RTL as at this record),
``signoff run signoff/LEVEL.toml -j 3 --only lock,design,bench,coverage,mutants
--out build/signoff/LEVEL.function``:

.. list-table::
   :header-rows: 1

   * - level
     - bench, coverage
     - mutants (control)
     - survivors
   * - fls_switch
     - 12 runs pass; lines 216 of 216, branches 79 of 79
     - 28 of 30 (19 of 20)
     - 6, 11, 102
   * - fls_top
     - 12 runs pass; lines 722 of 722, branches 264 of 266
     - 30 of 30 (19 of 20)
     - 99
   * - fls_port
     - 12 runs pass; lines 281 of 281, branches 111 of 111
     - 30 of 30 (20 of 20)
     - none

Not checked: the search for mutant 6 is over a model of one output stage.
Its two timing facts (a grant on ``hold_q`` four cycles before the arrival,
a stall after three cycles of ``hold_q``) are read from the RTL and the
specification, not proved on the switch itself. The scratch copies and the
search were run only at this commit.
