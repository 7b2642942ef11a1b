Port floorplan: two failed starts
=================================

Run: fls_port floorplan, commit 667efab with uncommitted RTL.

PHY pins
--------

The first pin script put the receive bits on M3 and the transmit bits on M5,
one list each over the logic strip east of the SRAM columns::

    [ERROR FLW-0920] pins: 321 pins on south M5, only 309 tracks

The strip is 19 um wide at 52% utilization, and M5 loses every track under a
supply strap. The PHY pins now take one merged list of M3 tracks and of the M5
tracks clear of the straps (809 slots for 642 pins), in bit order.

Receive buffer column
---------------------

The five fakeregfile_64x64 stand macro on macro. The second start failed::

    [INFO MPL-0035] Macro u_rx_buf/g_slice\[1\].u_sram/u_macro placed. Bounding box (0.000um, 30.912um) ...
    [ERROR MPL-0041] Couldn't place u_rx_buf/g_slice\[2\].u_sram/u_macro. Found overlap with other macros

place_macro moves each macro up to the 0.048 um M4 grid, which keeps its pins
on tracks; a height of 28 um is not a whole number of steps, so the second
macro rose 32 nm and the third met it. The column now steps by 28.032 um.

Both fixes are in ``flow/fls_port/pins.tcl`` and ``flow/fls_port/macros.tcl``;
the floorplan then passed, and the rows beside the SRAMs got their taps
(``TAP-0005``: 112 tap cells, 1,076 end caps).
