Release 1.0 notes
=================

Status: **tagged** ``v1.0`` on commit 06078cb, the commit of one clean
``make -j3 signoff`` of both revisions (``runs/release_1_0.rst``). The
release run started from a clean clone with an empty ``build/`` on
2026-12-23 and was resumed twice in the same clone (one detailed route
ended by the kernel for memory, one by the end of a working session); its
last ``make -j3 signoff`` ran every level's sign-off and the project's
scripts on the built levels. **Signed off: fls_switch and
fls_switch-narrow (SIGNOFF PASS). Not signed off: fls_port, fls_top-base
and fls_top-narrow (SIGNOFF OPEN, every open item in** ``signoff/pending``
**).**

What ships
----------

One hard block, ``fls_top``, in two revisions, each with the views that
``make handoff`` writes (``doc/integration.rst``): GDS, LEF, Liberty at SS,
TT and FF (each written in a session of its own, from an SDC without a
driving cell), the final netlist, SPEF per corner, and the SDC of each mode;
and the pin orders of both revisions (``doc/pins/``, written by ``make
pin-orders``).

Verdicts of the release run
---------------------------

=====================  =================================================  ================================
Level, revision        Verdict (last line of the sign-off run)            Setup at SS, hold (ps; est.)
=====================  =================================================  ================================
fls_port               SIGNOFF OPEN: 28 passed; open: goals               +13.0, +5.8
fls_switch             SIGNOFF PASS: 28 passed                            +5.5, +3.3
fls_top-base           SIGNOFF OPEN: 28 passed; open: ir, levels, goals   +17.4, +6.5
fls_switch-narrow      SIGNOFF PASS: 29 passed                            +12.05, +2.7
fls_top-narrow         SIGNOFF OPEN: 29 passed; open: ir, levels, goals   +6.9, +7.7
=====================  =================================================  ================================

"est.": the figures of fls_port, fls_top-base and fls_top-narrow are
estimates, since they rest on the SRAMs' typical view (all three) and on
the partitions' abstracts (the tops); the switches' are not.

The project's scripts in the same run: on base, ``make flat`` PASS (func
setup at SS +0.2 ps, est., hold and shift pass), ``make measure-clock`` FAIL
(flat insertion and skew met; partition trees, top tree and crossings
miss), ``make measure-ir-top`` and ``measure-ir-sum`` PASS, ``make
measure-utilization`` FAIL (port 46.8% against 52%), ``make
measure-channels`` PASS, ``make measure-slvt`` PASS, the four-state
simulation PASS; scan 36 of 36 chains flush. On narrow: flat PASS (func
setup +1.5 ps, est.), measure-clock FAIL (trees, top tree and crossings), IR
top and sum PASS, utilization FAIL on the port alone (the narrow switch's
51.2% met), channels PASS, SLVT PASS (1.11%); scan 36 of 36 chains flush.

Open
----

Every open item stands in ``signoff/pending`` and in the README's "Closed
and open" section, with its best figure and what limits it. In short:

- fls_top-base and fls_top-narrow: sign-off's IR check on hardened
  partitions ('tool:' rows, the project's solve standing in and passing);
  die areas 83,611 um2 against 80,000 and 75,250 um2 against 72,000.
- fls_port: die area 10,518.6 um2 against 9,650 (52% utilization missed
  global route three times).
- Flat clock: the partitions' own trees, the top tree and the crossings to
  top registers (after the release, the partitions' trees meet their skew
  budgets in the flow; no top has been built on them yet).
- The narrow top's check of the port's files by content fails on the
  port's GDS after any later ``-final`` call, since the flow's merge
  writes new dates into it; the geometry is unchanged
  (``runs/release_1_0.rst``).
- Cell count 101,399 against about 113,000.

How to rebuild
--------------

From a clean clone at tag ``v1.0``, with the tools that the README lists::

    make test          # the CI suite (.ci/run calls it)
    make -j3 signoff   # both revisions: partitions, base top, narrow switch
                       # and top, each level's sign-off, then the project's
                       # scripts on each revision
    make handoff       # hand-off views of both revisions
    make pin-orders    # doc/pins/ from the routed tops

Each level runs at its fixed thread count (4 for the partitions, 8 for the
top, 3 for the narrow switch and 8 for the narrow top), since the flow's
results repeat exactly only at a fixed count. On the 15-core, 47 GB build
machine the release run took about 4 hours to the base top's GDS (with one
detailed route ended for memory and resumed), about 2.7 hours more for the
narrow top after its restart, and about 1 hour 33 minutes for the last
``make -j3 signoff`` (five sign-off runs, each top's about 50 minutes, then
the scripts). A top's detailed route peaks at 20 to 28 GB: run nothing else
of that size beside it.
