set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# the register behind a net, with the buffers and inverters between them, nearest first
proc register_chain {net} {
  set chain {}
  while {[set inst [driver_of $net]] ne ""} {
    lappend chain $inst
    if {[[$inst getMaster] isSequential]} { return $chain }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} { return {} }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

proc on_site {value grid} {
  return [expr {int(round(double($value) / $grid)) * $grid}]
}

# Each root gate drives its partition's clock pin as an ICGx3. As synthesized (ICGx1), the gates gave a clock slew
# of about 100 ps at TT at the partition pins on the routed top of run top_route_3 (limit 60 ps); the ECO of run
# top_eco_2 sized them on extracted wires to the smallest gate under 55 ps at the slow corner, ICGx3, and that
# build's sign-off read clock slew over the limit on one pin only. They are sized here, before the tree is built,
# so that the trunk is balanced with the gates that the partitions are clocked through.
set root_gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]
if {$root_gate_master eq "NULL"} { error "root_gates.tcl: no cell ICGx3_ASAP7_75t_R" }

# Each root gate is set beside its partition's clock pin, with the register of its enable next to it, so that the
# gated branch starts at the pin and the gating check stays short. The placer leaves them up to 45 um away.
foreach partition [$block getInsts] {
  if {![[$partition getMaster] isBlock]} continue
  set clock_pin [$partition findITerm clk]
  set gate [driver_of [$clock_pin getNet]]
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "root_gates.tcl: the clock of [$partition getName] does not come from a clock gate"
  }
  set enable_chain [register_chain [[$gate findITerm ENA] getNet]]
  $gate swapMaster $root_gate_master

  # just outside the pin edge, on the spine side
  set pin_box [$clock_pin getBBox]
  set partition_box [$partition getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {[$pin_box yMax] >= [$partition_box yMax]} {
    set y [expr {[$partition_box yMax] + $row_height}]
  } else {
    set y [expr {[$partition_box yMin] - 2 * $row_height}]
  }
  set y [on_site $y $row_height]
  lassign [$gate getLocation] placed_x placed_y
  $gate setLocation [on_site $x $site_width] $y
  $gate setPlacementStatus PLACED
  set west $x
  foreach inst $enable_chain {
    set west [expr {$west - [[$inst getMaster] getWidth] - $site_width}]
    $inst setLocation [on_site $west $site_width] $y
    $inst setPlacementStatus PLACED
  }
  puts [format "root gate of %s: %s moved from (%.2f, %.2f) to (%.2f, %.2f) um, enable from %s" \
    [$partition getName] [$gate getName] [expr {double($placed_x) / $dbu}] [expr {double($placed_y) / $dbu}] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [lmap inst $enable_chain {$inst getName}]]
}
