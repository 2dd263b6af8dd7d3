source flow/lib/flow.tcl
source flow/lib/clock.tcl
set corners {SS FF}

# Mean insertion of a hardened block's registers, from its final clock report
proc block_clock_mean {block clock corner} {
  set report build/$block/reports/6_final_clocks.txt
  set handle [open $report]
  set text [read $handle]
  close $handle
  if {![regexp -line "^$clock\\s+registers\\s+$corner\\s+\\d+\\s+\\S+\\s+(\\S+)" $text -> mean]} {
    error "FLOW no $clock $corner mean in $report"
  }
  return $mean
}

# CLOCK GATE CLONES
# A gate that clocks a wide array sits a whole subtree above its registers, so its enable
# must arrive about 200 ps before theirs. Such a gate is split into clones of at most the
# given number of registers, each at the centre of its own group, which puts the gates
# near the leaf level. Groups are cut in columns by x and then by y.
proc clone_clock_gates {limit} {
  set block [flow_block]
  set gates [lsearch -all -inline -glob [lmap inst [$block getInsts] {
    expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : ""}
  }] ?*]
  set clones 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    set count [llength $sinks]
    if {$count <= $limit} {
      continue
    }
    set groups [expr {int(ceil(double($count) / $limit))}]
    set columns [expr {int(ceil(sqrt($groups)))}]
    set per_column [expr {int(ceil(double($count) / $columns))}]
    set rows [expr {int(ceil(double($per_column) / $limit))}]
    set sorted [lsort -integer -index 1 $sinks]
    set index 0
    for {set column 0} {$column < $columns} {incr column} {
      set strip [lsort -integer -index 2 [lrange $sorted [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
      set per_row [expr {int(ceil(double([llength $strip]) / $rows))}]
      for {set row 0} {$row < $rows} {incr row} {
        set group [lrange $strip [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]
        if {![llength $group]} {
          continue
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
        if {$index == 0} {
          set cell $gate
        } else {
          set cell [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone$index]
          foreach pin {CLK ENA SE} {
            [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
          }
          set net [odb::dbNet_create $block [$output getName]_clone$index]
          $net setSigType CLOCK
          [$cell findITerm GCLK] connect $net
          foreach sink $group {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $net
          }
          incr clones
        }
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        incr index
      }
    }
  }
  puts "FLOW $clones clock gate clones"
}

# BRANCH SPLITS
# The leaf splits of the plane's tree keep each register group within reach of its buffer,
# but the tree builder's upper levels can still run far: on the top of runs/14, one BUFx12
# above the beat-2 channel drove three leaves 40 um west and three more 35 um down the channel
# between planes 1 and 2, some 90 um of routed wire, so those leaves saw a 160 ps edge, took
# 100 ps more than their neighbours and set the 625 ps insertion and the 69.8 ps port skew.
# Each net that drives leaf buffers only and whose sinks span more than max_span um is cut at
# the widest gap along its longer side, and the part away from its buffer gets a buffer of its
# own at its centre, fed from the same net as the first, so that both keep their depth. Higher
# nets are left alone: split there, a lone far sink only moves its wire one level up, and a
# trial on the placed top of runs/14 that split every level carried the wires up to the port,
# which put the plane pins 82 ps later and the registers 125 ps later before any delay buffer.
# Returns the count of new buffers.
proc tree_depths {{through_gates 0}} {
  set block [flow_block]
  set depths {}
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] eq "CLOCK"} {
      lappend nets [$bterm getNet]
    }
  }
  set depth 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        # With through_gates, the walk goes on below a clock gate without the gate itself, which
        # stays by its enable.
        if {$through_gates && [string match ICG* [[$inst getMaster] getName]]
            && [[$iterm getMTerm] getName] eq "CLK"} {
          set output [[$inst findITerm GCLK] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
          continue
        }
        if {![regexp {^(clkbuf|delaybuf|wire)} [$inst getName]] || [dict exists $depths [$inst getName]]} {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
          continue
        }
        dict set depths [$inst getName] $depth
        lappend next $output
      }
    }
    set nets $next
    incr depth
  }
  return $depths
}

proc split_wide_branches {master max_span} {
  set block [flow_block]
  set added 0
  # A cut at the widest gap can take a lone far leaf and leave the rest as wide as before, so a
  # cut net and its new buffer are looked at again until every part is within max_span.
  set queue [dict keys [lsort -integer -decreasing -stride 2 -index 1 [tree_depths]]]
  while {[llength $queue] && $added < 64} {
    set name [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set inst [$block findInst $name]
    if {[drives_registers [[$inst findITerm Y] getNet]]} {
      continue
    }
    # The tree builder's dummy loads (an unconnected output) stay where they are, and a clock
    # gate counts as a leaf. At the top of the RTL with the host skid register, a branch of 96 um
    # with one dummy load among its leaves was left whole, and its far leaves above the planes
    # came 60 ps after the register mean.
    set sinks [lmap sink [clock_net_sinks $inst] {
      set output [[[lindex $sink 0] getInst] findITerm Y]
      expr {$output ne "NULL" && [$output getNet] eq "NULL" ? [continue] : $sink}
    }]
    set leaves [lmap sink $sinks {
      set sink_inst [[lindex $sink 0] getInst]
      set output [$sink_inst findITerm Y]
      expr {[string match ICG* [[$sink_inst getMaster] getName]]
        || ($output ne "NULL" && [drives_registers [$output getNet]])}
    }]
    if {0 in $leaves} {
      continue
    }
    set new_name "clkbuf_cut_$added"
    set split [split_clock_net $inst $sinks $master $max_span $new_name]
    if {![llength $split]} {
      continue
    }
    puts [format "FLOW branch %s spans %.1f by %.1f um: %d of %d sinks to %s at %.1f %.1f" $name {*}$split]
    incr added
    lappend queue $name $new_name
  }
  return $added
}

# FAR DRIVERS
# The tree builder's wire repair can leave a buffer far from the sinks that it drives: at the top
# of the current RTL, wire5900 drove 13 leaves in a cluster 25 by 19 um some 60 um away, and
# their registers came 60 ps after the register mean. A clock buffer whose sinks' centre lies
# more than max_distance um away moves to that centre, where its input is one load. The trees
# below the clock gates count too: left out, a leaf below a host entry gate stood 39 um west of
# its 19 registers, which saw 65 ps of clock-pin slew at TT on the placement estimate against
# the limit of 60. A buffer that a gate drives stays by the gate, and branches below a gate are
# not split, since the gate (ICGx1) would then drive a long wire: at one host entry gate that gave a 209 ps edge and put its registers 95
# ps after the register mean. Returns the count of moved buffers.
proc move_far_drivers {max_distance} {
  set block [flow_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach {name depth} [tree_depths 1] {
    set inst [$block findInst $name]
    set source [[[$inst findITerm A] getNet] getFirstOutput]
    if {[$inst isFixed] || ($source ne "NULL" && [string match ICG* [[[$source getInst] getMaster] getName]])} {
      continue
    }
    set sinks [clock_net_sinks $inst]
    if {[llength $sinks] < 2} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / [llength $sinks]}]
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($x - $inst_x / double($dbu)) + abs($y - $inst_y / double($dbu))}]
    if {$distance <= $max_distance} {
      continue
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    puts [format "FLOW clock buffer %s moved %.1f um to the centre of its %d sinks" $name $distance [llength $sinks]]
    incr moved
  }
  return $moved
}

# EARLY LEAVES
# The tree builder balances the trees behind clock gates against the free tree only coarsely:
# on the placed top of the current RTL, the leaves of the host entries' and the receive
# buffers' gates came up to 49 ps before the register mean, a third of the register skew.
# Each leaf, the cell that drives registers, whose registers come more than margin ps before
# the mean of all registers gets a chain of delay buffers at its input, one for each step
# (ps) it is early. Returns the count of buffers.
proc delay_early_leaves {master step margin} {
  set block [flow_block]
  estimate_parasitics -placement
  worst_slack -max
  set leaves {}
  set all {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    if {[catch {pin_clock_latency [get_full_name $pin] core_clk SS} latency]} {
      continue
    }
    lappend all $latency
    dict lappend leaves [[$driver getInst] getName] $latency
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set added 0
  dict for {name latencies} $leaves {
    set early [expr {$mean - [tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set count [expr {int(($early - $margin) / $step + 0.5)}]
    if {$early <= $margin || $count < 1} {
      continue
    }
    set leaf [$block findInst $name]
    set input [$leaf findITerm [expr {[$leaf findITerm A] ne "NULL" ? "A" : "CLK"}]]
    lassign [$leaf getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    for {set k 0} {$k < $count} {incr k} {
      insert_clock_buffer [$input getNet] [list $input] $master clkbuf_early_$added \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
      incr added
    }
    puts [format "FLOW leaf %s %.1f ps early: %d delay buffers" $name $early $count]
  }
  return $added
}

# MACRO TRUNK
# The reorder SRAMs stand in one row above the planes with their clock pins on its south edge,
# where the register tree has few leaves. Hung on the register leaf nearest to each pin, as in the
# plane, the trial top of 92ef7b0 clocked the four SRAMs whose leaf lay 28 to 48 um away 25 to 47 ps
# after the register mean at SS: one BUFx12 drove the whole wire, 89 ps from its input to the pin,
# with an 82 ps edge there at FF. Their write data then missed hold by up to 53 ps at FF before
# repair (the SRAMs ask 50 ps of hold), and the hold buffers cost setup. Taps higher in the register
# tree loaded its upper nets and put its latest registers 27 ps later. So the SRAMs get a trunk of
# their own from the port buffer: a chain a trunk step apart to the middle of the row, a buffer for
# each half of the row and one at each clock pin. Delay buffers at the head of the chain and ahead
# of each pin's buffer then bring every SRAM to offset ps from the register mean at SS. The delay
# buffers that later hold back the register tree sit ahead of this trunk too. Returns the count of
# delay buffers.
proc macro_trunk {root pins master delay_master step offset} {
  set block [flow_block]
  set dbu [$block getDbUnitsPerMicron]
  set located [lsort -real -index 1 [lmap iterm $pins {
    lassign [$iterm getAvgXY] found x y
    list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
  }]]
  set row_y [expr {[tcl::mathop::+ {*}[lmap pin $located {lindex $pin 2}]] / [llength $located]}]
  set row_x [expr {[tcl::mathop::+ {*}[lmap pin $located {lindex $pin 1}]] / [llength $located]}]
  lassign [[[$root getFirstOutput] getInst] getLocation] port_x port_y
  set port_x [expr {$port_x / double($dbu)}]
  set port_y [expr {$port_y / double($dbu)}]

  # CHAIN AND BRANCHES
  set steps [expr {int(ceil(hypot($row_x - $port_x, $row_y - $port_y) / $::flow(trunk_step)))}]
  set net $root
  for {set k 1} {$k <= $steps} {incr k} {
    set net [insert_clock_buffer $net {} $master clkbuf_macro_trunk_$k \
      [expr {$port_x + ($row_x - $port_x) * $k / $steps}] [expr {$port_y + ($row_y + 4.0 - $port_y) * $k / $steps}]]
  }
  set half [expr {[llength $located] / 2}]
  set pin_buffers {}
  foreach side {0 1} group [list [lrange $located 0 [expr {$half - 1}]] [lrange $located $half end]] {
    set x [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / [llength $group]}]
    set side_net [insert_clock_buffer $net {} $master clkbuf_macro_side_$side $x [expr {$row_y + 4.0}]]
    foreach pin $group {
      lassign $pin iterm x y
      set name clkbuf_macro_pin_[llength $pin_buffers]
      insert_clock_buffer $side_net [list $iterm] $master $name $x [expr {$y + 2.0}]
      lappend pin_buffers [$block findInst $name] $iterm
    }
  }
  detailed_placement

  # BALANCE
  # The head's delay brings the latest SRAM to the target, and each pin's own delay the others.
  set added 0
  foreach stage {head pins} {
    estimate_parasitics -placement
    worst_slack -max
    set registers [clock_pin_latencies core_clk SS registers]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set early {}
    foreach {buffer iterm} $pin_buffers {
      lappend early [expr {$mean + $offset - [pin_clock_latency [$iterm getName] core_clk SS]}]
    }
    if {$stage eq "head"} {
      set count [expr {max(int([tcl::mathfunc::min {*}$early] / $step + 0.5), 0)}]
      set head [lindex [lmap iterm [$root getITerms] {
        expr {[$iterm isInputSignal] && [[$iterm getInst] getName] eq "clkbuf_macro_trunk_1" ? $iterm : [continue]}
      }] 0]
      for {set k 0} {$k < $count} {incr k} {
        insert_clock_buffer [$head getNet] [list $head] $delay_master clkbuf_macro_delay_$added $port_x [expr {$port_y - 2.0}]
        incr added
      }
      puts [format "FLOW macro trunk: register mean %.1f ps, SRAMs %.1f to %.1f ps early of the target, %d delay buffers at its head" \
        $mean [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] $count]
      detailed_placement
      continue
    }
    foreach {buffer iterm} $pin_buffers lead $early {
      set count [expr {max(int($lead / $step + 0.5), 0)}]
      puts [format "FLOW %s at %.1f ps from the register mean, %d delay buffers" [$iterm getName] [expr {$offset - $lead}] $count]
      lassign [$buffer getLocation] x y
      set input [$buffer findITerm A]
      for {set k 0} {$k < $count} {incr k} {
        insert_clock_buffer [$input getNet] [list $input] $delay_master clkbuf_macro_delay_$added \
          [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
        incr added
      }
    }
  }
  detailed_placement
  return $added
}

# CLOCK TREES
if {$::env(CTS_STEP) eq "tree"} {
  flow_begin 4_1_cts
  load_stage_corners 3_place SS
  set ::flow_scan_en_free 1
  read_constraints func
  set_wire_model
  set block [flow_block]

  clone_clock_gates 64
  detailed_placement -max_displacement $::flow(max_displacement)

  # REGISTER TREES
  # SRAMs and planes are taken off the clock nets while the registers' trees are built.
  set detached [detach_macro_clocks]
  set buffer [kit_cell BUFx12 SLVT]
  clock_tree_synthesis -buf_list $buffer -root_buf $buffer -sink_clustering_enable \
    -sink_clustering_size 30 -sink_clustering_max_diameter 50 -repair_clock_nets

  # The reorder SRAMs get a trunk of their own once the port is buffered (MACRO TRUNK). The
  # planes' lane and transmit clocks have no other sink and go back on their port nets.
  set srams {}
  set plane_pins {}
  foreach {iterm net} $detached {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] ni $::flow(blocks)} {
      lappend srams $iterm $net
    } elseif {[[$iterm getMTerm] getName] eq "core_clk"} {
      lappend plane_pins $iterm
    } else {
      $iterm connect $net
    }
  }
  # A leaf that the clustering left 74 um long, down the channel between two SRAMs, gave its
  # registers 82.6 ps of clock-pin slew at TT against 60 (runs/09). Leaves wider than 45 um are
  # split as in the plane.
  split_wide_leaves $buffer 45.0
  puts "FLOW [split_wide_branches $buffer 40.0] branch buffers"
  puts "FLOW [move_far_drivers 30.0] clock buffers moved"
  detailed_placement
  # Leaves more than 8 ps early get delay. With 20 ps, the registers of the trial top of 92ef7b0
  # spread from 37 ps before the mean to 61 ps after it at SS (98.3 ps); with 8, the earliest came
  # 24 ps before it (83.5 ps), and the root's delay buffers then set the same latest register.
  puts "FLOW [delay_early_leaves [kit_cell BUFx2 SLVT] 15.0 8.0] delay buffers at early leaves"
  buffer_clock_ports $buffer
  set root [[[$block findInst clkbuf_port_core_clk] findITerm Y] getNet]

  # PLANE TRUNK
  # A chain of buffers from the port to a split above the middle of the planes, and one
  # branch buffer for each pair of planes. The planes' own trees give their registers the
  # rest of the insertion. The last trunk buffer drove both branches, some 240 um of routed
  # wire, so planes 0 and 1 saw a 181 ps edge and their pins 40 ps after planes 2 and 3
  # (runs/15). Each branch now has its own chain from the split, a buffer every trunk step.
  set port_buffer [$block findInst clkbuf_port_core_clk]
  lassign [$port_buffer getLocation] port_x port_y
  set dbu [$block getDbUnitsPerMicron]
  set port_x [expr {$port_x / double($dbu)}]
  set port_y [expr {$port_y / double($dbu)}]
  lassign $::flow(trunk_split) split_x split_y
  set steps [expr {int(ceil(hypot($split_x - $port_x, $split_y - $port_y) / $::flow(trunk_step)))}]
  set pins_by_x [lsort -real -index 1 [lmap iterm $plane_pins {
    list $iterm [expr {[lindex [$iterm getAvgXY] 1] / double($dbu)}] [expr {[lindex [$iterm getAvgXY] 2] / double($dbu)}]
  }]]
  set net $root
  for {set step 1} {$step < $steps} {incr step} {
    set x [expr {$port_x + ($split_x - $port_x) * $step / $steps}]
    set y [expr {$port_y + ($split_y - $port_y) * $step / $steps}]
    set net [insert_clock_buffer $net {} $buffer clkbuf_trunk_$step $x $y]
  }
  set branch 0
  foreach {west east} $pins_by_x {
    set x [expr {([lindex $west 1] + [lindex $east 1]) / 2}]
    set y [expr {max([lindex $west 2], [lindex $east 2]) + 3.0}]
    set reach [expr {int(ceil(hypot($x - $split_x, $y - $split_y) / $::flow(trunk_step)))}]
    set branch_net $net
    for {set step 1} {$step <= $reach} {incr step} {
      set branch_x [expr {$split_x + ($x - $split_x) * ($step - 1) / $reach}]
      set branch_y [expr {$split_y + ($y - $split_y) * ($step - 1) / $reach}]
      set branch_net [insert_clock_buffer $branch_net {} $buffer clkbuf_branch_${branch}_$step $branch_x $branch_y]
    }
    insert_clock_buffer $branch_net [list [lindex $west 0] [lindex $east 0]] $buffer clkbuf_planes_$branch $x $y
    incr branch
  }
  detailed_placement
  set_propagated_clock [all_clocks]
  set sram_pins [lmap {iterm net} $srams {set iterm}]
  puts "FLOW [macro_trunk $root $sram_pins $buffer [kit_cell BUFx2 SLVT] $::flow(delay_step) $::flow(macro_offset)] delay buffers on the macro trunk"

  # REGISTER TREE DELAY
  # The top's registers should see the clock when the planes' registers do: at the plane
  # pin plus the plane's mean insertion, read from the routed plane's clock report, plus
  # register_offset. Delay buffers at the port hold back the register tree until it does,
  # in steps of about 15 ps (BUFx2 SLVT, where BUFx4 LVT took 24).
  set plane_mean [block_clock_mean llr_plane core_clk SS]
  set delay_master [kit_cell BUFx2 SLVT]
  set delays 0
  while 1 {
    estimate_parasitics -placement
    worst_slack -max
    set pin_latency 0.0
    foreach entry $pins_by_x {
      set pin_latency [expr {$pin_latency + [pin_clock_latency [[[lindex $entry 0] getInst] getName]/core_clk core_clk SS] / 4.0}]
    }
    set registers [clock_pin_latencies core_clk SS registers]
    set register_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set gap [expr {$pin_latency + $plane_mean + $::flow(register_offset) - $register_mean}]
    puts [format "FLOW planes at %.1f ps + %.1f ps, top registers at %.1f ps, %d delay buffers" \
      $pin_latency $plane_mean $register_mean $delays]
    if {$gap < $::flow(delay_step) / 2.0 || $delays >= $::flow(max_delay_buffers)} {
      break
    }
    set loads {}
    foreach iterm [$root getITerms] {
      set name [[$iterm getInst] getName]
      if {[$iterm isInputSignal] && ![string match clkbuf_trunk_* $name]} {
        lappend loads $iterm
      }
    }
    incr delays
    # The first delay buffer ends up last in the chain and drives the tree roots, 50 to 90 um
    # from the port: as a BUFx2 it gave them a 129 ps edge and the roots' own inputs 164 ps at
    # SS (runs/14), so it is a BUFx12 like the tree's.
    set master [expr {$delays == 1 ? $buffer : $delay_master}]
    insert_clock_buffer $root $loads $master clkbuf_delay_$delays $port_x [expr {$port_y - 1.0}]
    detailed_placement
  }

  check_placement -verbose
  estimate_parasitics -placement
  report_clock_insertion SS
  report_corner_slack SS
  save_stage 4_1_cts
  flow_end
  exit
}

# TIMING REPAIR
flow_begin 4_cts
load_stage_corners 4_1_cts $corners
set_wire_model
estimate_parasitics -placement
set ::flow_scan_en_free 1
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

set setup_margin 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
allow_delay_cells
repair_timing -hold -setup_margin $setup_margin -hold_margin 6

detailed_placement -max_displacement $::flow(max_displacement)
check_placement -verbose

estimate_parasitics -placement
report_clock_insertion $corners
report_corner_slack $corners
report_cell_mix
save_stage 4_cts
flow_end
