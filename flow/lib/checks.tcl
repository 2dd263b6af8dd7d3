# Every supply pin of every instance on a net of its kind
proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "FLOW [llength $open] supply pins unconnected: [lrange $open 0 9]"
  }
}

# Macros inside the core, on the manufacturing grid, fixed, and clear of each other
proc check_macro_placement {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "FLOW macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "FLOW macro $name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "FLOW macro $name is not fixed"
    }
    foreach {other_name other} $boxes {
      if {[$box xMin] < [lindex $other 2] && [lindex $other 0] < [$box xMax] && [$box yMin] < [lindex $other 3] && [lindex $other 1] < [$box yMax]} {
        error "FLOW macros $name and $other_name overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Orientation that ::flow(macro_orient) gives a macro instance
proc planned_orientation {name} {
  foreach {pattern orient} $::flow(macro_orient) {
    if {[string match $pattern $name]} {
      return $orient
    }
  }
  error "FLOW no planned orientation for $name"
}

# Cell counts by kind and Vt, and the SLVT share of standard cells
proc report_cell_mix {} {
  set counts {flops 0 buffers 0 logic 0 taps 0 macros 0}
  set vts {L 0 R 0 SL 0}
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    if {[string match TAPCELL* $name]} {
      dict incr counts taps
      continue
    }
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $name]} {
      dict incr counts flops
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
      dict incr counts buffers
    } else {
      dict incr counts logic
    }
    regexp {_ASAP7_75t_(\w+)$} $name -> vt
    dict incr vts $vt
    set area [expr {$area + [$master getArea] / double($dbu * $dbu)}]
  }
  set cells [expr {[dict get $counts flops] + [dict get $counts buffers] + [dict get $counts logic]}]
  set report $::flow(reports)/$::flow(stage)_cells.txt
  set handle [open $report w]
  puts $handle [format "standard cells %d (flops and clock gates %d, buffers and inverters %d, logic %d)" \
    $cells [dict get $counts flops] [dict get $counts buffers] [dict get $counts logic]]
  puts $handle [format "taps %d, macros %d, standard cell area %.1f um2" [dict get $counts taps] [dict get $counts macros] $area]
  puts $handle [format "Vt: LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" [dict get $vts L] [dict get $vts R] [dict get $vts SL] \
    [expr {100.0 * [dict get $vts SL] / $cells}]]
  close $handle
  puts [exec cat $report]
}

# Every connected signal pin of every macro and block crosses a routing track of its layer in
# the layer's preferred direction. A pin between two tracks has no access point for the
# detailed router (DRT-0418 and then DRT-0255), as a flipped macro whose height is no whole
# number of track pitches shows.
proc off_track_macro_pins {} {
  set block [ord::get_db_block]
  set off {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] origin_x origin_y
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
      error "FLOW macro [$inst getName] in orientation $orient, which this check does not handle"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set crossed 0
      set shapes 0
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          set layer [$geometry getTechLayer]
          if {[$layer getType] ne "ROUTING"} {
            continue
          }
          incr shapes
          set x0 [$geometry xMin]
          set x1 [$geometry xMax]
          set y0 [$geometry yMin]
          set y1 [$geometry yMax]
          if {$orient in {MY R180}} {
            lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
          }
          if {$orient in {MX R180}} {
            lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
          }
          set grid [$block findTrackGrid $layer]
          if {[$layer getDirection] eq "HORIZONTAL"} {
            set low [expr {$origin_y + $y0}]
            set high [expr {$origin_y + $y1}]
            set tracks [$grid getGridY]
          } else {
            set low [expr {$origin_x + $x0}]
            set high [expr {$origin_x + $x1}]
            set tracks [$grid getGridX]
          }
          foreach track $tracks {
            if {$track >= $low && $track <= $high} {
              set crossed 1
              break
            }
          }
          if {$crossed} {
            break
          }
        }
        if {$crossed} {
          break
        }
      }
      if {$shapes == 0 || !$crossed} {
        lappend off "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $off
}

proc check_macro_pins_on_tracks {} {
  set off [off_track_macro_pins]
  if {[llength $off]} {
    error "FLOW [llength $off] macro pins cross no routing track: [lrange $off 0 4]"
  }
}
