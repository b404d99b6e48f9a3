# ECO on the routed top by swapping cells for twins of another threshold voltage. The twins share footprint and
# pins, so the routing stands and only the final stage (fill, report, GDS) is redone. Every repair that needs new
# cells is made before detailed routing (scripts/hold_repair.tcl): on the build of run top_eco_2 an ECO that added
# cells after routing had to route every net again, and that route undid the hold and slew repairs that rested on
# the old wires (runs/closure_6.rst). Sessions (ECO_STEP):
#
# flatten, extract: the routed database as sign-off reads it, flat and with via resistances, and its parasitics
#   (see below). On the build of run top_route_3 a session on it read sign-off's worst hold at FF and its slews.
# swaps: both corners on that reading with the flow's constraints read after the parasitics (scan_en free, and held
#   for setup as in the functional mode), and the swaps chosen, written to ECO_SWAPS by instance name and master:
#   - slew: the driver of each pin whose slew at either corner comes within 5% of the limit gets its SLVT twin;
#   - setup: the LVT and RVT cells of each path whose slack at the slow corner is under 10 ps get their SLVT twins,
#     unless a cell's hold slack is under 10 ps, which leaves a swap that slows hold by a few ps clear of zero;
#   - hold: the SLVT and LVT cells of the data path of each path whose hold slack is under 3 ps get their next
#     slower twin (SLVT to LVT, LVT to RVT), unless a cell's setup slack is under 30 ps.
#   Up to three rounds each, with the design timed anew after each round. Within a round, each guard slack is read
#   incrementally after the round's earlier swaps, so that two swaps on one path are not both passed on one
#   reading (read before the round's first swap instead, the guards let setup fall to -40.9 ps on the build of run
#   top_route_6). Those readings can be wrong on paths to and from the ports (see retime below); the next round
#   and sign-off read them anew. Paths are held as objects only until the round's swaps start, since OpenSTA's
#   path objects do not survive a change of the netlist; cells and pins are held as the timer's objects, since the
#   flat database's names hold the '/' of the modules and cannot be looked up by name.
# apply: the swaps applied to the routed database that the route stage wrote (ECO_IN), which keeps its modules,
#   and written as ECO_OUT.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file normalize [info script]]] flat_spef.tcl]
set step $::env(ECO_STEP)

# flatten: the routed database, which keeps the modules of the hierarchical synthesis, as a DEF of its flat nets.
if {$step eq "flatten"} {
  read_db $::env(ECO_IN)
  write_def $::env(ECO_OUT)
  exit
}

# extract: the flat DEF read into a database of its own, with the clock tree's escaped slashes taken out of the
# names, the cut layers given the platform's via resistances (setRC.tcl gives them in kilohms), the database
# written before extraction, and the parasitics extracted. That is the layout as sign-off reads it: on the build of
# run top_route_3 a session on it read sign-off's worst hold at FF and its slews (runs/closure_5.rst).
if {$step eq "extract"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
  read_def $::env(ECO_IN)
  set block [ord::get_db_block]
  set renamed 0
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
      incr renamed
    }
  }
  set stream [open $::env(SET_RC_TCL)]
  set vias 0
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      if {$tech_layer eq "NULL"} { error "eco_top.tcl: no cut layer $layer" }
      $tech_layer setResistance [expr {$kohm * 1000.0}]
      incr vias
    }
  }
  close $stream
  if {$vias < 8} { error "eco_top.tcl: $vias via resistances in $::env(SET_RC_TCL)" }
  puts "eco_top.tcl: $renamed names with escaped slashes renamed, $vias via resistances set"
  write_db $::env(ECO_OUT)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
  exit
}

if {$step eq "apply"} {
  read_db $::env(ECO_IN)
  set block [ord::get_db_block]
  # the flat database's names are the routed database's without the escapes before '/' and brackets
  set printed [dict create]
  foreach inst [$block getInsts] { dict set printed [string map {"\\" ""} [$inst getName]] $inst }
  set stream [open $::env(ECO_SWAPS)]
  set applied 0
  while {[gets $stream line] >= 0} {
    lassign [split $line "\t"] name master_name
    set name [string map {"\\" ""} $name]
    set master [[ord::get_db] findMaster $master_name]
    if {![dict exists $printed $name] || $master eq "NULL"} { error "eco_top.tcl: cannot apply $line" }
    [dict get $printed $name] swapMaster $master
    incr applied
  }
  close $stream
  puts "eco_top.tcl: apply: $applied swaps applied"
  write_db $::env(ECO_OUT)
  exit
}
if {$step ne "swaps"} { error "eco_top.tcl: unknown step $step" }

read_db $::env(ECO_IN)
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
foreach corner {slow fast} { read_flat_spef $::env(ECO_SPEF) -corner $corner }

# The constraints are read after the parasitics, so that each port budget counts from the register nearest the
# routed mean clock arrival, as sign-off chooses it. The route stage's SDC holds the register chosen before routing,
# which missed a setup path of sign-off on the build of run top_route_5.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
# the flow's constraints time the resets for hold as the shift mode does; the swaps follow the functional mode
set_false_path -hold -from [get_ports {rst_n ctrl_rst_n}]

proc eco_summary {label} {
  puts "eco_top.tcl: $label"
  report_worst_slack -min -digits 4
  report_tns -min -digits 4
  report_worst_slack -max -digits 4
  report_tns -max -digits 4
  report_check_types -max_slew -max_capacitance -violators -digits 4
  report_checks -path_delay min -group_path_count 5 -format end -digits 4
  report_checks -path_delay max -group_path_count 5 -format end -digits 4
}
eco_summary "before the swaps"

set limit_ps 320.0
set slew_margin 0.95
set setup_target_ps 10.0
set hold_guard_ps 10.0
set hold_target_ps 3.0
set setup_guard_ps 30.0
set swaps [dict create]

proc vt_of {cell} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> base vt]} { return [list "" ""] }
  return [list $base $vt]
}

# one cell to another threshold voltage; returns 1 when swapped
proc swap_vt {cell vt why} {
  lassign [vt_of $cell] base present
  if {$base eq "" || $present eq $vt} { return 0 }
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$vt]
  if {$master eq "NULL"} { error "eco_top.tcl: no ${base}_ASAP7_75t_$vt" }
  set inst [sta::sta_to_db_inst $cell]
  $inst swapMaster $master
  dict set ::swaps [$inst getName] [$master getName]
  puts "eco_top.tcl: [get_full_name $cell] ${base}_ASAP7_75t_$present -> [$master getName] ($why)"
  return 1
}

# worst slack of a cell's output pins, setup (max) or hold (min), over both corners
proc cell_slack {cell kind} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_$kind]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# the cells of a path's data part, from its end back to the launching register's output: the path's pins run from
# the end to the start, and the launching register's clock pin is where the clock part begins
proc data_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    # a port has no cell and no Liberty pin
    if {[catch {get_cells -quiet -of_objects $pin} cell] || $cell eq ""} continue
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] eq "CLK"} { break }
    if {[get_property $pin direction] ne "output"} continue
    if {[lsearch -exact $cells $cell] < 0} { lappend cells $cell }
  }
  return $cells
}

# The whole design is timed anew after each round of swaps. The incremental update after a swap does not follow
# the input and output delays that count from a reference register: on the build of run top_route_6 the summary
# after the swaps read setup -1,697 ps where timing anew read +7.83 ps, as a fresh session did.
proc retime {} { sta::delays_invalid }

# slew: every pin of every cell within the margin of the limit at either corner
set slew_swapped 0
set cells [get_cells *]
set drivers {}
foreach pin [get_pins -of_objects $cells] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew < $limit_ps * $slew_margin} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
    set cell [get_cells -quiet -of_objects $driver]
    if {$cell ne "" && [lsearch -exact $drivers $cell] < 0} {
      lappend drivers $cell
      puts [format "eco_top.tcl: slew %.1f ps at %s" $slew [get_full_name $pin]]
    }
  }
}
foreach cell $drivers { incr slew_swapped [swap_vt $cell SL "slew"] }
retime
puts "eco_top.tcl: slew: [llength $drivers] drivers, $slew_swapped swapped"

# Rounds of swaps on the paths under a target slack. Setup (max): the LVT and RVT cells go to SLVT, unless a cell's
# hold slack is under the guard. Hold (min): the SLVT and LVT cells go one step slower, unless a cell's setup slack
# is under the guard.
proc swap_rounds {delay target guard count} {
  set other [expr {$delay eq "max" ? "min" : "max"}]
  set kinds [expr {$delay eq "max" ? {L R} : {L SL}}]
  set swapped 0
  for {set round 1} {$round <= 3} {incr round} {
    set candidates {}
    set ends [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -slack_max $target]
    foreach path_end $ends {
      foreach cell [data_cells $path_end] {
        if {[lindex [vt_of $cell] 1] in $kinds && [lsearch -exact $candidates $cell] < 0} { lappend candidates $cell }
      }
    }
    puts "eco_top.tcl: $delay round $round: [llength $ends] endpoints under $target ps, [llength $candidates] cells of $kinds"
    set before $swapped
    foreach cell $candidates {
      set slack [cell_slack $cell $other]
      if {$slack < $guard} {
        puts [format "eco_top.tcl: %s kept, %s slack %.1f ps" [get_full_name $cell] $other $slack]
        continue
      }
      set vt [expr {$delay eq "max" ? "SL" : ([lindex [vt_of $cell] 1] eq "SL" ? "L" : "R")}]
      incr swapped [swap_vt $cell $vt [format "%s path, %s slack %.1f ps" $delay $other $slack]]
    }
    if {$swapped == $before} break
    retime
  }
  return $swapped
}
set setup_swapped [swap_rounds max $setup_target_ps $hold_guard_ps 1000]
set hold_swapped [swap_rounds min $hold_target_ps $setup_guard_ps 5000]

set stream [open $::env(ECO_SWAPS) w]
dict for {name master} $swaps { puts $stream "$name\t$master" }
close $stream
puts "eco_top.tcl: $slew_swapped swaps for slew, $setup_swapped for setup, $hold_swapped for hold, [dict size $swaps] cells in all"
eco_summary "after the swaps"
