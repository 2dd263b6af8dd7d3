# The bound on plane 0's overrun acknowledge into lane 0 is taken out, as if the plane's
# OVERRUN ACKNOWLEDGE section were not applied. The flat run must report core_clk to
# lane0_rx_clk as a clock-to-clock check.
reset_path -from [get_clocks core_clk] -to [get_clocks lane0_rx_clk]
