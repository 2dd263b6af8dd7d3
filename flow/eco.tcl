source flow/lib/flow.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
set corners {SS FF}

# PARASITICS
# Extraction drops the router's patches from the wires, so it runs in a session of its own,
# and the ECO session reads its SPEF. The kit's rules have one corner, read back for each
# timing corner, so that hold at FF sees them too.
if {$::env(ECO_STEP) eq "extract"} {
  flow_begin 5_3_eco_extract
  load_stage 5_2_route SS
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::kit(platform)/rcx_patterns.rules
  write_spef $::flow(out)/5_3_eco.spef
  flow_end
  exit
}

flow_begin 5_3_eco
load_stage_corners 5_2_route $corners
foreach corner $corners {
  read_spef -corner $corner $::flow(out)/5_3_eco.spef
}
set ::flow_scan_en_free 1
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
report_corner_slack $corners
file rename -force $::flow(reports)/5_3_eco_slack.txt $::flow(reports)/5_3_eco_before.txt

# HOLD BY VT SWAP
# The last hold misses after routing are a few ps. An LVT cell on the failing path becomes
# its RVT twin, which has the same layout and pins, so no wire changes. A cell is swapped only
# where setup through it keeps the given margin.
proc setup_slack_through {pin} {
  set paths [find_timing_paths -path_delay max -through [get_pins $pin] -scenes SS]
  return [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : Inf}]
}

set swaps {}
set setup_keep 30.0
for {set round 1} {$round <= 5} {incr round} {
  # Paths are read into names first, since every later query or swap frees them.
  set failing {}
  foreach corner $corners {
    foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max 0] {
      set drivers {}
      foreach pin [[$end path] pins] {
        if {[$pin is_driver] && ![$pin is_top_level_port]} {
          lappend drivers [get_full_name $pin]
        }
      }
      lappend failing $drivers
    }
  }
  if {![llength $failing]} {
    break
  }
  set swapped 0
  foreach drivers $failing {
    foreach pin $drivers {
      set inst [sta::sta_to_db_inst [[get_pins $pin] instance]]
      if {$inst eq "NULL" || [dict exists $swaps [$inst getName]] || [string match clkbuf* [$inst getName]]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base] || [regexp {^(DFF|SDF|ICG)} $base]} {
        continue
      }
      if {[setup_slack_through $pin] < $setup_keep} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
      dict set swaps [$inst getName] $master
      incr swapped
      break
    }
  }
  puts "FLOW hold round $round: [llength $failing] endpoints, $swapped cells swapped to RVT"
  if {!$swapped} {
    break
  }
}
# SETUP BY VT SWAP
# The other way round for the few setup misses: a cell on the failing path becomes its faster
# twin (RVT to LVT, LVT to SLVT), where hold through it keeps the given margin at both corners.
proc hold_slack_through {pin} {
  set worst Inf
  foreach corner {SS FF} {
    set paths [find_timing_paths -path_delay min -through [get_pins $pin] -scenes $corner]
    if {[llength $paths]} {
      set worst [expr {min($worst, [sta::time_sta_ui [[lindex $paths 0] slack]])}]
    }
  }
  return $worst
}

set faster {R L L SL}
set hold_keep 10.0
for {set round 1} {$round <= 5} {incr round} {
  set failing {}
  foreach end [find_timing_paths -path_delay max -scenes SS -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set drivers {}
    foreach pin [[$end path] pins] {
      if {[$pin is_driver] && ![$pin is_top_level_port]} {
        lappend drivers [get_full_name $pin]
      }
    }
    lappend failing $drivers
  }
  if {![llength $failing]} {
    break
  }
  set swapped 0
  foreach drivers $failing {
    foreach pin $drivers {
      set inst [sta::sta_to_db_inst [[get_pins $pin] instance]]
      if {$inst eq "NULL" || [dict exists $swaps [$inst getName]] || [string match clkbuf* [$inst getName]]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base vt] || [regexp {^(DFF|SDF|ICG)} $base]} {
        continue
      }
      set target [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get $faster $vt]]
      if {$target eq "NULL" || [hold_slack_through $pin] < $hold_keep} {
        continue
      }
      $inst swapMaster $target
      dict set swaps [$inst getName] $master
      incr swapped
    }
  }
  puts "FLOW setup round $round: [llength $failing] endpoints, $swapped cells swapped to a faster Vt"
  if {!$swapped} {
    break
  }
}

set handle [open $::flow(reports)/5_3_eco_swaps.txt w]
dict for {inst master} $swaps {
  puts $handle "$inst $master"
}
close $handle
puts "FLOW [dict size $swaps] cells swapped"

# Slack after the swaps. The buffer ECO's new wires are extracted only at the final stage,
# whose report gives the slack after it.
report_corner_slack $corners

# BUFFER ECO
# What no swap mends: pins over the slew or capacitance limit, and hold misses on paths with
# no cell left to swap (a register straight into the next one's SI, a host port buffer that
# is RVT already). On the first routed top, 92 pins were over the slew limit by the flow's
# own estimate after global route, up to 707 ps against 320, on long nets that the last
# incremental global route had taken round a detour, and sign-off saw 414 at SS. Repair
# works on the extracted parasitics; the cells in place are locked while the new and resized
# ones are legalized, and only the nets whose pins changed are routed again.
proc eco_misses {corners} {
  set hold 0
  foreach corner $corners {
    set hold [expr {$hold + [llength [find_timing_paths -path_delay min -scenes $corner \
      -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]]}]
  }
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $hold]
}
# Each signal net's pins, as a dict from net name to its sorted instance pins
proc eco_net_pins {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

proc eco_unroute {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

lassign [eco_misses $corners] slew_misses cap_misses hold_misses
puts "FLOW before the buffer ECO: $slew_misses slew, $cap_misses capacitance and $hold_misses hold misses"
set handle [open $::flow(reports)/5_3_eco_buffers.txt w]
puts $handle "before: $slew_misses slew, $cap_misses capacitance, $hold_misses hold misses"

# The buffer ECO is off at the top: its first run there (runs/09) inserted 227 cells and
# rerouted 464 nets, and the detailed route stopped at 1,464 violations (783 shorts, 489
# end-of-line keep-outs) against the wires left in place. The top keeps the swaps only, and
# its slew, hold and clock-slew misses stay open.
set buffer_eco_levels {llr_plane}
if {$::flow(level) ni $buffer_eco_levels} {
  puts "FLOW the buffer ECO is off at $::flow(level); misses left: $slew_misses slew, $cap_misses capacitance, $hold_misses hold"
  puts $handle "off at this level"
} elseif {$slew_misses + $cap_misses + $hold_misses > 0} {
  set_routing_layers -signal M2-$::flow(max_layer) -clock M4-$::flow(max_layer)
  foreach {layer adjustment} $::flow(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set block [flow_block]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set net_pins [eco_net_pins $block]

  global_route -start_incremental
  # Clock leaves whose registers span more than 45 um get a second buffer, as in the plane's
  # tree: at the top, a leaf ran 74 um down the channel between two SRAMs and its far
  # registers saw 82.6 ps of clock slew at TT (limit 60).
  split_wide_leaves [kit_cell BUFx12 SLVT] 45.0
  repair_design -slew_margin 15 -cap_margin 20
  allow_delay_cells
  repair_timing -hold -setup_margin 10 -hold_margin 4

  # Cells in place keep their spot; new cells and cells of a new size are legalized.
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isFixed]} {
      continue
    }
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend moved $inst
    } else {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # Nets whose pins changed, and nets on a new or resized cell, lose their wires.
  set touched {}
  dict for {name pins} [eco_net_pins $block] {
    if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne $pins} {
      dict set touched $name [$block findNet $name]
    }
  }
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    eco_unroute $net
  }
  puts "FLOW buffer ECO: [llength $moved] new or resized cells, [dict size $touched] nets routed again"
  puts $handle "[llength $moved] new or resized cells, [dict size $touched] nets routed again"
  global_route -end_incremental -allow_congestion

  # The router can stop on a pin with no access point, on a net next to a new cell that was
  # not touched (DRT-1231 on the first top ECO, two register pins). Those nets lose their
  # wires too, and the route runs again, three times at most.
  set drc_report $::flow(reports)/5_3_eco_drc.rpt
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set blocked [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$attempt >= 3 || ![llength $blocked]} {
      error "FLOW the buffer ECO's detailed route stopped: $message"
    }
    foreach {match pin} $blocked {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$split + 1}] end]]}]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "FLOW the router's blocked pin $pin is not in the database"
      }
      eco_unroute [$iterm getNet]
      puts "FLOW route attempt $attempt: $pin has no access point, its net [[$iterm getNet] getName] is routed again"
      puts $handle "route attempt $attempt: $pin had no access point; its net is routed again"
    }
  }
  set violations [route_violations $drc_report]
  check_placement -verbose

  puts $handle "detailed route: $violations violations"
  if {$violations > 0} {
    close $handle
    save_stage 5_3_eco_failed
    error "FLOW the buffer ECO's detailed route left $violations violations"
  }
}
close $handle

save_stage 5_3_eco
flow_end
