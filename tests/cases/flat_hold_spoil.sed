# a hold uncertainty of 60 ps on the core clock in place of 8 ps, which the paths inside the partitions do not meet
$a set_clock_uncertainty -hold 60 [get_clocks core_clk]
