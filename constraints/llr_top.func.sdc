# CLOCKS
create_clock -name core_clk -period 941.18 [get_ports core_clk]
create_clock -name apb_clk -period 4000 [get_ports apb_clk]
for {set lane 0} {$lane < 8} {incr lane} {
  create_clock -name lane${lane}_rx_clk -period 1204.70 [get_ports lane${lane}_rx_clk]
}
for {set plane 0} {$plane < 4} {incr plane} {
  create_clock -name plane${plane}_tx_clk -period 1204.70 [get_ports plane${plane}_tx_clk]
}

set_clock_uncertainty -setup 28.24 [get_clocks core_clk]
set_clock_uncertainty -setup 120 [get_clocks apb_clk]
set_clock_uncertainty -setup 36.15 [get_clocks {lane*_rx_clk plane*_tx_clk}]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
# 5% on-chip variation; the reorder SRAMs have only a typical view, so 10%.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# SCAN ENABLE
# Functional mode holds scan_en low. The flow sets flow_scan_en_free to time it as a plain
# input instead, so that shift paths stay timed and get hold repair. The flow's session also
# takes the margins marked FLOW below; sign-off and the views never read them.
set flow_session [expr {[info exists ::flow_scan_en_free] && $::flow_scan_en_free}]
if {$flow_session} {
  source constraints/llr_top.scan_en.sdc
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# LANES
# Both lane interfaces are timed against the clock at the pin. Plane P drives lanes 2P and 2P+1.
for {set lane 0} {$lane < 8} {incr lane} {
  set data [get_ports "lane${lane}_rx_data[*]"]
  set_input_delay -clock lane${lane}_rx_clk -max 520 $data
  set_input_delay -clock lane${lane}_rx_clk -min 60 $data
  # FLOW: scan mode lets a lane input change 0 ps after its clock's mean register arrival,
  # which at the top, where no register takes a lane clock, is the edge at the port. The planes
  # need 32 ps of hold at their lane pins at FF: the functional 60 ps covers it and scan mode's
  # 0 ps did not (-43.6 ps on 474 pins, runs/09). The flow repairs hold against the scan bound.
  if {$flow_session} {
    set_input_delay -clock lane${lane}_rx_clk -min 0 $data
  }
  set data [get_ports "lane${lane}_tx_data[*]"]
  set_output_delay -clock plane[expr {$lane / 2}]_tx_clk -max 480 $data
  set_output_delay -clock plane[expr {$lane / 2}]_tx_clk -min -40 $data
}

# HOST
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set host_inputs [get_ports {host_tx_valid host_tx_data[*] host_rx_ready}]
set host_outputs [get_ports {host_tx_ready host_rx_valid host_rx_data[*]}]
set_input_delay {*}$outside -max 425 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
# FLOW: host inputs into their frame registers lost 22 ps of hold at FF between global route
# and the routed extraction (runs/09), where the flow's 12 ps margin left them 8 ps short.
if {$flow_session} {
  set_input_delay {*}$outside -min -20 $host_inputs
}
set_output_delay {*}$outside -max 425 $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# APB
set outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$outside -max 2000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 2000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# SCAN PORTS
# Chains 0 to 7 shift on core_clk and chain 8 on apb_clk. Plane P's chains 0 to 7 are ports
# 9+8P to 16+8P, its chains 5, 6 and 7 on its two lane clocks and its tx clock. Each port is
# timed against its own shift clock, so that its paths hold whatever scan_en does. A plane
# keeps 40% of the cycle inside, so the outside gets 300 ps and the top's wires the rest.
set scan_clocks {}
for {set chain 0} {$chain < 41} {incr chain} {
  set clock core_clk
  if {$chain == 8} {
    set clock apb_clk
  } elseif {$chain > 8} {
    set plane [expr {($chain - 9) / 8}]
    set clock [lindex [list core_clk core_clk core_clk core_clk core_clk lane[expr {2 * $plane}]_rx_clk \
      lane[expr {2 * $plane + 1}]_rx_clk plane${plane}_tx_clk] [expr {($chain - 9) % 8}]]
  }
  dict lappend scan_clocks $clock "scan_in\[$chain\]" "scan_out\[$chain\]"
}
dict for {clock names} $scan_clocks {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max 300 [get_ports -filter "direction == input" $names]
  set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" $names]
  set_output_delay {*}$outside -max 300 [get_ports -filter "direction == output" $names]
  set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" $names]
}

source constraints/llr_top.async.sdc
