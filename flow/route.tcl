source [file dirname [info script]]/load.tcl
read_stage grt

set reports $flow_dir/reports
file mkdir $reports

# DETAILED ROUTE

if {![grt::have_routes]} {
    error "route: the database holds no global route"
}
set_propagated_clock [all_clocks]
# The layers come from set_routing_layers. In run route-2 the markers were
# fewest after the seventeenth pass, and the three passes after it took 2
# hours 40 minutes and ended with more, so seventeen passes bound the run.
# The router counts its passes from 0 and runs the last one named, so the
# seventeenth is number 16: run route-4, with 17 here, ran an eighteenth
# that took the markers from 358 to 1,693.
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 16 -drc_report_iter_step 10 -verbose 1

check_antennas -report_file $reports/route_antennas.txt
if {![design_is_routed]} {
    error "route: nets are left unrouted"
}

write_stage route
