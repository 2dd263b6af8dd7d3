# CLOCKS
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
for {set lane 0} {$lane < 8} {incr lane} {
  create_clock -name lane${lane}_rx_clk -period 5000 [get_ports lane${lane}_rx_clk]
}
for {set plane 0} {$plane < 4} {incr plane} {
  create_clock -name plane${plane}_tx_clk -period 5000 [get_ports plane${plane}_tx_clk]
}

set_clock_uncertainty -setup 150 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
# 5% on-chip variation; the reorder SRAMs have only a typical view, so 10%.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]


# SCAN ENABLE
# Shift mode holds scan_en high.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORTS BY DOMAIN
# Chains 0 to 7 shift on core_clk and chain 8 on apb_clk. Plane P's chains 0 to 7 are ports
# 9+8P to 16+8P, its chains 5, 6 and 7 on its two lane clocks and its tx clock.
source /opt/signoff/sdc.tcl
set domains {}
dict lappend domains core_clk host_* {scan_in[0]} {scan_in[1]} {scan_in[2]} {scan_in[3]} {scan_in[4]} \
  {scan_in[5]} {scan_in[6]} {scan_in[7]} {scan_out[0]} {scan_out[1]} {scan_out[2]} {scan_out[3]} \
  {scan_out[4]} {scan_out[5]} {scan_out[6]} {scan_out[7]}
dict lappend domains apb_clk apb_psel apb_penable apb_pwrite {apb_paddr[*]} {apb_pwdata[*]} {apb_prdata[*]} \
  apb_pready apb_pslverr apb_irq {scan_in[8]} {scan_out[8]}
for {set lane 0} {$lane < 8} {incr lane} {
  dict lappend domains lane${lane}_rx_clk "lane${lane}_rx_data[*]"
  dict lappend domains plane[expr {$lane / 2}]_tx_clk "lane${lane}_tx_data[*]"
}
for {set chain 9} {$chain < 41} {incr chain} {
  set plane [expr {($chain - 9) / 8}]
  set clock [lindex [list core_clk core_clk core_clk core_clk core_clk lane[expr {2 * $plane}]_rx_clk \
    lane[expr {2 * $plane + 1}]_rx_clk plane${plane}_tx_clk] [expr {($chain - 9) % 8}]]
  dict lappend domains $clock "scan_in\[$chain\]" "scan_out\[$chain\]"
}
dict for {clock patterns} $domains {
  set outside [at_mean_arrival $clock]
  set inputs [get_ports -filter "direction == input" $patterns]
  set outputs [get_ports -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max 1500 $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max 1500 $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

source constraints/llr_top.async.sdc
