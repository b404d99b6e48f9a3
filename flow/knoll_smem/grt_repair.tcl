# The hold repair after global routing stalls at the top: from about 400 buffers on, each pass added one buffer
# and left the same two scan-path endpoints 35 ps short. Its buffers are bounded to 1% of the instances, the
# repair's error at that bound (RSZ-0060) keeps the buffers it placed, and what is left is for the ECO stage.
rename repair_timing_helper flow_repair_timing_helper
proc repair_timing_helper {args} {
  if {[catch {flow_repair_timing_helper {*}$args -max_buffer_percent 1} message]} {
    if {![string match *RSZ-0060* $message]} { error $message }
    puts "grt_repair.tcl: hold repair stopped at its buffer bound ($message)"
  }
}
