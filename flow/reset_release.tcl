# RESET RELEASE PATHS
# In the scan modes every reset pin follows rst_n, so hold repair there wants delay on the pad's
# output, which also carries the functional release of rst_n into the reset synchronizers under
# the 10 ns bound (5 ns of it outside the chip). Scan-mode sessions bound those paths the same way
# while they repair hold, so that the repair keeps the functional room: with the scan modes' 10 ns
# input delay the same room is a 15 ns bound. Hold repair does not spend setup slack, so the delay
# it needs beyond that room goes onto the branches that only the scan modes use.
proc ::bound_reset_release {} {
  set ends [get_pins -hierarchical {u_core.u_clock_reset.u_rst_*_sync.stage_q*/RESET_B}]
  if {[llength $ends] == 0} {
    utl::error FLW 45 "no reset synchronizer pins found"
  }
  set_max_delay 15.0 -ignore_clock_latency -from [get_ports rst_n] -to $ends
  utl::info FLW 46 "release of rst_n bounded at [llength $ends] synchronizer pins during scan-mode hold repair"
}
