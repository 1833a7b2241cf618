# AFTER GLOBAL PLACEMENT
# Clone first, so that the copies join the chains that are stitched next.
# The spares come last and stay off the chains.
set flow_dir [file dirname [info script]]
source [file join $flow_dir clone.tcl]
source [file join $flow_dir scan_stitch.tcl]
source [file join $flow_dir spares.tcl]
