# HOLD MENDS
# repair_timing can leave a hold miss where the driver's own setup slack bars
# a buffer, as on a scan hop from a setup-critical flop's QN into a branch
# that useful skew made later (u_row/row_phase to a transpose entry's SI,
# -21.2 ps at FF after the tree's repair). A missing endpoint whose setup
# slack is at least 2.5 times its hold miss plus 5 ps gets a cell ahead of
# its pin (a BUFx2 for a miss of up to 5 ps, an HB1 delay cell beyond), and
# the design is timed again after each round, for up to four rounds. Mending
# up to the repair's margin instead took 382 cells and 4.3 ps of setup on the
# second floorplan's tree.
proc mend_hold {update} {
  set block [ord::get_db_block]
  set mended 0
  for {set round 1} {$round <= 4} {incr round} {
    # The path ends are read before any other query retimes the design.
    set missing {}
    foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint] {
      lappend missing [get_property $end endpoint]
    }
    set pins {}
    foreach pin $missing {
      set setup [get_property $pin slack_max]
      set shortfall [expr {-[get_property $pin slack_min]}]
      if {![$pin is_top_level_port] && $setup ne "INF" && $setup >= 2.5 * $shortfall + 5} {
        lappend pins [list $pin [expr {$shortfall <= 5 ? "BUFx2_ASAP7_75t_SL" : "HB1xp67_ASAP7_75t_R"}]]
      }
    }
    if {$pins eq {}} {
      break
    }
    foreach entry $pins {
      lassign $entry pin cell
      set inst [sta::sta_to_db_inst [$pin instance]]
      set box [$inst getBBox]
      insert_buffer -buffer_cell $cell -load_pins $pin \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name hold_mend_${round} -net_name hold_mend_${round}_net
      incr mended
    }
    uplevel #0 $update
    utl::info FLW 966 [format "Hold mend round %d: %d delay cells, hold WNS %.1f ps slow, %.1f ps fast" \
      $round [llength $pins] [expr {[sta::worst_slack_scene slow min] * 1e12}] \
      [expr {[sta::worst_slack_scene fast min] * 1e12}]]
  }
  return $mended
}
