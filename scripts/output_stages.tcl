source flow/lib/kit.tcl
source flow/llr_top/setup.tcl

set netlist [expr {[info exists ::env(OUTPUT_STAGES_NETLIST)] ? $::env(OUTPUT_STAGES_NETLIST) : "build/llr_top/1_synth.v"}]
set edit [expr {[info exists ::env(OUTPUT_STAGES_EDIT)] ? $::env(OUTPUT_STAGES_EDIT) : ""}]
set ports {host_tx_ready host_rx_valid host_rx_data[*] apb_prdata[*] apb_pready apb_pslverr apb_irq}

# A miss ends the session at once with status 1. A Tcl error does the same under -exit.
proc fail {message} {
  puts "output_stages: FAIL $message"
  exit 1
}

# A port bit with no timed path is accepted only when a tie cell drives it, through buffers.
proc tied_off {port} {
  set net [get_nets -quiet [get_full_name $port]]
  while {$net ne ""} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return 0
    }
    set cell [get_name [[$driver instance] cell]]
    if {[string match TIE* $cell]} {
      return 1
    }
    if {![string match BUF* $cell]} {
      return 0
    }
    set net [get_nets -of_objects [get_pins -of_objects [$driver instance] -filter "direction == input"]]
  }
  return 0
}

# VIEWS
# The synthesized top at the slow corner, with its planes from their Liberty view.
set libraries [kit_liberty SS $::flow(synth_vts)]
foreach macro $::flow(macros) {
  lappend libraries [kit_macro_lib $macro]
}
foreach block [level_blocks] {
  lappend libraries [block_lib $block SS]
}
foreach path [concat $libraries [list $netlist]] {
  if {![file isfile $path]} {
    fail "missing $path"
  }
}
foreach path $libraries {
  read_liberty $path
}
read_verilog $netlist
if {![link_design llr_top]} {
  fail "llr_top does not link from $netlist"
}

# CONSTRAINTS
read_sdc constraints/llr_top.func.sdc
if {$edit ne ""} {
  source $edit
}

# OUTPUT STAGES
# Each bus is reported by its worst bit. The register is the startpoint of the worst path,
# and the cells are the instances after it, up to the port.
set registers [lmap register [all_registers -cells] {get_full_name $register}]
puts [format "%-16s %-52s %-28s %5s %9s" port register "register cell" cells "slack ps"]
foreach pattern $ports {
  set bits [get_ports -quiet $pattern]
  if {![llength $bits]} {
    fail "no port $pattern in $netlist"
  }

  set ends [find_timing_paths -to $bits -path_delay max -sort_by_slack \
    -group_path_count [llength $bits] -endpoint_path_count 1 -unique_paths_to_endpoint]
  set timed [lmap end $ends {get_full_name [$end pin]}]
  foreach bit $bits {
    set name [get_full_name $bit]
    if {$name in $timed} {
      continue
    }
    if {![tied_off $bit]} {
      fail "no timed path ends at $name"
    }
  }
  if {![llength $ends]} {
    fail "no timed path ends at $pattern"
  }
  set worst [lindex $ends 0]
  set worst_port [get_full_name [$worst pin]]

  set path [$worst path]
  set start [[$path start_path] pin]
  set register [$start instance]
  if {[get_full_name $register] ni $registers} {
    fail "the worst path to $worst_port starts at [get_full_name $start], not at a register"
  }
  set cells {}
  foreach pin [lreverse [$path pins]] {
    set instance [$pin instance]
    if {![$instance is_leaf]} {
      continue
    }
    set name [get_full_name $instance]
    if {$name ne [get_full_name $register] && $name ni $cells} {
      lappend cells $name
    }
  }
  puts [format "%-16s %-52s %-28s %5d %9.1f" $worst_port [get_full_name $register] \
    [get_name [$register cell]] [llength $cells] [expr {[$worst slack] * 1e12}]]
  foreach name $cells {
    puts [format "%-16s   %s (%s)" "" $name [get_name [[get_cells $name] cell]]]
  }
}
