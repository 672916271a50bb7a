source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_common.tcl

# HOLD ON THE ROUTED DATABASE, LAST
#
# The fix stage repairs hold on the ECO stage's extraction, before its own
# router takes the changed nets again, and the slew stage's repeaters come
# after it; neither times hold once its wires are in. This stage times the
# database that the final stage takes at both corners, on an extraction
# with the kit's rules, which the sign-off reads (flow/hold_extract.tcl). When an endpoint is under the floor of 6 ps, the round mends
# every endpoint under the margin of 9 ps, as the fix stage does: first
# the launching or capturing register's RVT twin, where that alone clears
# the endpoint without pushing another under the margin or setup under its
# guard; then one delay cell in front of the endpoint, the shortest that
# clears it. Only the new cells move, and only the nets whose pins changed
# are routed again (flow/hold_route.tcl), which then extracts and counts
# what is left under the floor.
#
# A round reads the slew stage's result, or the round before's
# (HOLD_ROUND above 1). With nothing under the floor the round changes
# nothing, writes hold.odb and hold.spef as they came, and routes nothing.
#
# Routing the changed nets again moves the mended endpoints by up to 2 ps:
# a trial of one round on run route-15's ECO database mended 465 endpoints
# to 7 ps and left 30 of them between 5.4 and 7.0 ps once routed. The
# floor leaves room for what the flow's session and the sign-off's still
# time differently (implementation plan, Margins).
set hold_floor 6
set hold_margin 9
set setup_margin 5
set round [expr {[info exists ::env(HOLD_ROUND)] ? $::env(HOLD_ROUND) : 1}]
set from [expr {$round == 1 ? "slew" : "hold"}]
lappend built_stages eco fix slew_eco slew hold_eco hold
read_layout $from

set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports

# round 1: the slew database as flow/hold_extract.tcl extracted it with the
# kit's rules; later rounds: the extraction of flow/hold_route.tcl
set spef [expr {$round == 1 ? "$flow_dir/slew_kit.spef" : "$flow_dir/hold.spef"}]
define_process_corner -ext_model_index 0 X
constrain_on_parasitics $spef
set before [summary "hold round $round, routed"]
set state [snapshot]
set old_insts [dict create]
foreach inst [$block getInsts] {
    dict set old_insts [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] {*}[$inst getLocation]]
}

proc twin {master vt} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
    return ${base}_ASAP7_75t_$vt
}
# an endpoint's name as a pin or, failing that, a port
proc endpoint {name} {
    set object [get_pins -quiet $name]
    if {[llength $object] == 0} { set object [get_ports -quiet $name] }
    if {[llength $object] != 1} { error "hold: no endpoint $name" }
    return $object
}
proc end_slack {pin side corner} {
    set path [lindex [find_timing_paths -to [endpoint $pin] -path_delay $side -corner $corner -group_path_count 1] 0]
    if {$path eq ""} { return 1e9 }
    return [get_property $path slack]
}
proc ends_under {corner limit} {
    set found {}
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $limit \
                      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
        lappend found [list [get_full_name [get_property $path endpoint]] \
                           [get_full_name [get_property $path startpoint]] [get_property $path slack] $corner]
    }
    return $found
}
# endpoints under the margin at either corner, once each, worst first
proc hold_ends {margin} {
    set seen {}
    set found {}
    foreach end [lsort -real -index 2 [concat [ends_under fast $margin] [ends_under slow $margin]]] {
        if {[dict exists $seen [lindex $end 0]]} continue
        dict set seen [lindex $end 0] 1
        lappend found $end
    }
    return $found
}
proc hold_slack {pin} {
    return [expr {min([end_slack $pin min fast], [end_slack $pin min slow])}]
}
proc worst_setup {} {
    set path [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} { return 1e9 }
    return [get_property $path slack]
}
proc master_of {name} {
    return [[sta::sta_to_db_inst [get_cells $name]] getMaster]
}

set under [hold_ends $hold_floor]
foreach end $under {
    puts [format "hold: under the floor: %s from %s, %.1f ps at the %s corner" {*}$end]
}
puts "hold: round $round: [llength $under] endpoints under the floor of $hold_floor ps"
if {[llength $under] == 0} {
    write_stage hold
    if {$spef ne "$flow_dir/hold.spef"} {
        file copy -force $spef $flow_dir/hold.spef.tmp
        file rename -force $flow_dir/hold.spef.tmp $flow_dir/hold.spef
    }
    set out [open $reports/hold_round$round.txt w]
    puts $out [join [concat $before [list "nothing under the floor of $hold_floor ps: no change"]] "\n"]
    close $out
    file delete -force $flow_dir/hold_eco.odb
    puts "hold: nothing to mend, the database goes on unchanged"
    exit
}

# The global router's incremental mode must be open while cells and nets
# change, as it follows each change through callbacks.
global_route -start_incremental

# RVT twins of the registers at either end
set to_mend [hold_ends $hold_margin]
puts "hold: [llength $to_mend] endpoints under the margin of $hold_margin ps to mend"
set swaps {}
set setup_floor [expr {min($setup_margin, [worst_setup])}]
foreach end $to_mend {
    lassign $end end_pin start_pin
    if {[hold_slack $end_pin] >= $hold_margin} continue
    set count [llength [hold_ends $hold_margin]]
    foreach pin [list $start_pin $end_pin] {
        if {[llength [get_pins -quiet $pin]] == 0} continue
        set cell [get_full_name [get_cells -of_objects [get_pins $pin]]]
        if {[dict exists $swaps $cell] || ![[master_of $cell] isSequential]} continue
        set master [[master_of $cell] getName]
        set slow [twin $master R]
        if {$slow eq $master} continue
        replace_cell [get_cells $cell] $slow
        if {[hold_slack $end_pin] >= $hold_margin && [worst_setup] >= $setup_floor
            && [llength [hold_ends $hold_margin]] < $count} {
            dict set swaps $cell $slow
            break
        }
        replace_cell [get_cells $cell] $master
    }
}
puts "hold: [dict size $swaps] registers swapped to RVT: [join [dict keys $swaps] {, }]"

# delay cells for what is left
set delay_cells {}
set port_ends {}
foreach end [hold_ends $hold_margin] {
    lassign $end end_pin
    set pin [get_pins -quiet $end_pin]
    if {[llength $pin] == 0} {
        # an output port, which a delay cell in front of a pin cannot serve
        lappend port_ends $end_pin
        continue
    }
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name hold_delay \
                    -net_name hold_delay_net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]]
    foreach master {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R} {
        replace_cell $buffer $master
        if {[hold_slack $end_pin] >= $hold_margin && [end_slack $end_pin max slow] >= $setup_margin} break
    }
    puts [format "hold: %s before %s: %s, hold %.1f ps at the fast corner and %.1f at the slow one, setup %.1f ps" \
              [get_full_name $buffer] $end_pin [get_property $buffer ref_name] [end_slack $end_pin min fast] \
              [end_slack $end_pin min slow] [end_slack $end_pin max slow]]
    lappend delay_cells [get_full_name $buffer]
}
if {[llength $port_ends] > 0} {
    puts "hold: output ports under the margin, left to the top: [join $port_ends {, }]"
}
puts "hold: [llength $delay_cells] delay cells"

# Only the delay cells move, and they keep one free site to each side, so
# that no old pin loses its way in. Threshold twins share their outline.
set new_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $old_insts [$inst getName]]} {
        lappend new_insts $inst
    } elseif {[$inst getPlacementStatus] ni {FIRM COVER}} {
        $inst setPlacementStatus LOCKED
    }
}
if {[llength $new_insts] > 0} {
    set_placement_padding -instances [get_cells [lmap inst $new_insts {string map {\\ {}} [$inst getName]}]] -left 1 -right 1
    detailed_placement
}
dict for {name was} $old_insts {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus [lindex $was 0]
    }
}
check_placement -verbose

# The nets whose pins changed lose their wires.
set changed {}
set now [snapshot]
dict for {name pins} [dict get $now net] {
    if {![dict exists $state net $name] || [lindex [dict get $state net $name] 0] ne [lindex $pins 0]} {
        lappend changed $name
    }
}
foreach name $changed {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "hold: [llength $changed] nets to route again"
global_route -end_incremental

# written before any extraction, which drops the router's patches
write_db $flow_dir/hold_eco.odb
set out [open $reports/hold_round$round.txt w]
puts $out [join [concat $before [list "[llength $under] endpoints under $hold_floor ps, [llength $to_mend] under $hold_margin ps mended: [dict size $swaps] RVT swaps, [llength $delay_cells] delay cells, [llength $changed] nets to route again"]] "\n"]
close $out
