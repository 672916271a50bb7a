source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_common.tcl
lappend built_stages eco fix
read_layout fix

set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports

# FAR-END SLEW ON THE ROUTED DATABASE
#
# The fix stage mends slew by threshold swaps and sizes, which change no
# wire. A net whose far loads still read over the target after that has too
# much wire for any driver. In run route-13, net16388, an SLVT BUFx16f
# driving four write-data selects about 100 um away over 210 um of routed
# wire (45 um of it on M2), read 328 to 361 ps at SS at sign-off against
# 320. This stage gives each such net one SLVT BUFx12f between its driver
# and its loads over the target, and those loads move to it, which halves
# the longest run of wire. Only the nets that it splits are routed again:
# done inside the fix stage, the repair had the router take all of that
# stage's nets again, and two tries of it stalled for 36 minutes a pass
# in the crossbar of the band (run route-14). Output ports are left to
# the top.
#
# The target sits above the fix stage's 300 ps, since every repeater's
# nets are routed again. On route-13's fix database 12 pins read over 300
# ps on the flow's extraction, 7 of them by 6 ps or less, and the sign-off
# failed only three (the four loads of net16388 read 328 to 361 ps here,
# and _30660_/A1 at 327.8 passed the sign-off's 320). At 310 ps only
# net16388 is split.
set slew_target 310
define_process_corner -ext_model_index 0 X
constrain_on_parasitics $flow_dir/fix.spef
set before [summary "routed"]
set_max_transition $slew_target [current_design]

proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner slow
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        } elseif {[regexp {VIOLATED} $line]} {
            error "slew: cannot read the slew line '$line'"
        }
    }
    return $pins
}
proc driver_of {pin_name} {
    set net [get_nets -of_objects [get_pins $pin_name]]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} { return "" }
    return [get_full_name [get_cells -of_objects $drivers]]
}

# Halfway can fall on a macro: for net16388 it lay inside g_bank[2]'s low
# macro, and legalization put the repeater 2 um from that macro's pin edge.
# So the repeater takes the first of these points that lies at least 5 um
# from every macro: halfway, then halfway in y on the loads' centre column,
# then halfway in x on the loads' centre row, then the loads' centre.
proc clear_of_macros {x y} {
    set margin 5000
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin
            && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
            return 0
        }
    }
    return 1
}

set violators [slew_violators]
puts "slew: [llength $violators] pins over $slew_target ps at the slow corner: [join $violators {, }]"
set old_insts [dict create]
foreach inst [$block getInsts] {
    dict set old_insts [$inst getName] [$inst getPlacementStatus]
}

# The global router's incremental mode must be open while cells and nets
# change, as it follows each change through callbacks.
global_route -start_incremental
set far_loads [dict create]
foreach pin $violators {
    if {[llength [get_pins -quiet $pin]] == 0} continue
    dict lappend far_loads [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
}
set repeaters {}
set changed {}
dict for {net pins} $far_loads {
    set driver [driver_of [lindex $pins 0]]
    if {$driver eq ""} continue
    lassign [[sta::sta_to_db_inst [get_cells $driver]] getLocation] driver_x driver_y
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set load_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set load_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set half_x [expr {($driver_x + $load_x) / 2.0}]
    set half_y [expr {($driver_y + $load_y) / 2.0}]
    foreach {x y} [list $half_x $half_y $load_x $half_y $half_x $load_y $load_x $load_y] {
        if {[clear_of_macros $x $y]} break
    }
    set x [expr {$x / 1000.0}]
    set y [expr {$y / 1000.0}]
    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins $pins] -buffer_name slew_repeater \
                    -net_name slew_repeater_net -location [list $x $y]]
    puts [format "slew: %s on %s at %.1f %.1f um for %d loads" [get_full_name $buffer] $net $x $y [llength $pins]]
    lappend repeaters $buffer
    foreach item [get_nets -of_objects [get_pins -of_objects $buffer]] {
        lappend changed [get_full_name $item]
    }
}
puts "slew: [llength $repeaters] repeaters"

# Only the repeaters move, and they keep one free site to each side.
foreach inst [$block getInsts] {
    if {[dict exists $old_insts [$inst getName]] && [$inst getPlacementStatus] ni {FIRM COVER}} {
        $inst setPlacementStatus LOCKED
    }
}
if {[llength $repeaters] > 0} {
    set_placement_padding -instances $repeaters -left 1 -right 1
    detailed_placement
}
dict for {name status} $old_insts {
    [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose
foreach name $changed {
    set net [sta::sta_to_db_net [get_nets $name]]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "slew: [llength $changed] nets to route again: [join $changed {, }]"
global_route -end_incremental

# written before any extraction, which drops the router's patches
write_db $flow_dir/slew_eco.odb
