set ::flow(lib_dir) [file dirname [file normalize [info script]]]
source $::flow(lib_dir)/kit.tcl
source $::flow(lib_dir)/timing.tcl
source $::flow(lib_dir)/pins.tcl
source $::flow(lib_dir)/scan.tcl
source $::flow(lib_dir)/checks.tcl
source $::flow(lib_dir)/place.tcl

# STAGES
# Every stage runs from the repository root with LEVEL set, reads the level's settings and
# starts from the previous stage's database.
proc flow_begin {stage} {
  set ::flow(level) $::env(LEVEL)
  set ::flow(stage) $stage
  set ::flow(out) build/$::flow(level)
  set ::flow(reports) $::flow(out)/reports
  set ::flow(started) [clock milliseconds]
  file mkdir $::flow(reports) $::flow(out)/logs
  source flow/$::flow(level)/setup.tcl
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  set_thread_count $threads
  puts "FLOW $::flow(level) $stage, $threads threads"
}

# Elapsed time at a step of a long stage, for the log
proc flow_step {name} {
  puts [format "FLOW %s at %.0f s" $name [expr {([clock milliseconds] - $::flow(started)) / 1000.0}]]
}

proc flow_end {} {
  set seconds [expr {([clock milliseconds] - $::flow(started)) / 1000.0}]
  set handle [open $::flow(reports)/$::flow(stage).time w]
  puts $handle [format "%s %.1f s" $::flow(stage) $seconds]
  close $handle
  puts [format "FLOW %s %s done in %.1f s" $::flow(level) $::flow(stage) $seconds]
}

# VIEWS
# Standard cells are read first, so that the session's units are the kit's ps and fF.
proc read_physical_views {} {
  read_lef -tech $::kit(tech_lef)
  foreach vt $::flow(synth_vts) {
    read_lef -library [kit_cell_lef $vt]
  }
  foreach macro $::flow(macros) {
    read_lef -library [kit_macro_lef $macro]
  }
  foreach block [level_blocks] {
    read_lef -library [block_lef $block]
  }
}

proc read_timing_views {{corner SS}} {
  source $::kit(platform)/liberty_suppressions.tcl
  foreach vt $::flow(synth_vts) {
    foreach lib [kit_liberty $corner $vt] {
      read_liberty $lib
    }
  }
  foreach macro $::flow(macros) {
    read_liberty [kit_macro_lib $macro]
  }
  foreach block [level_blocks] {
    read_liberty [block_lib $block $corner]
  }
}

# Needs a linked design
proc apply_dont_use {} {
  foreach pattern $::kit(dont_use) {
    set cells [get_lib_cells -quiet $pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

proc read_netlist {} {
  read_physical_views
  read_timing_views
  read_verilog $::flow(out)/1_synth.v
  link_design $::flow(top)
  apply_dont_use
}

proc load_stage {name {corner SS}} {
  read_db $::flow(out)/$name.odb
  read_timing_views $corner
  apply_dont_use
}

proc save_stage {name} {
  write_db $::flow(out)/$name.odb
  puts "FLOW wrote $::flow(out)/$name.odb"
}

proc flow_block {} {
  return [ord::get_db_block]
}
