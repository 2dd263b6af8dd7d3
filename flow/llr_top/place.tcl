source flow/lib/flow.tcl
source flow/lib/clock.tcl
set step [expr {[info exists ::env(PLACE_STEP)] ? $::env(PLACE_STEP) : "global"}]
flow_begin [expr {$step eq "global" ? "3_1_gplace" : "3_place"}]
load_stage [expr {$step eq "global" ? "2_floorplan" : "3_1_gplace"}]
set ::flow_scan_en_free 1
read_constraints func
set_derates
set_wire_model
set_latency_estimate

# A buffer for each plane's loads on every signal net that feeds more than one plane,
# placed the given distance above the pins' centre; returns the new instances' names.
proc buffer_plane_branches {master above} {
  set block [flow_block]
  set dbu [$block getDbUnitsPerMicron]
  set added {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set by_plane [dict create]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$inst getMaster] getName] in $::flow(blocks)} {
        dict lappend by_plane [$inst getName] $iterm
      }
    }
    if {[dict size $by_plane] < 2} {
      continue
    }
    dict for {plane iterms} $by_plane {
      set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
      set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
      set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
      set y [expr {[tcl::mathfunc::max {*}$ys] / double($dbu) + $above}]
      set name "plane_branch_[llength $added]"
      insert_placed_buffer $net $iterms $master $name ${name}_net SIGNAL $x $y
      lappend added $name
    }
  }
  return $added
}

# The planes' clock pins see only the top's trunk, since their timing view counts the
# plane's own tree from the pin.
foreach inst [[flow_block] getInsts] {
  if {[[$inst getMaster] getName] in $::flow(blocks)} {
    foreach {pin latency} $::flow(block_latency) {
      set_clock_latency $latency [get_pins [$inst getName]/$pin]
    }
  }
}
check_constraints

if {$step eq "global"} {
  # PORT BUFFERS
  buffer_ports -inputs -outputs -buffer_cell [kit_cell BUFx2 [lindex $::flow(synth_vts) 0]]

  # The host ports' buffers start fixed in the rows under their own pins, so that global
  # placement pulls each bit's logic towards its pin. Left to the placer, the output stage's
  # cells for host_rx_data[47] (pin at x = 22 um) landed at x = 177 um, and the port wire
  # took 120 ps with a 362 ps slew at SS.
  # The planes' scan ports stand on the south edge in the channel east of each plane, and
  # their plane pins on the plane's north edge, 190 um up. Left to the placer, the buffer of
  # scan_out[19] stayed beside its plane pin and drove the channel as the port's own net,
  # which repair leaves alone, since an output port has no slew limit: a 1,228 ps edge at the
  # port and -40.2 ps at global route (runs/21). Their buffers start fixed in the strip under
  # the planes, so that the channel wire is an inner net that repair buffers.
  # All these buffers are free again for repair and legalization.
  set dbu [[flow_block] getDbUnitsPerMicron]
  set core [[flow_block] getCoreArea]
  set row [expr {round($::kit(row_height) * $dbu)}]
  proc port_buffer_pairs {match} {
    set pairs {}
    set connected 0
    foreach bterm [[flow_block] getBTerms] {
      if {![apply $match [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
      }
      if {[llength [[$bterm getNet] getITerms]] > 0} {
        incr connected
      }
      foreach iterm [[$bterm getNet] getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          lappend pairs $bterm [$iterm getInst]
        }
      }
    }
    return [list $pairs $connected]
  }
  set host_rows 3
  set scan_rows 2
  set fixed {}
  foreach {kind match y0 rows} [list \
    host {{name} {string match host_* $name}} [expr {[$core yMax] - $host_rows * $row}] $host_rows \
    "plane scan" {{name} {expr {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> dir chain] && $chain >= 9}}} \
      [$core yMin] $scan_rows] {
    lassign [port_buffer_pairs $match] pairs connected
    set buffers [place_under_pins $pairs $y0 $rows]
    if {[llength $buffers] != $connected || $connected == 0} {
      error "FLOW [llength $buffers] buffers found for $connected connected $kind ports"
    }
    foreach inst $buffers {
      $inst setPlacementStatus FIRM
    }
    puts "FLOW $kind port buffers: [llength $buffers] in $rows rows under their pins"
    lappend fixed {*}$buffers
  }

  # GLOBAL PLACEMENT
  global_placement -skip_io -timing_driven -density $::flow(density)
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }

  # SCAN CHAINS
  # The top stitches its own flops only. The planes' chains reach their ports through the RTL.
  stitch_scan_chains {core_clk 8 apb_clk 1}

  estimate_parasitics -placement
  report_stage_timing
  save_stage 3_1_gplace
} else {
  # REPAIR
  # A fanout limit makes repair build real trees for scan_en and the wide select nets, which
  # otherwise only get their slew mended.
  set_max_fanout $::flow(max_fanout) [current_design]

  # PLANE BRANCHES
  # The planes' timing views are scalar, taken with their own port drivers, so the top sees
  # no cost in a slow edge at a plane pin. Flat timing found a configuration bit that one
  # inverter sent to all four planes with a 202 ps edge, behind which a plane's delay cell
  # took 677 ps and missed setup by 107 ps (runs/09). Each plane's share of a net that feeds
  # several planes gets a buffer of its own just above its pins. They are not marked
  # dont_touch, since repair then cannot buffer the wire ahead of them (RSZ-3006).
  set branches [buffer_plane_branches [kit_cell BUFx4 LVT] 1.0]
  puts "FLOW plane branch buffers: [llength $branches]"
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -setup_margin 0 -repair_tns 100

  # DETAILED PLACEMENT
  # Repair drops wire buffers on straight lines, some of them over a plane, far from any row.
  detailed_placement -max_displacement $::flow(max_displacement)
  check_placement -verbose
  estimate_parasitics -placement
  report_stage_timing

  # OWN REGION
  # Utilization counts the cells and SRAMs above the planes over the top's own region: the die
  # above the planes, west of the notch and in the strip under it. Port buffers and the cells
  # in the channels between the planes are listed apart.
  set dbu [[flow_block] getDbUnitsPerMicron]
  set plane_top 0.0
  foreach inst [[flow_block] getInsts] {
    if {[[$inst getMaster] getName] in $::flow(blocks)} {
      set plane_top [expr {max($plane_top, [[$inst getBBox] yMax] / double($dbu))}]
    }
  }
  set area [dict create inside 0.0 outside 0.0 taps 0.0 srams 0.0]
  foreach inst [[flow_block] getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master getName] in $::flow(blocks)} {
      continue
    } elseif {[$master isBlock]} {
      set kind srams
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set kind taps
    } elseif {([$box yMin] + [$box yMax]) / 2.0 / $dbu < $plane_top} {
      set kind outside
    } else {
      set kind inside
    }
    dict set area $kind [expr {[dict get $area $kind] + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  set notch_x [expr {$::flow(die_width) * (1.0 - [lindex $::flow(notch) 0])}]
  set notch_y [expr {$::flow(die_height) * (1.0 - [lindex $::flow(notch) 1])}]
  set region [expr {$notch_x * ($::flow(die_height) - $plane_top) + ($::flow(die_width) - $notch_x) * ($notch_y - $plane_top)}]
  set used [expr {[dict get $area inside] + [dict get $area srams]}]
  set handle [open $::flow(reports)/3_place_region.txt w]
  puts $handle [format "region %.0f um2 above %.2f um" $region $plane_top]
  puts $handle [format "cells %.0f um2 inside, %.0f um2 beside and under the planes" [dict get $area inside] [dict get $area outside]]
  puts $handle [format "taps %.0f um2, SRAMs %.0f um2" [dict get $area taps] [dict get $area srams]]
  puts $handle [format "utilization %.1f%% (%.1f%% with taps)" [expr {100.0 * $used / $region}] \
    [expr {100.0 * ($used + [dict get $area taps]) / $region}]]
  close $handle
  puts [exec cat $::flow(reports)/3_place_region.txt]
  save_stage 3_place
}
flow_end
