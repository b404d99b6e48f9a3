# The hold repair after global routing stalled at the top: from about 370 buffers on, each pass added one buffer
# and left the same two scan-path endpoints 35 ps short. Its buffers are bounded to 1% of the instances, and what
# is left is for the ECO stage.
rename repair_timing_helper flow_repair_timing_helper
proc repair_timing_helper {args} {
  flow_repair_timing_helper {*}$args -max_buffer_percent 1
}
