source flow/lib/flow.tcl
source flow/lib/route.tcl

flow_begin 5_2_route
load_stage 5_1_groute SS
set_routing_layers -signal M2-$::flow(max_layer) -clock M4-$::flow(max_layer)

# DETAILED ROUTE
set drc_report $::flow(reports)/5_2_route_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1 -drc_report_iter_step 10]
detailed_route {*}$route_args

# CLEAN-UP
# Each round's route stops after 20 passes, since a short that a new global route does not
# move stays to the router's 64th.
set handle [open $::flow(reports)/5_2_route_clean_up.txt w]
route_clean_up [ord::get_db_block] $drc_report $handle {detailed_route {*}$route_args -droute_end_iter 20}
close $handle

# ANTENNAS
set antenna_nets [repair_antenna_rounds $::flow(reports)/5_2_route_antenna.txt {detailed_route {*}$route_args}]

check_placement -verbose
set violations [route_violations $drc_report]
set handle [open $::flow(reports)/5_2_route_summary.txt w]
puts $handle "drc_violations $violations"
puts $handle "antenna_nets $antenna_nets"
close $handle
save_stage 5_2_route
flow_end

if {$violations > 0 || $antenna_nets > 0} {
  error "FLOW detailed route left $violations DRC violations and $antenna_nets antenna nets"
}
