# Clock fixes of the hold stage's clock session (scripts/hold_repair.tcl, HOLD_STEP=clock), on global-route
# parasitics at the slow corner, ahead of the hold repair and of detailed routing. The ECO of run top_eco_2 made
# these fixes on the routed and extracted top, and sign-off then read clock slew over the limit on one pin and port
# register skew of 63.7 ps (from 21 pins and 75.0 ps on the build of run top_route_3); but the new cells needed a
# route of every net, which undid the hold and slew repairs that rest on wires. Here the detailed route that
# follows routes them with every other net. Sign-off of the build of run top_route_3 failed its clock check on
# three counts, fixed here in this order:
#
# 1. Clock slew at the partitions' clock pins: each is driven by its root gate (ICGx3 from the placement stage,
#    flow/knoll_smem/root_gates.tcl). If the slew at the slow corner is not under root_slew_ps, all eight gates
#    take the next stronger ICG, so that the partitions stay balanced.
# 1a. Feeds of the leaf splits of clock_leaves.tcl (below).
# 2. Clock slew at single registers of a leaf net (205 ps at the slow corner at u_port_out_lcl0/write_ptr_q[1] and
#    u_rsp_xbar/west_valid[0], the far sinks of clknet_leaf_14_clk_regs, and 75 to 97 ps at registers of the
#    request crossbar's gated bus trees): such a register moves to the nearest other leaf of its tree. The bound
#    at the slow corner, leaf_slew_ps, stands for the limit of 60 ps at TT.
# 3. Port register skew (75.0 ps at SS against 62.5 ps): a port register late by more than skew_fix_ps that
#    hangs on a leaf-split buffer of clock_leaves.tcl, a stage that no other port register has, moves to the
#    nearest leaf of the registers' tree; one early by more than skew_fix_ps gets a clock buffer of its own. The
#    margin to the limit covers the difference between global-route arrivals and sign-off's.
#
# The session that sources this defines rewire {iterm net}, which moves a pin to another net.
set fix_block [ord::get_db_block]
set root_slew_ps 55.0
set leaf_slew_ps 68.0
set skew_fix_ps 40.0

# a register's clock pin, found by its Liberty name: the database is flat, and a name that holds a '/' would be
# taken as a path of instances
proc fix_clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "CLK"} { return $pin }
  }
  error "clock_fixes.tcl: no CLK pin on [get_full_name $cell]"
}

# 1. root gates
# the gate that drives each partition's clock pin
set root_gates {}
foreach partition [get_cells -filter "ref_name == smem_bank" *] {
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $partition]/clk]] \
    -filter "direction == output"]
  if {[llength $driver] != 1} { error "clock_fixes.tcl: no single driver of [get_full_name $partition]/clk" }
  set gate [get_cells -of_objects $driver]
  if {![string match ICG* [get_property $gate ref_name]]} {
    error "clock_fixes.tcl: [get_full_name $partition]/clk is driven by [get_full_name $gate], not a clock gate"
  }
  lappend root_gates $gate
}
if {[llength $root_gates] != 8} { error "clock_fixes.tcl: [llength $root_gates] root gates found, 8 expected" }
proc root_slew {} {
  set worst 0.0
  foreach gate $::root_gates {
    foreach pin [get_pins -of_objects $gate] {
      if {[get_property $pin lib_pin_name] eq "GCLK"} { set worst [expr {max($worst, [get_property $pin slew_max_rise])}] }
    }
  }
  return $worst
}
puts [format "clock_fixes.tcl: root gates [get_property [lindex $root_gates 0] ref_name], worst slew %.1f ps" [root_slew]]
# only sizes stronger than the present one
set present [regsub {_ASAP7_75t_.*$} [get_property [lindex $root_gates 0] ref_name] ""]
set sizes {ICGx2 ICGx3 ICGx4 ICGx5}
foreach size [lrange $sizes [expr {[lsearch -exact $sizes $present] + 1}] end] {
  if {[root_slew] < $root_slew_ps} break
  set master [[ord::get_db] findMaster ${size}_ASAP7_75t_R]
  if {$master eq "NULL"} { error "clock_fixes.tcl: no ${size}_ASAP7_75t_R" }
  foreach gate $root_gates { [sta::sta_to_db_inst $gate] swapMaster $master }
  puts [format "clock_fixes.tcl: root gates $size, worst slew %.1f ps" [root_slew]]
}
if {[root_slew] >= $root_slew_ps} { error "clock_fixes.tcl: root gate slew [root_slew] ps with the strongest gate" }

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
foreach net [$fix_block getNets] {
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
if {![dict exists $leaves clk_regs]} { error "clock_fixes.tcl: no leaves of the registers' tree clk_regs" }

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

# a clock buffer named name at (x, y) fed from input_net; its output net, named name_net
proc clock_buffer {master name x y input_net} {
  set buffer [odb::dbInst_create $::fix_block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $::fix_block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  return $net
}

# Feeds of the leaf splits. clock_leaves.tcl hangs each split buffer on its leaf net, 55 to 147 um from the leaf's
# driver. The global router lays a net that reaches a register's clock pin on the signal layers, and on the build
# of run top_route_4 it took clknet_4_2_0_u_req_xbar/g_bus[0].u_gate.gclk from its driver at (134, 168) um down to
# y = 90 um and back on M2 and M3 to clock_leaf_30 at (212, 155) um: 442 ps of slew at that buffer's input at the
# slow corner, and 147 ps of wire delay to the registers behind it. A split buffer more than feed_reach um from its
# leaf's driver, or whose input slew is over leaf_slew_ps, gets a feed buffer beside that driver, so that the long
# wire joins two buffers only and is laid on the clock layers (M6, M7) with the tree above the leaves. On a trial
# build, feeds chosen by slew alone took the worst split input from 338.8 to 76.0 ps, and raised another split of a
# fed leaf from under the bound to 89.7 ps, hence the distance.
set feed_reach 50.0
set feed_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
if {$feed_master eq "NULL"} { error "clock_fixes.tcl: no cell BUFx24_ASAP7_75t_SL" }
set feeds 0
foreach inst [$fix_block getInsts] {
  if {![string match clock_leaf_* [$inst getName]]} continue
  set input [$inst findITerm A]
  set slew [get_property [get_pins [$inst getName]/A] slew_max_rise]
  set leaf_net [$input getNet]
  set driver ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} { error "clock_fixes.tcl: no driver of [$leaf_net getName]" }
  lassign [$inst getLocation] split_x split_y
  lassign [$driver getLocation] driver_x driver_y
  set reach [expr {(abs($split_x - $driver_x) + abs($split_y - $driver_y)) / double([$fix_block getDbUnitsPerMicron])}]
  if {$slew < $leaf_slew_ps && $reach <= $feed_reach} continue
  rewire $input [clock_buffer $feed_master clock_feed_$feeds [expr {$driver_x + [[$driver getMaster] getWidth]}] \
    $driver_y $leaf_net]
  puts [format "clock_fixes.tcl: %s/A at %.1f ps and %.1f um on %s, fed by clock_feed_%d beside %s" [$inst getName] \
    $slew $reach [$leaf_net getName] $feeds [$driver getName]]
  incr feeds
}
puts "clock_fixes.tcl: $feeds leaf splits fed over a wire between buffers"

# 2. registers with a high clock slew on a leaf of a tree with other leaves
foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_clock == 1"] {
  set slew [get_property $pin slew_max_rise]
  if {$slew < $leaf_slew_ps} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set root [tree_root [$net getName]]
  if {$root eq "" || [llength [dict get $leaves $root]] < 2} {
    puts [format "clock_fixes.tcl: %s at %.1f ps on %s, no other leaf of its tree, left" [get_full_name $pin] \
      $slew [$net getName]]
    continue
  }
  lassign [nearest_leaf $inst $root] leaf distance
  rewire [$inst findITerm CLK] $leaf
  puts [format "clock_fixes.tcl: %s at %.1f ps moved from %s to %s (%.1f um)" [get_full_name $pin] $slew \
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
    set latency [get_property [fix_clock_pin $cell] arrival_max_rise]
    dict set latencies $name $latency
    set sum [expr {$sum + $latency}]
  }
  return [list [expr {$sum / [dict size $cells]}] $latencies]
}

set port_cells [port_registers]
if {![dict size $port_cells]} { error "clock_fixes.tcl: no port registers" }
lassign [port_skew $port_cells] mean latencies
puts [format "clock_fixes.tcl: %d port registers, mean clock arrival %.1f ps" [dict size $port_cells] $mean]
proc farthest {mean latencies label} {
  set spread [lmap {name latency} $latencies {list $name [expr {$latency - $mean}]}]
  foreach item [lrange [lsort -real -decreasing -command {apply {{a b} {
    expr {abs([lindex $a 1]) < abs([lindex $b 1]) ? -1 : abs([lindex $a 1]) > abs([lindex $b 1]) ? 1 : 0}
  }}} $spread] 0 9] {
    puts [format "clock_fixes.tcl: %s %-60s %+7.1f ps" $label [lindex $item 0] [lindex $item 1]]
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
      puts [format "clock_fixes.tcl: %s late by %.1f ps on %s, not behind a leaf split, left" $name $offset [$net getName]]
      continue
    }
    # the split buffer's own leaf names the tree, so that a register behind a clock gate stays behind it
    set root ""
    foreach split_iterm [$net getITerms] {
      if {![$split_iterm isOutputSignal]} continue
      set source [[[$split_iterm getInst] findITerm A] getNet]
      # a fed split: the leaf is the feed's input
      if {[string match clock_feed_*_net [$source getName]]} {
        foreach feed_iterm [$source getITerms] {
          if {[$feed_iterm isOutputSignal]} { set source [[[$feed_iterm getInst] findITerm A] getNet] }
        }
      }
      set root [tree_root [$source getName]]
    }
    if {$root eq "" || ![dict exists $leaves $root]} {
      puts [format "clock_fixes.tcl: %s late by %.1f ps behind %s, whose leaf is not known, left" $name $offset \
        [$net getName]]
      continue
    }
    lassign [nearest_leaf $inst $root] leaf distance
    rewire $iterm $leaf
    puts [format "clock_fixes.tcl: %s late by %.1f ps, moved from %s to %s (%.1f um)" $name $offset [$net getName] \
      [$leaf getName] $distance]
  } else {
    lassign [$inst getLocation] x y
    rewire $iterm [clock_buffer $buffer_master clock_fix_delay_$added_clock_buffers $x $y $net]
    puts [format "clock_fixes.tcl: %s early by %.1f ps, clock buffer clock_fix_delay_%d added" $name [expr {-$offset}] \
      $added_clock_buffers]
    incr added_clock_buffers
  }
}
# the port registers' skew from their mean, and the farthest of them
proc report_port_skew {label} {
  lassign [port_skew $::port_cells] mean latencies
  set worst 0.0
  dict for {name latency} $latencies { set worst [expr {max($worst, abs($latency - $mean))}] }
  puts [format "clock_fixes.tcl: %s: port register skew %.1f ps from the mean %.1f ps" $label $worst $mean]
  farthest $mean $latencies $label
}
report_port_skew "after the fixes, new wires estimated"
