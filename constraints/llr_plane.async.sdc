# RESETS
# Reset ports reach only reset synchronizers, which retime the release in their own domains.
# Each port is referred to its own clock. The block keeps every reset within 600 ps of every
# stage that it reaches, half a lane cycle. The plane's share is 230 ps from its pins, and the
# top keeps the rest to the plane pins.
foreach {port clock} {core_rst_n core_clk rx0_rst_n rx0_clk rx1_rst_n rx1_clk tx_rst_n tx_clk} {
  set_input_delay 0 -clock $clock [get_ports $port]
  set_max_delay -ignore_clock_latency 230 -from [get_ports $port]
  set_false_path -hold -from [get_ports $port]
}

# GRAY POINTERS
# Each elastic buffer pointer bit must reach its first synchronizer stage within 600 ps, so
# that the bits of one pointer change in the order they were written. Only the end is named,
# because synthesis may merge the top Gray bit with the top bit of the binary count.
set gray_stages [get_pins {*u_wr_gray_sync.meta*/D *u_rd_gray_sync.meta*/D}]
set_max_delay -ignore_clock_latency 600 -to $gray_stages
set_false_path -hold -to $gray_stages

# ELASTIC BUFFER DATA
# A row is read only after its write pointer has passed two synchronizer stages, so the data
# has two reading cycles. One reading cycle is kept as the bound.
set_max_delay -ignore_clock_latency 941 -from [get_clocks rx0_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx0_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 941 -from [get_clocks rx1_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx1_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1204 -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]

# OVERRUN ACKNOWLEDGE
# The acknowledge level into each lane's two-stage synchronizer is the only core-to-lane crossing,
# so one lane period bounds it.
set_max_delay -ignore_clock_latency 1204 -from [get_clocks core_clk] -to [get_clocks rx0_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx0_clk]
set_max_delay -ignore_clock_latency 1204 -from [get_clocks core_clk] -to [get_clocks rx1_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx1_clk]
