# RESETS
# Each reset port reaches only reset synchronizers, its own at the top or the plane's, whose
# release is retimed in the port's domain. The port is referred to that clock, and the bound
# keeps it within half a lane cycle of both stages.
set resets {core_rst_n core_clk apb_rst_n apb_clk}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend resets lane${lane}_rx_rst_n lane${lane}_rx_clk
}
for {set plane 0} {$plane < 4} {incr plane} {
  lappend resets plane${plane}_tx_rst_n plane${plane}_tx_clk
}
foreach {port clock} $resets {
  set_input_delay 0 -clock $clock [get_ports $port]
  set_max_delay -ignore_clock_latency 600 -from [get_ports $port]
  set_false_path -hold -from [get_ports $port]
}
# FLOW: core_rst_n crosses the whole top to the planes, whose own paths from their pin take up
# to 243 ps (flat timing, runs/09), and flat timing then missed the 600 ps bound by 50 ps. The
# flow gives the top's part 400 ps, of which the planes' views take up to 71 ps at their pins.
if {[info exists ::flow_scan_en_free] && $::flow_scan_en_free} {
  set_max_delay -ignore_clock_latency 400 -from [get_ports core_rst_n]
}

# CONFIGURATION HANDSHAKE
# The request and acknowledge toggles must reach their first synchronizer stage within 600 ps,
# early in any cycle of the other domain.
set request_stage [get_pins {u_config_sync.u_request_sync.meta*/D}]
set_max_delay -ignore_clock_latency 600 -to $request_stage
set_false_path -hold -to $request_stage
set acknowledge_stage [get_pins {u_apb_regs.u_acknowledge_sync.meta*/D}]
set_max_delay -ignore_clock_latency 600 -to $acknowledge_stage
set_false_path -hold -to $acknowledge_stage

# The command is loaded one APB cycle before the request toggles and held until the
# acknowledge returns, so one core cycle is kept as its bound.
set_max_delay -ignore_clock_latency 941 -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# The snapshot is loaded with the acknowledge toggle and read at least one APB cycle after the
# toggle has been synchronized, so one core cycle is kept as its bound.
set_max_delay -ignore_clock_latency 941 -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
