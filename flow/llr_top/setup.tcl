# DESIGN
set ::flow(top) llr_top
set ::flow(macros) {fakeram_256x128 fakeram_256x64}   ;# the second only inside the planes
set ::flow(blocks) {llr_plane}

# SYNTHESIS
set ::flow(synth_vts) {LVT RVT SLVT}
set ::flow(abc_delay) 850               ;# ps, core_clk less uncertainty and a wire allowance
set ::flow(abc_load) 3.9                ;# fF

# FLOORPLAN
# The width holds four planes and three channels. The notch's south edge stands at 60% of the
# height, so the height sets the strip under the notch, through which every north pin of plane
# 3 and 9 um of plane 2's must pass to the west. At 348 um the strip was 20.6 um high for some
# 590 plane pins, and global route left 3 overflows at its inner corner after 49 extra
# iterations (runs/13). At 356 um it is 25.4 um, and the cells and SRAMs above the planes fill
# about 50% of the top's own region at the start, the low end of the utilization band.
set ::flow(die_width) 300.0
set ::flow(die_height) 356.0
set ::flow(notch) {0.3 0.4}             ;# of width and height, for the management controller
set ::flow(core_margin) 1.08
set ::flow(notch_band) 0.4               ;# routing obstruction along the notch's edges, um
set ::flow(plane_strip) 6.0             ;# port buffers under the planes
set ::flow(plane_gap) 10.0
set ::flow(plane_gap_max) 12.0
set ::flow(sram_band) 48.0              ;# frame buffers between the planes and the SRAM row
set ::flow(sram_edge) 4.0               ;# west and east of the SRAM row
set ::flow(macro_halo) 2.0
set ::flow(tap_distance) 25

# PINS
set ::flow(lane_pin_file) flow/pins/llr_plane_lanes.txt
set ::flow(pin_layer_vertical) M5
set ::flow(pin_layer_horizontal) M4

# POWER GRID
set ::flow(m7_width) 0.544
set ::flow(m7_pitch) 10.8
# M8 and M9 carry nothing else, so the mesh is as dense as the deck's 2 um strap width allows
# at 2 um spacing. At a 40 um pitch, one 1.6 um strap each, the top dropped 2.76% on VDD and
# 2.83% on VSS, spread evenly between bumps (runs/10).
set ::flow(mesh_width) 2.0
set ::flow(mesh_pitch) 8.0
set ::flow(bump_pitch) 40.0             ;# each rail, the two rails 20 um apart in x and y
set ::flow(bump_origin) 19.2            ;# um, the first VSS bump in x and in y
set ::flow(cut_pitch_m6_m7) 0.078
set ::flow(cut_pitch_m8_m9) 0.114

# ROUTING
set ::flow(layer_adjustments) {M2 0.35 M3 0.25 M4 0.1 M5 0.1 M6 0.1 M7 0.1}   ;# 7,515 overflows at the plane's 0.6 to 0.15
set ::flow(max_layer) M7                ;# M8 and M9 carry the supply mesh only
# 414 pins ended over the slew limit after detailed routing, against 92 at global route
# (runs/09), so slew keeps more margin at global route.
set ::flow(slew_margin) 30              ;# percent
# Hold keeps 4 ps at global route, where the plane keeps 12. At 12 ps the first hold repair
# worked through 2,664 endpoints for 2,054 s, placed 8 buffers and ended short of its margin
# (RSZ-0064). 2,522 of those endpoints lay between 4 and 12 ps at FF. At 4 ps the repair took
# 217 s and 15 buffers and left two endpoints below 0, where 12 ps left -4.6 ps (runs/20). The
# ECO repairs hold again on the extracted parasitics, and the inputs that lost hold after global
# route get their margin in the SDC.
set ::flow(hold_margin) 4               ;# ps
# ECO on the routed top. The Vt swaps aim at 6 ps of hold and 14 ps of setup: flat timing times
# the host ports from the mean clock arrival of every core_clk register, planes' included, 11.1
# ps later than the top's own mean, and read host_rx_ready's path 11.2 ps worse than the top
# did (runs/11). Hold at the planes' inputs aims 20 ps higher (28 ps of uncertainty at their
# core_clk pins in place of 8), for the 19.7 ps that flat timing lost against the plane's view
# on cfg_force_fail (runs/11). Hold buffers below 6 ps. The clock leaves stay as they are: the
# host port registers' skew had 0.6 ps to spare at sign-off.
# Slew and capacitance: the nets with a pin within 5% of a limit on the extraction are repaired
# alone on the extracted parasitics, to 25%, and split every 50 um. Repaired on the placement
# estimate, which reads the 150 um reset net, routed largely on M2, at 193 ps against 572 ps
# extracted, a wire-length buffer on entry_frame[519] still saw 391.5 ps at SS after the route
# (runs/15). A second round on the ECO's own extraction mends what its route leaves. With
# wire-load models the repair had left 30 pins over the limit (runs/11). Each ECO route stops
# at 20 passes and the clean-up rounds follow.
set ::flow(eco) {swap_hold 6.0 swap_setup 14.0 slew 5 cap 5 hold 6 leaf_span 0 estimate extracted
  estimate_margin 25 wire_length 50 block_hold {core_clk 28} route_passes 20}

# PLACEMENT
set ::flow(density) 0.62
set ::flow(max_fanout) 24
set ::flow(max_displacement) {500 300}   ;# sites, rows
set ::flow(latency) {core_clk 595 apb_clk 300}
set ::flow(block_latency) {core_clk 255 rx0_clk 40 rx1_clk 40 tx_clk 40}   ;# at the plane pins

# FLOORPLAN CHECK
set ::flow(utilization_band) {0.50 0.60}    ;# cells, taps and SRAMs over the region above the planes
set ::flow(own_region) {{0 188.21 210.0 356.0} {210.0 188.21 300.0 213.6}}   ;# um, planes end at 6.21 + 182
set ::flow(halo_by_rows) 1                ;# taps cut the rows around the SRAMs, no blockages
set ::flow(macro_orient) {{*g_bank?\[0?\]*} R180 {*g_bank?\[1?\]*} MX}
set ::flow(pin_edges) {north {host_* core_clk core_rst_n} west {apb_* scan_en {scan_in\[[0-8]\]} {scan_out\[[0-8]\]}} south *}
set ::flow(pin_layer) {north M5 south M5 west M4}
set ::flow(non_scan_allowed) {DFFASRHQNx1*} ;# reset synchronizer stages

# CLOCK TREES
set ::flow(trunk_split) {155.0 200.0}   ;# um, above the middle of the planes
set ::flow(trunk_step) 50.0             ;# um between trunk buffers
set ::flow(delay_step) 15.0             ;# ps, about one delay buffer
set ::flow(max_delay_buffers) 24
# From this estimate to the routed block, the top's registers fell 28 ps behind the planes' at
# SS and 22 ps at FF (runs/12), and at this stage FF already sits 27 ps lower than SS. With the
# spread of each level's registers, the flat skew stays within 100 ps for a routed offset of
# -17 to +8 ps at SS, so the registers were aimed 23 ps after the planes' here. On the routed
# top of runs/14 they ended 25.3 ps after them at SS instead (548.3 ps against 229.4 at the
# plane pins plus the plane's 293.6), 2.3 ps later than aimed, and their slowest leaves set
# the 625 ps insertion against 595. Between the two runs the drift from here to the routed
# block went from -28 to +2 ps; the aim of 8 ps puts the routed offset inside the window for
# any drift between -25 and 0 ps, and the insertion some 15 ps lower.
set ::flow(register_offset) 8.0         ;# ps
# The reorder SRAMs are clocked this far from the top's register mean at SS (flow/llr_top/clock.tcl,
# MACRO TRUNK). Their write data pins need 50 ps of setup and 50 ps of hold, and are reached both
# by the frame registers, directly, and by the write select. With the SRAMs 20 ps early, routing
# moved them 8 ps later against the mean, write data missed hold at FF by 41.8 ps, and the hold
# buffers that mended it (HB4xp67, 130 ps each at SS) sat on the shared part of the path and left
# the select 107.7 ps short at SS (runs/22). The read data has over 400 ps of setup, so the SRAMs
# take the clock earlier, which leaves the write data its hold with fewer buffers.
set ::flow(macro_offset) -50.0          ;# ps
