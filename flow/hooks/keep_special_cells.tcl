# SPECIAL CELLS
# The RTL places the clock muxes, clock gates, the forwarded-clock buffer and the output delay chains
# for their timing. Keep them from being removed or resized.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {(^|\.)u_cell$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
