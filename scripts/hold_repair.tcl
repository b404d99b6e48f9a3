# Clock fixes, slew and hold repair of the globally routed top, ahead of detailed routing, in sessions (HOLD_STEP).
# Every repair that needs new cells is made here, so that the detailed route routes its nets with all others and
# the ECO after it only swaps cells of the same footprint: on the build of run top_eco_2, an ECO that added cells
# after routing had to route every net again, and that route undid the hold and slew repairs that rested on the
# old wires (runs/closure_6.rst).
#
# clock: the slow corner alone, with the flow's constraints: the clock fixes of scripts/clock_fixes.tcl (root gate
# size, registers with a high clock slew to another leaf, port registers far from the mean), then the changed
# clock nets routed globally again.
#
# both: both corners loaded, with the flow's own constraints (HOLD_SDC), so that every hold buffer is weighed
# against setup at the slow corner. First slew and capacitance repair at a wider margin than the flow's: on the
# build of run top_route_3, sign-off read 27 pins of the request crossbar's select nets at up to 356 ps (limit 320)
# after the flow's repair at a 20% margin on global-route parasitics. Then hold repair at HOLD_MARGIN: that build's
# hold stage left u_rsp_xbar to u_port_out_lcl0 at +10.2 ps on global-route parasitics, and sign-off read -14.6 ps
# at FF on 640 endpoints, 25 ps less (runs/closure_5.rst).
#
# fast, slow: one corner alone, for hold from and into the control clock, which the flow's constraints leave out
# because with both corners loaded the control clock's latency up to its gate mixes the corners. Loaded alone, a
# corner gives that latency as sign-off reads it. Hold within the core clock is left to the first session: a repair
# of it at the fast corner alone, blind to the slow one, put three hold buffers into a path to a bus gate's enable
# that then missed setup by 104 ps.
#
# shift: both corners with the shift mode's constraints (HOLD_SDC), where the outputs count from the core clock's
# mean: the control clock's registers run ahead of that mean at FF, and on the build of run top_route_3 sign-off
# read 24 AXI outputs short of hold by up to 12.5 ps. Only hold at the ports is repaired, since this mode does not
# weigh a buffer against functional setup.
#
# setup: both corners with the flow's constraints, setup repair of the paths that the earlier sessions' buffers
# slowed. On the build of run top_route_4 the both session's slew repair put buffers on the request crossbar's
# bus-gate enables (load_slew34172 on u_port_in_lcl2.read_ptr_q to u_req_xbar/g_bus[0].u_gate.u_icg/ENA), and setup
# went from +0.25 to -60.3 ps at the slow corner, a check that repair_design does not weigh.
#
# report: the corner that CORNERS names, reported only.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_IN)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
source $::env(LAYER_PARASITICS_FILE)
set step $::env(HOLD_STEP)
if {$step ni {clock both fast slow shift setup report}} { error "hold_repair.tcl: unknown step $step" }
if {$step eq "shift"} {
  # With scan_en held at 1, OpenSTA passes no clock edge through a clock gate whose test enable is 1, and leaves
  # the control clock's registers untimed; with scan_en free the gates pass the clock, as in sign-off.
  unset_case_analysis [get_ports scan_en]
  # Hold between registers and into or out of the partitions is the functional sessions'; the ports' is this one's.
  set partition_inputs [get_pins -of_objects [get_cells -filter "ref_name == smem_bank" *] -filter "direction == input"]
  set partition_outputs [get_pins -of_objects [get_cells -filter "ref_name == smem_bank" *] -filter "direction == output"]
  set_false_path -hold -from [all_registers] -to [all_registers -data_pins]
  set_false_path -hold -from [all_registers] -to $partition_inputs
  set_false_path -hold -from $partition_outputs -to [all_registers -data_pins]
  # Of the inputs, only the AXI ports, on the control clock in the functional mode, count from another clock's
  # mean here; the others are the functional sessions'. Left in, the reset ports, which reach every reset register
  # through the scan bypass in this mode, gave 1,777 endpoints under the margin.
  set other_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match axi* [get_full_name $port]]} { lappend other_inputs $port }
  }
  set_false_path -hold -from $other_inputs
}
set_propagated_clock [all_clocks]
if {![grt::have_routes]} { error "hold_repair.tcl: $::env(HOLD_IN) has no global routes" }
estimate_parasitics -global_routing

proc hold_summary {label} {
  puts "hold_repair.tcl: $label"
  report_worst_slack -min
  report_tns -min
  report_worst_slack -max
  report_tns -max
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay min -group_path_count 3 -format end
  report_checks -path_delay min -fields {slew cap input_pins} -digits 1
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay max -fields {slew cap input_pins} -digits 1
}
if {$step in {fast slow}} {
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks core_clk]
}
# Extra hold margin at the capture registers that HOLD_EXTRA_REGS names (glob patterns of register names), raised
# by HOLD_EXTRA_MARGIN ps through the hold uncertainty of their clock pins. On the build of run top_route_4 the hold
# stage left u_rsp_xbar/g_west[3].payload_q[65] to u_port_out_rmt/g_store[2].payload_q[65] at +11.4 ps on
# global-route parasitics at FF, with the launch clock at 416.4 ps and the capture clock at 502.9 ps; on the
# routed, extracted layout the launch clock came at 386.6 ps and the capture clock at 496.8 ps, since the launch
# branch runs through more wire (long-wire repeaters) than the capture branch and the routed wire was faster than
# the estimate, and sign-off read -10.8 ps on 157 endpoints, 154 of them into u_port_out_rmt. Flat timing read
# the paths out of the partitions into u_err_collect and u_clk_rst 4 to 16 ps worse than the partitions' timing
# views (runs/closure_7.rst). This repair follows the one at HOLD_MARGIN, with the scan inputs of those registers
# left out: set ahead of it, the extra margin sent the repair first to the scan inputs of u_port_out_rmt, and it
# reached its buffer bound with the partitions' inputs still 26 ps short.
set extra_pins {}
if {$step eq "both" && [info exists ::env(HOLD_EXTRA_REGS)] && $::env(HOLD_EXTRA_REGS) ne ""} {
  set sdc_file [open $::env(HOLD_SDC)]
  set sdc_text [read $sdc_file]
  close $sdc_file
  if {![regexp -line {^set_clock_uncertainty -hold ([0-9.]+) (?:core_clk|\[get_clocks \{?core_clk\}?\])$} $sdc_text -> base]} {
    error "hold_repair.tcl: no hold uncertainty of core_clk in $::env(HOLD_SDC)"
  }
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    foreach pattern $::env(HOLD_EXTRA_REGS) {
      if {[string match $pattern $name]} { lappend extra_pins $pin; break }
    }
  }
  if {[llength $extra_pins] == 0} { error "hold_repair.tcl: HOLD_EXTRA_REGS names no register" }
  set extra_scan_pins {}
  foreach pin [get_pins -of_objects [get_cells -of_objects $extra_pins]] {
    if {[get_property $pin lib_pin_name] eq "SI"} { lappend extra_scan_pins $pin }
  }
}

proc repair_hold {} {
  if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
      -verbose} message]} {
    if {![string match *RSZ-0060* $message]} { error $message }
    puts "hold_repair.tcl: hold repair stopped at its buffer bound ($message)"
  }
}
hold_summary "before repair, $step, corners $::env(CORNERS)"
if {$step eq "report"} { exit }

set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
global_route -start_incremental
if {$step eq "clock"} {
  proc rewire {iterm net} {
    $iterm disconnect
    $iterm connect $net
  }
  source [file join [file dirname [file normalize [info script]]] clock_fixes.tcl]
} elseif {$step eq "setup"} {
  # No buffer removal: on the build of run top_route_4 this session's repair removed the repeater of net _2937_
  # (u_err_collect, 182 um from _5330_ to _5331_), and sign-off read 382 ps of slew at _5331_/A, over the limit.
  repair_timing -setup -repair_tns 100 -skip_buffer_removal -verbose
} else {
  if {$step eq "both"} {
    repair_design -slew_margin $::env(HOLD_SLEW_MARGIN) -cap_margin $::env(HOLD_CAP_MARGIN)
  }
  repair_hold
  if {[llength $extra_pins]} {
    set extra_uncertainty [expr {$base + $::env(HOLD_EXTRA_MARGIN)}]
    puts [format "hold_repair.tcl: hold uncertainty %.1f ps at %d register clock pins (%s), %d scan inputs left out" \
      $extra_uncertainty [llength $extra_pins] $::env(HOLD_EXTRA_REGS) [llength $extra_scan_pins]]
    set_clock_uncertainty -hold $extra_uncertainty $extra_pins
    set_false_path -hold -to $extra_scan_pins
    report_checks -path_delay min -group_path_count 3 -format end
    repair_hold
    set_clock_uncertainty -hold $base $extra_pins
    unset_path_exceptions -hold -to $extra_scan_pins
  }
}
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $::env(HOLD_REPORTS)/congestion_hold_$step.rpt
estimate_parasitics -global_routing
hold_summary "after repair, $step, corners $::env(CORNERS)"
if {$step eq "clock"} {
  report_port_skew "global-route parasitics"
  puts [format "hold_repair.tcl: clock: root gate slew %.1f ps" [root_slew]]
  set clock_slews {}
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
    lappend clock_slews [list [get_full_name $pin] [get_property $pin slew_max_rise]]
  }
  foreach item [lrange [lsort -real -decreasing -index 1 $clock_slews] 0 9] {
    puts [format "hold_repair.tcl: clock: slew %6.1f ps at %s" [lindex $item 1] [lindex $item 0]]
  }
}
write_db $::env(HOLD_OUT)
