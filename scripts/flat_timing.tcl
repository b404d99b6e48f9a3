set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set started [clock seconds]

proc stop {message} {
  puts "FAIL: $message"
  puts "flat $::mode $::corner: cannot run"
  exit 2
}

# Prints at most ten of a list, so that a bad netlist does not flood the log.
proc show {title items} {
  puts "$title: [llength $items]"
  foreach item [lrange $items 0 9] {
    puts "  $item"
  }
  if {[llength $items] > 10} {
    puts "  ..."
  }
}

# inputs
file mkdir $::env(FLAT_OUT)
foreach name {FLAT_TOP_NETLIST FLAT_BANK_NETLIST FLAT_TOP_SPEF FLAT_BANK_SPEF FLAT_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  if {![file isfile $::env($name)]} {
    stop "missing file $::env($name) ($name)"
  }
}

# libraries of one corner
switch $corner {
  slow { set process SS }
  fast { set process FF }
  default { stop "unknown corner $corner" }
}
set library_dir $::env(FLAT_PLATFORM)/lib/NLDM
set libraries {}
foreach vt {L R SL} {
  foreach name [list AO_${vt}VT_${process}_nldm_211120.lib.gz INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
      OA_${vt}VT_${process}_nldm_211120.lib.gz SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz \
      SEQ_${vt}VT_${process}_nldm_220123.lib] {
    lappend libraries $library_dir/asap7sc7p5t_$name
  }
}
# the SRAMs have a typical view only, which both corners take
lappend libraries $library_dir/fakeram_256x128.lib $library_dir/fakeram7_256x32.lib
foreach library $libraries {
  if {![file isfile $library]} {
    stop "missing library $library"
  }
}
# The kit's Liberty gives thousands of harmless warnings about timing groups on output pins.
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}

# netlists
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {[catch {link_design knoll_smem} message]} {
  stop "link: $message"
}
puts "leaf cells: [sta::network_leaf_instance_count]"

# unlinked cells, and load pins without a driver
set unlinked {}
set floating {}
set driven [dict create]
set instances [sta::leaf_instance_iterator]
while {[$instances has_next]} {
  set instance [$instances next]
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
    continue
  }
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_load] || [$pin is_pwr_gnd]} {
      continue
    }
    set net [$pin net]
    if {$net ne "NULL" && ![dict exists $driven $net]} {
      dict set driven $net [llength [sta::net_driver_pins $net]]
    }
    if {$net eq "NULL" || ![dict get $driven $net]} {
      lappend floating [get_full_name $pin]
    }
  }
  $pins finish
}
$instances finish
if {[llength $unlinked]} {
  show "unlinked cells" $unlinked
  stop "[llength $unlinked] cells have no Liberty view"
}
if {[llength $floating]} {
  show "undriven load pins" $floating
  stop "[llength $floating] load pins have no driver"
}

# partition copies
set banks [get_cells -quiet -filter "ref_name == smem_bank" *]
set names {}
foreach bank $banks {
  lappend names [get_full_name $bank]
}
set names [lsort $names]
if {$names ne {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}} {
  stop "partition copies found: [join $names]; expected u_bank0 to u_bank7"
}

# parasitics
# Messages are taken through a file, because OpenSTA crashed when they were taken into a string.
set spef_messages $::env(FLAT_OUT)/${mode}_$corner.spef.log
sta::redirect_file_begin $spef_messages
set failed [catch {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach bank $banks {
    read_spef -path [get_full_name $bank] $::env(FLAT_BANK_SPEF)
  }
} message]
sta::redirect_file_end
set file [open $spef_messages]
set spef_log [read $file]
close $file
if {$failed} {
  puts $spef_log
  stop "read_spef: $message"
}
set spef_warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $spef_log]
if {[llength $spef_warnings]} {
  show "SPEF messages" $spef_warnings
  stop "the SPEF files do not match the netlists"
}

# annotation
# The report lists each unannotated driver on a line of its own, and under each partly annotated driver the load
# pins that its network misses. Drivers without loads, such as unused inputs, need no parasitics.
set annotation_report $::env(FLAT_OUT)/${mode}_$corner.annotation.log
report_parasitic_annotation -report_unannotated > $annotation_report
set file [open $annotation_report]
set annotation [read $file]
close $file
set section ""
set unannotated {}
set partial {}
set counted {}
foreach line [split [string trimright $annotation \n] \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    dict set counted unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set counted partial $count
  } elseif {$section eq "unannotated" && [regexp {^ (\S.*)$} $line -> name]} {
    lappend unannotated $name
  } elseif {$section eq "partial" && [regexp {^ (\S.*)$} $line -> name]} {
    lappend partial $name
  } elseif {$section eq "partial" && [regexp {^  (\S.*)$} $line]} {
  } else {
    stop "annotation report line not understood: '$line'"
  }
}
if {![dict exists $counted unannotated] || ![dict exists $counted partial]
    || [llength $unannotated] != [dict get $counted unannotated]
    || [llength $partial] != [dict get $counted partial]} {
  stop "annotation report incomplete: counts $counted, listed [llength $unannotated] and [llength $partial]"
}
set missing {}
foreach name $unannotated {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    stop "annotation report names an unknown driver $name"
  }
  set net [$pin net]
  if {$net ne "NULL" && [llength [sta::net_load_pins $net]]} {
    lappend missing $name
  }
}
set missing [concat $missing $partial]
set in_banks [llength [lsearch -all -glob $missing u_bank*]]
puts "drivers without parasitics: [llength $unannotated], with loads [expr {[llength $missing] - [llength $partial]}],\
  partly annotated [llength $partial]"
if {[llength $missing]} {
  show "loaded nets without full parasitics" $missing
  stop "[llength $missing] loaded nets lack parasitics, $in_banks of them in the partitions"
}

# constraints
# OpenSTA passes no rising edge through the kit's clock gate once its test enable is a constant 1, so in shift mode
# every register behind a gate would go untimed. The test enables are held at 0 instead, as in functional mode,
# and each gate then passes the clock under its enable.
suppress_msg 1521
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
set_logic_zero [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
set ::clock_tree_built $::env(FLAT_TREE_BUILT)
read_sdc $::env(FLAT_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  puts "clocks ideal: no clock tree yet"
}

# unclocked registers and unconstrained endpoints
set setup_report $::env(FLAT_OUT)/${mode}_$corner.setup.log
check_setup -no_clock -unconstrained_endpoints > $setup_report
set file [open $setup_report]
set setup_log [read $file]
close $file
if {[string trim $setup_log] ne ""} {
  puts $setup_log
  stop "registers without a clock or endpoints without a constraint"
}

# Judges one set of paths, the worst to each endpoint, sorted by slack: records the worst slack as slack(CHECK,SIDE),
# prints the worst path and the failing endpoints, and marks a miss for any negative slack.
proc judge {check side paths where} {
  if {![llength $paths]} {
    stop "no constrained $check path runs $where"
  }
  set worst [lindex $paths 0]
  set ::slack($check,$side) [get_property $worst slack]
  set failing {}
  foreach path $paths {
    if {[get_property $path slack] < 0} {
      lappend failing [format "%.1f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
  puts [format "%s %s: worst slack %.1f ps, %d endpoints, %d failing, %s -> %s" $check $side $::slack($check,$side) \
    [llength $paths] [llength $failing] [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]]
  if {[llength $failing]} {
    show "failing $check endpoints, paths $where" $failing
    puts "FAIL: [llength $failing] $check endpoints have negative slack on paths $where"
    set ::miss 1
  }
}

# paths across the partition pins
set boundary(into) [get_pins -of_objects $banks -filter "direction == input"]
set boundary(out) [get_pins -of_objects $banks -filter "direction == output"]
set crossing(into) "into the partitions"
set crossing(out) "out of the partitions"
set miss 0
foreach {check delay} {setup max hold min} {
  foreach side {into out} {
    judge $check $side [find_timing_paths -through $boundary($side) -path_delay $delay -sort_by_slack \
      -group_path_count 100000 -endpoint_path_count 1] $crossing($side)
    report_checks -through $boundary($side) -path_delay $delay -sort_by_slack -group_path_count 1 \
      -format full_clock_expanded -fields {slew capacitance input_pin}
  }
}

# Paths inside the partitions, from a register of a partition copy to an endpoint of the same copy, in the flat
# context: the copy's clock pin sees the top's tree, slew and common path, which its own sign-off does not. The
# worst path to each endpoint is taken; where that path crosses the partition pins instead, the checks above cover
# it, and the inside paths to that endpoint have at least its slack.
foreach {check delay} {setup max hold min} {
  set inside {}
  foreach path [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 10000000 -endpoint_path_count 1] {
    if {[regexp {^(u_bank\d+)/} [get_full_name [get_property $path startpoint]] -> start_bank]
        && [regexp {^(u_bank\d+)/} [get_full_name [get_property $path endpoint]] -> end_bank]
        && $start_bank eq $end_bank} {
      lappend inside $path
    }
  }
  judge $check inside $inside "inside the partitions"
}

puts "elapsed: [expr {[clock seconds] - $started}] s"
puts [format "flat %s %s: setup into %.1f out %.1f inside %.1f, hold into %.1f out %.1f inside %.1f ps: %s" \
  $mode $corner $slack(setup,into) $slack(setup,out) $slack(setup,inside) $slack(hold,into) $slack(hold,out) \
  $slack(hold,inside) [expr {$miss ? "FAIL" : "PASS"}]]
exit $miss
