source flow/lib/flow.tcl

# GLOBAL PLACEMENT
if {$::env(PLACE_STEP) eq "global"} {
  flow_begin 3_1_gplace
  load_stage 2_floorplan
  set ::flow_scan_en_free 1
  read_constraints func
  set_wire_model
  set_latency_estimate
  check_constraints

  # PORT BUFFERS
  buffer_ports -inputs -outputs -buffer_cell [kit_cell BUFx2 [lindex $::flow(synth_vts) 0]]

  global_placement -skip_io -timing_driven -density $::flow(density)

  # LANE BAND
  # The lane-clocked registers (capture, receive buffer write sides, transmit read side and
  # output registers) and their clock gates are moved into a band along the south edge so
  # that the lane clock trees stay short. Lane 0 takes the west, transmit the middle and lane
  # 1 the east, as their pins do, each in a width that follows its area.
  set dbu [[flow_block] getDbUnitsPerMicron]
  set core [[flow_block] getCoreArea]
  set row [expr {round($::kit(row_height) * $dbu)}]
  set groups {}
  foreach clock {rx0_clk tx_clk rx1_clk} {
    lappend groups [clock_domain_cells $clock]
  }
  set lane_area [cells_area [concat {*}$groups]]
  set band_rows [expr {int(ceil($lane_area / double([$core dx]) / $::flow(lane_band_fill) / $row))}]
  set band_top [expr {[$core yMin] + $band_rows * $row}]
  set held {}
  set west [$core xMin]
  foreach cells $groups {
    set east [expr {$west + round(double([$core dx]) * [cells_area $cells] / $lane_area)}]
    spread_in_box $cells [list $west [$core yMin] $east $band_top]
    lappend held {*}$cells
    set west $east
  }
  puts [format "FLOW lane band: %d cells, %.1f um2, %d rows" [llength $held] [expr {$lane_area / double($dbu * $dbu)}] $band_rows]

  # PORT STRIP
  # The core-side port registers go into the strip between the SRAMs and the north edge,
  # each under its own pin.
  set strip_bottom [expr {round(($::flow(macro_y) + $::flow(sram_height) + $::flow(macro_halo)) * $dbu)}]
  set strip_rows [expr {([$core yMax] - $strip_bottom) / $row}]
  set ports [get_ports {txq_* rxf_* drain_* credit_* head_tag[*] cfg_* sts_*}]
  set strip [place_under_pins [port_registers $ports] [expr {[$core yMax] - $strip_rows * $row}] $strip_rows]
  lappend held {*}$strip
  puts "FLOW port strip: [llength $strip] registers in $strip_rows rows"

  # The held cells stay fixed while the rest is placed again around them, and are
  # legalized with it.
  foreach inst $held {
    $inst setPlacementStatus FIRM
  }
  global_placement -skip_io -timing_driven -density $::flow(density)
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # SCAN CHAINS
  stitch_scan_chains {core_clk 5 rx0_clk 1 rx1_clk 1 tx_clk 1}

  estimate_parasitics -placement
  report_stage_timing
  report_cell_mix
  save_stage 3_1_gplace
  flow_end
  exit
}

# REPAIR AND DETAILED PLACEMENT
flow_begin 3_place
load_stage 3_1_gplace
set ::flow_scan_en_free 1
read_constraints func
set_wire_model
set_latency_estimate

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing
report_cell_mix
save_stage 3_place
flow_end
