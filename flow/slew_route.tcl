source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_common.tcl
lappend built_stages eco fix slew_eco slew
read_layout slew_eco

set block [ord::get_db_block]
set reports $flow_dir/reports

detailed_route -output_drc $reports/slew_drc.rpt -droute_end_iter 12 -verbose 1
check_antennas -report_file $reports/slew_antennas.txt
if {![design_is_routed]} {
    error "slew: nets are left unrouted"
}
write_stage slew

# RESULT ON THE FLOW'S EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/slew.spef
constrain_on_parasitics $flow_dir/slew.spef
set after [summary "after the repeaters"]
report_check_types -max_slew -max_capacitance -violators -corner slow > $reports/slew_electrical.txt
set fh [open $reports/slew_electrical.txt]
set over [regexp -all {VIOLATED} [read $fh]]
close $fh
puts "slew: $over pins over their limits at the slow corner after the repeaters"
