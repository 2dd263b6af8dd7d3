# Pin order of a level's final database: one CSV row a pin with its side, layer and centre,
# and its index in the lane order file of its edge, if the level places one.
source flow/lib/pins.tcl
set level $::env(LEVEL)
source flow/$level/setup.tcl
read_db build/$level/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set lane_index {}
foreach {edge source} $::flow(pin_edges) {
  if {[file isfile $source]} {
    set index 0
    foreach pin [read_pin_order $source] {
      dict set lane_index $pin $index
      incr index
    }
  }
}

# Supply pins are straps over the block rather than edge pins, so they are left out
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set distances [list south [expr {$y - [$die yMin] / double($dbu)}] north [expr {[$die yMax] / double($dbu) - $y}] \
        west [expr {$x - [$die xMin] / double($dbu)}] east [expr {[$die xMax] / double($dbu) - $x}]]
      set side ""
      set nearest Inf
      foreach {name distance} $distances {
        if {$distance < $nearest} {
          set side $name
          set nearest $distance
        }
      }
      set along [expr {$side in {south north} ? $x : $y}]
      lappend rows [list $side $along [$bterm getName] [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] $x $y]
    }
  }
}

set handle [open $::env(PIN_FILE) w]
puts $handle "pin,direction,side,layer,x_um,y_um,lane_index"
foreach side {north east south west} {
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $side]] {
    lassign $row side along name direction layer x y
    set index [expr {[dict exists $lane_index $name] ? [dict get $lane_index $name] : ""}]
    puts $handle [format "%s,%s,%s,%s,%.3f,%.3f,%s" $name $direction $side $layer $x $y $index]
  }
}
close $handle
