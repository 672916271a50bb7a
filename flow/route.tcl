source [file dirname [info script]]/load.tcl
read_stage grt

set reports $flow_dir/reports
file mkdir $reports

# DETAILED ROUTE

if {![grt::have_routes]} {
    error "route: the database holds no global route"
}
set_propagated_clock [all_clocks]
# The layers come from set_routing_layers. Twenty passes bound the run
# time; markers that remain are left to the checker's report.
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 20 -drc_report_iter_step 10 -verbose 1

check_antennas -report_file $reports/route_antennas.txt
if {![design_is_routed]} {
    error "route: nets are left unrouted"
}

write_stage route
