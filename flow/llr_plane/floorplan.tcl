source flow/lib/flow.tcl
flow_begin 2_floorplan
read_netlist
read_constraints func

# DIE AND ROWS
initialize_floorplan -die_area $::flow(die) -core_area $::flow(core) -site $::kit(site)
source $::kit(platform)/openRoad/make_tracks.tcl
set dbu [[flow_block] getDbUnitsPerMicron]
set core [[flow_block] getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]

# SCAN FLOPS
swap_scan_flops scan_en

# REPLAY SRAMS
# The two halves of the replay memory stand side by side under the port strip, flush with the
# west and east core edges, pins facing the middle channel. The west one is mirrored.
set srams [get_cells -filter "ref_name == fakeram_256x64" *]
if {[llength $srams] != 2} {
  error "FLOW expected two replay SRAMs, found [llength $srams]"
}
foreach sram $srams {
  set name [get_full_name $sram]
  set orient [planned_orientation $name]
  if {$orient eq "MY"} {
    place_macro -macro_name $name -location [list $core_west $::flow(macro_y)] -orientation MY -exact
  } else {
    set x [expr {$core_west + floor(($core_east - $::flow(sram_width) - $core_west) / $::kit(site_width)) * $::kit(site_width)}]
    place_macro -macro_name $name -location [list $x $::flow(macro_y)] -orientation $orient -exact
  }
}

# KEEP-OUTS
# A hard blockage of one halo around each SRAM, clipped to the core
set halo $::flow(macro_halo)
set core_box [list $core_west [expr {[$core yMin] / double($dbu)}] $core_east [expr {[$core yMax] / double($dbu)}]]
foreach sram $srams {
  set box [[[flow_block] findInst [get_full_name $sram]] getBBox]
  create_blockage -region [list \
    [expr {max([$box xMin] / double($dbu) - $halo, [lindex $core_box 0])}] \
    [expr {max([$box yMin] / double($dbu) - $halo, [lindex $core_box 1])}] \
    [expr {min([$box xMax] / double($dbu) + $halo, [lindex $core_box 2])}] \
    [expr {min([$box yMax] / double($dbu) + $halo, [lindex $core_box 3])}]]
}
check_macro_placement
check_macro_pins_on_tracks

# TAPS
set tap [kit_cell TAPCELL [lindex $::flow(synth_vts) 0]]
tapcell -distance $::flow(tap_distance) -tapcell_master $tap -endcap_master $tap \
  -halo_width_x $halo -halo_width_y $halo

# POWER GRID
# Rails on M1 and M2, straps on M5 and M6, block pins on the M6 straps. The SRAMs' M4 supply
# bars are joined by M5 straps of their own.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name sram -macro -cells fakeram_256x64 -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen
check_supply_pins
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "FLOW $net grid is not connected"
  }
}

# ROWS BESIDE THE SRAMS
# The SRAM grid's halo cuts the core's M5 straps over each SRAM, and past the halo they begin
# again only at the first M6 strap of their own net: above the SRAMs, VSS's at 173.71 um and
# VDD's at 174.09. The VDD rail at 173.61, under the first row above the halo, crossed no strap
# over the SRAMs and was fed along the row from the straps beside them; in runs/24 a clock leaf
# buffer and registers at the east end of that row dropped 10.6 mV at sign-off (1.69%, limit 1%),
# where no other row dropped more than 2.6 mV. Each SRAM's keep-out is widened above and below
# to the first row whose two rails both cross an M5 strap of their net over the SRAM, and the
# taps are placed again with the rows cut that far from every SRAM (the tap halo is the same on
# both sides, so a row with straps may go too).
proc supply_boxes {net layer} {
  set boxes {}
  foreach swire [[[flow_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}
set rails {}
set straps {}
foreach net {VDD VSS} {
  dict set rails $net [supply_boxes $net M1]
  dict set straps $net [supply_boxes $net M5]
}
# The net of the rail at y (dbu), and whether an M5 strap of that net crosses it between x0 and x1
proc rail_strapped {rails straps y x0 x1} {
  foreach net {VDD VSS} {
    foreach box [dict get $rails $net] {
      lassign $box bx0 by0 bx1 by1
      if {$by0 <= $y && $y <= $by1 && $bx0 <= $x1 && $bx1 >= $x0} {
        foreach strap [dict get $straps $net] {
          lassign $strap sx0 sy0 sx1 sy1
          if {$sx0 >= $x0 && $sx1 <= $x1 && $sy0 <= $y && $y <= $sy1} {
            return 1
          }
        }
        return 0
      }
    }
  }
  error "FLOW no supply rail at y [expr {$y / double($dbu)}] um"
}
set row [expr {round($::kit(row_height) * $dbu)}]
set core_y0 [$core yMin]
set extra_rows 0
foreach sram $srams {
  set box [[[flow_block] findInst [get_full_name $sram]] getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set halo_dbu [expr {round($halo * $dbu)}]
  # Above: rows from the one on the halo's edge upward; below: downward from the halo's edge
  foreach side {above below} {
    if {$side eq "above"} {
      set edge [expr {$core_y0 + int(ceil(double([$box yMax] + $halo_dbu - $core_y0) / $row)) * $row}]
      set step $row
    } else {
      set edge [expr {$core_y0 + int(floor(double([$box yMin] - $halo_dbu - $core_y0) / $row)) * $row}]
      set step [expr {-$row}]
    }
    set y $edge
    while {![rail_strapped $rails $straps $y $x0 $x1] || ![rail_strapped $rails $straps [expr {$y + $step}] $x0 $x1]} {
      set y [expr {$y + $step}]
      if {abs($y - $edge) > 20 * $row} {
        error "FLOW no strapped row within 20 rows $side [get_full_name $sram]"
      }
    }
    if {$y != $edge} {
      set bx0 [expr {max([$box xMin] / double($dbu) - $halo, [lindex $core_box 0])}]
      set bx1 [expr {min([$box xMax] / double($dbu) + $halo, [lindex $core_box 2])}]
      create_blockage -region [list $bx0 [expr {min($edge, $y) / double($dbu)}] $bx1 [expr {max($edge, $y) / double($dbu)}]]
    }
    set rows_out [expr {abs($y - $edge) / $row}]
    set extra_rows [expr {max($extra_rows, $rows_out)}]
    puts [format "FLOW %s %s: %d unstrapped rows kept empty" [get_full_name $sram] $side $rows_out]
  }
}
if {$extra_rows > 0} {
  tapcell_ripup -tap_prefix TAP_ -endcap_prefix PHY_EDGE_
  tapcell -distance $::flow(tap_distance) -tapcell_master $tap -endcap_master $tap \
    -halo_width_x $halo -halo_width_y [expr {$halo + $extra_rows * $::kit(row_height)}]
  global_connect
}

# LANE PINS
lassign $::flow(pin_span) pins_west pins_east
place_edge_pins [read_pin_order $::flow(lane_pin_file)] south $::flow(pin_layer) $pins_west $pins_east

# CORE PINS
# West to east: the low halves of txq and drain over the west SRAM, the receive port, credit,
# clock, configuration and status in the middle, the high halves over the east SRAM.
set west_edge [expr {$core_west + $::flow(sram_width)}]
set east_edge [expr {$core_east - $::flow(sram_width)}]
set west_pins {}
set east_pins {}
foreach txq [port_bits txq_data*] drain [port_bits drain_data*] {
  set bit [regsub {.*\[(\d+)\]} $txq {\1}]
  if {$bit < 64} {
    lappend west_pins $drain $txq
  } else {
    lappend east_pins $txq $drain
  }
}
set middle_pins {}
foreach pattern {txq_valid txq_last txq_credit rxf_valid rxf_ready rxf_last rxf_good rxf_data* credit_valid credit_tag*
    head_tag* core_clk core_rst_n scan_en cfg_* sts_* scan_in* scan_out* drain_valid drain_last drain_ready} {
  lappend middle_pins {*}[port_bits $pattern]
}
place_edge_pins $west_pins north $::flow(pin_layer) $pins_west [expr {$west_edge - 0.5}]
place_edge_pins $middle_pins north $::flow(pin_layer) [expr {$west_edge + 0.5}] [expr {$east_edge - 0.5}]
place_edge_pins $east_pins north $::flow(pin_layer) [expr {$east_edge + 0.5}] $pins_east
check_pins_placed

report_design_area
save_stage 2_floorplan
flow_end
