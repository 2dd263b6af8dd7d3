# SCAN FLOP SWAP
# Every DFFHQNx<n> becomes the SDFHx<n> of the same Vt and keeps its name, clock, data and
# output. SE joins the enable port. SI is held on the flop's own QN until the chains are
# stitched, so no tie cells are added. The asynchronous-reset flops of the reset
# synchronizers have no scan twin and stay as they are.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "FLOW no scan twin for [$master getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
  }
  puts "FLOW swapped $swapped flops for scan flops"
  return $swapped
}

# Flops that are neither scan flops nor the reset synchronizers' asynchronous-reset flops
proc non_scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|ASYNC)} $name] && ![regexp {^DFFASRHQN} $name]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

# CLOCK DOMAINS
# The clock port that a flop's clock pin comes from, through clock gates, buffers and
# inverters
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      error "FLOW clock of [$inst getName] passes through [$cell getName] ($master)"
    }
  }
  error "FLOW clock of [$inst getName] reaches no input port"
}

# First stage of a two-flop synchronizer: the meta register of an llr_sync instance
proc sync_first_stage {inst} {
  return [string match *_sync.meta* [$inst getName]]
}

proc scan_flops {} {
  return [lmap inst [[ord::get_db_block] getInsts] {expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]}}]
}

# Input pins and output ports on a net
proc load_count {net} {
  set count 0
  foreach bterm [$net getBTerms] {
    incr count [expr {[$bterm getIoType] eq "OUTPUT"}]
  }
  foreach iterm [$net getITerms] {
    incr count [$iterm isInputSignal]
  }
  return $count
}

# SCAN CHAINS
# The plan is a list of clock ports and chain counts, in the order of the scan port bits.
# Each domain's flops are ordered in a serpentine over bands of rows and cut into chains of
# equal length. A band is as high as the mean distance between the domain's flops.
proc stitch_scan_chains {plan} {
  set block [ord::get_db_block]
  set row [expr {round($::kit(row_height) * [$block getDbUnitsPerMicron])}]
  set domains {}
  foreach inst [scan_flops] {
    dict lappend domains [clock_source $inst] $inst
  }
  foreach clock [dict keys $domains] {
    if {![dict exists $plan $clock]} {
      error "FLOW [llength [dict get $domains $clock]] scan flops on $clock, which has no chain"
    }
  }

  set report [open $::flow(reports)/scan_chains.txt w]
  puts $report [format "%-6s %-10s %7s  %s" chain clock flops "last flop"]
  set chain 0
  foreach {clock count} $plan {
    if {![dict exists $domains $clock]} {
      error "FLOW no scan flops on $clock"
    }
    set flops [dict get $domains $clock]
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    foreach inst $flops {
      lassign [$inst getLocation] x y
      set x0 [expr {min($x0, $x)}]
      set y0 [expr {min($y0, $y)}]
      set x1 [expr {max($x1, $x)}]
      set y1 [expr {max($y1, $y)}]
    }
    set band [expr {max(1, round(sqrt(double($x1 - $x0) * ($y1 - $y0) / [llength $flops]) / $row)) * $row}]
    set keyed {}
    foreach inst $flops {
      lassign [$inst getLocation] x y
      set index [expr {($y - $y0) / $band}]
      lappend keyed [list $index [expr {$index % 2 ? -$x : $x}] $inst]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

    set total [llength $ordered]
    for {set part 0} {$part < $count} {incr part} {
      set links [lrange $ordered [expr {$total * $part / $count}] [expr {$total * ($part + 1) / $count - 1}]]
      # The scan-out port must not read a synchronizer's first stage, so the last flop that
      # is none moves to the end.
      for {set last [expr {[llength $links] - 1}]} {$last >= 0 && [sync_first_stage [lindex $links $last]]} {incr last -1} {}
      if {$last < 0} {
        error "FLOW chain $chain holds only synchronizer first stages"
      }
      set links [concat [lreplace $links $last $last] [list [lindex $links $last]]]
      connect_chain $chain $links
      puts $report [format "%-6d %-10s %7d  %s" $chain $clock [llength $links] [[lindex $links end] getName]]
      incr chain
    }
  }
  close $report
  puts "FLOW stitched [llength [scan_flops]] scan flops into $chain chains"
}

# Chain from scan_in[INDEX] through the flops' SI pins to scan_out[INDEX]. The scan-in net
# is followed through port buffers. The scan-out port keeps the buffer that drives it, whose
# input moves from the tie-off to the last flop, and the tie-off goes if nothing else uses it.
proc connect_chain {index flops} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $bterm connect $net
  }
  while {[load_count $net] == 1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[lindex $loads 0] getMaster] getName]]} {
      break
    }
    set net [[[lindex $loads 0] findITerm Y] getNet]
  }
  # A scan-in port that the logic does not read got no buffer from buffer_ports: it gets one
  # here, so that the chain meets the port through a buffer, as the sign-off asks of every
  # port that switches. Timing repair keeps buffers at ports.
  if {$net eq [$bterm getNet]} {
    set master [[ord::get_db] findMaster [kit_cell BUFx2 [lindex $::flow(synth_vts) 0]]]
    set buffer [odb::dbInst_create $block $master "scan_in_${index}_buffer"]
    set buffered [odb::dbNet_create $block "scan_in_${index}_buffered"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    place_beside_pin $buffer $bterm
    set net $buffered
  }

  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }

  set bterm [$block findBTerm "scan_out\[$index\]"]
  set port_net [$bterm getNet]
  set driver [$port_net getFirstOutput]
  set source $driver
  while {$source ne "NULL" && [regexp {^(BUF|HB)} [[[$source getInst] getMaster] getName]]} {
    set source [[[$source getInst] findITerm A] getNet]
    set source [expr {$source eq "NULL" ? "NULL" : [$source getFirstOutput]}]
  }
  if {$source ne "NULL" && ![string match TIE* [[[$source getInst] getMaster] getName]]} {
    error "FLOW scan_out\[$index\] comes from [[$source getInst] getName], not from a tie-off"
  }
  if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net

    # The buffer was placed beside the tie-off, so it moves next to its pin.
    place_beside_pin $buffer $bterm
  } else {
    set old $port_net
    $bterm disconnect
    $bterm connect $net
  }
  remove_unloaded $old
}

# An instance moves to the row position nearest its port's pin, inside the core; the next
# legalization finds it a free site.
proc place_beside_pin {inst bterm} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [expr {round($::kit(row_height) * [$block getDbUnitsPerMicron])}]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set width [[$inst getMaster] getWidth]
  set x [expr {min(max(([$pin xMin] + [$pin xMax] - $width) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - $row)}]
  $inst setLocation $x [expr {[$core yMin] + ($y - [$core yMin]) / $row * $row}]
  $inst setPlacementStatus PLACED
}

# A net that drives nothing goes, and with it the buffers and tie cells that only fed it
proc remove_unloaded {net} {
  while {$net ne "NULL" && [load_count $net] == 0} {
    set driver [$net getFirstOutput]
    set next NULL
    if {$driver ne "NULL"} {
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set next [[$cell findITerm A] getNet]
      } elseif {![string match TIE* $master]} {
        return
      }
      odb::dbInst_destroy $cell
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Chains as the database has them, by tracing each scan_in port through buffers to SI pins,
# from each flop's QN to the next SI, until a scan_out port. Returns a dict from chain index
# to {flops end}, where end is the scan_out port reached or what went wrong. Ports that lead
# into a hardened block are left out.
proc trace_scan_chains {} {
  set block [ord::get_db_block]
  set chains {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      continue
    }
    set flops {}
    set seen {}
    set net [$bterm getNet]
    set end ""
    while {$end eq ""} {
      set next {}
      set ports {}
      set blocks 0
      foreach {kind pin} [buffered_loads $net] {
        if {$kind eq "port"} {
          lappend ports [$pin getName]
        } elseif {[[[$pin getInst] getMaster] isBlock]} {
          incr blocks
        } elseif {[[$pin getMTerm] getName] eq "SI"} {
          lappend next [$pin getInst]
        }
      }
      if {$blocks && [llength $flops] == 0} {
        set end block
      } elseif {[llength $next] + [llength $ports] != 1} {
        set end "a branch into [llength $next] SI pins and [llength $ports] ports"
      } elseif {[llength $ports]} {
        set end [lindex $ports 0]
      } elseif {[dict exists $seen [lindex $next 0]]} {
        set end "a loop back to [[lindex $next 0] getName]"
      } else {
        set inst [lindex $next 0]
        dict set seen $inst 1
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
      }
    }
    if {$end ne "block"} {
      dict set chains $index [list $flops $end]
    }
  }
  return $chains
}

# Input pins and output ports that a net reaches, directly or through buffers, as a list of
# kind (pin or port) and object
proc buffered_loads {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found port $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend found {*}[buffered_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend found pin $iterm
    }
  }
  return $found
}
