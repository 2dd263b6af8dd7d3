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
