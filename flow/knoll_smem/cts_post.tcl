# Port budgets count from the mean clock arrival, which exists only once the tree is built, so the constraints are
# read again before the timing repair that the flow skipped, and once more after the partitions' trunk. The far
# sinks of long leaf nets get their own buffers first, so that the trunk is balanced against the final tree.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
source [file join [file dirname [file normalize [info script]]] clock_leaves.tcl]
estimate_parasitics -placement
source [file join [file dirname [file normalize [info script]]] clock_trunk.tcl]
read_sdc $::env(BLOCK_SDC)

# With both corners in one session, the control clock's latency up to its gate is taken from the fast corner for
# early arrivals at the slow corner, so that hold from the control clock and setup into it read up to 360 ps too
# pessimistic there. The flow leaves those two checks to sign-off, which loads one corner a session.
# At the fast corner the control clock's late latency up to its gate is the slow corner's, so that hold into the
# control clock reads pessimistic there: on the top of run top_route_1 the flow put 30 hold buffers into paths from
# the error collector to the control registers, which sign-off then read 561 ps short of setup. That check is left
# to sign-off as well.
set_false_path -hold -from [get_clocks ctrl_clk] -to [get_clocks core_clk]
set_false_path -setup -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
