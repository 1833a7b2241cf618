# COPIES OF COPIED REGISTERS
# clone.tcl takes each round's sink lists before it clones any register of
# that round. A copy made early in a round is then missing from the list of
# the register that drives its D, and when that register is cloned later in
# the round its old buffer is removed and the copy's D is left on a net with
# no driver. Every copy must share D with the register that it was copied
# from, so a copy whose D net has no driver is moved onto the source's D
# net. A copy on another driven net is left alone, because the cloning of
# its driver may have given it a different copy of that driver.
set block [ord::get_db_block]
set mended 0
dict for {copy source} $source_of {
  if {$copy eq $source} {
    continue
  }
  set copy_d [[$block findInst $copy] findITerm D]
  set source_net [[[$block findInst $source] findITerm D] getNet]
  set copy_net [$copy_d getNet]
  if {$copy_net eq $source_net || ($copy_net ne "NULL" && [$copy_net getFirstOutput] ne "NULL")} {
    continue
  }
  $copy_d disconnect
  $copy_d connect $source_net
  if {$copy_net ne "NULL" && [llength [$copy_net getITerms]] == 0 && [llength [$copy_net getBTerms]] == 0} {
    odb::dbNet_destroy $copy_net
  }
  incr mended
}
utl::info FLW 944 "Moved the D pins of $mended register copies back onto their source's D net."

# No signal net may be left with loads and no driver. Cloning also leaves
# a register's own SI on the output of a removed buffer, which stitching
# then moves onto its chain, so the check runs once the chains exist.
proc check_driven {} {
  set undriven {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    if {[llength [$net getITerms]] && [$net getFirstOutput] eq "NULL"} {
      lappend undriven [$net getName]
    }
  }
  if {[llength $undriven]} {
    utl::error FLW 945 "[llength $undriven] nets have loads and no driver after cloning and stitching: [lrange $undriven 0 9]"
  }
}
