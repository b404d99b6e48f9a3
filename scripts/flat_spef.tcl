# Reads a SPEF from OpenROAD's writer into a flat database, with its names taken as flat names. The writer divides names by '/' and
# escapes a '/' inside a name, so that a net such as u_req_xbar/net25106 of the hierarchical netlist is looked up
# as net net25106 of instance u_req_xbar, while a clock net such as clknet_4_6_0_u_req_xbar\/g_bus[3].u_gate.gclk
# is looked up whole. On the top of run top_route_3 that reading put the clock of a request-crossbar register
# 114 ps late at the slow corner, against a flat reading of the same file, and a flow session then read setup
# -51 ps where sign-off read +56 ps. The copy written here has the divider '|' and no escaped '/'.
# A database that still holds its modules (the partition's) is read as before, by the writer's own divider.
proc read_flat_spef {spef args} {
  if {[[ord::get_db] hasHierarchy]} {
    read_spef {*}$args $spef
    return
  }
  set flat [file rootname $spef].flat.spef
  exec sed -e {s#^\*DIVIDER /$#*DIVIDER |#} -e {s#\\/#/#g} $spef > $flat
  if {[exec sed -n {/^\*DIVIDER/{p;q}} $flat] ne "*DIVIDER |"} {
    error "read_flat_spef: no divider line in $spef"
  }
  sta::set_path_divider |
  set status [catch {read_spef {*}$args $flat} message]
  sta::set_path_divider /
  if {$status} { error "read_flat_spef: $message" }
}
