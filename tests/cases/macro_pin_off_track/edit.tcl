# The first SRAM moves up by half an M4 track pitch, so that all its M4 pins lie between the
# tracks, as the flipped SRAMs did before the top's row was raised. The floorplan check must
# fail on macro pins.
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set layer [[ord::get_db_tech] findLayer M4]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set tracks [$grid getGridY]
    set half [expr {([lindex $tracks 1] - [lindex $tracks 0]) / 2}]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $half}]
    set moved 1
    break
  }
}
if {!$moved} {
  error "no macro to move"
}
