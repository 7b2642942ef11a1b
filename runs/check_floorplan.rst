Floorplan check seen failing
============================

``scripts/check_floorplan.tcl`` (``make -C flow fls_port-check``) holds a placed
partition and its flow settings to the floorplan and scan targets. It was run on
a copy of the placed port database (fls_port placement, commit 667efab with
uncommitted RTL) with three faults put in by hand: one fakeram7_128x64 turned to
R0, pin ``sw_hold`` moved to the south edge, and the SI pin of one flop in the
middle of chain 0 disconnected. It failed on each, and on nothing else::

    FAIL pin_sides: 1 of 1292 pins off their edge {sw_hold (south, not east)}
    FAIL macro_orientation: 1 not MY {u_replay_buf/g_slice\[0\].u_sram/u_macro R0}
    FAIL chain_0: 456 flops, ends on scan_out[0]: 0
    FAIL chain_cover: 36 scan flops in no chain or in two
    CHECK FAIL fls_port: 4 checks

(exit status 1). On the unchanged database every check passed.

Not covered: the check reads the flow's ``MAX_ROUTING_LAYER`` from the level's
``config.mk`` but was not run on a changed one, and the utilization window
(target minus 2 to plus 8 points) is the project's own allowance for repair, not a figure
of the specification.
