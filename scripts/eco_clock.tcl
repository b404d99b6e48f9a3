# Clock fixes of the ECO's functional session (scripts/eco_route.tcl), on extracted parasitics at the slow corner.
# Sign-off of the build of run top_route_3 failed its clock check on three counts, fixed here in this order:
#
# 1. Clock slew at the partitions' clock pins: each is driven by its root gate, an ICGx1, at about 100 ps at TT
#    (limit 60). The root gates get the smallest stronger ICG that brings the slew at the slow corner under
#    root_slew_ps; all eight take the same cell, so that the partitions stay balanced.
# 2. Clock slew at single registers of a leaf net (205 ps at the slow corner at u_port_out_lcl0/write_ptr_q[1] and
#    u_rsp_xbar/west_valid[0], the far sinks of clknet_leaf_14_clk_regs, and 75 to 97 ps at registers of the
#    request crossbar's gated bus trees): such a register moves to the nearest other leaf of its tree. The bound
#    at the slow corner, leaf_slew_ps, stands for the limit of 60 ps at TT.
# 3. Port register skew (75.0 ps at SS against 62.5 ps): a port register late by more than skew_fix_ps that
#    hangs on a leaf-split buffer of clock_leaves.tcl, a stage that no other port register has, moves to the
#    nearest leaf of the registers' tree; one early by more than skew_fix_ps gets a clock buffer of its own. The
#    margin to the limit covers the difference between this session's arrivals and sign-off's.
set eco_block [ord::get_db_block]
set root_slew_ps 55.0
set leaf_slew_ps 68.0
set skew_fix_ps 40.0

# a register's clock pin, found by its Liberty name: the database is flat, and a name that holds a '/' would be
# taken as a path of instances
proc eco_clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "CLK"} { return $pin }
  }
  error "eco_clock.tcl: no CLK pin on [get_full_name $cell]"
}

# 1. root gates
set root_gates [get_cells -quiet {u_clk_rst.g_bank*.u_root_gate.u_icg}]
if {[llength $root_gates] != 8} { error "eco_clock.tcl: [llength $root_gates] root gates found, 8 expected" }
proc root_slew {} {
  set worst 0.0
  foreach gate $::root_gates {
    foreach pin [get_pins -of_objects $gate] {
      if {[get_property $pin lib_pin_name] eq "GCLK"} { set worst [expr {max($worst, [get_property $pin slew_max_rise])}] }
    }
  }
  return $worst
}
puts [format "eco_clock.tcl: root gates [get_property [lindex $root_gates 0] ref_name], worst slew %.1f ps" [root_slew]]
foreach size {ICGx2 ICGx3 ICGx4 ICGx5} {
  if {[root_slew] < $root_slew_ps} break
  set master [[ord::get_db] findMaster ${size}_ASAP7_75t_R]
  if {$master eq "NULL"} { error "eco_clock.tcl: no ${size}_ASAP7_75t_R" }
  foreach gate $root_gates { [sta::sta_to_db_inst $gate] swapMaster $master }
  puts [format "eco_clock.tcl: root gates $size, worst slew %.1f ps" [root_slew]]
}
if {[root_slew] >= $root_slew_ps} { error "eco_clock.tcl: root gate slew [root_slew] ps with the strongest gate" }

# The tree builder names a tree's nets clknet_<level>_<index>_<root>: the leaves of one tree share <root> (clk_regs
# for the registers' tree, the gate's output net for a gated one).
proc tree_root {net_name} {
  if {[regexp {^clknet_(leaf_[0-9]+_|[0-9]+_[0-9]+_+(leaf_|f_|[0-9]+_)?)(.+)$} $net_name -> level kind root]} {
    return $root
  }
  return ""
}

# leaf nets of each tree: nets that drive a register's clock pin, with their driver
set leaves [dict create]
foreach net [$eco_block getNets] {
  set root [tree_root [$net getName]]
  if {$root eq ""} continue
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} { incr registers }
  }
  if {$driver ne "" && $registers} { dict lappend leaves $root [list $net $driver] }
}
if {![dict exists $leaves clk_regs]} { error "eco_clock.tcl: no leaves of the registers' tree clk_regs" }

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the nearest leaf of a tree other than the one that drives the register now
proc nearest_leaf {inst root} {
  lassign [centre $inst] x y
  set current [[$inst findITerm CLK] getNet]
  set best ""
  set best_distance 1e18
  foreach leaf [dict get $::leaves $root] {
    lassign $leaf net driver
    if {$net eq $current} continue
    lassign [centre $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best [expr {$best_distance / 1000.0}]]
}

# 2. registers with a high clock slew on a leaf of a tree with other leaves
foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_clock == 1"] {
  set slew [get_property $pin slew_max_rise]
  if {$slew < $leaf_slew_ps} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set root [tree_root [$net getName]]
  if {$root eq "" || [llength [dict get $leaves $root]] < 2} {
    puts [format "eco_clock.tcl: %s at %.1f ps on %s, no other leaf of its tree, left" [get_full_name $pin] \
      $slew [$net getName]]
    continue
  }
  lassign [nearest_leaf $inst $root] leaf distance
  rewire [$inst findITerm CLK] $leaf
  puts [format "eco_clock.tcl: %s at %.1f ps moved from %s to %s (%.1f um)" [get_full_name $pin] $slew \
    [$net getName] [$leaf getName] $distance]
}

# 3. port registers of the core clock
proc port_registers {} {
  set registers [dict create]
  foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_clock == 1"] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    # the control clock, generated from the core clock, is judged apart
    if {[lsort -unique [lmap clock [get_property $pin clocks] {get_full_name $clock}]] ne "core_clk"} continue
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    dict set registers [get_full_name $cell] 0
  }
  set found [dict create]
  # The scan ports are held in the functional mode, which the check judges, but this session frees scan_en, which
  # reaches every register: left in, they made all 10,113 registers port registers.
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] eq "clk" || [string match scan_* [get_full_name $port]]} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat -trace_arcs timing] {
      if {[catch {get_cells -of_objects $pin} cells] || $cells eq ""} continue
      if {[dict exists $registers [get_full_name $cells]]} { dict set found [get_full_name $cells] $cells }
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    if {[string match scan_* [get_full_name $port]]} continue
    foreach pin [get_fanin -to $port -startpoints_only -flat -trace_arcs timing] {
      if {[catch {get_cells -of_objects $pin} cells] || $cells eq ""} continue
      if {[dict exists $registers [get_full_name $cells]]} { dict set found [get_full_name $cells] $cells }
    }
  }
  return $found
}

# mean clock arrival of the port registers (name -> cell) and each one's arrival
proc port_skew {cells} {
  set latencies [dict create]
  set sum 0.0
  dict for {name cell} $cells {
    set latency [get_property [eco_clock_pin $cell] arrival_max_rise]
    dict set latencies $name $latency
    set sum [expr {$sum + $latency}]
  }
  return [list [expr {$sum / [dict size $cells]}] $latencies]
}

set port_cells [port_registers]
if {![dict size $port_cells]} { error "eco_clock.tcl: no port registers" }
lassign [port_skew $port_cells] mean latencies
puts [format "eco_clock.tcl: %d port registers, mean clock arrival %.1f ps" [dict size $port_cells] $mean]
proc farthest {mean latencies label} {
  set spread [lmap {name latency} $latencies {list $name [expr {$latency - $mean}]}]
  foreach item [lrange [lsort -real -decreasing -command {apply {{a b} {
    expr {abs([lindex $a 1]) < abs([lindex $b 1]) ? -1 : abs([lindex $a 1]) > abs([lindex $b 1]) ? 1 : 0}
  }}} $spread] 0 9] {
    puts [format "eco_clock.tcl: %s %-60s %+7.1f ps" $label [lindex $item 0] [lindex $item 1]]
  }
}
farthest $mean $latencies before
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set added_clock_buffers 0
dict for {name latency} $latencies {
  set offset [expr {$latency - $mean}]
  if {abs($offset) < $skew_fix_ps} continue
  set inst [sta::sta_to_db_inst [dict get $port_cells $name]]
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if {$offset > 0} {
    if {![string match clock_leaf_*_net [$net getName]]} {
      puts [format "eco_clock.tcl: %s late by %.1f ps on %s, not behind a leaf split, left" $name $offset [$net getName]]
      continue
    }
    # the split buffer's own leaf names the tree, so that a register behind a clock gate stays behind it
    set root ""
    foreach split_iterm [$net getITerms] {
      if {[$split_iterm isOutputSignal]} { set root [tree_root [[[[$split_iterm getInst] findITerm A] getNet] getName]] }
    }
    if {$root eq "" || ![dict exists $leaves $root]} {
      puts [format "eco_clock.tcl: %s late by %.1f ps behind %s, whose leaf is not known, left" $name $offset \
        [$net getName]]
      continue
    }
    lassign [nearest_leaf $inst $root] leaf distance
    rewire $iterm $leaf
    puts [format "eco_clock.tcl: %s late by %.1f ps, moved from %s to %s (%.1f um)" $name $offset [$net getName] \
      [$leaf getName] $distance]
  } else {
    set buffer [odb::dbInst_create $eco_block $buffer_master eco_clock_delay_$added_clock_buffers]
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set buffer_net [odb::dbNet_create $eco_block eco_clock_delay_${added_clock_buffers}_net]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    rewire $iterm $buffer_net
    incr added_clock_buffers
    puts [format "eco_clock.tcl: %s early by %.1f ps, clock buffer %s added" $name [expr {-$offset}] [$buffer getName]]
  }
}
lassign [port_skew $port_cells] mean latencies
set worst 0.0
dict for {name latency} $latencies { set worst [expr {max($worst, abs($latency - $mean))}] }
puts [format "eco_clock.tcl: after the fixes (new wires estimated), port register skew %.1f ps from the mean %.1f ps" \
  $worst $mean]
farthest $mean $latencies after
