source flow/lib/kit.tcl
source flow/lib/checks.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl

set level $::env(LEVEL)
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/$level/setup.tcl"}]
source $settings
read_db $::env(CHECK_DB)

# A bad case may edit the database before it is checked.
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failed 0

proc result {item ok detail} {
  puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr ::failed
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set core [box_of [$block getCoreArea]]
set die [box_of [$block getDieArea]]
set hardened [expr {[info exists ::flow(blocks)] ? $::flow(blocks) : {}}]

# UTILIZATION
# Cells, taps and kit macros over the level's own region, which is the core unless the
# settings name rectangles (um) for it
set region {}
if {[info exists ::flow(own_region)]} {
  foreach rect $::flow(own_region) {
    lappend region [lmap value $rect {expr {round($value * $dbu)}}]
  }
} else {
  lappend region $core
}
set region_area 0.0
foreach rect $region {
  lassign $rect x0 y0 x1 y1
  set region_area [expr {$region_area + double($x1 - $x0) * ($y1 - $y0)}]
}
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $hardened || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  foreach rect $region {
    lassign $rect rx0 ry0 rx1 ry1
    if {$x >= $rx0 && $x < $rx1 && $y >= $ry0 && $y < $ry1} {
      set used [expr {$used + double($x1 - $x0) * ($y1 - $y0)}]
      break
    }
  }
}
set utilization [expr {$used / $region_area}]
lassign $::flow(utilization_band) low high
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of %.0f um2, band %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {$region_area / $dbu / $dbu}] [expr {100 * $low}] [expr {100 * $high}]]

# MACROS AND KEEP-OUTS
set halo [expr {round($::flow(macro_halo) * $dbu)}]
set blockages [lmap blockage [$block getBlockages] {box_of [$blockage getBBox]}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $hardened} {
    continue
  }
  set orient [$inst getOrient]
  set planned [planned_orientation $name]
  result orientation [expr {$orient eq $planned}] "$name $orient, planned $planned"

  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  set keepout [list [expr {max($x0 - $halo, [lindex $core 0])}] [expr {max($y0 - $halo, [lindex $core 1])}] \
    [expr {min($x1 + $halo, [lindex $core 2])}] [expr {min($y1 + $halo, [lindex $core 3])}]]
  set covered 0
  foreach box $blockages {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 <= [lindex $keepout 0] && $by0 <= [lindex $keepout 1] && $bx1 >= [lindex $keepout 2] && $by1 >= [lindex $keepout 3]} {
      set covered 1
    }
  }
  # A level whose settings say so keeps its halos by cut rows alone.
  if {![info exists ::flow(halo_by_rows)] || !$::flow(halo_by_rows)} {
    result keep-out $covered "$name halo of $::flow(macro_halo) um is a placement blockage"
  }
  set rows 0
  foreach row [$block getRows] {
    incr rows [overlaps [box_of [$row getBBox]] $keepout]
  }
  # A global placement may still overlap the halo, so only fixed cells are counted. With no
  # row left inside it, legalization keeps every other cell out. Macros may stand back to back.
  set intruders 0
  foreach other [$block getInsts] {
    if {$other ne $inst && ![[$other getMaster] isBlock] && [$other getPlacementStatus] in {FIRM LOCKED COVER}} {
      incr intruders [overlaps [box_of [$other getBBox]] $keepout]
    }
  }
  result halo-clear [expr {$rows == 0 && $intruders == 0}] "$name: $rows rows and $intruders fixed cells inside the halo"
}

# MACRO PINS ON TRACKS
# Every signal pin of a kit macro or hardened block must cross a routing track of its layer,
# in the macro's own orientation. Pins between tracks stopped the top's detailed router.
set off_track [off_track_macro_pins]
result macro-pins-on-track [expr {[llength $off_track] == 0}] "[llength $off_track] macro pins cross no track [lrange $off_track 0 2]"

# PINS
# Each edge takes the port bits of a pin-order file, or those that match a list of patterns,
# and the edge given * takes the rest.
set planned_edge {}
set edge_patterns {}
set rest_edge ""
foreach {edge source} $::flow(pin_edges) {
  if {$source eq "*"} {
    set rest_edge $edge
  } elseif {[file isfile $source]} {
    foreach pin [read_pin_order $source] {
      dict set planned_edge $pin $edge
    }
  } else {
    lappend edge_patterns $edge $source
  }
}
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set name [$bterm getName]
  set edge $rest_edge
  foreach {pattern_edge patterns} $edge_patterns {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $pattern_edge
      }
    }
  }
  if {[dict exists $planned_edge $name]} {
    set edge [dict get $planned_edge $name]
  }
  set layer [expr {[llength $::flow(pin_layer)] == 1 ? $::flow(pin_layer) : [dict get $::flow(pin_layer) $edge]}]
  set found {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_of $box] x0 y0 x1 y1
      set side [expr {$y0 == [lindex $die 1] ? "south" : $y1 == [lindex $die 3] ? "north" : $x0 == [lindex $die 0] ? "west" : $x1 == [lindex $die 2] ? "east" : "inside"}]
      lappend found $side [[$box getTechLayer] getName]
    }
  }
  if {$found ne [list $edge $layer]} {
    lappend misplaced "$name at {$found}, planned $edge $layer"
  }
}
result pins [expr {[llength $misplaced] == 0}] "[expr {$pins - [llength $misplaced]}] of $pins on their planned edge and layer"
foreach line [lrange $misplaced 0 9] {
  puts "      $line"
}

# SCAN
set scan 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
    set allowed 0
    foreach pattern $::flow(non_scan_allowed) {
      set allowed [expr {$allowed || [string match $pattern $master]}]
    }
    if {!$allowed} {
      lappend plain "[$inst getName] ($master)"
    }
  }
}
result scan-flops [expr {$scan > 0 && [llength $plain] == 0}] "$scan scan flops, [llength $plain] other flops"
foreach line [lrange $plain 0 9] {
  puts "      $line"
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through SI pins and buffers to its own scan_out
# port. It must hold flops of one clock domain and must not end on a synchronizer's first
# stage, and every scan flop must be on exactly one chain.
set chains [trace_scan_chains]
set open {}
set mixed {}
set first_stage_ends {}
set on_chain {}
foreach index [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $index] flops end
  set clocks [lsort -unique [lmap inst $flops {clock_source $inst}]]
  puts [format "      chain %-3d %-10s %5d flops, to %s" $index [join $clocks ,] [llength $flops] $end]
  if {$end ne "scan_out\[$index\]"} {
    lappend open "chain $index ends at $end"
  }
  if {[llength $clocks] > 1} {
    lappend mixed "chain $index: $clocks"
  }
  if {[llength $flops] && [sync_first_stage [lindex $flops end]]} {
    lappend first_stage_ends "chain $index: [[lindex $flops end] getName]"
  }
  foreach inst $flops {
    dict incr on_chain $inst
  }
}
set scan_flops [scan_flops]
set off_chain [lmap inst $scan_flops {expr {[dict exists $on_chain $inst] ? [continue] : [$inst getName]}}]
set first_stages [llength [lmap inst $scan_flops {expr {[sync_first_stage $inst] ? $inst : [continue]}}]]
result chain-ports [expr {[dict size $chains] > 0 && [llength $open] == 0}] "[dict size $chains] chains, [llength $open] not reaching their own scan_out port"
foreach line [lrange $open 0 9] {
  puts "      $line"
}
result chain-domains [expr {[llength $mixed] == 0}] "[llength $mixed] chains with more than one clock domain"
foreach line [lrange $mixed 0 9] {
  puts "      $line"
}
result chain-flops [expr {[llength $off_chain] == 0 && [dict size $on_chain] == [llength $scan_flops]}] \
  "[dict size $on_chain] of [llength $scan_flops] scan flops on a chain"
foreach line [lrange $off_chain 0 9] {
  puts "      $line"
}
result chain-ends [expr {[llength $first_stage_ends] == 0}] \
  "chains ending on a synchronizer first stage: [llength $first_stage_ends] (of $first_stages first stages)"
foreach line $first_stage_ends {
  puts "      $line"
}

# ROUTING LAYERS
# The limits of the specification name the top signal and supply layers of the level.
set handle [open signoff/$level.limits.toml]
set limits [read $handle]
close $handle
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
result layer-setting [expr {$::flow(max_layer) eq $top_layer}] "flow routes up to $::flow(max_layer), limit $top_layer"
set above {}
foreach net [$block getNets] {
  set limit [expr {[$net isSpecial] ? $supply_level : $top_level}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        lappend above "[$net getName] on [$layer getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [odb::dbWire_getShapes $wire] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        lappend above "[$net getName] on [$layer getName]"
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $limit} {
          lappend above "pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}
set above [lsort -unique $above]
result layers [expr {[llength $above] == 0}] "signals up to $top_layer, supplies up to $top_supply_layer: [llength $above] shapes above"
foreach line [lrange $above 0 9] {
  puts "      $line"
}

if {$failed} {
  puts "check_floorplan: $failed checks failed on $::env(CHECK_DB)"
  exit 1
}
puts "check_floorplan: all checks passed on $::env(CHECK_DB)"
