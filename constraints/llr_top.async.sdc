# RESETS
# Each reset port reaches only reset synchronizers, its own at the top or the plane's, whose
# release is retimed in the port's domain. The port is referred to that clock, and the bound
# keeps it within half a lane cycle of every stage. The planes keep 230 ps of it from their
# pins, so the top keeps 370 ps to the plane pins. The plane's view adds its own setup arc to
# that check (up to 68 ps on tx_clk, runs/15), which the top's share must absorb.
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
# The plane pins are timing endpoints only where the planes are hardened blocks. A flat run links
# the planes' netlists, where these pins are hierarchical, and sets flat_netlist: there the bound
# of 600 ps above runs through the pins to the planes' synchronizer stages, both shares together.
if {!([info exists ::flat_netlist] && $::flat_netlist)} {
  set_max_delay -ignore_clock_latency 370 -from [get_ports {core_rst_n lane*_rx_rst_n plane*_tx_rst_n}] \
    -to [get_pins {u_plane*/core_rst_n u_plane*/rx*_rst_n u_plane*/tx_rst_n}]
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
