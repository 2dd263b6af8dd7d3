# DESIGN
set ::flow(top) llr_plane
set ::flow(macros) {fakeram_256x64}

# SYNTHESIS
set ::flow(synth_vts) {LVT RVT SLVT}
set ::flow(abc_delay) 850               ;# ps, core_clk less uncertainty and a wire allowance
set ::flow(abc_load) 3.9                ;# fF

# FLOORPLAN
set ::flow(die) {0 0 64.0 182.0}
set ::flow(core) {0.540 0.540 63.450 181.440}
set ::flow(macro_halo) 2.0
set ::flow(sram_width) 16.72
set ::flow(sram_height) 42.0
set ::flow(macro_y) 129.60              ;# on the row and M4 track grids, 9.8 um under the north edge
set ::flow(macro_orient) {*u_memory_low* MY *u_memory_high* R0}   ;# MY stands at the west edge
set ::flow(tap_distance) 25
set ::flow(pin_layer) M5
set ::flow(pin_span) {1.0 63.0}          ;# x range of the pins on both edges
set ::flow(lane_pin_file) flow/pins/llr_plane_lanes.txt
set ::flow(pin_edges) {south flow/pins/llr_plane_lanes.txt north *}

# PLACEMENT
set ::flow(density) 0.60
set ::flow(lane_band_fill) 0.35         ;# lane register area over the band's area
set ::flow(latency) {core_clk 340 rx0_clk 310 rx1_clk 310 tx_clk 310}   ;# ps, plane share of insertion
set ::flow(pin_timed) {rx0_clk rx1_clk tx_clk}

# ROUTING
# With the status pins of the lap bound, one M3 cell above the transmit FIFO kept an overflow of
# one track (15 for 14) through every repair route, with M3 at 56% of its derated capacity.
set ::flow(layer_adjustments) {M2 0.6 M3 0.40 M4 0.2 M5 0.15 M6 0.15}
set ::flow(max_layer) M6
# Hold keeps 4 ps at global route, as at the top. At 12 ps the plane with the marker history ran its
# first hold repair for more than 50 minutes without ending the first iteration. After the clock
# tree stage, 3,198 endpoints lay below 12 ps at FF, 2,701 of them scan inputs of the elastic
# buffers, the transmit FIFO and the deskew buffers, which that stage had left at 6 ps or more. On
# the RTL before, the same repair took 435 s, placed 4 buffers and still ended at -5.1 ps
# (RSZ-0064). The ECO repairs hold again on the extracted parasitics.
set ::flow(hold_margin) 4               ;# ps

# ECO
# The nets with a pin within 15% of the slew or 20% of the capacitance limit on the extraction
# are repaired alone on the extracted parasitics, to 25% and 50 um: the ECO's repair on wire-load
# models left one pin at 329 ps against 320 at sign-off in the plane that this flow built from
# a clean clone. Setup swaps aim at 3 ps: aimed at 0, they left an input port path at +0.1 ps on
# the ECO's extraction and -1.0 ps at sign-off (cfg_lock_timeout[5], behind two hold buffers).
set ::flow(eco) {swap_setup 3.0 estimate extracted estimate_margin 25 wire_length 50}

# FLOORPLAN CHECK
set ::flow(utilization_band) {0.50 0.60}    ;# cells, taps and macros over the level's own region
set ::flow(non_scan_allowed) {DFFASRHQNx1*} ;# reset synchronizer stages
