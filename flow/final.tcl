source [file dirname [info script]]/load.tcl
# The hold stage's database carries the built tree like the stages before it.
lappend built_stages hold
read_layout hold

set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports

# FILL

# The kit's fillers carry only rails, so they go in after routing. The
# placer fills each gap with cells of its neighbours' threshold flavour, so
# the list names the fillers and decaps of all three flavours in use.
set fillers {}
foreach vt {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# RESULTS

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $flow_dir/final.odb
# The notch's placement blockage would stream onto a layer that the kit
# does not name (26/0 in run route-2), so the DEF for the stream leaves it
# out. The database keeps it.
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
write_def $flow_dir/final.def

# The die in the DEF, and so the boundary in the stream, is the L: the
# database keeps the rectangle with the notch blocked inside it, and the
# DEF's die area is rewritten as the six corners of the L.
source $project_dir/flow/outline.tcl
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set corners [lmap {x y} [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height] {
    format "( %d %d )" [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}]
set channel [open $flow_dir/final.def]
set text [read $channel]
close $channel
set box [format {DIEAREA ( 0 0 ) ( %d %d ) ;} [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
if {[string first $box $text] < 0} {
    error "final: no rectangular DIEAREA in final.def"
}
set channel [open $flow_dir/final.def w]
puts -nonewline $channel [string map [list $box "DIEAREA [join $corners { }] ;"] $text]
close $channel
puts "final: DEF die area is the L: [join $corners { }]"
# Fillers, decaps and taps have only supply pins and stay out of the
# netlists.
proc physical_only_masters {} {
    set names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signal 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    set signal 1
                    break
                }
            }
            if {!$signal} {
                lappend names [$master getName]
            }
        }
    }
    return $names
}
set physical_only [physical_only_masters]
puts "final: [llength $physical_only] physical-only masters left out of the netlists"
write_verilog $flow_dir/final.v -remove_cells $physical_only
write_verilog $flow_dir/final_power.v -include_pwr_gnd -remove_cells $physical_only

# TIMING WITH EXTRACTED PARASITICS

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/final.spef
constrain_on_parasitics $flow_dir/final.spef

# Port skew after routing, on the flow's own extraction, to see a drift
# from the tree stage's figure before the sign-off.
source $project_dir/flow/port_skew.tcl
report_port_skew final "extracted parasitics" [port_register_pins]

proc group_slack {group side corner} {
    set path [lindex [find_timing_paths -path_group $group -path_delay $side -corner $corner -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} { return nan }
    return [get_property $path slack]
}
set summary [open $reports/final_summary.txt w]
foreach line [list \
    [format "worst setup slack at the slow corner: clk %.1f ps, pclk %.1f ps" [group_slack clk max slow] [group_slack pclk max slow]] \
    [format "worst hold slack at the fast corner: clk %.1f ps, pclk %.1f ps" [group_slack clk min fast] [group_slack pclk min fast]] \
    [format "worst hold slack at the slow corner: clk %.1f ps" [group_slack clk min slow]] \
    [format "setup TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]] {
    puts $summary $line
    puts "final: $line"
}
close $summary
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $reports/final_setup_endpoints.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format end > $reports/final_hold_endpoints.txt
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1 > $reports/final_setup_path.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
