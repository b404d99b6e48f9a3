# Constants that cross a kept module boundary reach the inner module as a port driven by a tie cell, and Yosys
# leaves the inverters and buffers behind that port in place (the atomic unit's lane select at four lanes is one:
# an inverter of a TIELO that drove 308 pins). The timer propagates the constant and repair_design skips such a
# net, so its slew is never repaired. Each inverter or buffer whose input is a tie cell's output is replaced here
# by a tie cell of its output value, until none is left, ahead of the flow's repair_tie_fanout, which then gives
# every load its own tie cell.
set block [ord::get_db_block]
set db [ord::get_db]
set tie_master(0) [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_master(1) [$db findMaster [lindex $::env(TIEHI_CELL_AND_PORT) 0]]
set tie_pin(0) [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie_pin(1) [lindex $::env(TIEHI_CELL_AND_PORT) 1]
foreach value {0 1} {
  if {$tie_master($value) eq "NULL"} {
    error "constants.tcl: no tie cell for $value"
  }
}

# value of a net that a tie cell drives, or "" for any other net
proc constants_value {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set name [[[$iterm getInst] getMaster] getName]
    if {[string match TIELO* $name]} { return 0 }
    if {[string match TIEHI* $name]} { return 1 }
    return ""
  }
  return ""
}

set folded 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^INV} $master_name]} {
      set invert 1
    } elseif {[regexp {^BUF} $master_name]} {
      set invert 0
    } else {
      continue
    }
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL"} {
      error "constants.tcl: $master_name has no pin A or Y"
    }
    set value [constants_value [$input getNet]]
    if {$value eq ""} continue
    set out_net [$output getNet]
    if {$out_net eq "NULL"} continue
    set out_value [expr {$invert ? 1 - $value : $value}]
    set in_net [$input getNet]
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set tie [odb::dbInst_create $block $tie_master($out_value) "${name}_const"]
    [$tie findITerm $tie_pin($out_value)] connect $out_net
    # a tie cell whose net has no load left goes too
    set loads 0
    foreach iterm [$in_net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0 && [llength [$in_net getBTerms]] == 0} {
      foreach iterm [$in_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $in_net
    }
    incr folded
    set changed 1
    # the instance list holds the destroyed cells, so it is read again
    break
  }
}
puts "constants.tcl: $folded inverters and buffers of constants replaced by tie cells"
