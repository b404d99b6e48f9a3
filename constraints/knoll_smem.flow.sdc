# The flow works from the functional constraints with scan_en left free, so that hold is also repaired on the scan
# paths, which the functional mode does not time. Setup from scan_en is left to the shift mode, whose period
# leaves it ample margin, so that repair does not size the scan enable tree for the functional clock. The flow
# copies this file, so the functional file is found by the path that the flow settings give.
source $::env(FUNCTIONAL_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
# Neither the partition's timing view nor the functional constraints give the partition pins a slew limit, so the
# flow left the spine's long nets into the far partitions without repeaters (up to 2 ns at the partition pins of the
# routed top of run top_route_1). The cells' own limit of 320 ps is set on every pin, the partitions' included.
set_max_transition 320 [current_design]
# The shift mode times both resets into their synchronizers' first stages for hold, from a zero input delay at the
# mean clock arrival, where the functional mode waives it. The flow repairs that hold too.
unset_path_exceptions -hold -from [get_ports {rst_n ctrl_rst_n}]
