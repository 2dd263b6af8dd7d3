# The router's last congestion table, kept as reports/STAGE_congestion.txt, from the messages
# of a global_route run with -verbose. Returns the total overflow.
proc write_congestion_report {messages} {
  set parts [split [string map {"Final congestion report:" \x01} $messages] \x01]
  if {[llength $parts] < 2} {
    error "FLOW no congestion table in the global route messages"
  }
  set table {}
  foreach line [lrange [split [string trimleft [lindex $parts end] \n] \n] 0 end] {
    if {[string trim $line] eq ""} {
      break
    }
    lappend table $line
  }
  set overflow ""
  foreach line $table {
    if {[regexp {^Total\s.*/\s*(\d+)\s*$} $line -> overflow]} {
      break
    }
  }
  if {$overflow eq ""} {
    error "FLOW no total overflow in the congestion table"
  }
  set handle [open $::flow(reports)/$::flow(stage)_congestion.txt w]
  puts $handle [join $table \n]
  close $handle
  return $overflow
}

# Violations in the detailed router's last report, which lists each as a block starting
# with "violation type:"
proc route_violations {report} {
  if {![file exists $report]} {
    error "FLOW no detailed route report $report"
  }
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# ANTENNAS
# Each repair round places diodes and runs the given route again, three rounds at most.
# Returns the nets still over the rule.
proc repair_antenna_rounds {report route} {
  for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas -report_file $report]} {
      break
    }
    repair_antennas
    detailed_placement
    uplevel 1 $route
  }
  return [check_antennas -report_file $report]
}

# ECO ROUTING
proc eco_unroute {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# DETAILED ROUTE OF THE ECO
# At most ::flow(eco_route_passes) passes each (the router's own default is 64): at the top
# (runs/11) an ECO route stayed at 113 violations from its 5th pass to its 64th, 62 minutes,
# and the clean-up rounds below then ended at 0.
# The router can stop on a pin with no access point, on a net that was not touched (DRT-1231
# at the top: the SE pins of three registers, the same three in two ECOs of different size).
# Those nets lose their wires too, and the route runs again, five times at most.
proc eco_detailed_route {block drc_report handle} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $::flow(eco_route_passes)} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set blocked [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$attempt >= 5 || ![llength $blocked]} {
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
}

# Signal nets named in the router's violation report
proc violation_nets {block report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set nets {}
  foreach {match name} [regexp -all -inline -line {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "FLOW the router's violation net $name is not in the database"
    }
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set nets $name $net
    }
  }
  return $nets
}

# CLEAN-UP ROUNDS
# Every signal net in a violation of the last route loses its wires and gets a new global
# route, then the given route runs again, twice at most. At the top (runs/11), 113 violations
# between new wires and old ones stayed through 60 iterations of an ECO route, among them the
# rerouted scan-enable nets against clock leaves, and these rounds ended at 0. In runs/18 the
# main route kept one short to a VDD via pad beside a cell pin through its last 20 passes.
proc route_clean_up {block drc_report handle route} {
  for {set round 1} {$round <= 2} {incr round} {
    set violations [route_violations $drc_report]
    if {$violations == 0} {
      break
    }
    set nets [violation_nets $block $drc_report]
    puts "FLOW clean-up round $round: $violations violations, [dict size $nets] nets routed again"
    puts $handle "clean-up round $round: $violations violations, [dict size $nets] nets routed again"
    global_route -start_incremental
    dict for {name net} $nets {
      eco_unroute $net
    }
    global_route -end_incremental -allow_congestion
    uplevel 1 $route
  }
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
