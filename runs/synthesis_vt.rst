Synthesis: LVT only
===================

Run: fls_port synthesis, commit 667efab with uncommitted RTL, all three Vt
libraries open to ABC (``ASAP7_USE_VT`` = LVT RVT SLVT, no Vt in
``DONT_USE_CELLS``).

ABC maps each gate to the fastest library it is given, so SLVT took most of
the logic: in ``synth_stat.txt`` the CRC trees alone held 1,359 XNOR2x1 and
1,447 XNOR2x2 cells in SLVT against 562 in LVT. The specification allows SLVT
only through repair and at most 28% of cells.

Synthesis now takes a wider ``DONT_USE_CELLS`` (``flow/Makefile``,
``SYNTH_DONT_USE``: the RVT and SLVT cells as well), so ABC maps to LVT alone;
placement and repair see the normal list and may use RVT and SLVT.

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - cell area (um2, without SRAMs)
     - SLVT cells
   * - all Vt
     - 9,240
     - 1,409
     - about 3,500
   * - LVT only
     - 9,271
     - 1,405
     - 0

The cell count and area barely moved, since the LVT library has the same cells
and sizes. After placement and repair at SS the port had 0.1% SLVT (run record
``fls_port_place.rst``).
