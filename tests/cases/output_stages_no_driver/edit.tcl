# The driver of host_tx_ready is cut off its net, so no timed path reaches the port.
set net [get_nets host_tx_ready]
disconnect_pin host_tx_ready [get_pins -of_objects $net -filter "direction == output"]
