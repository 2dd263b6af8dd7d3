set ::runs(root) [file normalize [file join [file dirname [info script]] ..]]
set ::runs(instances) {u_plane0 u_plane1 u_plane2 u_plane3}

# OPTIONS
# Every option is a pair --name value and must have a default. A file that an option names is
# checked when the run needs it.
proc read_options {defaults} {
  set options $defaults
  if {[llength $::argv] % 2} {
    error "options come in pairs, got '$::argv'"
  }
  foreach {name value} $::argv {
    set key [string range $name 2 end]
    if {![string match --* $name] || ![dict exists $defaults $key]} {
      error "unknown option $name, known: [join [lmap key [dict keys $defaults] {string cat -- -- $key}] {, }]"
    }
    dict set options $key $value
  }
  return $options
}

proc need_files {args} {
  foreach path $args {
    if {![file isfile $path]} {
      error "missing $path"
    }
  }
}

# Inputs of a level, as signoff writes them under OUT
proc level_netlist {out} {
  return $out/layout/final.v
}

proc level_spef {out corner} {
  return $out/parasitics/$corner.spef
}

# SESSIONS
# A script runs in tclsh as the driver and starts one sta session for each level, mode and
# corner. Each session gets a command file that sets ::session and sources the same script.
# Its result is a Tcl dict in NAME.result, written last, so a session that stops early leaves
# none.
proc run_sessions {script sessions folder threads} {
  file mkdir $folder
  set sta [expr {[info exists ::env(STA)] ? $::env(STA) : "sta"}]
  set waiting $sessions
  set ::runs(running) {}
  set failed {}
  set results {}
  while {[llength $waiting] || [dict size $::runs(running)]} {
    while {[llength $waiting] && [dict size $::runs(running)] < $threads} {
      set session [lindex $waiting 0]
      set waiting [lrange $waiting 1 end]
      set name [dict get $session name]
      file delete $folder/$name.result
      set command [open $folder/$name.cmd.tcl w]
      puts $command [list set ::session [dict merge $session [dict create result $folder/$name.result]]]
      puts $command [list source $script]
      close $command
      set channel [open "|[list $sta -no_init -no_splash -threads 1 -exit $folder/$name.cmd.tcl] 2>@1" r]
      fconfigure $channel -blocking 0
      fileevent $channel readable [list session_output $channel]
      dict set ::runs(running) $channel [list $name [open $folder/$name.log w]]
      puts "started $name"
    }
    vwait ::runs(ended)
    lassign $::runs(ended) name status
    if {$status || ![file exists $folder/$name.result]} {
      lappend failed $name
      puts "failed $name, see $folder/$name.log"
      continue
    }
    set handle [open $folder/$name.result]
    dict set results $name [read $handle]
    close $handle
    puts "finished $name"
  }
  if {[llength $failed]} {
    set tails {}
    foreach name $failed {
      set handle [open $folder/$name.log]
      set lines [split [string trim [read $handle]] \n]
      close $handle
      set lines [lsearch -all -inline -not -regexp $lines {^Warning (1212|1111|1010|198):}]
      lappend tails "$name:\n[join [lrange $lines end-8 end] \n]"
    }
    error "[llength $failed] of [llength $sessions] sessions failed\n[join $tails \n]"
  }
  return $results
}

# Copies a session's output to its log; at the end, its name and exit status go to ::runs(ended)
proc session_output {channel} {
  lassign [dict get $::runs(running) $channel] name log
  puts -nonewline $log [read $channel]
  if {![eof $channel]} {
    return
  }
  fconfigure $channel -blocking 1
  set status [catch {close $channel}]
  close $log
  dict unset ::runs(running) $channel
  set ::runs(ended) [list $name $status]
}

proc session_value {key} {
  if {![dict exists $::session $key]} {
    error "session has no $key"
  }
  return [dict get $::session $key]
}

proc finish_session {result} {
  set handle [open [session_value result].part w]
  puts $handle $result
  close $handle
  file rename -force [session_value result].part [session_value result]
}

# One session's settings. Only a flat session reads the stitched files, and an edit applies
# to the roles that a bad case names.
proc make_session {role mode corner options stitched {edited {plane top flat}}} {
  set session [dict create name ${role}_${mode}_$corner role $role mode $mode corner $corner \
    plane [dict get $options plane] top [dict get $options top] views [dict get $options views] \
    edit [expr {$role in $edited ? [dict get $options edit] : ""}]]
  if {$role eq "flat"} {
    lassign [dict get $stitched $corner] stitched_top stitched_plane
    dict set session stitched_top $stitched_top
    dict set session stitched_plane $stitched_plane
  }
  return $session
}

# PENDING ROWS
# A bad case keeps its rows in its own file, away from signoff/pending
proc pending_file {options} {
  if {[dict get $options pending] ne ""} {
    return [dict get $options pending]
  }
  if {[dict get $options edit] ne ""} {
    return [dict get $options out]/pending
  }
  return signoff/pending
}

proc record_pending {file key reason} {
  exec python3 $::runs(root)/scripts/pending.py set $key $reason --file $file
  puts "MISS $key: $reason"
}

proc clear_pending {file key} {
  exec python3 $::runs(root)/scripts/pending.py clear $key --file $file
}

# VIEWS
# The GCLK arcs of the kit's clock gates that carry a condition have a falling edge only. With
# scan_en constant, as in scan mode, one of the conditions always holds, and OpenSTA then turns
# off the gate's unconditional arc, so that no rising edge reaches the registers behind it.
# The sessions read a copy of the file without those conditions, under build/sta/liberty.
proc kit_view {lib} {
  set handle [open $lib]
  if {[file extension $lib] eq ".gz"} {
    zlib push gunzip $handle
  }
  set lines [split [read $handle] \n]
  close $handle
  set kept {}
  set cell ""
  set pin ""
  set dropped 0
  foreach line $lines {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)} $line -> pin]} {
    } elseif {[string match ICG* $cell] && $pin eq "GCLK" && [regexp {^\s*(when|sdf_cond)\s*:} $line]} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  if {!$dropped} {
    return $lib
  }
  set folder $::runs(root)/build/sta/liberty
  file mkdir $folder
  set copy $folder/[file rootname [file tail [string map {.gz {}} $lib]]].lib
  set part $copy.[pid]
  set handle [open $part w]
  puts -nonewline $handle [join $kept \n]
  close $handle
  file rename -force $part $copy
  return $copy
}

# The kit's Liberty for the Vt flavours and macros of a level, at one corner. The SRAMs have
# a typical view only, which stands in at every corner.
proc read_level_libraries {level corner} {
  source $::runs(root)/flow/lib/kit.tcl
  source $::runs(root)/flow/$level/setup.tcl
  foreach lib [kit_liberty $corner $::flow(synth_vts)] {
    read_liberty [expr {[string match *SEQ* [file tail $lib]] ? [kit_view $lib] : $lib}]
  }
  foreach macro $::flow(macros) {
    read_liberty [kit_macro_lib $macro]
  }
}

# A netlist that leaves a cell without a timing view would be timed as if the cell were not
# there. Only the kit's physical cells may stay black boxes.
proc link_checked {top} {
  sta::redirect_string_begin
  set status [catch {link_design $top} message]
  set log [sta::redirect_string_end]
  puts $log
  if {$status} {
    error "link_design $top: $message"
  }
  foreach line [split $log \n] {
    if {[regexp {module (\S+) not found} $line -> cell] && ![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
      error "no timing view for $cell"
    }
  }
}

# A level alone: its netlist and SPEF, and the Liberty of the blocks it holds
proc load_level {level out corner views} {
  need_files [level_netlist $out] [level_spef $out $corner]
  read_level_libraries $level $corner
  foreach block [expr {[info exists ::flow(blocks)] ? $::flow(blocks) : {}}] {
    need_files $views/${block}_$corner.lib
    read_liberty $views/${block}_$corner.lib
  }
  read_verilog [level_netlist $out]
  link_checked $level
  read_spef [level_spef $out $corner]
  check_annotation
}

# Both levels linked flat. The plane's SPEF is read for every instance, less the nets that
# cross its pins, and those nets come whole from the stitched top SPEF (see spef_stitch.tcl).
proc load_flat {plane_out top_out corner stitched_top stitched_plane} {
  need_files [level_netlist $plane_out] [level_netlist $top_out] $stitched_top $stitched_plane
  read_level_libraries llr_top $corner
  read_verilog [level_netlist $plane_out]
  read_verilog [level_netlist $top_out]
  link_checked llr_top
  foreach instance $::runs(instances) {
    read_spef -path $instance $stitched_plane
  }
  read_spef $stitched_top
  check_annotation
}

# Every net with a load must carry parasitics. Unannotated drivers without loads (dummy clock
# loads, unused inputs) are fine.
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set section ""
  set bare {}
  set partial {}
  foreach line [split $report \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line]} {
      set section bare
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line]} {
      set section partial
    } elseif {$section eq "bare" && [regexp {^ (\S+)$} $line -> name]} {
      lappend bare $name
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
      lappend partial $name
    } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
      continue
    } else {
      error "unparsed annotation report line '$line'"
    }
  }
  set loaded {}
  foreach name $bare {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "annotation report names $name, which is not found"
    }
    set net [$pin net]
    if {$net ne "NULL" && [llength [sta::net_load_pins $net]]} {
      lappend loaded $name
    }
  }
  if {[llength $loaded] || [llength $partial]} {
    error "nets without parasitics: [llength $loaded] loaded drivers ([lrange $loaded 0 4]) and\
      [llength $partial] partly annotated ([lrange $partial 0 4])"
  }
}

# CONSTRAINTS
# An SDC is read from the repository root with clocks propagated, as signoff reads it. Any
# warning (a name that matches nothing) stops the session.
proc read_sdc_checked {file} {
  set ::clock_tree_built 1
  set here [pwd]
  cd $::runs(root)
  sta::redirect_string_begin
  set status [catch {read_sdc $file} message]
  set log [sta::redirect_string_end]
  cd $here
  puts $log
  if {$status} {
    error "read_sdc $file: $message"
  }
  set warnings [regexp -all -inline -line {^Warning.*$} $log]
  if {[llength $warnings]} {
    error "$file: [llength $warnings] warnings\n[join $warnings \n]"
  }
  set_propagated_clock [all_clocks]
}

# The text of one section of an SDC, from its capitals heading to the next one
proc sdc_section {file title} {
  set handle [open $::runs(root)/$file]
  set lines [split [read $handle] \n]
  close $handle
  set start [lsearch -exact $lines "# $title"]
  if {$start < 0} {
    error "$file has no section $title"
  }
  set section {}
  foreach line [lrange $lines [expr {$start + 1}] end] {
    if {[regexp {^# [A-Z][A-Z ]+$} $line]} {
      break
    }
    lappend section $line
  }
  return [join $section \n]
}

# Top clocks that feed plane instance P, under the plane's own names
proc plane_clock_map {instance} {
  set plane [string range $instance end end]
  return [list core_clk core_clk rx0_clk lane[expr {2 * $plane}]_rx_clk \
    rx1_clk lane[expr {2 * $plane + 1}]_rx_clk tx_clk plane${plane}_tx_clk]
}

# PLANE CONSTRAINTS IN A FLAT RUN
# The top's SDC names only the top's ports and its own leaf pins, so it applies flat as it is.
# The plane's internal exceptions are applied per instance: every section of the plane's async
# SDC that the top does not cover is read with current_instance on each plane, so that its pin
# patterns match inside that plane only, and with the plane's clock names replaced by the top
# clocks that feed it. A lane or transmit clock reaches one plane only, so its clock-to-clock
# bounds stay inside that plane (this is checked). The DERATES section of the mode's SDC is read
# once, for the replay SRAMs.
set ::runs(top_covers) {
  RESETS "the plane's reset ports are nets here, and the top's reset bounds end at the same synchronizer stages"
}

# The capitals headings of an SDC, in order
proc sdc_titles {file} {
  set handle [open $::runs(root)/$file]
  set titles {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^# ([A-Z][A-Z ]+)$} $line -> title]} {
      lappend titles $title
    }
  }
  close $handle
  return $titles
}

proc apply_plane_constraints {mode} {
  set async constraints/llr_plane.async.sdc
  set titles [sdc_titles $async]
  dict for {title reason} $::runs(top_covers) {
    if {$title ni $titles} {
      error "$async has no section $title, which the flat run leaves to the top"
    }
  }
  set sections {}
  foreach title $titles {
    if {![dict exists $::runs(top_covers) $title]} {
      lappend sections [sdc_section $async $title]
    }
  }
  foreach instance $::runs(instances) {
    set names [plane_clock_map $instance]
    foreach {plane_name top_name} $names {
      if {$plane_name eq "core_clk"} {
        continue
      }
      foreach cell [all_registers -cells -clock [get_clocks $top_name]] {
        if {![string match $instance/* [get_full_name $cell]]} {
          error "$top_name reaches [get_full_name $cell] outside $instance"
        }
      }
    }
    current_instance $instance
    sta::redirect_string_begin
    set status [catch {
      foreach section $sections {
        eval [string map $names $section]
      }
    } message]
    set log [sta::redirect_string_end]
    current_instance
    if {$status || [regexp {Warning} $log]} {
      error "plane constraints in $instance: $message $log"
    }
  }
  sta::redirect_string_begin
  eval [sdc_section constraints/llr_plane.$mode.sdc DERATES]
  set log [sta::redirect_string_end]
  if {[regexp {Warning} $log]} {
    error "plane derates: $log"
  }
}

# Level and mode constraints, for a level alone or flat
proc read_mode_constraints {role mode} {
  # The top's SDC bounds the reset ports to the plane pins only where the planes are blocks.
  set ::flat_netlist [expr {$role eq "flat"}]
  if {$role eq "plane"} {
    read_sdc_checked constraints/llr_plane.$mode.sdc
  } else {
    read_sdc_checked constraints/llr_top.$mode.sdc
  }
  if {$role eq "flat"} {
    apply_plane_constraints $mode
  }
}

# An edit given for a bad case, sourced last
proc apply_edit {} {
  if {[dict exists $::session edit] && [dict get $::session edit] ne ""} {
    source [dict get $::session edit]
  }
}

# Loads the session's design at its corner and reads its mode's constraints
proc open_session {} {
  set corner [session_value corner]
  set role [session_value role]
  switch $role {
    plane {
      load_level llr_plane [session_value plane] $corner [session_value views]
    }
    top {
      load_level llr_top [session_value top] $corner [session_value views]
    }
    flat {
      load_flat [session_value plane] [session_value top] $corner [session_value stitched_top] \
        [session_value stitched_plane]
    }
    default {
      error "unknown role $role"
    }
  }
  read_mode_constraints $role [session_value mode]
  apply_edit

  # Arrivals are read straight from the timing graph later, so they must be up to date
  sta::worst_slack_cmd max
}

# FLAT PARASITICS
# One stitched pair of files a corner, made by the driver before the sessions start
proc stitch_corners {plane_out top_out corners folder} {
  source $::runs(root)/scripts/spef_stitch.tcl
  file mkdir $folder
  set files {}
  foreach corner $corners {
    need_files [level_spef $plane_out $corner] [level_spef $top_out $corner]
    set top $folder/llr_top_$corner.spef
    set plane $folder/llr_plane_$corner.spef
    set joined [stitch_spef [level_spef $top_out $corner] [level_spef $plane_out $corner] $::runs(instances) $top $plane]
    puts "stitched $joined nets at $corner"
    dict set files $corner [list $top $plane]
  }
  return $files
}

# ARRIVALS
# Arrival at a pin from one clock, less the time of the clock edge it started from, in ps:
# the latest (side max) or earliest (side min) over the given edges of the pin, "" if the
# clock does not reach it. At a register clock pin this is the clock's latency, at a data pin
# it includes the launch register's latency.
proc clock_arrival {pin clock side {edges {rise fall}}} {
  set arrival ""
  set vertex [lindex [$pin vertices] 0]
  foreach edge $edges {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> name mark] || $name ne $clock} {
        continue
      }
      set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $clock_edge]}]]
      if {$arrival eq "" || ($side eq "max" ? $time > $arrival : $time < $arrival)} {
        set arrival $time
      }
    }
    $paths finish
  }
  return $arrival
}

# Clock latency at a register clock pin, midway between early and late as in the flow's and
# signoff's clock figures, so that the derates cancel
proc clock_latency {pin clock edge} {
  set early [clock_arrival $pin $clock min $edge]
  set late [clock_arrival $pin $clock max $edge]
  if {$early eq "" || $late eq ""} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Standard cells of the kit, as against SRAMs and hardened blocks
proc is_kit_cell {instance} {
  return [string match *_ASAP7_75t_* [get_name [get_lib_cells -of_objects $instance]]]
}
