# The partitions' root gates and the control-clock gate get the clock from a trunk of their own (clock_trunk.tcl),
# built once the tree of the top's registers exists. Their clock pins are left open while the tree builder runs,
# so that it neither balances the partitions against the top's registers nor puts delay buffers ahead of them.
set block [ord::get_db_block]
set ::root_gates {}
foreach partition [$block getInsts] {
  if {![[$partition getMaster] isBlock]} continue
  set gate ""
  foreach iterm [[[$partition findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "cts_pre.tcl: the clock of [$partition getName] does not come from a clock gate"
  }
  lappend ::root_gates [$gate getName]
  [$gate findITerm CLK] disconnect
}
set source [get_full_name [lindex [get_property [get_clocks ctrl_clk] sources] 0]]
set control_inst [$block findInst [file dirname $source]]
if {$control_inst eq "NULL"} { error "cts_pre.tcl: no gate at the source of ctrl_clk, $source" }
set ::control_gate [$control_inst getName]
[$control_inst findITerm CLK] disconnect
puts "cts_pre.tcl: $::control_gate and [llength $::root_gates] root gates taken off the clock net for the tree builder"
