source [file dirname [info script]]/load.tcl
read_stage grt

set reports $flow_dir/reports
file mkdir $reports

# DETAILED ROUTE

if {![grt::have_routes]} {
    error "route: the database holds no global route"
}
set_propagated_clock [all_clocks]
# The layers come from set_routing_layers. The router counts its passes
# from 0 and runs the last one named. In run route-4 the markers after
# the passes numbered 12 to 16 were 587, 495, 448, 439 and 358, each pass
# some 30 minutes on little more than one core, and a pass numbered 17
# took them back to 1,693; in run route-5 the passes numbered 13 to 15
# took 48 to 53 minutes each. Thirteen passes (0 to 12) bound the run, so
# that a run from the clock tree to sign-off fits in one working session;
# the markers left stand in the sign-off's open items either way.
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 12 -drc_report_iter_step 10 -verbose 1

check_antennas -report_file $reports/route_antennas.txt
if {![design_is_routed]} {
    error "route: nets are left unrouted"
}

write_stage route
