source [file join [file dirname [info script]] views_session.tcl]

# Names in a level's own LEF and Liberty views, supply pins aside
proc view_pin_names {file pattern} {
  set handle [open $file]
  set names [regexp -all -inline -line $pattern [read $handle]]
  close $handle
  set found {}
  foreach {match name} $names {
    if {$name ni {VDD VSS}} {
      lappend found $name
    }
  }
  return [lsort -unique $found]
}

# Port bits of a level's RTL, from the ANSI header of its module in the design's file list.
# Every port line must have a plain range or none.
proc rtl_ports {level} {
  set handle [open $::runs(root)/designs/$level.json]
  set files [regexp -all -inline {"rtl/[^"]+\.sv"} [read $handle]]
  close $handle
  foreach file $files {
    set handle [open $::runs(root)/[string trim $file \"]]
    set text [read $handle]
    close $handle
    if {[regexp -indices "\\mmodule\\s+$level\\M" $text found]} {
      set start [lindex $found 0]
      set header [string range $text $start [string first ");" $text $start]]
      break
    }
  }
  if {![info exists header]} {
    error "no module $level in the files of designs/$level.json"
  }
  set ports {}
  foreach line [split $header \n] {
    if {![regexp {^\s*(input|output|inout)\M} $line]} {
      continue
    }
    if {![regexp {^\s*(?:input|output|inout)\s+(?:logic\s+|wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*,?\s*(//.*)?$} $line -> high low name]} {
      error "unparsed port line of $level: $line"
    }
    if {$high eq ""} {
      lappend ports $name
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        lappend ports "$name\[$bit\]"
      }
    }
  }
  return [lsort $ports]
}

proc differences {what ports names} {
  set findings {}
  foreach name $names {
    if {$name ni $ports} {
      lappend findings "$what has $name, which the netlist lacks"
    }
  }
  foreach port $ports {
    if {$port ni $names} {
      lappend findings "$what lacks $port of the netlist"
    }
  }
  return $findings
}

# SESSION
# The level from its views alone, at one corner and in one mode. Every problem is a finding,
# and the session goes on to time what it can.
if {[info exists ::session]} {
  set level [session_value level]
  set mode [session_value mode]
  set corner [session_value corner]
  set views [session_value views]
  set own $views/$level
  source $::runs(root)/flow/lib/kit.tcl
  source $::runs(root)/flow/$level/setup.tcl
  set findings {}

  # PHYSICAL AND TIMING VIEWS
  read_lef $::kit(tech_lef)
  foreach vt $::flow(synth_vts) {
    read_lef -library [kit_cell_lef $vt]
  }
  foreach macro $::flow(macros) {
    read_lef -library [kit_macro_lef $macro]
  }
  foreach block [level_blocks] {
    need_files $views/$block/$block.lef $views/$block/${block}_$corner.lib
    read_lef -library $views/$block/$block.lef
  }
  read_kit_liberty $corner
  foreach block [level_blocks] {
    read_liberty $views/$block/${block}_$corner.lib
  }

  # NETLIST
  need_files $own/$level.v $own/$level.spef $own/$level.$mode.sdc
  read_verilog $own/$level.v
  utl::teeStringBegin
  set status [catch {link_design $level} message]
  set log [utl::teeStringEnd]
  if {$status} {
    error "link_design $level: $message"
  }
  # The kit's tap, filler and decap cells have no Liberty view and need none
  foreach line [regexp -all -inline -line {^\[(?:WARNING|ERROR) (?:ORD|ODB|STA)-\d+\].*$} $log] {
    if {![regexp {ORD-2011\] LEF master (TAPCELL|FILLER|DECAP)\S* has no liberty cell} $line]} {
      lappend findings "link: $line"
    }
  }

  # PARASITICS
  utl::teeStringBegin
  read_spef $own/$level.spef
  set log [utl::teeStringEnd]
  foreach line [regexp -all -inline -line {^\[(?:WARNING|ERROR) (?:ORD|ODB|STA)-\d+\].*$} $log] {
    lappend findings "spef: $line"
  }
  if {[catch {check_annotation} message]} {
    lappend findings $message
  }

  # CONSTRAINTS
  foreach finding [read_sdc_findings $own/$level.$mode.sdc] {
    lappend findings "sdc: $finding"
  }
  sta::redirect_string_begin
  check_setup -verbose -no_clock -unconstrained_endpoints
  set report [string trim [sta::redirect_string_end]]
  if {$report ne ""} {
    set lines [split $report \n]
    lappend findings "check_setup: [lindex $lines 0] ([llength $lines] lines, first: [join [lrange $lines 1 5] {, }])"
  }

  # OWN VIEWS
  # Once a level: the ports of the RTL, of its LEF and of its Liberty at every corner against
  # the netlist
  if {$mode eq "func" && $corner eq "SS"} {
    set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
    set ports [lsearch -all -inline -not -regexp $ports {^(VDD|VSS)$}]
    lappend findings {*}[differences "the RTL" $ports [rtl_ports $level]]
    lappend findings {*}[differences $level.lef $ports [view_pin_names $own/$level.lef {^\s*PIN\s+(\S+)}]]
    foreach view_corner {SS TT FF} {
      set lib $own/${level}_$view_corner.lib
      need_files $lib
      lappend findings {*}[differences [file tail $lib] $ports [view_pin_names $lib {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)}]]
    }
  }

  # SLACK
  set slacks {}
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      lappend findings "no $check path"
      continue
    }
    set path [lindex $paths 0]
    dict set slacks $check [list [format %.1f [sta::time_sta_ui [$path slack]]] [get_full_name [$path pin]]]
  }
  set worst [file rootname [session_value result]].paths
  report_checks -path_delay max -group_path_count 2 -fields {slew cap} -digits 1 > $worst
  report_checks -path_delay min -group_path_count 2 -fields {slew cap} -digits 1 >> $worst
  finish_session [dict create findings $findings slacks $slacks]
  return
}

# OPTIONS
set options [read_options {
  views build/views
  levels {llr_plane llr_top}
  out build/views_check/timing
  threads 2
}]
set views [dict get $options views]
set out [dict get $options out]
set ::env(STA) [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]

# SESSIONS
# Each mode at SS for setup and at FF for hold, both checks reported at both corners
set sessions {}
foreach level [dict get $options levels] {
  foreach mode {func scan} {
    foreach corner {SS FF} {
      lappend sessions [dict create name ${level}_${mode}_$corner level $level mode $mode corner $corner \
        views [file normalize $views]]
    }
  }
}
set status [catch {run_sessions [file normalize [info script]] $sessions $out/sessions [dict get $options threads]} results]
if {$status} {
  puts $results
  puts "FAIL view timing: a session did not finish"
  exit 1
}

# REPORT
set report $out/view_timing.txt
set handle [open $report w]
puts $handle "Worst slack (ps) of each level's views, the hand-off SDC read in a fresh session."
puts $handle ""
set format "%-10s %-5s %-3s %8s %-56s %8s %-56s %s"
puts $handle [format $format level mode cnr setup endpoint hold endpoint findings]
set failed 0
foreach session $sessions {
  set name [dict get $session name]
  set result [dict get $results $name]
  set row [list [dict get $session level] [dict get $session mode] [dict get $session corner]]
  foreach check {setup hold} {
    if {[dict exists $result slacks $check]} {
      lappend row {*}[dict get $result slacks $check]
    } else {
      lappend row - -
    }
  }
  lappend row [llength [dict get $result findings]]
  puts $handle [format $format {*}$row]
}
puts $handle ""
foreach session $sessions {
  set name [dict get $session name]
  foreach finding [dict get [dict get $results $name] findings] {
    puts $handle "$name: $finding"
    incr failed
  }
}
close $handle
puts [exec cat $report]
if {$failed} {
  puts "FAIL view timing: $failed findings, see $report"
  exit 1
}
puts "PASS view timing: no unmatched SDC object, unconstrained endpoint or unannotated net, see $report"
