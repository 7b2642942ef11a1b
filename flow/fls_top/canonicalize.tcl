# The slang frontend leaves the loop variables of the partitions' RTL (i, j)
# as parameters on their black-box instances, which the netlist reader can't
# take. The partitions have no parameters, so both are dropped.
setparam -unset i -unset j t:fls_port t:fls_switch
