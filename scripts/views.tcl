# one corner per session: CORNERS names it
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_ODB)

# The wires are read ahead of the constraints, because the port delays count from the mean clock arrival at the
# registers, which the constraints measure as they are read.
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

foreach clock [all_clocks] {
  puts [format "mean clock arrival %s %s: %.1f ps" [get_name $clock] $::env(CORNERS) [mean_clock_arrival [get_name $clock]]]
}
report_checks -path_delay min_max -group_path_count 1 -format end

# Earliest and latest rising arrival at the clock pins, standard-cell registers apart from macros and partitions,
# since the model's clock-tree path figures are not these arrivals and an integrator balances against them.
if {[info exists ::env(VIEWS_LIB)]} {
  foreach kind {registers blocks} { set first($kind) 1e9; set last($kind) -1e9; set count($kind) 0 }
  foreach pin [all_registers -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} continue
    set kind [expr {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property [get_cells -of_objects $pin] ref_name]] ? "registers" : "blocks"}]
    set first($kind) [expr {min($first($kind), $early)}]
    set last($kind) [expr {max($last($kind), $late)}]
    incr count($kind)
  }
  foreach kind {registers blocks} {
    if {$count($kind)} {
      puts [format "clock pin arrival %s %s: %d pins, rising edge, early %.1f ps to late %.1f ps" \
        $::env(CORNERS) $kind $count($kind) $first($kind) $last($kind)]
    }
  }
  write_timing_model -scene $::env(CORNERS) $::env(VIEWS_LIB)
}
if {[info exists ::env(VIEWS_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
}
if {[info exists ::env(VIEWS_SDC_OUT)]} {
  write_sdc -no_timestamp $::env(VIEWS_SDC_OUT)
}
