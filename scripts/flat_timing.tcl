source [file join [file dirname [info script]] sta_runs.tcl]

# SESSION
# Worst setup and hold slack of every path group, and the worst paths for the record
if {[info exists ::session]} {
  open_session
  set groups {}
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
      continue
    }
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1]
      if {![llength $ends]} {
        continue
      }
      set end [lindex $ends 0]
      dict set groups $group $check [list [format %.1f [sta::time_sta_ui [$end slack]]] [get_full_name [$end pin]]]
    }
  }
  set paths [file rootname [session_value result]].paths
  report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 1 > $paths
  report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 1 >> $paths

  # CLOCK PAIRS
  # Every clock is asynchronous to every other, so each path between two clocks must end in a
  # maximum delay exception. A clock-to-clock check here means that an exception of a level was
  # not applied in the flat run.
  set pairs {}
  if {[session_value role] eq "flat"} {
    set clocks {}
    foreach clock [all_clocks] {
      if {![$clock is_virtual]} {
        lappend clocks $clock
      }
    }
    foreach from $clocks {
      foreach to $clocks {
        if {$from eq $to} {
          continue
        }
        foreach end [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1] {
          if {![$end is_path_delay] && ![$end is_unconstrained]} {
            lappend pairs [list [get_name $from] [get_name $to] [get_full_name [$end pin]]]
          }
        }
      }
    }
  }
  finish_session [dict create groups $groups pairs $pairs]
  return
}

# OPTIONS
set options [read_options {
  plane build/signoff/llr_plane
  top build/signoff/llr_top
  views build/llr_plane
  out build/sta/flat_timing
  threads 4
  edit ""
  pending ""
}]
set out [dict get $options out]
set pending [pending_file $options]
set modes {func scan}
set corners {SS FF}

# SESSIONS
# Flat, the top on the plane's Liberty, and the plane alone, each mode and corner apart
set stitched [stitch_corners [dict get $options plane] [dict get $options top] $corners $out/spef]
set sessions {}
foreach mode $modes {
  foreach corner $corners {
    foreach role {flat top plane} {
      lappend sessions [make_session $role $mode $corner $options $stitched flat]
    }
  }
}
set results [run_sessions [file normalize [info script]] $sessions $out/sessions [dict get $options threads]]

# COMPARISON
# A plane group stands for every top clock that feeds a plane with it. The hierarchical
# figure is the worse of the top on the plane's Liberty and the plane alone.
proc flat_names {group} {
  set names {}
  foreach instance $::runs(instances) {
    set name [dict get [plane_clock_map $instance] $group]
    if {$name ni $names} {
      lappend names $name
    }
  }
  return $names
}

# Each figure is a slack and its endpoint, or "-"
proc worse {first second} {
  if {$first eq "-"} {
    return $second
  }
  if {$second eq "-" || [lindex $first 0] <= [lindex $second 0]} {
    return $first
  }
  return $second
}

set rows {}
set misses {}
set apart {}
set pairs {}
foreach mode $modes {
  foreach corner $corners {
    set flat [dict get [dict get $results flat_${mode}_$corner] groups]
    foreach pair [dict get [dict get $results flat_${mode}_$corner] pairs] {
      lappend pairs [list $mode $corner {*}$pair]
    }
    set top [dict get [dict get $results top_${mode}_$corner] groups]
    set plane [dict get [dict get $results plane_${mode}_$corner] groups]
    set hierarchical {}
    dict for {group checks} $top {
      dict for {check value} $checks {
        dict set hierarchical $group $check [list [lindex $value 0] "top: [lindex $value 1]"]
      }
    }
    dict for {group checks} $plane {
      set names [expr {$group in {core_clk rx0_clk rx1_clk tx_clk} ? [flat_names $group] : [list $group]}]
      foreach name $names {
        dict for {check value} $checks {
          set known [expr {[dict exists $hierarchical $name $check] ? [dict get $hierarchical $name $check] : "-"}]
          dict set hierarchical $name $check [worse $known [list [lindex $value 0] "plane: [lindex $value 1]"]]
        }
      }
    }
    foreach group [dict keys $top] {
      if {$group ni {{path delay} asynchronous {gated clock}} && ![dict exists $flat $group setup]} {
        error "the flat run in $mode at $corner has no setup figure for $group"
      }
    }
    foreach group [lsort [dict keys [dict merge $flat $hierarchical]]] {
      set row [list $mode $corner $group]
      foreach check {setup hold} {
        set flat_slack "-"
        set endpoint ""
        if {[dict exists $flat $group $check]} {
          lassign [dict get $flat $group $check] flat_slack endpoint
        }
        set hier_slack "-"
        set hier_endpoint ""
        if {[dict exists $hierarchical $group $check]} {
          lassign [dict get $hierarchical $group $check] hier_slack hier_endpoint
        }
        set delta [expr {$flat_slack ne "-" && $hier_slack ne "-" ? [format %.1f [expr {$flat_slack - $hier_slack}]] : "-"}]
        lappend row $flat_slack $hier_slack $delta
        if {$delta ne "-" && abs($delta) > 5.0} {
          lappend apart [list $mode $corner $group $check $delta $endpoint $hier_endpoint]
        }
        if {$flat_slack ne "-" && $flat_slack < 0} {
          dict lappend misses ${corner}_$check [list $flat_slack $group $mode $endpoint]
        }
      }
      lappend rows $row
    }
  }
}

# REPORT
set report $out/flat_timing.txt
set handle [open $report w]
puts $handle "Worst slack (ps) by path group, flat against hierarchical (the worse of the top on the"
puts $handle "plane's Liberty and the plane alone). Delta is flat less hierarchical."
puts $handle ""
set format "%-5s %-3s %-14s %9s %9s %7s %9s %9s %7s"
puts $handle [format $format mode cnr group "setup" "hier" delta "hold" "hier" delta]
foreach row $rows {
  puts $handle [format $format {*}$row]
}
puts $handle ""
puts $handle "Rows more than 5 ps apart, with the worst endpoint of each side"
puts $handle ""
foreach entry $apart {
  lassign $entry mode corner group check delta flat_end hier_end
  puts $handle [format "%-5s %-3s %-14s %-5s %7s  flat: %s" $mode $corner $group $check $delta $flat_end]
  puts $handle [format "%-44s %s" "" $hier_end]
}
puts $handle ""
puts $handle "Clock-to-clock checks between asynchronous clocks in the flat run: [llength $pairs]"
foreach pair $pairs {
  puts $handle [format "%-5s %-3s %s to %s at %s" {*}$pair]
}
puts $handle ""
foreach mode $modes {
  foreach corner $corners {
    puts $handle "Worst paths of the flat run: $out/sessions/flat_${mode}_$corner.paths"
  }
}
close $handle
puts [exec cat $report]

# PENDING ROWS
# A negative flat slack anywhere is a miss, whatever the levels say
foreach corner $corners {
  foreach check {setup hold} {
    set key flat_timing_${corner}_$check
    if {[dict exists $misses ${corner}_$check]} {
      set worst [lindex [lsort -real -index 0 [dict get $misses ${corner}_$check]] 0]
      lassign $worst slack group mode endpoint
      set count [llength [dict get $misses ${corner}_$check]]
      record_pending $pending $key "flat $check slack $slack ps on $group in $mode at $corner ($endpoint), failing rows: $count"
    } else {
      clear_pending $pending $key
    }
  }
}
if {[llength $pairs]} {
  lassign [lindex $pairs 0] mode corner from to endpoint
  record_pending $pending flat_timing_clock_pairs \
    "[llength $pairs] clock-to-clock checks between asynchronous clocks, the first $from to $to in $mode at $corner ($endpoint)"
} else {
  clear_pending $pending flat_timing_clock_pairs
}
if {[dict size $misses] || [llength $pairs]} {
  puts "FAIL flat timing, see $report"
  exit 1
}
puts "PASS flat timing, see $report"
