source flow/lib/flow.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
set corners {SS FF}

flow_begin 5_1_groute
load_stage_corners 4_cts $corners

# LAYERS
# Signals start at M2. Wires on M1 run into the cells' own M1 and the fill placed after
# routing, and their vias break the deck's V1 enclosure rule. Lower layers keep more of their
# tracks for pin access, which is where detailed routing spends its time. Clock nets stay on
# M4 and above, near the M5 of their wire estimate.
set_routing_layers -signal M2-$::flow(max_layer) -clock M4-$::flow(max_layer)
foreach {layer adjustment} $::flow(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# CONSTRAINTS
# Read ahead of the router, so that it knows the clock nets, and after a placement estimate,
# so that the port budgets refer to a register near the mean arrival.
set_wire_model
estimate_parasitics -placement
set ::flow_scan_en_free 1
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# CLOCK NET RULES
# The tree builder gives its root nets doubled spacing. At the top, with some 1,600 clock
# nets under a hundred gate clones, the router then spent its overflow iterations dropping
# these rules one net at a time; without them its first passes left 194 overflows.
foreach net [[flow_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# GLOBAL ROUTE
# Without -verbose the router prints no congestion table.
flow_step "global route"
global_route -allow_congestion -verbose -congestion_report_file $::flow(reports)/5_1_groute_congestion.rpt
estimate_parasitics -global_routing

# CLOCK CELLS
# The clock cells stay where the tree stage put them. Legalizing the repair's cells moved SRAM
# trunk buffers by up to 1.4 um, their nets were routed again in the incremental routes, and the
# SRAMs, 34 to 38 ps before the register mean on the placement estimate, ended the stage 15 ps
# after it (runs/22).
set clock_cells {}
foreach inst [[flow_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK" && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend clock_cells $inst
      break
    }
  }
}
puts "FLOW [llength $clock_cells] clock cells held in place"

# Buffers over a hardened block may need to travel further than the legalizer's default.
set place_args [expr {[info exists ::flow(max_displacement)] ? [list -max_displacement $::flow(max_displacement)] : {}}]

# REPAIR
# Routed wires run longer than the placement estimate, above all on clock branches and on
# select nets that cross the SRAMs, so timing is repaired again on the routed parasitics.
# Hold keeps 12 ps here: with 6 ps the plane's port inputs, whose registers hang on a long
# clock branch, lost up to 8.8 ps to detailed routing and missed by 2.8 ps at FF (runs/08).
# A level may set its own (hold_margin): both keep 4 ps, for the repair's run time (their settings).
set hold_margin [expr {[info exists ::flow(hold_margin)] ? $::flow(hold_margin) : 12}]
# Slew keeps a 15% margin: repaired to the limit here, 19 plane pins on six nets ended up to
# 13% over it once detailed routing and extraction had run (runs/06). Capacitance keeps 20%:
# at 10% a net to an SRAM write-data pin still ended 1% over (runs/08). A level may keep more
# slew margin (slew_margin).
set slew_margin [expr {[info exists ::flow(slew_margin)] ? $::flow(slew_margin) : 15}]
flow_step "repair design"
repair_design -slew_margin $slew_margin -cap_margin 20
flow_step "repair setup"
repair_timing -setup -setup_margin 0 -repair_tns 100
allow_delay_cells
flow_step "repair hold"
repair_timing -hold -hold_margin $hold_margin

flow_step "incremental route"
global_route -start_incremental
detailed_placement {*}$place_args
global_route -end_incremental -allow_congestion

# Buffers that repair puts on nets across an SRAM land over it, and legalizing moves them up
# to 17 um, which undoes part of the repair. A second pass resizes only, so that nothing new
# needs a place, and keeps every buffer, since the ones that it removed were hold buffers.
flow_step "resize"
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal

# The resize pass speeds up cells on short paths too: after it the plane's port inputs missed
# hold by 3.6 ps at FF, which the Vt swaps after routing could not mend (runs/08). Hold is
# repaired once more, with small buffers that the legalizer places near their loads.
flow_step "second hold repair"
repair_timing -hold -setup_margin 0 -hold_margin $hold_margin

flow_step "second incremental route"
global_route -start_incremental
detailed_placement {*}$place_args
global_route -end_incremental -allow_congestion

# The routes of the moved and new cells change the loads once more: at the top, 92 pins were
# over the slew limit after the last incremental route, and 414 after detailed routing
# (runs/09). Slew and capacitance are repaired again on these routes, and only then is the
# route final.
flow_step "last design repair"
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin 20
flow_step "last incremental route"
global_route -start_incremental
detailed_placement {*}$place_args
utl::teeStringBegin
global_route -end_incremental -allow_congestion -verbose
set overflow [write_congestion_report [utl::teeStringEnd]]
check_placement -verbose

foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}

# TIMING
flow_step "reports"
estimate_parasitics -global_routing
report_clock_insertion $corners
report_corner_slack $corners
save_stage 5_1_groute
flow_end

if {$overflow > 0} {
  error "FLOW global route left an overflow of $overflow"
}
