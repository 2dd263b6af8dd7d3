source flow/lib/flow.tcl
flow_begin 2_floorplan

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc masters_of {name} {
  return [lmap inst [[flow_block] getInsts] {expr {[[$inst getMaster] getName] eq $name ? $inst : [continue]}}]
}

# DESIGN
read_netlist
read_constraints func

# DIE AND ROWS
# The die is the L outline itself, so rows, pins, grid and routing all stay out of the notch.
set width $::flow(die_width)
set height $::flow(die_height)
set notch_x [expr {$width * (1.0 - [lindex $::flow(notch) 0])}]
set notch_y [expr {$height * (1.0 - [lindex $::flow(notch) 1])}]
set die [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]

set row $::kit(row_height)
set site $::kit(site_width)
set margin $::flow(core_margin)
set core_west [snap_up $margin $site]
set core_south [snap_up $margin $row]
set core_east [snap_down [expr {$width - $margin}] $site]
set core_north [snap_down [expr {$height - $margin}] $row]
set core_notch_x [snap_down [expr {$notch_x - $margin}] $site]
set core_notch_y [snap_down [expr {$notch_y - $margin}] $row]
set core [list $core_west $core_south $core_east $core_south $core_east $core_notch_y \
  $core_notch_x $core_notch_y $core_notch_x $core_north $core_west $core_north]

initialize_floorplan -site $::kit(site) -die_area $die -core_area $core
source $::kit(platform)/openRoad/make_tracks.tcl
set dbu [[flow_block] getDbUnitsPerMicron]

# SCAN FLOPS
swap_scan_flops scan_en

# PLANES
# Each plane is told by the tx clock port that reaches it. Planes 0 to 3 go west to east,
# centred, lane pins south.
set planes {}
foreach inst [masters_of [lindex $::flow(blocks) 0]] {
  set index -1
  foreach bterm [[[$inst findITerm tx_clk] getNet] getBTerms] {
    regexp {^plane([0-9]+)_tx_clk$} [$bterm getName] -> index
  }
  if {$index < 0} {
    error "FLOW no planeP_tx_clk port reaches [$inst getName]"
  }
  lappend planes [list $index $inst]
}
set planes [lsort -integer -index 0 $planes]
if {[llength $planes] != 4} {
  error "FLOW expected four planes, found [llength $planes]"
}

set macro_grid 0.432                    ;# site and M5 track grids
set plane_master [[lindex $planes 0 1] getMaster]
set plane_width [expr {[$plane_master getWidth] / double($dbu)}]
set plane_height [expr {[$plane_master getHeight] / double($dbu)}]
set plane_pitch [snap_up [expr {$plane_width + $::flow(plane_gap)}] $macro_grid]
set span [expr {3 * $plane_pitch + $plane_width}]
set plane_x [snap_down [expr {($width - $span) / 2.0}] $macro_grid]
set plane_y [snap_up $::flow(plane_strip) $row]
if {$plane_pitch - $plane_width > $::flow(plane_gap_max) || $plane_x < $core_west || $plane_x + $span > $core_east} {
  error [format "FLOW planes of %.2f um leave channels of %.2f um" $plane_width [expr {$plane_pitch - $plane_width}]]
}
foreach entry $planes {
  set x [expr {$plane_x + [lindex $entry 0] * $plane_pitch}]
  place_macro -macro_name [[lindex $entry 1] getName] -location [list $x $plane_y] -orientation R0 -exact
}
set plane_top [expr {$plane_y + $plane_height}]
if {$plane_x + $span > $notch_x && $plane_top > $core_notch_y} {
  error [format "FLOW planes of %.2f um end at %.2f um, above the notch at %.2f um" $plane_height $plane_top $notch_y]
}

# REORDER SRAMS
# Both banks' SRAMs of one beat face each other across a logic channel, bank 0 with its pins
# east and bank 1 with its pins west. Neighbouring beats stand back to back. Both are flipped
# upside down, so the read data leaves at the top towards the output stage and the write data
# and controls enter low, near the frame buffers.
set srams {}
foreach inst [masters_of [lindex $::flow(macros) 0]] {
  if {![regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank] || ![regexp {g_beat\\?\[([0-9]+)\\?\]} [$inst getName] -> beat]} {
    error "FLOW no bank and beat in the name of [$inst getName]"
  }
  lappend srams [list [expr {2 * $beat + $bank}] $inst]
}
set srams [lsort -integer -index 0 $srams]
set sram_master [[lindex $srams 0 1] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set beats [expr {[llength $srams] / 2}]
set row_west [expr {$core_west + $::flow(sram_edge)}]
set channel [expr {($core_notch_x - $::flow(sram_edge) - $row_west - 2 * $beats * $sram_width) / $beats}]
set sram_y [snap_up [expr {$plane_top + $::flow(sram_band)}] [expr {8 * $row}]]
if {$sram_y + $sram_height > $core_north - 10.0} {
  error "FLOW the SRAM row at $sram_y um leaves no room under the north edge"
}
# Flipped, the SRAM's M4 pins fall between the M4 tracks, since its height is an odd number
# of half pitches: the row is raised by the part of a pitch that puts the first pin's centre
# on a track. Both orientations flip the same way in y, so one shift serves all.
proc track_shift {master orientation layer} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pitch [expr {round([lindex [layer_tracks $layer] 1] * $dbu) - round([lindex [layer_tracks $layer] 0] * $dbu)}]
  set first [expr {round([lindex [layer_tracks $layer] 0] * $dbu)}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set geometry [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      break
    }
  }
  if {[[$geometry getTechLayer] getName] ne $layer} {
    error "FLOW [$master getName] has its first pin on [[$geometry getTechLayer] getName], not $layer"
  }
  set centre [expr {([$geometry yMin] + [$geometry yMax]) / 2}]
  if {$orientation in {MX R180}} {
    set centre [expr {[$master getHeight] - $centre}]
  }
  return [expr {(($first - $centre) % $pitch + $pitch) % $pitch / double($dbu)}]
}
set sram_y [expr {$sram_y + [track_shift $sram_master R180 $::flow(pin_layer_horizontal)]}]

set x $row_west
foreach entry $srams {
  set x [snap_up $x $macro_grid]
  set orientation [expr {[lindex $entry 0] % 2 ? "MX" : "R180"}]
  place_macro -macro_name [[lindex $entry 1] getName] -location [list $x $sram_y] -orientation $orientation -exact
  set x [expr {$x + $sram_width + ([lindex $entry 0] % 2 ? 0.0 : $channel)}]
}

# Back to back, two SRAMs stand 0.128 um apart, since the width is not a multiple of the grid.
# The detailed router took that sliver for a channel and left M4 spacing violations against
# both macros, so it is closed on every layer that the SRAM obstructs.
set sram_layers {}
foreach obstruction [$sram_master getObstructions] {
  set layer [$obstruction getTechLayer]
  if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && $layer ni $sram_layers} {
    lappend sram_layers $layer
  }
}
set boxes {}
foreach entry $srams {
  set box [[lindex $entry 1] getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set boxes [lsort -integer -index 0 $boxes]
set slivers 0
for {set i 1} {$i < [llength $boxes]} {incr i} {
  lassign [lindex $boxes [expr {$i - 1}]] west_x0 west_y0 west_x1 west_y1
  lassign [lindex $boxes $i] east_x0 east_y0 east_x1 east_y1
  if {$east_x0 > $west_x1 && $east_x0 - $west_x1 < $::flow(macro_halo) * $dbu} {
    foreach layer $sram_layers {
      odb::dbObstruction_create [flow_block] $layer $west_x1 [expr {max($west_y0, $east_y0)}] \
        $east_x0 [expr {min($west_y1, $east_y1)}]
    }
    incr slivers
  }
}
puts "FLOW closed $slivers slivers between SRAMs on [llength $sram_layers] layers"

foreach inst [[flow_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
check_macro_placement
check_macro_pins_on_tracks

# STARTING UTILIZATION
# The top's cells and SRAMs over its own region: the die above the planes, west of the notch
# and in the strip under it.
set cell_area 0.0
set sram_area 0.0
foreach inst [[flow_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master getName] in $::flow(blocks)} {
    continue
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set region [expr {$notch_x * ($height - $plane_top) + ($width - $notch_x) * ($notch_y - $plane_top)}]
set handle [open $::flow(reports)/2_floorplan_region.txt w]
puts $handle [format "region %.0f um2 above %.2f um, cells %.0f um2, SRAMs %.0f um2, utilization %.1f%%" \
  $region $plane_top $cell_area $sram_area [expr {100.0 * ($cell_area + $sram_area) / $region}]]
close $handle

# TAPS
set halo $::flow(macro_halo)
set tap [kit_cell TAPCELL [lindex $::flow(synth_vts) 0]]
tapcell -distance $::flow(tap_distance) -tapcell_master $tap -endcap_master $tap \
  -halo_width_x $halo -halo_width_y $halo

# POWER GRID
# Rails on M1 and M2 and straps on M5 and M6 as in the plane, M7 straps across the planes'
# M6 supply pins, and an M8/M9 mesh whose crossings take the bumps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The mesh repeats every mesh_pitch, VSS first and VDD half a pitch later. Its first VSS strap
# is centred on the VSS bump column, and the bump grid is an odd number of half pitches, so
# that each rail's bumps land on straps of their own net.
set mesh_width $::flow(mesh_width)
set mesh_pitch $::flow(mesh_pitch)
set mesh_spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]
set mesh_offset [expr {fmod($::flow(bump_origin), $mesh_pitch)}]
set steps [expr {$::flow(bump_pitch) / $mesh_pitch}]
if {abs($steps - round($steps)) > 1e-6 || int(round($steps)) % 2 == 0} {
  error "FLOW bump pitch $::flow(bump_pitch) um puts the other rail's bumps off its straps at a mesh pitch of $mesh_pitch um"
}
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $::flow(m7_width) -pitch $::flow(m7_pitch) -offset 2.0 \
  -spacing [expr {$::flow(m7_pitch) / 2.0 - $::flow(m7_width)}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [expr {$mesh_offset - $core_south}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [expr {$mesh_offset - $core_west}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 and V8 arrays break the deck's cut spacing, so both get a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::flow(cut_pitch_m6_m7)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::flow(cut_pitch_m8_m9)

define_pdn_grid -name sram -macro -cells [lindex $::flow(macros) 0] -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid sram -layers {M4 M5}

define_pdn_grid -name plane -macro -cells [lindex $::flow(blocks) 0] -halo {0 0 0 0}
add_pdn_connect -grid plane -layers {M6 M7} -cut_pitch $::flow(cut_pitch_m6_m7)
pdngen
check_supply_pins

# The platform gives M8 and M9 no resistance, which stops the grid analysis. These are the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals -error_file $::flow(reports)/grid_$net.txt
}

# BUMPS
# Each bump stands where an M9 strap crosses an M8 strap of its own net. The list is what the
# IR analysis at sign-off takes as its sources.
# The bumps of both rails lie on a grid of half the bump pitch from the first VSS bump.
proc on_bump_grid {coordinate} {
  set half [expr {$::flow(bump_pitch) / 2.0}]
  set rest [expr {fmod($coordinate - $::flow(bump_origin) + 1000 * $half, $half)}]
  return [expr {min($rest, $half - $rest) < 1e-3}]
}
set handle [open $::flow(reports)/bumps.txt w]
foreach net {VDD VSS} {
  set vertical {}
  set horizontal {}
  foreach swire [[[flow_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      set box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      if {$layer eq "M9"} {
        lappend vertical $box
      } elseif {$layer eq "M8"} {
        lappend horizontal $box
      }
    }
  }
  foreach strap $vertical {
    lassign $strap x0 y0 x1 y1
    foreach cross $horizontal {
      lassign $cross u0 v0 u1 v1
      set x [expr {($x0 + $x1) / 2.0 / $dbu}]
      set y [expr {($v0 + $v1) / 2.0 / $dbu}]
      set on_grid [expr {[on_bump_grid $x] && [on_bump_grid $y]}]
      if {$on_grid && $u0 <= $x0 && $u1 >= $x1 && $v0 >= $y0 && $v1 <= $y1} {
        puts $handle [format "%s M9 %.3f %.3f" $net [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($v0 + $v1) / 2.0 / $dbu}]]
      }
    }
  }
}
close $handle

# LANE PINS
# Each lane port stands right under the plane pin that it feeds or that drives it, on the
# pin's layer and track, so the order is that of the committed pin-order file.
set lane_pins [read_pin_order $::flow(lane_pin_file)]
foreach entry $planes {
  set inst [lindex $entry 1]
  set last_x -1
  foreach name $lane_pins {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getBTerms]] != 1} {
      error "FLOW [$inst getName]/$name does not reach exactly one top port"
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {$x <= $last_x} {
      error "FLOW [$inst getName] lane pins are not in the order of $::flow(lane_pin_file)"
    }
    set last_x $x
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set port [[lindex [[$iterm getNet] getBTerms] 0] getName]
    place_pin -pin_name $port -layer $layer -location [list $x 0] -pin_size {0.024 0.240} \
      -force_to_die_boundary -placed_status
  }
}

# NORTH PINS
# core_clk and core_rst_n sit mid-way west of the notch. Host bits alternate transmit and
# receive, bit 0 at the west end, so each beat lies over its own SRAM channel.
set clock_x [snap_down [expr {$notch_x / 2.0}] 0.048]
place_edge_pins {core_clk core_rst_n} north $::flow(pin_layer_vertical) [expr {$clock_x - 0.5}] [expr {$clock_x + 0.5}]
set host_pins {}
foreach tx [port_bits host_tx_data*] rx [port_bits host_rx_data*] {
  lappend host_pins $tx $rx
}
set half [expr {[llength $host_pins] / 2}]
place_edge_pins [concat [lrange $host_pins 0 [expr {$half - 1}]] host_tx_valid host_tx_ready] north \
  $::flow(pin_layer_vertical) 4.0 [expr {$clock_x - 2.0}]
place_edge_pins [concat host_rx_valid host_rx_ready [lrange $host_pins $half end]] north \
  $::flow(pin_layer_vertical) [expr {$clock_x + 2.0}] [expr {$notch_x - 4.0}]

# WEST PINS
# APB beside the SRAM row and the top's own scan ports beside plane 0, evenly spread on M4
proc place_west_pins {pins from to} {
  set step [expr {($to - $from) / double([llength $pins])}]
  set k 0
  foreach pin $pins {
    place_pin -pin_name $pin -layer $::flow(pin_layer_horizontal) -location [list 0 [expr {$from + ($k + 0.5) * $step}]] \
      -pin_size {0.240 0.024} -force_to_die_boundary -placed_status
    incr k
  }
}
set top_scan {scan_en}
for {set chain 0} {$chain < 9} {incr chain} {
  lappend top_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_west_pins [port_bits apb_*] [expr {$plane_top + 4.0}] [expr {$height - 4.0}]
place_west_pins $top_scan [expr {$plane_y + 4.0}] [expr {$plane_top - 4.0}]

# SOUTH PINS BETWEEN THE PLANES
# A plane's scan ports go on the south edge in the channel east of it, on the way up to
# its north-edge scan pins.
foreach entry $planes {
  set plane [lindex $entry 0]
  set east [expr {[[[lindex $entry 1] getBBox] xMax] / double($dbu)}]
  set scan_pins {}
  for {set chain [expr {9 + 8 * $plane}]} {$chain < 17 + 8 * $plane} {incr chain} {
    lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  place_edge_pins $scan_pins south $::flow(pin_layer_vertical) [expr {$east + 1.0}] \
    [expr {min($east + $plane_pitch - $plane_width - 1.0, $core_east)}]
}
check_pins_placed

# NOTCH EDGES
# The detailed router took the last M4 track inside the notch's west edge for one net and left
# a spacing violation against the die outline above the notch's inner corner. A band along both
# of the notch's edges is closed on every routing layer. No row, pin or grid strap reaches it.
set band $::flow(notch_band)
if {$notch_x - $band <= $core_notch_x || $notch_y - $band <= $core_notch_y} {
  error "FLOW a notch band of $band um reaches the core"
}
set notch_boxes [list \
  [list [expr {$notch_x - $band}] [expr {$notch_y - $band}] $notch_x $height] \
  [list $notch_x [expr {$notch_y - $band}] $width $notch_y]]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  foreach box $notch_boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbObstruction_create [flow_block] $layer $x0 $y0 $x1 $y1
  }
}
foreach bterm [[flow_block] getBTerms] {
  set box [$bterm getBBox]
  foreach notch_box $notch_boxes {
    lassign [lmap value $notch_box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      error "FLOW pin [$bterm getName] lies in the notch band"
    }
  }
}

report_design_area
save_stage 2_floorplan
flow_end
