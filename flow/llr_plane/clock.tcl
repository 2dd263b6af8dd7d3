source flow/lib/flow.tcl
source flow/lib/clock.tcl
set corners {SS FF}

# CLOCK TREES
if {$::env(CTS_STEP) eq "tree"} {
  # The tree is built at SS, where its targets apply. With FF loaded as well, the builder finds
  # no physical cell for its dummy loads (CTS-0118).
  flow_begin 4_1_cts
  load_stage_corners 3_place SS
  set ::flow_scan_en_free 1
  read_constraints func
  set_wire_model

  set macro_clocks [detach_macro_clocks]

  # Clock wires are estimated on M5 and every buffer is an SLVT BUFx12, which takes about 15%
  # off the LVT tree's insertion for a few hundred cells. Leaf clusters of up to 24 sinks
  # within 40 um: at 30 sinks within 50 um one routed leaf net of the replay read registers
  # had 64.2 ps of clock-pin slew at TT, over the 60 ps limit (runs/06).
  set buffer [kit_cell BUFx12 SLVT]
  clock_tree_synthesis -buf_list $buffer -root_buf $buffer -sink_clustering_enable \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 -repair_clock_nets

  # The replay SRAMs need 50 ps of hold on every input at every corner, and their write
  # data come straight from registers. They are clocked from three levels above the register
  # leaves, in place of hold buffers at their pins. From two levels they came 8 ps after the
  # registers once routed, since their own buffer's wire to the pin took 78 ps, and hold repair
  # then left 49 write data pins short by up to 23 ps.
  split_wide_leaves $buffer 45.0
  attach_macro_clocks $macro_clocks $buffer 3
  buffer_clock_ports $buffer
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  detailed_placement
  check_placement -verbose

  estimate_parasitics -placement
  report_clock_insertion SS
  report_corner_slack SS
  save_stage 4_1_cts
  flow_end
  exit
}

# TIMING REPAIR
# The port budgets follow the built tree, so the constraints are read only now.
flow_begin 4_cts
load_stage_corners 4_1_cts $corners
set_wire_model
estimate_parasitics -placement
set ::flow_scan_en_free 1
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# Setup keeps 20 ps for global routing, which took up to 70 ps from paths that hold
# repair had lengthened.
set setup_margin 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# The 6 ps of hold margin cover the block's hold in the top's flat timing, which reads a few
# ps worse than alone.
allow_delay_cells
repair_timing -hold -setup_margin $setup_margin -hold_margin 6

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_insertion $corners
report_corner_slack $corners
report_cell_mix
save_stage 4_cts
flow_end
