# AFTER DETAILED PLACEMENT
source [file join [file dirname [info script]] clone_report.tcl]

# SUPPLIES
# Repair buffers and the spares are created after the flow's global
# connection, and global_connect passes over the dont_touch spares, so every
# supply pin is tied here and none may stay open. check_power_grid then stops
# the stage (PSM-0069) when a shape or pin of a supply net is not reached.
source [file join [file dirname [info script]] supplies.tcl]
connect_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
