# Registers of one clock and the clock gates that drive them, as odb instances
proc clock_domain_cells {clock} {
  set cells {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    lappend cells $inst
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend cells [$iterm getInst]
      }
    }
  }
  return [lsort -unique $cells]
}

# The flop that a port reaches, directly or through one buffer or inverter, as a list of the
# port's block pin and the odb instance; ports with no such flop are left out.
proc port_registers {ports} {
  set found {}
  foreach port $ports {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set flop ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        set flop $inst
        break
      }
      if {[regexp {^(BUF|INV)} $master]} {
        set other [expr {[$iterm isInputSignal] ? [$inst findITerm Y] : [$inst findITerm A]}]
        foreach next [[$other getNet] getITerms] {
          if {[string match SDF* [[[$next getInst] getMaster] getName]]} {
            set flop [$next getInst]
            break
          }
        }
      }
    }
    if {$flop ne ""} {
      lappend found $bterm $flop
    }
  }
  return $found
}

# Total area of odb instances, in dbu squared
proc cells_area {cells} {
  set area 0
  foreach inst $cells {
    set area [expr {$area + [[$inst getMaster] getArea]}]
  }
  return $area
}

# Move cells into a box {x0 y0 x1 y1} (dbu) on whole rows, each keeping its rank in x and
# in y from the current placement, so that the box is filled evenly in the same order.
proc spread_in_box {cells box} {
  lassign $box x0 y0 x1 y1
  set row [expr {round($::kit(row_height) * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set rows [expr {($y1 - $y0) / $row}]
  set count [llength $cells]
  set rank 0
  foreach inst [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $cells] {
    dict set new_x $inst [expr {$x0 + round(double($rank) / $count * ($x1 - $x0 - [[$inst getMaster] getWidth]))}]
    incr rank
  }
  set rank 0
  foreach inst [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $cells] {
    dict set new_y $inst [expr {$y0 + int(double($rank) / $count * $rows) * $row}]
    incr rank
  }
  foreach inst $cells {
    $inst setLocation [dict get $new_x $inst] [dict get $new_y $inst]
  }
}

# Move each port register under its pin, in a band of rows from y0 (dbu) along the north or
# south edge. Registers of neighbouring pins take successive rows, so that a bus spreads over
# the whole band. Returns the instances moved.
proc place_under_pins {pairs y0 rows} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [expr {round($::kit(row_height) * [$block getDbUnitsPerMicron])}]
  set by_x {}
  foreach {bterm inst} $pairs {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend by_x [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
  }
  set moved {}
  set index 0
  foreach pair [lsort -integer -index 0 $by_x] {
    lassign $pair x inst
    set width [[$inst getMaster] getWidth]
    set x [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}]
    $inst setLocation $x [expr {$y0 + ($index % $rows) * $row}]
    lappend moved $inst
    incr index
  }
  return $moved
}
