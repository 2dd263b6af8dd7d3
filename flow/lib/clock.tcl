# CORNERS
# SS and FF in one session, so that repair sees setup and hold at both. The SRAMs' typical
# view stands in at every corner.
proc read_corner_views {corners} {
  define_corners {*}$corners
  source $::kit(platform)/liberty_suppressions.tcl
  foreach corner $corners {
    foreach lib [kit_liberty $corner $::flow(synth_vts)] {
      read_liberty -corner $corner $lib
    }
    foreach macro $::flow(macros) {
      read_liberty -corner $corner [kit_macro_lib $macro]
    }
    foreach block [level_blocks] {
      read_liberty -corner $corner [block_lib $block $corner]
    }
  }
}

proc load_stage_corners {name corners} {
  read_db $::flow(out)/$name.odb
  read_corner_views $corners
  apply_dont_use
}

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well apart from the
# registers. Their clock pins are taken off the net for the build and hung on the register
# tree afterwards. Returns a list of macro pin and clock net.
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![sta::is_clock [sta::find_pin [$iterm getName]]]} {
        continue
      }
      lappend detached $iterm $net
      $iterm disconnect
    }
  }
  if {![llength $detached]} {
    error "FLOW no macro clock pin found"
  }
  return $detached
}

# Each macro pin gets a buffer of its own beside the register leaf buffer nearest to it,
# driven from the tree net the given number of levels above that leaf. A macro clocked a
# level or two ahead of its registers needs no hold delay on its inputs.
proc attach_macro_clocks {detached buffer_master levels} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set index 0
  foreach {iterm root} $detached {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance Inf
    foreach buffer [tree_leaf_buffers $root] {
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$distance < $best_distance} {
        set best $buffer
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "FLOW no register tree buffer under [$root getName]"
    }
    set parent [[$best findITerm A] getNet]
    for {set level 1} {$level < $levels} {incr level} {
      set driver [$parent getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set parent [[[$driver getInst] findITerm A] getNet]
    }
    set leaf [odb::dbInst_create $block $master clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$leaf findITerm A] connect $parent
    [$leaf findITerm Y] connect $net
    $iterm connect $net
    $leaf setLocation {*}[$best getLocation]
    $leaf setPlacementStatus PLACED
    puts [format "FLOW %s/%s on its own buffer from %s, beside %s" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$parent getName] [$best getName]]
    incr index
  }
}

# CLOCK PORT BUFFERS
# The tree builder drives its first level straight from the port, over up to 90 um of wire
# to the register tree's root at the centre. Behind a BUFx2 driver that wire costs 70 ps. A
# buffer at each clock pin takes the wire instead, and gives the port the buffer that
# sign-off asks of every digital input.
proc buffer_clock_ports {buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        continue
      }
      set net [$bterm getNet]
      set buffer [odb::dbInst_create $block $master clkbuf_port_$name]
      set tree [odb::dbNet_create $block clknet_port_$name]
      $tree setSigType CLOCK
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $tree
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $tree
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set core [$block getCoreArea]
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts "FLOW $name buffered by [$buffer getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
    }
  }
}

# Buffers in the tree below a net whose outputs reach register clock pins directly
proc tree_leaf_buffers {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
          continue
        }
        if {[drives_registers $output]} {
          lappend leaves $inst
        }
        lappend next $output
      }
    }
    set nets $next
  }
  return $leaves
}

proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# HOLD REPAIR
# The platform bars the HB delay cells with the other weak sizes. Hold repair gets the RVT
# ones back, because shift paths and lane inputs need delay rather than drive.
proc allow_delay_cells {} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
}

# CLOCK REPORTS
# Latency of the active edge at the clock pins of a clock's registers (kind registers) or
# macros (kind macros), at one corner: early and late arrivals of the rising edge averaged
# per pin. Clock gates are left out.
proc clock_pin_latencies {clock corner kind} {
  set latencies {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set macro [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
    if {$macro != ($kind eq "macros")} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} $tag -> path_corner path_clock]
            && $path_corner eq $corner && $path_clock eq $clock} {
          lappend times [$path arrival]
        }
      }
      $paths finish
    }
    if {[llength $times]} {
      lappend latencies [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
    }
  }
  return $latencies
}

# Insertion (min, mean, max) and skew of the registers per clock and corner, and the macros'
# latency apart, written to reports/STAGE_clocks.txt
proc report_clock_insertion {corners} {
  set report $::flow(reports)/$::flow(stage)_clocks.txt
  report_worst_slack -max
  set handle [open $report w]
  puts $handle [format "%-8s %-9s %-7s %6s %9s %9s %9s %9s" clock sinks corner count "min (ps)" "mean" "max" "skew"]
  foreach clock [lmap item [all_clocks] {get_name $item}] {
    foreach kind {registers macros} {
      foreach corner $corners {
        set values [clock_pin_latencies $clock $corner $kind]
        if {![llength $values]} {
          # A clock that reaches only macros, as the top's lane clocks do, has no register row.
          if {$kind eq "registers" && [llength [clock_pin_latencies $clock $corner macros]] == 0} {
            error "FLOW no propagated latency for $clock at $corner"
          }
          continue
        }
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $handle [format "%-8s %-9s %-7s %6d %9.1f %9.1f %9.1f %9.1f" $clock $kind $corner [llength $values] \
          $low $mean $high [expr {$high - $low}]]
      }
    }
  }
  close $handle
  puts [exec cat $report]
}

# SLACK BY CORNER
# Setup and hold WNS and TNS of every clock group at each corner, into reports/STAGE_slack.txt
proc corner_slack {group corner side} {
  set delay [expr {$side eq "setup" ? "max" : "min"}]
  set paths [find_timing_paths -path_delay $delay -scenes $corner -path_group [list $group] \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [$path slack]}]
  }
  set worst [find_timing_paths -path_delay $delay -scenes $corner -path_group [list $group] -group_path_count 1]
  set wns [expr {[llength $worst] ? [sta::time_sta_ui [[lindex $worst 0] slack]] : 0.0}]
  return [list $wns [sta::time_sta_ui $total] [llength $paths]]
}

proc report_corner_slack {corners} {
  set report $::flow(reports)/$::flow(stage)_slack.txt
  set handle [open $report w]
  puts $handle [format "%-12s %-6s %-6s %10s %12s %8s" group corner check "WNS (ps)" "TNS (ps)" failing]
  foreach group [sta::path_group_names] {
    if {$group in {unconstrained {gated clock}}} {
      continue
    }
    foreach corner $corners {
      foreach side {setup hold} {
        lassign [corner_slack $group $corner $side] wns tns count
        puts $handle [format "%-12s %-6s %-6s %10.1f %12.1f %8d" $group $corner $side $wns $tns $count]
      }
    }
  }
  close $handle
  foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {fanout cap slew} -digits 1 \
      > $::flow(reports)/$::flow(stage)_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {fanout cap slew} -digits 1 \
      > $::flow(reports)/$::flow(stage)_hold_$corner.txt
  }
  puts [exec cat $report]
}

# CLOCK BUFFERS BY HAND
# A buffer at (x, y) um, fed from a net, taking over the given loads on a net of its own.
# Returns the new net.
proc insert_clock_buffer {input loads master name x y} {
  return [insert_placed_buffer $input $loads $master $name clknet_$name CLOCK $x $y]
}

# A buffer of the given master placed at x y um, driven by the input net, driving the given
# loads on a new net of the given name and type; returns the new net.
proc insert_placed_buffer {input loads master name net_name type x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType $type
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# Latency of the rising clock edge at one pin and corner, early and late averaged
proc pin_clock_latency {pin clock corner} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner path_clock]
          && $path_corner eq $corner && $path_clock eq $clock} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "FLOW no $clock latency at $pin for $corner"
  }
  return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
}

# LEAF SPLITS
# The tree builder's sink clusters can straddle an SRAM: a plane leaf buffer below the replay
# SRAMs drove 25 registers from 92 to 175 um up, the port strip above the SRAM included, and
# that routed net had 85 ps of clock-pin slew at TT (runs/08). Each leaf net whose registers
# span more than max_span um is cut at the widest gap along its longer side; the part away
# from the leaf buffer gets a buffer of its own at its centre, fed from the leaf buffer's
# input, so that both halves keep the same depth. The leaves are the tree builder's buffers
# that drive registers, below clock gates too. Returns the count of new buffers.
proc split_wide_leaves {master max_span} {
  set block [ord::get_db_block]
  set added 0
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && [drives_registers [[$inst findITerm Y] getNet]]} {
      lappend leaves $inst
    }
  }
  while {[llength $leaves]} {
    set leaf [lindex $leaves 0]
    set leaves [lrange $leaves 1 end]
    set name "[$leaf getName]_split$added"
    set split [split_clock_net $leaf [clock_net_sinks $leaf] $master $max_span $name]
    if {![llength $split]} {
      continue
    }
    puts [format "FLOW leaf %s spans %.1f by %.1f um: %d of %d registers to %s at %.1f %.1f" \
      [$leaf getName] {*}$split]
    incr added
    # Both halves are looked at again, since either may still be too wide.
    lappend leaves $leaf [$block findInst $name]
  }
  return $added
}

# Input pins on a buffer's output net, each with its x and y in um
proc clock_net_sinks {buffer} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sinks {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  return $sinks
}

# The cut of one net: a buffer's sinks spanning more than max_span um are cut at the widest gap
# along the longer side, and the part away from the buffer moves to a new buffer of the given
# name at its centre, fed from the buffer's input. Returns the span in x and y, the moved and
# total sink counts, the new buffer's name and place, or nothing where the net is not cut.
proc split_clock_net {buffer sinks master max_span name} {
  if {[llength $sinks] < 2} {
    return {}
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($dx, $dy) <= $max_span} {
    return {}
  }
  set axis [expr {$dy > $dx ? 2 : 1}]
  set sorted [lsort -real -index $axis $sinks]
  set cut 1
  set widest -1.0
  for {set k 1} {$k < [llength $sorted]} {incr k} {
    set gap [expr {[lindex $sorted $k $axis] - [lindex $sorted [expr {$k - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $k
    }
  }
  set low [lrange $sorted 0 [expr {$cut - 1}]]
  set high [lrange $sorted $cut end]
  lassign [$buffer getLocation] buffer_x buffer_y
  set position [expr {($axis == 1 ? $buffer_x : $buffer_y) / double($dbu)}]
  set low_mean [expr {[tcl::mathop::+ {*}[lmap sink $low {lindex $sink $axis}]] / [llength $low]}]
  set high_mean [expr {[tcl::mathop::+ {*}[lmap sink $high {lindex $sink $axis}]] / [llength $high]}]
  set moved [expr {abs($position - $low_mean) > abs($position - $high_mean) ? $low : $high}]
  set x [expr {[tcl::mathop::+ {*}[lmap sink $moved {lindex $sink 1}]] / [llength $moved]}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $moved {lindex $sink 2}]] / [llength $moved]}]
  insert_clock_buffer [[$buffer findITerm A] getNet] [lmap sink $moved {lindex $sink 0}] $master $name $x $y
  return [list $dx $dy [llength $moved] [llength $sinks] $name $x $y]
}
