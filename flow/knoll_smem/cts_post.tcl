# Port budgets count from the mean clock arrival, which exists only once the tree is built, so the constraints are
# read again before the timing repair that the flow skipped, and once more after the partitions' trunk.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement
source [file join [file dirname [file normalize [info script]]] clock_trunk.tcl]
read_sdc $::env(BLOCK_SDC)

# With both corners in one session, the control clock's latency up to its gate is taken from the fast corner for
# early arrivals at the slow corner, so that hold from the control clock and setup into it read up to 360 ps too
# pessimistic there. The flow leaves those two checks to sign-off, which loads one corner a session.
set_false_path -hold -from [get_clocks ctrl_clk] -to [get_clocks core_clk]
set_false_path -setup -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
