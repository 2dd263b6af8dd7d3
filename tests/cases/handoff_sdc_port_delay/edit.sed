# The plane's hand-off SDC gives cfg_force_fail 1 ps more outside budget than the committed
# one. The comparison must fail on that port alone.
s/^set_input_delay 564\.700 (-clock \[get_clocks \{core_clk\}\] -max .*\[get_ports \{cfg_force_fail\}\])$/set_input_delay 565.700 \1/
