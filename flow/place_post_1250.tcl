# AFTER GLOBAL PLACEMENT, 1.25 GHZ GRADE
# As place_post.tcl, with the copies' D pins mended after cloning and every
# net checked for a driver at the end. The release keeps place_post.tcl as
# it was built.
set flow_dir [file dirname [info script]]
source [file join $flow_dir clone.tcl]
source [file join $flow_dir clone_mend.tcl]
source [file join $flow_dir scan_stitch.tcl]
source [file join $flow_dir spares.tcl]
check_driven
