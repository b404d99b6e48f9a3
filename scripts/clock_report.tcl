# one corner per session: CORNERS names it
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file normalize [info script]]] flat_spef.tcl]
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
if {[info exists ::env(CLOCK_SPEF)]} {
  read_flat_spef $::env(CLOCK_SPEF)
} elseif {[info exists ::env(CLOCK_GLOBAL_ROUTE)]} {
  source $::env(LAYER_PARASITICS_FILE)
  if {![grt::have_routes]} { error "clock_report.tcl: $::env(CLOCK_ODB) has no global routes" }
  estimate_parasitics -global_routing
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set corner $::env(CORNERS)

proc latency {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    error "clock_report.tcl: no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

proc summary {label values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  set mean [expr {$sum / [llength $values]}]
  puts [format "%-26s %6d  min %7.1f  mean %7.1f  max %7.1f ps" $label [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  return $mean
}

# registers, with clock gates and macros left out
set registers {}
set latencies {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell] || [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
  dict set registers [get_full_name [get_cells -of_objects $pin]] [latency $pin]
  lappend latencies [dict get $registers [get_full_name [get_cells -of_objects $pin]]]
}
if {![llength $latencies]} {
  error "clock_report.tcl: no registers"
}
puts "clock report at the $corner corner, [current_design]"
set mean [summary "registers" $latencies]

# registers on port paths
set port_registers {}
set clock_ports {}
foreach clock [all_clocks] { lappend clock_ports {*}[get_full_name [get_property $clock sources]] }
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] in $clock_ports} continue
  foreach pin [get_fanout -from $port -endpoints_only -flat -trace_arcs timing] {
    # a port on the other end of a feed-through has no cell
    if {[catch {get_cells -of_objects $pin} cells] || $cells eq ""} continue
    set inst [get_full_name $cells]
    if {[dict exists $registers $inst]} { dict set port_registers $inst 1 }
  }
}
foreach port [get_ports -filter "direction == output"] {
  foreach pin [get_fanin -to $port -startpoints_only -flat -trace_arcs timing] {
    # a port on the other end of a feed-through has no cell
    if {[catch {get_cells -of_objects $pin} cells] || $cells eq ""} continue
    set inst [get_full_name $cells]
    if {[dict exists $registers $inst]} { dict set port_registers $inst 1 }
  }
}
set port_latencies [lmap inst [dict keys $port_registers] {dict get $registers $inst}]
if {[llength $port_latencies]} {
  summary "registers on port paths" $port_latencies
  set worst 0.0
  foreach value $port_latencies { set worst [expr {max($worst, abs($value - $mean))}] }
  puts [format "%-26s %7.1f ps from the mean" "port register skew" $worst]

  # the ten port registers farthest from the mean
  set spread [lmap inst [dict keys $port_registers] {
    list $inst [expr {[dict get $registers $inst] - $mean}]
  }]
  set spread [lsort -real -decreasing -index 1 [lmap item $spread {list [lindex $item 0] [expr {abs([lindex $item 1])}] [lindex $item 1]}]]
  foreach item [lrange $spread 0 9] {
    puts [format "  %-60s %+7.1f ps" [lindex $item 0] [lindex $item 2]]
  }
}

# partition clock pins, with the partition's own insertion delay where it is given
foreach inst [get_cells -filter "is_hierarchical == 0"] {
  if {[get_property $inst ref_name] ne "smem_bank"} continue
  set pin_latency [latency [get_pins [get_full_name $inst]/clk]]
  if {[info exists ::env(PARTITION_LATENCY)]} {
    puts [format "%-26s %7.1f ps at the pin, %7.1f ps at its registers" [get_full_name $inst] $pin_latency \
      [expr {$pin_latency + $::env(PARTITION_LATENCY)}]]
  } else {
    puts [format "%-26s %7.1f ps at the pin" [get_full_name $inst] $pin_latency]
  }
}
