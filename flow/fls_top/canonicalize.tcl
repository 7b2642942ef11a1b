# The slang frontend leaves the loop variables of the partitions' RTL (i, j)
# as parameters on their black-box instances, which the netlist reader can't
# take. The partitions have no parameters, so both are dropped.
setparam -unset i -unset j t:fls_port t:fls_switch

# Register arrays become flip-flops here, one word each, so that every flip-flop
# keeps the name that the RTL gives it (route_q[16][2]). Left to synthesis,
# memory_share and opt_mem_widen fold the 32 route table entries into two words
# of 48 bits, and ev_q and owed_q likewise, whose flip-flops then take the
# names of other entries.
memory_collect
memory_map
