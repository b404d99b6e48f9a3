# ECO on the routed level: a net whose slew at the slow corner comes within 5% of the limit, once extracted, gets
# the SLVT twin of its driver. The twins share footprint and pins, so the routing stands and only the final stage
# (fill, report, GDS) is redone. The first case was the wire from the last flop of a scan chain to its port
# buffer at the partition's edge (325 ps against 320).
#
# Two sessions: the extraction (ECO_SWAPS set to a file to write) leaves its segments in the database and reorders
# its wires, and a database written after it lost six M2 wires in the GDS, so the swaps are applied to a fresh read
# of the routed database (ECO_SWAPS_IN).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
set db [ord::get_db]

if {[info exists ::env(ECO_SWAPS_IN)]} {
  set swaps [open $::env(ECO_SWAPS_IN)]
  set applied 0
  while {[gets $swaps line] >= 0} {
    lassign [split $line "\t"] name master_name
    set inst [[ord::get_db_block] findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} { error "slew_vt.tcl: cannot apply $line" }
    $inst swapMaster $master
    incr applied
  }
  close $swaps
  puts "slew_vt.tcl: $applied swaps applied"
  write_db $::env(ECO_OUT)
  exit 0
}

read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
read_spef $::env(ECO_SPEF)

set limit_ps 320.0
set margin 0.95
# pins over the limit less the margin, from the report's lines: pin limit slew slack (VIOLATED)
set_max_transition [expr {$limit_ps * $margin}] [current_design]
with_output_to_variable report { report_check_types -max_slew -violators -digits 4 -scenes slow }
set swapped 0
set seen {}
set swaps [open $::env(ECO_SWAPS) w]
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name slew]} continue
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    # a port: an input is driven from outside, and an output by its port buffer, whose own pin is listed too
    if {[get_ports -quiet $pin_name] eq ""} { error "slew_vt.tcl: no pin or port $pin_name" }
    puts "slew_vt.tcl: port $pin_name at $slew ps, not a cell's pin"
    continue
  }
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set name [$inst getName]
    if {[lsearch -exact $seen $name] >= 0} continue
    lappend seen $name
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base vt]} {
      puts "slew_vt.tcl: $name ($master) drives $pin_name at $slew ps and has no faster twin"
      continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL"} { error "slew_vt.tcl: no ${base}_ASAP7_75t_SL for $name" }
    $inst swapMaster $twin
    puts $swaps "$name\t[$twin getName]"
    incr swapped
    puts "slew_vt.tcl: $name $master -> [$twin getName] (drives $pin_name at $slew ps)"
  }
}
close $swaps
puts "slew_vt.tcl: $swapped drivers swapped"

report_check_types -max_slew -violators -digits 4 -scenes slow
set_max_transition $limit_ps [current_design]
report_check_types -max_slew -digits 4 -scenes slow
