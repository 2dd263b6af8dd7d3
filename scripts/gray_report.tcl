source [file join [file dirname [info script]] sta_runs.tcl]

set skew_limit 150.0
set delay_limit 600.0

# SESSION
# Every first synchronizer stage of a Gray pointer, by bus. A bit's arrival is its late
# arrival at the stage's D pin from the launch edge, so it includes the launch register's
# clock latency. Its data path delay is that arrival less the latency at the launch clock pin.
# A Gray bit must come from one register, or its logic could glitch into the synchronizer.
if {[info exists ::session]} {
  open_session
  set buses {}
  foreach pin [get_pins -hierarchical {*u_wr_gray_sync.meta*/D *u_rd_gray_sync.meta*/D}] {
    set name [get_full_name $pin]
    if {![regexp {^(.*)\.u_(wr|rd)_gray_sync\.meta\[(\d+)\]} $name -> buffer pointer bit]} {
      error "unexpected synchronizer stage $name"
    }
    set ends [find_timing_paths -to $pin -path_delay max -group_path_count 4 -endpoint_path_count 4 \
      -unique_paths_to_endpoint]
    if {![llength $ends]} {
      error "no timed path ends at $name"
    }

    # Launch register and clock, from the worst path. Its pins run from the end back to the
    # clock source, so the launch clock pin follows the register's output.
    set path [[lindex $ends 0] path]
    if {![regexp {^\S+ \S+ \S+ (\S+) [v^] } [$path tag] -> clock]} {
      error "no launch clock on the path to $name"
    }
    set pins [$path pins]
    set output [[$path start_path] pin]
    set clock_pin [lindex $pins [expr {[lsearch -exact $pins $output] + 1}]]
    if {$clock_pin eq "" || [$clock_pin instance] ne [$output instance]} {
      error "no launch clock pin on the path to $name"
    }
    set sources {}
    foreach end $ends {
      set start [get_full_name [[[$end path] start_path] pin]]
      if {$start ni $sources} {
        lappend sources $start
      }
    }

    set latency [clock_arrival $clock_pin $clock max rise]
    set arrival [clock_arrival $pin $clock max]
    if {$latency eq "" || $arrival eq ""} {
      error "no arrival of $clock at $name or at [get_full_name $clock_pin]"
    }
    set capture [get_name [[lindex $ends 0] target_clk]]
    dict set buses "$buffer $pointer" $bit [list [format %.2f $arrival] [format %.2f [expr {$arrival - $latency}]] $clock $capture \
      [llength $sources] [get_full_name $clock_pin]]
  }
  finish_session [dict create buses $buses]
  return
}

# OPTIONS
# Flat when the top is given, so that every plane instance is covered; the plane alone with
# --top "".
set options [read_options {
  plane build/signoff/llr_plane
  top build/signoff/llr_top
  views build/llr_plane
  out build/sta/gray_report
  threads 4
  edit ""
  pending ""
}]
set out [dict get $options out]
set pending [pending_file $options]
set corners {SS FF}
set role [expr {[dict get $options top] eq "" ? "plane" : "flat"}]

# Each plane has six Gray buses: both pointers of each of its three elastic buffers.
set expected [expr {$role eq "flat" ? 6 * [llength $::runs(instances)] : 6}]

# SESSIONS
set stitched {}
if {$role eq "flat"} {
  set stitched [stitch_corners [dict get $options plane] [dict get $options top] $corners $out/spef]
}
set sessions {}
foreach corner $corners {
  lappend sessions [make_session $role func $corner $options $stitched]
}
set results [run_sessions [file normalize [info script]] $sessions $out/sessions [dict get $options threads]]

# BUSES
set rows {}
set misses {}
set names {}
foreach corner $corners {
  set buses [dict get [dict get $results ${role}_func_$corner] buses]
  if {[dict size $buses] != $expected} {
    error "$corner: [dict size $buses] Gray buses found, $expected expected: [dict keys $buses]"
  }
  dict for {bus bits} $buses {
    set indices [lsort -integer [dict keys $bits]]
    if {[lindex $indices 0] != 0 || [lindex $indices end] != [llength $indices] - 1 || [llength $indices] < 2} {
      error "$corner: bus $bus has bits $indices"
    }
    set arrivals [lmap bit $indices {lindex [dict get $bits $bit] 0}]
    set delays [lmap bit $indices {lindex [dict get $bits $bit] 1}]
    set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set delay [tcl::mathfunc::max {*}$delays]
    set worst_bit [lindex $indices [lsearch -exact $delays $delay]]
    lassign [dict get $bits $worst_bit] - - launch capture
    set sources [tcl::mathfunc::max {*}[lmap bit $indices {lindex [dict get $bits $bit] 4}]]
    dict set figures $bus $corner [list $skew $delay $worst_bit $sources]
    dict set clocks $bus [list $launch $capture [llength $indices]]
    if {$skew > $skew_limit} {
      dict lappend misses skew [list $skew $bus $corner]
    }
    if {$delay > $delay_limit} {
      dict lappend misses delay [list $delay "$bus bit $worst_bit" $corner]
    }
    if {$sources > 1} {
      dict lappend misses source [list $sources $bus $corner]
    }
  }
}

# REPORT
set report $out/gray_report.txt
set handle [open $report w]
puts $handle "Gray pointer buses ($role), func mode. Skew is the spread of the bits' late arrivals at the"
puts $handle "first synchronizer stage, launch clock latency included, against $skew_limit ps. Delay is the"
puts $handle "worst bit's path from the launch clock pin to that stage, against $delay_limit ps."
puts $handle ""
set format "%-38s %-5s %-13s %-13s %4s %8s %8s %8s %8s %s"
puts $handle [format $format bus pointer launch capture bits "SS skew" "SS delay" "FF skew" "FF delay" result]
foreach bus [lsort -dictionary [dict keys $figures]] {
  lassign $bus buffer pointer
  lassign [dict get $clocks $bus] launch capture width
  set row [list $buffer [expr {$pointer eq "wr" ? "write" : "read"}] $launch $capture $width]
  set result pass
  foreach corner $corners {
    lassign [dict get $figures $bus $corner] skew delay worst_bit sources
    lappend row [format %.1f $skew] [format %.1f $delay]
    if {$skew > $skew_limit || $delay > $delay_limit || $sources > 1} {
      set result FAIL
    }
  }
  puts $handle [format $format {*}$row $result]
}
close $handle
puts [exec cat $report]

# PENDING ROWS
foreach {kind key unit} {skew gray_bus_skew ps delay gray_bus_delay ps source gray_bus_source registers} {
  if {[dict exists $misses $kind]} {
    set worst [lindex [lsort -real -decreasing -index 0 [dict get $misses $kind]] 0]
    lassign $worst value bus corner
    set count [llength [dict get $misses $kind]]
    set text [dict get {skew "bit-to-bit skew" delay "data path delay" source "launch registers on one bit"} $kind]
    set figure [expr {$unit eq "ps" ? [format %.1f $value] : $value}]
    record_pending $pending $key "$text $figure $unit on $bus at $corner, $count buses and corners over the bound"
  } else {
    clear_pending $pending $key
  }
}
if {[dict size $misses]} {
  puts "FAIL Gray buses, see $report"
  exit 1
}
puts "PASS Gray buses, see $report"
