source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_common.tcl
lappend built_stages eco fix slew_eco slew hold_eco hold
read_layout hold_eco

set block [ord::get_db_block]
set reports $flow_dir/reports
set round [expr {[info exists ::env(HOLD_ROUND)] ? $::env(HOLD_ROUND) : 1}]

# ROUTING OF A HOLD ROUND
#
# Routes the nets that flow/hold.tcl took the wires off. As in the fix
# stage (flow/fix_route.tcl), the router can stop with DRT-1231 on a pin
# that has no access point: the pin's net then goes to hold_unroute.txt,
# this session stops, and the make recipe runs it again, each run taking
# the wires off the nets listed there before routing.
# the floor of flow/hold.tcl: a round that leaves an endpoint under it is
# followed by another
set hold_floor 6
set log_file [expr {[info exists ::env(HOLD_LOG)] ? $::env(HOLD_LOG) : "$flow_dir/hold_route.log"}]
set unroute_file $flow_dir/hold_unroute.txt
set unrouted 0
if {[file exists $unroute_file]} {
    set fh [open $unroute_file]
    foreach name [split [string trim [read $fh]] \n] {
        if {$name eq ""} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "hold: no net $name to route again" }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr unrouted
        }
    }
    close $fh
}
puts "hold: $unrouted nets of hold_unroute.txt lose their wires"

if {[catch {detailed_route -output_drc $reports/hold_drc.rpt -droute_end_iter 12 -verbose 1} message]} {
    set fh [open $log_file]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $fh]]
    close $fh
    if {[llength $pins] == 0} {
        error "hold: the detailed router stopped: $message"
    }
    regexp {^(.*)/([^/]+)$} [lindex $pins end] -> inst_name term_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "hold: no instance $inst_name" }
    set net [[$inst findITerm $term_name] getNet]
    set fh [open $unroute_file a]
    puts $fh [$net getName]
    close $fh
    puts "hold: pin without access point: $inst_name/$term_name, net [$net getName] goes to hold_unroute.txt"
    error "hold: the detailed router stopped on a pin without access point"
}
check_antennas -report_file $reports/hold_antennas.txt
if {![design_is_routed]} {
    error "hold: nets are left unrouted"
}
# written before extraction, which drops the router's patches
write_stage hold

# RESULT ON THE KIT'S EXTRACTION RULES, as in flow/hold_extract.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $flow_dir/hold.spef
constrain_on_parasitics $flow_dir/hold.spef
set after [summary "hold round $round, routed again"]
set left 0
foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_floor \
                      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
        puts [format "hold: still under the floor at the %s corner: %s, %.1f ps" $corner \
                  [get_full_name [get_property $path endpoint]] [get_property $path slack]]
        incr left
    }
}
set out [open $reports/hold_round$round.txt a]
puts $out [join [concat $after [list "$left endpoint checks under $hold_floor ps after routing"]] "\n"]
close $out
puts "hold: round $round: $left endpoint checks under $hold_floor ps after routing"
