source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_common.tcl
lappend built_stages eco
read_stage eco

set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports

# HOLD ECO ON THE ROUTED DATABASE (TRIAL, NOT IN THE FLOW)
#
# No make target runs this script. It was run once, by hand, on a copy of
# run route-4's ECO database (FLOW_DIR holding eco.odb and eco.spef, 4
# threads), and made hold worse, so it is kept only as the record of that
# trial (runs/route-5.rst, "Hold ECO on the routed database"):
#
#   before: setup +0.6 ps; hold -15.8 ps at FF, -16.4 ps at SS
#   7 clock leaf buffers upsized, 882 hold buffers, 1,752 nets routed again
#   router markers 11,494 after the first pass, 215 after seventeen
#   after (extracted again): setup -4.7 ps; hold -25.6 ps at FF, -17.3 at SS
#
# The worst paths after it end on flops whose leaf buffer drives a leaf
# spread over 60 to 130 um of the datapath band (82.6 ps through
# clkbuf_leaf_9_clk_band_regs at FF, 103.1 ps through clkbuf_leaf_3_clk_band
# at SS): the capture clock comes later on the routed wires than on the
# estimates that the resizer used for the nets it touched, so the repair
# aimed short. Why the resizer's view of those clocks differed was not
# traced further; the spread leaves come from the band tree's clustering
# (flow/tree.tcl) and are listed as open in the README.
#
# Hold is repaired at the tree stage on placement estimates, and routing
# moves some paths by 20 to 30 ps: route-4 ended with 34 endpoints at -15.8
# ps at the fast corner (scan inputs of neighbouring flops on different
# clock leaves) and 355 at -17.4 ps at the slow one. This stage repairs
# what is left on the extracted parasitics of the routed database:
#
#  1. the resizer adds hold buffers, with every existing cell locked, so
#     that only the new buffers are legalized;
#  2. the wires of every net whose pins changed are taken off, and the
#     global router routes those nets again incrementally;
#  3. the detailed router routes them, keeping the other nets' wires;
#  4. the design is extracted again and the result reported.
#
# A margin of 5 ps stands for the difference between this extraction and
# sign-off's (route-4: the flow read -15.8 ps at the fast corner, sign-off
# -15.8 ps; at the slow corner -16.4 against -17.4).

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

# 1a. Clock slew. The limit is 60 ps at the typical corner, which this
# session does not load; route-4's worst clock pin read 78.2 ps at sign-off
# and 92.8 ps here at the slow corner, so 62 ps at the slow corner stands
# for about 52 ps at the typical one. The clock pins over it hang on leaf
# buffers whose sinks lie along the datapath band over up to 115 um; their
# drivers are made one size stronger until the pins read under 62 ps or
# the buffer is the largest.
set clock_slew_target 62.0
set stronger [dict create BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L \
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L]
proc slow_clock_pins {target} {
    set pins {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin slew_max] > $target} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}
set upsized {}
for {set round 0} {$round < 3} {incr round} {
    set drivers {}
    foreach pin [slow_clock_pins $clock_slew_target] {
        set iterm [sta::sta_to_db_pin $pin]
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL"} {
            lappend drivers [$driver getInst]
        }
    }
    set changed_any 0
    foreach inst [lsort -unique $drivers] {
        set master [[$inst getMaster] getName]
        if {[dict exists $stronger $master]} {
            replace_cell [$inst getName] [dict get $stronger $master]
            lappend upsized [$inst getName]
            set changed_any 1
        } else {
            puts "eco: clock driver [$inst getName] ($master) has no stronger size here"
        }
    }
    puts "eco: clock slew round $round: [llength [lsort -unique $drivers]] drivers of pins over $clock_slew_target ps at the slow corner"
    if {!$changed_any} break
}
puts "eco: [llength [lsort -unique $upsized]] clock buffers upsized, [llength [slow_clock_pins $clock_slew_target]] clock pins left over $clock_slew_target ps"

# 1b. Hold buffers.
repair_timing -hold -hold_margin 5 -max_buffer_percent 2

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
puts "eco: [llength $new_insts] hold buffers added"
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
detailed_route -output_drc $reports/eco_hold_drc.rpt -droute_end_iter 16 -verbose 1
if {![design_is_routed]} {
    error "eco: nets are left unrouted after the hold ECO"
}

# 4. Extraction and result.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/eco_hold.spef
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/eco_hold.spef
}
set after [summary "after hold eco"]
set worst 0.0
foreach pin [get_pins -hierarchical */CLK] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
}
lappend after [format "after hold eco: %d clock pins over %.0f ps at the slow corner, the worst %.1f ps" \
    [llength [slow_clock_pins $clock_slew_target]] $clock_slew_target $worst]
puts "eco: [lindex $after end]"
set out [open $reports/eco_hold_summary.txt w]
puts $out [join [concat $before [list "[llength $new_insts] hold buffers added, [llength $changed] nets routed again"] $after] "\n"]
close $out
report_checks -path_delay min -corner fast -group_path_count 10 -format end > $reports/eco_hold_fast.txt
report_checks -path_delay min -corner slow -group_path_count 10 -format end > $reports/eco_hold_slow.txt
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $reports/eco_hold_setup.txt

write_stage eco_hold
