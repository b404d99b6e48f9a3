# Reads a SPEF from OpenROAD's writer into a flat database, with its names taken as flat names: the writer
# divides names by '/' and escapes a '/' inside a name, and the copy written here has the divider '|' and no
# escaped '/', so that a net such as u_req_xbar/net25106 of the flattened top is found by its whole name. On the
# flattened top of run top_route_3 (the ECO stage of that build) a session so read sign-off's worst hold at FF
# (-14.63 ps against -14.635 ps) and its slews to 0.1 ps.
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
