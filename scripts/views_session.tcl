source [file join [file dirname [info script]] sta_runs.tcl]

# Kit Liberty of a level at one corner, with the clock gate fix of kit_view, and the SRAMs'
# typical views
proc read_kit_liberty {corner} {
  source $::kit(platform)/liberty_suppressions.tcl
  foreach lib [kit_liberty $corner $::flow(synth_vts)] {
    read_liberty [expr {[string match *SEQ* [file tail $lib]] ? [kit_view $lib] : $lib}]
  }
  foreach macro $::flow(macros) {
    read_liberty [kit_macro_lib $macro]
  }
}

# FINAL DATABASE
# The routed level at one corner with its extraction, and its blocks by their Liberty views
proc load_final_database {level corner} {
  source $::runs(root)/flow/lib/kit.tcl
  source $::runs(root)/flow/$level/setup.tcl
  need_files build/$level/6_final.odb build/$level/6_final.spef
  read_db build/$level/6_final.odb
  read_kit_liberty $corner
  foreach block [level_blocks] {
    need_files [block_lib $block $corner]
    read_liberty [block_lib $block $corner]
  }
  read_spef build/$level/6_final.spef
}

# CONSTRAINTS
# Every warning while an SDC is read (a name that matches nothing, an empty list) is returned
# as a finding.
proc read_sdc_findings {file} {
  need_files $file
  utl::teeStringBegin
  set status [catch {read_sdc $file} message]
  set log [utl::teeStringEnd]
  set findings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $log]
  if {$status} {
    lappend findings "read_sdc $file stopped: $message"
  }
  return $findings
}

# The committed SDC as sign-off reads it: from the repository root, with the tree built and
# none of the flow's variables, so that no FLOW margin applies.
proc read_committed_sdc {file} {
  foreach name {flow_scan_en_free timing_model} {
    if {[info exists ::$name]} {
      unset ::$name
    }
  }
  set ::clock_tree_built 1
  set findings [read_sdc_findings $file]
  set_propagated_clock [all_clocks]
  return $findings
}

proc stop_on_findings {what findings} {
  if {[llength $findings]} {
    puts "FAIL $what: [llength $findings] findings"
    foreach finding [lrange $findings 0 19] {
      puts "  $finding"
    }
    exit 1
  }
}
