Release 1.0 notes
=================

Status: **not tagged.** Release 1.0 is tagged ``v1.0`` on the commit of one
clean ``make signoff`` that gives both revisions' verdicts. That run has not
been made: neither top is signed off (base misses setup by 2.4 ps, the
narrow top fails slack and slews on detoured nets). This file says what a release from the current commit would
ship, what is open, and how to rebuild it.

What ships
----------

One hard block, ``fls_top``, in two revisions, each with the views that
``make handoff`` writes (``doc/integration.rst``): GDS, LEF, Liberty at SS,
TT and FF (each written in a session of its own, from an SDC without a
driving cell), the final netlist, SPEF per corner, and the SDC of each mode;
and the pin orders of both revisions (``doc/pins/``, written by ``make
pin-orders``).

Verdicts at the last runs
-------------------------

=====================  ==============================================  ==========================
Level, revision        Verdict                                         Run
=====================  ==============================================  ==========================
fls_port               SIGNOFF OPEN (die-area goal alone)              rebuild of 2026-12-22
fls_switch             SIGNOFF PASS                                    rebuild of 2026-12-22
fls_top-base           SIGNOFF OPEN (slack, ir, levels, goals)         top run 15b, sign-off run 10
fls_switch-narrow      SIGNOFF PASS                                    narrow ECO run 4, run 5
fls_top-narrow         SIGNOFF FAIL (slack, electrical, ir, rebuilt)   narrow ECO run 5d, run 1 
=====================  ==============================================  ==========================

The project's scripts on base (top run 15b): ``make flat`` FAIL (func setup
at SS -19.5 ps on 3 endpoints; hold and shift pass), ``make measure-clock``
FAIL (flat 550.7 ps and 94.0 ps met; partition trees and crossings miss),
``make measure-ir-sum`` PASS (1.308% at most), ``make measure-utilization``
FAIL (port 46.8% against 52%), ``make measure-channels`` PASS, ``make
measure-slvt`` PASS (0.93%), scan flush 36 of 36 chains. On narrow (run 5d):
flat FAIL (-398.8 ps on 16 endpoints; hold and shift pass), measure-clock
FAIL (548.8 ps and 97.9 ps met; crossings miss), IR sum FAIL (no stand-in
solve yet), channels PASS, the narrow switch's 51.2% met, scan 36 of 36;
SLVT not measured on the routed database.

Open
----

Every open item stands in ``signoff/pending`` and in the README's "Closed
and open" section, with its best figure and what limits it. In short:

- fls_top-base: setup at SS -2.4 ps on 2 endpoints (``u_regs``'s selects
  behind shared hold buffers), after four attempts; sign-off's IR check on hardened partitions ('tool:' row); die
  area 83,611 um2 against 80,000.
- fls_port: die area 10,518.6 um2 against 9,650 (52% utilization missed
  global route three times).
- fls_top-narrow: routed (run 5d) but the route ECO left detoured nets
  (setup at SS -201.7 ps, 82 slews); its IR row at the tool limit without a
  stand-in solve; its hand-off views not made.
- Flat clock: the partitions' own trees and the crossings to top registers.
- Cell count 101,400 against about 113,000.

How to rebuild
--------------

From a clean clone, with the tools that the README lists::

    make test          # the CI suite (.ci/run calls it)
    make signoff       # both revisions: partitions, base top, narrow switch
                       # and top, each level's sign-off, then the project's
                       # scripts on each revision
    make handoff       # hand-off views of both revisions
    make pin-orders    # doc/pins/ from the routed tops

Each level runs at its fixed thread count (4 for the partitions, 8 for the
top, 3 for the narrow switch and 8 for the narrow top), since the flow's
results repeat exactly only at a fixed count. On the 15-core build machine
the base levels took about three hours to GDS, and each top's sign-off about
40 minutes.
