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
