source flow/lib/flow.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
set corners {SS FF}

# DETAILED ROUTE OF THE ECO
# At most ::flow(eco_route_passes) passes each (the router's own default is 64): at the top
# (runs/11) an ECO route stayed at 113 violations from its 5th pass to its 64th, 62 minutes,
# and the clean-up rounds below then ended at 0.
# The router can stop on a pin with no access point, on a net that was not touched (DRT-1231:
# at the top, the SE pins of three registers, the same three in two ECOs of different size; in
# both levels of runs/23, scan enable and data pins). Those nets lose their wires too. The
# route then runs in a new session: in runs/23 the plane's route run again in the session that
# had stopped went from 1,100 violations to 439 and stayed there for 64 passes and two clean-up
# rounds, and so did a second ECO round whose only destroyed net had two pins. The database is
# saved as 5_3_eco_blocked and the stage's script runs ECO_STEP=reroute on it (flow/eco_step.sh).
proc eco_detailed_route {block drc_report handle} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $::flow(eco_route_passes)} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  set blocked [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {![llength $blocked]} {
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
    puts "FLOW $pin has no access point, its net [[$iterm getNet] getName] is routed again"
    puts $handle "$pin had no access point; its net [[$iterm getNet] getName] is routed again in a new session"
  }
  close $handle
  save_stage 5_3_eco_blocked
  error "FLOW route blocked: a new session routes 5_3_eco_blocked again"
}

# The ECO's route, then the clean-up rounds and antennas, as in the main route. A resumed ECO
# starts from the last route's report.
proc eco_route {block handle {route_first 1}} {
  set drc_report $::flow(reports)/5_3_eco_drc.rpt
  if {$route_first} {
    eco_detailed_route $block $drc_report $handle
  }
  route_clean_up $block $drc_report $handle {eco_detailed_route $block $drc_report $handle}

  set antenna_nets [repair_antenna_rounds $::flow(reports)/5_3_eco_antenna.txt \
    {eco_detailed_route $block $drc_report $handle}]
  set violations [route_violations $drc_report]
  check_placement -verbose
  puts $handle "antenna nets: $antenna_nets"
  puts $handle "detailed route: $violations violations"
  if {$antenna_nets > 0 || $violations > 0} {
    close $handle
    save_stage 5_3_eco_failed
    error "FLOW the buffer ECO left $violations route violations and $antenna_nets antenna nets"
  }
}


# PARASITICS
# Extraction drops the router's patches from the wires, so it runs in a session of its own,
# and the ECO session reads its SPEF. The kit's rules have one corner, read back for each
# timing corner, so that hold at FF sees them too. The second extraction reads the ECO's own
# routed database, for the repair round after it.
if {$::env(ECO_STEP) in {extract extract_again}} {
  set again [expr {$::env(ECO_STEP) eq "extract_again"}]
  flow_begin [expr {$again ? "5_3_eco_extract_again" : "5_3_eco_extract"}]
  load_stage [expr {$again ? "5_3_eco" : "5_2_route"}] SS
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::kit(platform)/rcx_patterns.rules
  write_spef $::flow(out)/[expr {$again ? "5_3_eco_again" : "5_3_eco"}].spef
  flow_end
  exit
}

# SETTINGS
# The level's ECO margins, in ps for slack and percent for slew and capacitance: the Vt swaps
# mend paths below their targets, the buffer ECO pins below the slew and capacitance margins
# and endpoints below the hold margin. The level may leave clock leaves alone (leaf_span 0).
# With estimate placement or extracted, the buffer ECO picks the nets with a pin within the
# slew or capacitance margin on the extracted parasitics and repairs those nets alone, on the
# placement estimate or on the extracted parasitics, to the estimate margin (percent) and
# wire_length (um); with none, it repairs every net on the resizer's wire-load view.
# route_passes bounds each detailed route's passes.
proc eco_settings {} {
  flow_begin 5_3_eco
  set eco [dict merge {swap_hold 0.0 swap_setup 0.0 slew 15 cap 20 hold 4 leaf_span 45.0 \
    estimate none estimate_margin 0 wire_length 0 block_hold {} route_passes 64} \
    [expr {[info exists ::flow(eco)] ? $::flow(eco) : {}}]]
  puts "FLOW ECO settings: $eco"
  set ::flow(eco_route_passes) [dict get $eco route_passes]
  return $eco
}

# RESUME
# A buffer ECO whose route left violations saved its database; its clean-up rounds can run
# again from there without the swaps and repair before them.
if {$::env(ECO_STEP) eq "resume"} {
  eco_settings
  load_stage 5_3_eco_failed SS
  set_routing_layers -signal M2-$::flow(max_layer) -clock M4-$::flow(max_layer)
  foreach {layer adjustment} $::flow(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set handle [open $::flow(reports)/5_3_eco_buffers.txt a]
  puts $handle "resumed from 5_3_eco_failed"
  eco_route [flow_block] $handle 0
  close $handle
  save_stage 5_3_eco
  flow_end
  exit
}

# NEW SESSION AFTER A BLOCKED PIN
# A route that stopped on a pin without access point saved its database with that pin's net
# unrouted (eco_detailed_route above); ECO_STEP=reroute routes it again in a session of its own,
# with the clean-up rounds and antennas, for the round named by ECO_ROUND (swap or again).
if {$::env(ECO_STEP) eq "reroute"} {
  eco_settings
  load_stage 5_3_eco_blocked SS
  set_routing_layers -signal M2-$::flow(max_layer) -clock M4-$::flow(max_layer)
  foreach {layer adjustment} $::flow(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set handle [open $::flow(reports)/[expr {$::env(ECO_ROUND) eq "again" ? "5_3_eco_again" : "5_3_eco_buffers"}].txt a]
  puts $handle "new session on 5_3_eco_blocked"
  eco_route [flow_block] $handle
  close $handle
  save_stage 5_3_eco
  flow_end
  exit
}

# FALLBACK
# A buffer ECO whose route stays dirty through the clean-up rounds below is dropped: the stage
# ends on the routed database with the Vt swaps alone, which change no wire, and the misses
# that the buffer ECO was to mend stand for sign-off to read. Its failed database stays for a
# resume.
if {$::env(ECO_STEP) eq "fallback"} {
  eco_settings
  load_stage 5_3_eco_swapped SS
  set handle [open $::flow(reports)/5_3_eco_buffers.txt a]
  puts $handle "buffer ECO dropped: the stage ends on the Vt swaps alone"
  close $handle
  puts "FLOW buffer ECO dropped: the stage ends on the Vt swaps alone"
  save_stage 5_3_eco
  flow_end
  exit
}

# SECOND ROUND
# The buffer ECO's new nets were sized on the first extraction and the placement estimate, so
# its route can still leave a pin over a limit: at the top of runs/15, a wire-length buffer
# that it added on entry_frame[519] saw 391.5 ps of slew at SS after the route, against 320.
# ECO_STEP=again reads the ECO's routed database and its own extraction, and repairs any pin
# still over the slew or capacitance limit on those parasitics, with no swap. With none, the
# database stays as it is; a route that stays dirty keeps the first round's database.
set again [expr {$::env(ECO_STEP) eq "again"}]
set eco [eco_settings]
load_stage_corners [expr {$again ? "5_3_eco" : "5_2_route"}] $corners
foreach corner $corners {
  read_spef -corner $corner $::flow(out)/[expr {$again ? "5_3_eco_again" : "5_3_eco"}].spef
}
set ::flow_scan_en_free 1
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
# Hold at the hardened blocks' inputs: their timing views read 16.3 ps of hold at FF at plane
# 2's cfg_force_fail pin, where flat timing of both levels' netlists read -3.4 ps (runs/11).
# The views' hold checks lose that much against the flat netlist, so the top's hold swaps and
# buffers aim higher there: block_hold names block clock pins and the hold uncertainty (ps)
# that they take in place of their clock's own, in this stage only.
dict for {pin_name uncertainty} [dict get $eco block_hold] {
  foreach inst [[flow_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm $pin_name] ne "NULL"} {
      set_clock_uncertainty -hold $uncertainty [get_pins [[$inst findITerm $pin_name] getName]]
    }
  }
}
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
for {set round 1} {$round <= ($again ? 0 : 5)} {incr round} {
  # Paths are read into names first, since every later query or swap frees them.
  set failing {}
  foreach corner $corners {
    foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max [dict get $eco swap_hold]] {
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
for {set round 1} {$round <= ($again ? 0 : 5)} {incr round} {
  set failing {}
  foreach end [find_timing_paths -path_delay max -scenes SS -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max [dict get $eco swap_setup]] {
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

if {!$again} {
  set handle [open $::flow(reports)/5_3_eco_swaps.txt w]
  dict for {inst master} $swaps {
    puts $handle "$inst $master"
  }
  close $handle
  puts "FLOW [dict size $swaps] cells swapped"
}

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


# Each output port driven by a buffer whose input is a tie cell gets a tie cell of its own, and
# both move beside the port's pin. The shared tie goes once nothing else uses it. Returns the
# moved buffers and the new tie cells.
proc place_constant_port_drivers {} {
  set block [ord::get_db_block]
  set moved {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    set source [expr {$input eq "NULL" ? "NULL" : [$input getFirstOutput]}]
    if {$source eq "NULL" || ![string match TIE* [[[$source getInst] getMaster] getName]]} {
      continue
    }
    # A tie of its own already, from synthesis or an earlier ECO, moves with its buffer when the
    # buffer stands more than 10 um from the pin: apb_prdata[31]'s had its own tie from
    # synthesis and stood 225 um from its pin, with 423 ps of slew at SS (runs/14).
    if {[llength [$input getITerms]] == 2} {
      set pin [[lindex [$bterm getBPins] 0] getBBox]
      lassign [$buffer getLocation] x y
      set distance [expr {(abs($x - [$pin xMin]) + abs($y - [$pin yMin])) / double([$block getDbUnitsPerMicron])}]
      if {$distance <= 10.0} {
        continue
      }
      set tie [$source getInst]
      place_beside_pin $buffer $bterm
      place_beside_pin $tie $bterm
      lappend moved $buffer $tie
      continue
    }
    set name [$bterm getName]
    regsub -all {[^A-Za-z0-9_]} $name _ tag
    set tie [odb::dbInst_create $block [[$source getInst] getMaster] eco_tie_$tag]
    set net [odb::dbNet_create $block eco_tie_net_$tag]
    [$tie findITerm [[$source getMTerm] getName]] connect $net
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    remove_unloaded $input
    place_beside_pin $buffer $bterm
    place_beside_pin $tie $bterm
    lappend moved $buffer $tie
  }
  return $moved
}

# Signal nets with a pin within the margin (percent) of its max slew or max capacitance, as a
# dict from name to net, on the session's parasitics. The tool's report lists pins worst first.
proc limit_nets {check margin} {
  set report $::flow(reports)/5_3_eco_${check}_pins.txt
  set count 5000
  report_check_types -max_$check -max_count $count > $report
  set handle [open $report]
  set lines [split [read $handle] \n]
  close $handle
  set block [flow_block]
  set nets {}
  set parsed 0
  set within 0
  foreach line $lines {
    if {![regexp {^(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)} $line -> name limit value slack]} {
      continue
    }
    incr parsed
    set within [expr {$value > $limit * (100.0 - $margin) / 100.0}]
    if {!$within} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "FLOW $report names $name, which is not a pin"
    }
    set net [expr {[$pin is_top_level_port] ? [[$block findBTerm $name] getNet] : [sta::sta_to_db_net [$pin net]]}]
    if {$net eq "NULL"} {
      error "FLOW $name in $report has no net"
    }
    if {[$net getSigType] ni {POWER GROUND CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
  if {!$parsed} {
    error "FLOW no pin read from $report"
  }
  if {$within && $parsed >= $count} {
    error "FLOW more than $count pins within $margin% of their $check limit"
  }
  return $nets
}

# Repair of the given nets alone: every other signal net is held (do-not-touch) while the
# repair runs on the placement estimate or the parasitics read, to the margin (percent) and the
# wire length (um). New nets are estimated from placement either way.
proc repair_limit_nets {nets margin length parasitics} {
  set held {}
  foreach net [[flow_block] getNets] {
    if {![$net isDoNotTouch] && ![dict exists $nets [$net getName]]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  set_wire_model
  if {$parasitics eq "placement"} {
    estimate_parasitics -placement
  }
  # A net that the hold repair cut has no extracted parasitics, and the repair builds its tree
  # from a global route that no longer reaches its pins: on the plane of d242527, after 70 hold
  # buffers, repair_design stopped there (RSZ-0074). The nets are then repaired on the placement
  # estimate, and the second round checks them on its own extraction.
  if {[catch {repair_design -slew_margin $margin -cap_margin $margin -max_wire_length $length} message]} {
    puts "FLOW limit repair on $parasitics parasitics stopped ($message), repeated on the placement estimate"
    estimate_parasitics -placement
    repair_design -slew_margin $margin -cap_margin $margin -max_wire_length $length
  }
  foreach net $held {
    $net setDoNotTouch 0
  }

  # The repair leaves nets driven by a hardened block's pin as they are (the plane's rxf_data
  # outputs into the top's frame registers kept 334 ps, runs/12), so each gets a buffer at the pin.
  set count 0
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set dbu [[flow_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell [kit_cell BUFx4f LVT] -net [[sta::find_pin [$driver getName]] net] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_block_buffer
    incr count
  }
  puts "FLOW $count nets from block pins buffered at the pin"
}

lassign [eco_misses $corners] slew_misses cap_misses hold_misses
set setup_misses [llength [find_timing_paths -path_delay max -scenes SS -group_path_count 1000 \
  -endpoint_path_count 1 -slack_max 0]]
puts "FLOW before the buffer ECO: $slew_misses slew, $cap_misses capacitance, $hold_misses hold and $setup_misses setup misses"
set handle [open $::flow(reports)/[expr {$again ? "5_3_eco_again" : "5_3_eco_buffers"}].txt w]
puts $handle "before: $slew_misses slew, $cap_misses capacitance, $hold_misses hold, $setup_misses setup misses"
if {$again} {
  # The second round mends limits only; hold and setup stand as the first round left them.
  set hold_misses 0
  set setup_misses 0
  if {$slew_misses + $cap_misses == 0} {
    puts "FLOW second round: no slew or capacitance miss, the database stays"
    puts $handle "no slew or capacitance miss, the database stays"
    close $handle
    flow_end
    exit
  }
}

if {$slew_misses + $cap_misses + $hold_misses + $setup_misses > 0} {
  # The swaps alone, for the fallback
  if {!$again} {
    save_stage 5_3_eco_swapped
  }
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
  # SETUP BY SIZING
  # A setup miss that the Vt swaps leave has no cell on its path left to swap. On the top of
  # runs/14, host_tx_ready kept -25.4 ps with every cell on its path SLVT: its register's clock
  # leaf arrives 71 ps after the register that the port budget refers to, and a BUFx4 with a
  # fanout of five gave the next gate a 95 ps edge. While any endpoint misses, the cells on the
  # paths below the swaps' target are sized up, on the extracted parasitics, and nothing else:
  # no buffer, clone, pin swap or Vt change. The new sizes are legalized and their nets routed
  # again below, with the buffer ECO's cells.
  if {$setup_misses > 0} {
    # The repair asks for wire resistance even without buffering (RSZ-0089). Setting it leaves
    # the extracted parasitics in place.
    set_wire_model
    repair_timing -setup -setup_margin [dict get $eco swap_setup] -repair_tns 100 -skip_buffering \
      -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap \
      -skip_size_down -skip_last_gasp
    set sized [llength [lmap inst [$block getInsts] {
      expr {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName] ? 1 : [continue]}
    }]]
    puts "FLOW setup sizing: $sized cells sized up"
    puts $handle "setup sizing: $sized cells sized up"
  }
  # Constant outputs: synthesis gives the whole design one tie cell of each kind, with a buffer
  # for each output port that it drives, and placement left those buffers beside the tie, at
  # the top 150 um from their pins (apb_prdata, 489 ps of slew at SS in runs/10).
  set relocated [place_constant_port_drivers]
  puts "FLOW [llength $relocated] constant port drivers moved beside their pins"
  # Clock leaves whose registers span more than the level's leaf span get a second buffer, as
  # in the plane's tree: at the top, a leaf ran 74 um down the channel between two SRAMs and
  # its far registers saw 82.6 ps of clock slew at TT (limit 60).
  if {[dict get $eco leaf_span] > 0} {
    split_wide_leaves [kit_cell BUFx12 SLVT] [dict get $eco leaf_span]
  }
  if {[dict get $eco estimate] eq "none"} {
    repair_design -slew_margin [dict get $eco slew] -cap_margin [dict get $eco cap]
    if {!$again} {
      allow_delay_cells
      repair_timing -hold -setup_margin 10 -hold_margin [dict get $eco hold]
    }
  } else {
    # Hold first, on the extracted parasitics; then the nets picked on them are repaired alone
    # on the placement estimate, and split where longer than wire_length (um).
    set limited [dict merge [limit_nets slew [dict get $eco slew]] [limit_nets capacitance [dict get $eco cap]]]
    puts "FLOW [dict size $limited] nets with a pin within the slew or capacitance margin"
    puts $handle "[dict size $limited] nets within the slew or capacitance margin: [lsort [dict keys $limited]]"
    if {!$again} {
      allow_delay_cells
      repair_timing -hold -setup_margin 10 -hold_margin [dict get $eco hold]
    }
    repair_limit_nets $limited [dict get $eco estimate_margin] [dict get $eco wire_length] [dict get $eco estimate]
  }

  # Cells in place keep their spot; new cells and cells of a new size are legalized.
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isFixed]} {
      continue
    }
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]
        || [lsearch -exact $relocated $inst] >= 0} {
      lappend moved $inst
    } else {
      $inst setPlacementStatus LOCKED
    }
  }
  # A site of padding on each side of a new or resized cell keeps the neighbours' pins
  # reachable: on the first top ECO (runs/10), registers beside new cells lost their SE pin's
  # access point (DRT-1231).
  foreach inst $moved {
    dpl::set_padding_inst $inst 1 1
  }
  detailed_placement
  foreach inst $moved {
    dpl::set_padding_inst $inst 0 0
  }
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

  eco_route $block $handle
}
close $handle

save_stage 5_3_eco
flow_end
