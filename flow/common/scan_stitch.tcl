# Eight chains are stitched by clock net and location, and the order is cut into eight runs of equal length.
# Chain i starts at scan_in[i], or at a partition of the same
# index where the level has partitions, and ends at scan_out[i].
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 8
set band [expr {round(2.16 * $dbu)}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend loads $bterm }
  }
  return $loads
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

# Flops on one clock net are chained together, so that a scan path crosses from one gated branch of the clock
# tree to another only where a run of flops ends. Within a clock net, and from one clock net to the next by
# their centres, the order follows bands of rows that alternate in direction.
proc serpentine {entries band} {
  set keyed {}
  foreach entry $entries {
    lassign $entry x y item
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

set flops {}
set clock_nets [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lappend flops $inst
  lassign [$inst getLocation] x y
  dict lappend clock_nets [[[$inst findITerm CLK] getNet] getName] [list $x $y $inst]
}
if {[llength $flops] < $chains} {
  error "scan_stitch.tcl: [llength $flops] scan flops for $chains chains"
}
set centres {}
dict for {name members} $clock_nets {
  set x 0.0
  set y 0.0
  foreach member $members {
    set x [expr {$x + [lindex $member 0]}]
    set y [expr {$y + [lindex $member 1]}]
  }
  lappend centres [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] $name]
}
set order {}
if {[info exists ::scan_chains_end_west] && $::scan_chains_end_west} {
  # A level whose scan ports lie on its west edge: the flops are cut into stripes of equal count from north to
  # south, one a chain, and each stripe runs from east to west, by the centres of its clock nets' groups and then
  # by flop, so that every chain ends near its scan_out port.
  set entries {}
  dict for {name members} $clock_nets {
    foreach member $members { lappend entries [list {*}$member $name] }
  }
  set entries [lsort -integer -decreasing -index 1 $entries]
  set total [llength $entries]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set stripe [lrange $entries [expr {($total * $chain) / $chains}] [expr {($total * ($chain + 1)) / $chains - 1}]]
    set groups [dict create]
    foreach entry $stripe {
      dict lappend groups [lindex $entry 3] $entry
    }
    set keyed {}
    dict for {name members} $groups {
      set x 0.0
      foreach member $members { set x [expr {$x + [lindex $member 0]}] }
      set x [expr {$x / [llength $members]}]
      foreach member $members { lappend keyed [list $x [lindex $member 0] [lindex $member 2]] }
    }
    set keyed [lsort -real -decreasing -index 0 [lsort -integer -decreasing -index 1 $keyed]]
    lappend order {*}[lmap entry $keyed {lindex $entry 2}]
  }
} else {
  foreach name [serpentine $centres [expr {4 * $band}]] {
    lappend order {*}[serpentine [dict get $clock_nets $name] $band]
  }
}

# A synchronizer's first stage is followed by its own second stage, so that its output reaches no other flop.
set by_name [dict create]
foreach inst $order { dict set by_name [$inst getName] $inst }
foreach inst $order {
  set name [$inst getName]
  if {![string match *u_sync.stage_q* $name]} continue
  set second [dict get $by_name [string map {u_sync.stage_q u_sync.q} $name]]
  set order [lsearch -all -inline -not -exact $order $second]
  set order [linsert $order [expr {[lsearch -exact $order $inst] + 1}] $second]
}

# cut points, moved on by one where a run would end on a first stage
set total [llength $order]
set starts {0}
for {set chain 1} {$chain < $chains} {incr chain} {
  set start [expr {($total * $chain) / $chains}]
  if {[string match *u_sync.stage_q* [[lindex $order [expr {$start - 1}]] getName]]} { incr start }
  lappend starts $start
}
lappend starts $total

# the buffer master that the flow gave the other output ports
set port_buffer_master ""
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  set driver [driver_of [$bterm getNet]]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set port_buffer_master [[$driver getInst] getMaster]
    break
  }
}
if {$port_buffer_master eq ""} {
  error "scan_stitch.tcl: no output port with a buffer"
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]

  # the source that the chain end is fed from now, through any port buffers
  set tail_net [$scan_out getNet]
  while 1 {
    set driver [driver_of $tail_net]
    if {$driver eq ""} { error "scan_stitch.tcl: scan_out\[$chain\] has no driver" }
    set cell [[$driver getInst] getMaster]
    if {![string match BUF* [$cell getName]]} break
    set tail_net [[[$driver getInst] findITerm A] getNet]
  }
  set tail_loads [loads_of $tail_net]
  foreach load $tail_loads { $load disconnect }

  if {[string match TIELO* [$cell getName]]} {
    # a level without partitions: the chain starts at its own scan input
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $tail_net
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
  } elseif {[[[$driver getInst] getMaster] isBlock]} {
    # the chain comes out of the last partition
    set net $tail_net
  } else {
    error "scan_stitch.tcl: scan_out\[$chain\] is driven by [$cell getName]"
  }

  set length 0
  foreach inst [lrange $order [lindex $starts $chain] [expr {[lindex $starts [expr {$chain + 1}]] - 1}]] {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
    incr length
  }
  foreach load $tail_loads { $load connect $net }
  if {[$scan_out getNet] eq $net} {
    # the port had no buffer of its own (its tie cell was driving it), so it gets one like the other ports
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
    set port_net [odb::dbNet_create $block "scan_out_buffer_net_$chain"]
    $scan_out disconnect
    $scan_out connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set box [$scan_out getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "scan chain $chain: buffer [$port_buffer_master getName] added at scan_out\[$chain\]"
  }
  puts "scan chain $chain: $length flops"
}
