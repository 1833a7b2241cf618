# SUPPLY CONNECTIONS
# global_connect passes over dont_touch cells (the spares and their ties),
# so their supply pins stay on no net. Those cells are released for the
# connection and marked again after it.
proc open_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $open
}

proc connect_supplies {} {
  set released {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isDoNotTouch]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        $inst setDoNotTouch 0
        lappend released $inst
        break
      }
    }
  }
  global_connect
  foreach inst $released {
    $inst setDoNotTouch 1
  }
  set open [open_supply_pins]
  if {$open ne {}} {
    utl::error FLW 963 "[llength $open] supply pins on no net after global_connect: [lrange $open 0 4]"
  }
  utl::info FLW 964 "Supplies connected, [llength $released] dont_touch cells released for it."
}
