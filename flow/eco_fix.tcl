source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_common.tcl
lappend built_stages eco
read_stage eco

set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports

# SLEW, HOLD AND MARKER ECO ON THE ROUTED DATABASE (TRIAL, NOT IN THE FLOW)
#
# No make target runs this script. It was run by hand as trial t15 on a
# copy of run route-7's ECO database and its extracted parasitics
# (FLOW_DIR holding eco.odb and eco.spef, 6 threads), with
# ECO_REROUTE="net13817 scan_en_tree_0_922_out" (nets whose wires are
# taken off besides the changed ones) and ECO_LOG naming the session's own
# log, which the retry loop reads (runs/route-7.rst, "ECO trial"):
#
#   before: setup -2.3 ps; hold -10.7 ps at FF, +9.3 ps at SS (flow's extraction)
#   84 buffers added (46 slew, 38 hold), 43 cells resized, 249 nets routed again
#   the router stopped once more with DRT-1231 and went on after the retry
#   router markers 5,403 after the first pass, 2,414 after the fifth and
#   after each of the eight passes after it (route-7 before it: 1)
#   after (extracted again): setup -2.0 ps; hold +5.1 ps at FF, +11.5 ps at SS
#
# It mends the timing but not the routing, so it stays out of the flow
# until the router's markers after it are traced.

set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/eco.spef
}
set before [summary "before hold eco"]
set old_insts [dict create]
foreach inst [$block getInsts] {
    dict set old_insts [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]]
}
set old_pins [dict create]
foreach net [$block getNets] {
    dict set old_pins [$net getName] [net_pins $net]
}

# The global router's incremental mode must be open while the resizer
# edits nets, as it follows each change through callbacks.
global_route -start_incremental

# 1a. Slew, on the extracted wires.
repair_design -slew_margin 10
# 1b. Hold buffers.
repair_timing -hold -hold_margin 5 -max_buffer_percent 1

# Only new and resized cells may move.
set new_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $old_insts [$inst getName]]} {
        lappend new_insts $inst
    } elseif {[[$inst getMaster] getName] eq [lindex [dict get $old_insts [$inst getName]] 1]
              && [$inst getPlacementStatus] ni {FIRM COVER}} {
        $inst setPlacementStatus LOCKED
    }
}
puts "eco: [llength $new_insts] buffers added"
# The padding of flow/padding.tcl is left out here: every unchanged cell is
# locked, the legalizer's final check then fails on any old cell that does
# not keep the padding of today's script (4,300 on route-4's database,
# placed before the OAI22x1 padding), and hold buffers are small.
detailed_placement
dict for {name was} $old_insts {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus [lindex $was 0]
    }
}
check_placement -verbose

# 2. Nets whose pins changed lose their wires.
# So do the nets of a cell that was resized or moved.
set changed [dict create]
foreach net [$block getNets] {
    if {![dict exists $old_pins [$net getName]] || [dict get $old_pins [$net getName]] ne [net_pins $net]} {
        dict set changed [$net getName] $net
    }
}
set touched 0
dict for {name was} $old_insts {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[list [[$inst getMaster] getName] {*}[$inst getLocation]] ne [lrange $was 1 end]} {
        incr touched
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set changed [$net getName] $net
            }
        }
    }
}
foreach name $::env(ECO_REROUTE) {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set changed $name $net }
}
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set changed [dict values $changed]
puts "eco: $touched old cells resized or moved"
puts "eco: [llength $changed] nets to route again"
global_route -end_incremental

# 3. Detailed routing of the changed nets.
# The router stops with DRT-1231 on pins without an access point on nets
# that the ECO did not touch: take those nets' wires off too and try again.
for {set try 0} {$try < 12} {incr try} {
    if {![catch {detailed_route -output_drc $reports/eco_fix_drc.rpt -droute_end_iter 12 -verbose 1} message]} break
    puts "eco: detailed route try $try stopped: $message"
    set log [read [set fh [open $::env(ECO_LOG)]]]
    close $fh
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    set pin [lindex $pins end]
    regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
    set net [[$inst findITerm $term_name] getNet]
    puts "eco: taking off the wires of [$net getName] for $pin"
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
if {![design_is_routed]} {
    error "eco: nets are left unrouted after the hold ECO"
}

# 4. Extraction and result.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/eco_fix.spef
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/eco_fix.spef
}
set after [summary "after hold eco"]
set out [open $reports/eco_fix_summary.txt w]
puts $out [join [concat $before [list "[llength $new_insts] hold buffers added, [llength $changed] nets routed again"] $after] "\n"]
close $out
report_checks -path_delay min -corner fast -group_path_count 10 -format end > $reports/eco_fix_fast.txt
report_checks -path_delay min -corner slow -group_path_count 10 -format end > $reports/eco_fix_slow.txt
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $reports/eco_fix_setup.txt

write_stage eco_fix
