source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_common.tcl
lappend built_stages eco
read_layout eco

set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports

# LAST FIXES ON THE ROUTED DATABASE
#
# The ECO stage leaves setup met; what the sign-off of run route-7 still
# found were a few dozen slew misses at the slow corner and a dozen hold
# misses at the fast one, all within 82 ps and 11 ps of their limits, and
# one router marker. This stage mends them with as little new routing as it
# can, in this order:
#
#  0. Port skew: clock buffers on the clock paths of port registers more
#     than 35 ps from the mean clock arrival on the extraction become their
#     SLVT (late registers) or RVT (early ones) twins.
#  1. Slew: the driver of each net whose slew at the slow corner is over
#     the target becomes its SLVT twin (twins share outline, pins and
#     metal, so no wire changes); a driver that is SLVT already gets the
#     next drive strength of its kind.
#  2. Hold: for each endpoint under the margin at either corner, the
#     launching or capturing register becomes its RVT twin where that
#     alone lifts the endpoint over the margin, lowers the count of
#     endpoints under it and keeps the worst setup slack over the setup
#     margin or where it was.
#  3. What is left of hold: one delay cell in front of each endpoint still
#     under the margin, the shortest that clears it.
#  4. New and resized cells are legalized with every other cell locked, and
#     the nets whose pins changed lose their wires, with them the nets of
#     the route stage's last router markers (reports/route_drc.rpt) and any
#     named in FIX_REROUTE. The database goes to fix_eco.odb, and
#     flow/fix_route.tcl routes those nets again in a session of its own.
#
# The margins hold back what the flow's extraction and sign-off's disagree
# on (doc/plan.rst, Margins). In run route-8 this stage ended at +3.7 ps of
# hold at FF and +1.2 ps at SS on the flow's extraction, and the sign-off
# read +1.2 ps at FF and +2.2 ps at SS: up to 2.5 ps worse than the flow.
# A margin of 7 ps leaves 4.5 ps at sign-off over that difference. Setup
# read 10.8 ps better at sign-off (-8.5 against +2.3 ps), so the setup
# guard of 5 ps here stands for about 16 ps at sign-off. Slews came within
# about 14 ps of the flow's in route-7.
set slew_target 300
set hold_margin 7
set setup_margin 5
set reroute [expr {[info exists ::env(FIX_REROUTE)] ? $::env(FIX_REROUTE) : {}}]
if {[file exists $reports/route_drc.rpt]} {
    set fh [open $reports/route_drc.rpt]
    foreach {- name} [regexp -all -inline {net:(\S+)} [read $fh]] {
        lappend reroute $name
    }
    close $fh
}

define_process_corner -ext_model_index 0 X
constrain_on_parasitics $flow_dir/eco.spef
set before [summary "routed"]
set state [snapshot]
set old_insts [dict create]
foreach inst [$block getInsts] {
    dict set old_insts [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] {*}[$inst getLocation]]
}

proc twin {master vt} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
    return ${base}_ASAP7_75t_$vt
}
proc slack_ps {path} {
    return [get_property $path slack]
}
# an endpoint's name as a pin or, failing that, a port
proc endpoint {name} {
    set object [get_pins -quiet $name]
    if {[llength $object] == 0} { set object [get_ports -quiet $name] }
    if {[llength $object] != 1} { error "fix: no endpoint $name" }
    return $object
}
proc end_slack {pin side corner} {
    set path [lindex [find_timing_paths -to [endpoint $pin] -path_delay $side -corner $corner -group_path_count 1] 0]
    if {$path eq ""} { return 1e9 }
    return [slack_ps $path]
}
# The endpoints under a slack, worst first, with their start points.
proc ends_under {side corner limit} {
    set found {}
    foreach path [find_timing_paths -path_delay $side -corner $corner -slack_max $limit \
                      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
        set start [get_property $path startpoint]
        lappend found [list [get_full_name [get_property $path endpoint]] [get_full_name $start] [slack_ps $path]]
    }
    return $found
}
proc worst {side corner} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} { return 1e9 }
    return [slack_ps $path]
}
# Pins over the slew limit of the slow corner, read from the checker's own
# report, since no other command lists them.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner slow
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        } elseif {[regexp {VIOLATED} $line]} {
            error "fix: cannot read the slew line '$line'"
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
# STA names carry no escapes, the database's do: go through the objects.
proc master_of {name} {
    return [[sta::sta_to_db_inst [get_cells $name]] getMaster]
}

# The global router's incremental mode must be open while cells and nets
# change, as it follows each change through callbacks.
global_route -start_incremental

# 0. PORT SKEW ON EXTRACTED PARASITICS
#
# The tree stage holds every port register within 35 ps of the mean clock
# arrival on its own estimate. In run route-12 the band tree's builder gave
# its second level BUFx12f drivers for nets of 16 to 18 leaf buffers over
# some 150 um (route-11 had BUFx24 there), whose routed wires the estimate
# read short: the band's leaves came up to 23 ps later on global-route
# parasitics than on the estimate, and a collector register stood +49.7 ps
# from the mean, against the sign-off's limit of 50. This step balances
# the port registers once more, on the routed database's extraction, by
# threshold swaps of clock buffers alone, which keep every outline, pin and
# wire: for each port register more than the target late, the buffer on its
# clock path nearest to it that is not SLVT yet becomes its SLVT twin; for
# each one more than the target early, the nearest LVT one becomes RVT.
# The path is walked up from the register through buffers and clock gates
# to the root buffer of its tree, which is not swapped. A round is kept
# only if it narrows the spread and keeps the worst setup slack into the
# registers' data pins at the slow corner over the setup margin or where
# it was (the resets' recovery is mended in step 1b); rounds stop when
# every port register is within the target or a round is not kept. On
# route-11's ECO database, outside the flow, two rounds swapped 32 clock
# buffers and took the port registers from -43.9/+41.2 ps to -34.8/+34.6
# ps about the mean, the worst setup slack unchanged.
source $project_dir/flow/port_skew.tcl
set port_target 35.0
set port_pins [port_register_pins]
proc clock_path_buffers {pin} {
    set found {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set level 0} {$level < 30 && $net ne "NULL"} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        if {![string match BUF* $master]} break
        set input [[$inst findITerm A] getNet]
        # the root of a tree hangs on the port net: not swapped
        if {[$input getBTerms] ne ""} break
        lappend found $inst
        set net $input
    }
    return $found
}
proc data_setup_worst {} {
    set path [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 1 \
                          -to [all_registers -data_pins]] 0]
    if {$path eq ""} { return 1e9 }
    return [slack_ps $path]
}
proc port_spread {pins} {
    set values [lmap item [lindex [port_deviations $pins] 1] {lindex $item 1}]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
lassign [report_port_skew fix "extracted parasitics, before the balance" $port_pins] early late
set port_swaps {}
for {set round 0} {$round < 8} {incr round} {
    if {$early >= -$port_target && $late <= $port_target} break
    set round_swaps {}
    foreach item [lindex [port_deviations $port_pins] 1] {
        lassign $item pin deviation
        if {abs($deviation) <= $port_target} continue
        set want [expr {$deviation > 0 ? "SL" : "R"}]
        foreach buffer [clock_path_buffers $pin] {
            set name [$buffer getName]
            if {[dict exists $round_swaps $name]} break
            if {[dict exists $port_swaps $name]} continue
            set master [[$buffer getMaster] getName]
            if {$want eq "SL" && ![string match *_SL $master]} {
                dict set round_swaps $name [list $master [twin $master SL]]
                break
            }
            if {$want eq "R" && [string match *_L $master]} {
                dict set round_swaps $name [list $master [twin $master R]]
                break
            }
        }
    }
    if {[dict size $round_swaps] == 0} break
    set setup_was [data_setup_worst]
    dict for {name masters} $round_swaps {
        replace_cell [get_cells [string map {\\ {}} $name]] [lindex $masters 1]
    }
    lassign [port_spread $port_pins] new_early new_late
    set setup_now [data_setup_worst]
    if {max(-$new_early, $new_late) >= max(-$early, $late) || $setup_now < min($setup_was, $setup_margin) - 0.05} {
        dict for {name masters} $round_swaps {
            replace_cell [get_cells [string map {\\ {}} $name]] [lindex $masters 0]
        }
        puts [format "fix: port balance round %d: %d clock buffer swaps not kept (%.1f to %+.1f ps, setup %.1f ps)" \
            $round [dict size $round_swaps] $new_early $new_late $setup_now]
        break
    }
    set port_swaps [dict merge $port_swaps $round_swaps]
    set early $new_early
    set late $new_late
    puts [format "fix: port balance round %d: %d clock buffers swapped, port registers %.1f to %+.1f ps, setup %.1f ps" \
        $round [dict size $round_swaps] $early $late $setup_now]
}
report_port_skew fix "extracted parasitics, after the balance" $port_pins
puts "fix: [dict size $port_swaps] clock buffers swapped for port skew: [join [lmap {name masters} $port_swaps {string cat $name " " [lindex $masters 1]}] {, }]"

# 1. SLEW BY THRESHOLD SWAPS AND SIZING
#
# The sign-off limit is the Liberty's 320 ps; this session holds every pin
# to the target below it.
set_max_transition $slew_target [current_design]
set slew_swaps {}
for {set round 0} {$round < 2} {incr round} {
    set swapped 0
    foreach pin [slew_violators] {
        set driver [driver_of $pin]
        if {$driver eq ""} continue
        set master [[master_of $driver] getName]
        set fast [twin $master SL]
        if {$fast eq $master || [[ord::get_db] findMaster $fast] eq "NULL"} continue
        replace_cell [get_cells $driver] $fast
        dict set slew_swaps $driver $fast
        incr swapped
    }
    if {$swapped == 0} break
}
set slew_left [slew_violators]
puts "fix: [dict size $slew_swaps] drivers swapped to SLVT for slew, [llength $slew_left] pins still over $slew_target ps at the slow corner"

# A driver already SLVT gets the next drive strength of its kind. Design
# repair is not used here: on the trial it buffered output ports that
# sign-off had passed, and their nets came out longer.
proc upsized {master_name} {
    if {![regexp {^(.*x)(\d+)(_ASAP7_75t_(L|R|SL))$} $master_name -> head size tail]} { return "" }
    for {set next [expr {$size + 1}]} {$next <= 4} {incr next} {
        if {[[ord::get_db] findMaster $head$next$tail] ne "NULL"} { return $head$next$tail }
    }
    return ""
}
set upsizes {}
for {set round 0} {$round < 2} {incr round} {
    foreach pin [slew_violators] {
        set driver [driver_of $pin]
        if {$driver eq ""} continue
        set bigger [upsized [[master_of $driver] getName]]
        if {$bigger eq ""} continue
        replace_cell [get_cells $driver] $bigger
        dict set upsizes $driver $bigger
    }
}
puts "fix: [dict size $upsizes] drivers upsized: [join [dict values $upsizes] {, }]"
set slew_final [slew_violators]
puts "fix: [llength $slew_final] pins still over $slew_target ps at the slow corner: [join $slew_final {, }]"

# 1b. ASYNCHRONOUS INPUTS
#
# The resets' bound to their synchronizers counts the input delay from the
# reference register's late clock arrival (constraints/func.sdc), so their
# recovery slack at SS is 1000 ps less the input delay, that arrival (about
# 500 ps) and some 25 ps from the pin: a few picoseconds either way. In run
# route-11 the flow read -3.4 ps on the ECO stage's database, with a BUFx3
# for each reset's input buffer. On that database an SLVT BUFx6f for the
# input buffer and the RVT twin of each synchronizer flop (whose recovery
# time at SS is 6 ps shorter than the LVT one's) gave +2.4 ps; an SLVT flop
# gave -6.5. Each endpoint of such a bound under the setup margin tries the
# Vt twins of its flop and the buffer sizes below for the driver of its pin,
# and keeps each change that lifts the endpoint without lowering the worst
# of those endpoints or the worst setup slack elsewhere.
proc async_ends {limit} {
    set found {}
    foreach path [find_timing_paths -from [get_ports {rst_n presetn}] -path_delay max -corner slow \
                      -slack_max $limit -group_path_count 100 -endpoint_path_count 1] {
        lappend found [get_full_name [get_property $path endpoint]]
    }
    return $found
}
proc async_worst {} {
    set path [lindex [find_timing_paths -from [get_ports {rst_n presetn}] -path_delay max -corner slow \
                          -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} { return 1e9 }
    return [slack_ps $path]
}
proc clock_worst {} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 1 \
                      -to [all_registers -data_pins]] {
        set worst [expr {min($worst, [slack_ps $path])}]
    }
    return $worst
}
set async_changes {}
set async_before [async_worst]
foreach end_pin [async_ends $setup_margin] {
    set flop [get_full_name [get_cells -of_objects [get_pins $end_pin]]]
    set driver [driver_of $end_pin]
    set trials {}
    set flop_master [[master_of $flop] getName]
    foreach vt {L R SL} { lappend trials [list $flop [twin $flop_master $vt]] }
    if {$driver ne "" && [string match BUF* [[master_of $driver] getName]]} {
        regexp {_ASAP7_75t_(L|R|SL)$} [[master_of $driver] getName] -> driver_vt
        foreach size {BUFx3 BUFx4f BUFx6f BUFx12f} {
            foreach vt [lsort -unique [list $driver_vt SL]] { lappend trials [list $driver ${size}_ASAP7_75t_$vt] }
        }
    }
    foreach trial $trials {
        lassign $trial cell master
        set was [[master_of $cell] getName]
        if {$master eq $was || [[ord::get_db] findMaster $master] eq "NULL"} continue
        set end_was [end_slack $end_pin max slow]
        set async_was [async_worst]
        set clock_was [clock_worst]
        replace_cell [get_cells $cell] $master
        if {[end_slack $end_pin max slow] > $end_was + 0.05 && [async_worst] >= $async_was - 0.05
            && [clock_worst] >= min($clock_was, $setup_margin)} {
            dict set async_changes $cell $master
        } else {
            replace_cell [get_cells $cell] $was
        }
    }
}
puts [format "fix: asynchronous inputs from %.1f to %.1f ps at the slow corner: %s" $async_before [async_worst] \
    [join [lmap {cell master} $async_changes {string cat $cell " " $master}] {, }]]

# 2. HOLD BY THRESHOLD SWAPS
#
# A swap is kept only if the endpoint then clears the margin, no other
# endpoint falls under the hold margin at either corner, and the worst
# setup slack stays over the setup margin or where it was.
proc hold_count {margin} {
    return [expr {[llength [ends_under min fast $margin]] + [llength [ends_under min slow $margin]]}]
}
# endpoints under the margin at either corner, once each, worst first
proc hold_ends {margin} {
    set ends [lsort -real -index 2 [concat [ends_under min fast $margin] [ends_under min slow $margin]]]
    set seen {}
    set found {}
    foreach end $ends {
        if {[dict exists $seen [lindex $end 0]]} continue
        dict set seen [lindex $end 0] 1
        lappend found $end
    }
    return $found
}
proc hold_slack {pin} {
    return [expr {min([end_slack $pin min fast], [end_slack $pin min slow])}]
}
set hold_swaps {}
foreach end [hold_ends $hold_margin] {
    puts [format "fix: under the hold margin: %s from %s, %.1f ps" {*}$end]
}
set setup_floor [expr {min($setup_margin, [worst max slow])}]
foreach end [hold_ends $hold_margin] {
    lassign $end end_pin start_pin
    if {[hold_slack $end_pin] >= $hold_margin} continue
    set candidates {}
    foreach pin [list $start_pin $end_pin] {
        if {[llength [get_pins -quiet $pin]] == 0} continue
        set cell [get_full_name [get_cells -of_objects [get_pins $pin]]]
        if {[dict exists $slew_swaps $cell] || [dict exists $upsizes $cell] || [dict exists $hold_swaps $cell] || [dict exists $async_changes $cell]} continue
        if {![[master_of $cell] isSequential]} continue
        lappend candidates $cell
    }
    set count [hold_count $hold_margin]
    foreach cell $candidates {
        set master [[master_of $cell] getName]
        set slow [twin $master R]
        if {$slow eq $master} continue
        replace_cell [get_cells $cell] $slow
        if {[hold_slack $end_pin] >= $hold_margin && [worst max slow] >= $setup_floor
            && [hold_count $hold_margin] < $count} {
            dict set hold_swaps $cell $slow
            break
        }
        replace_cell [get_cells $cell] $master
    }
}
puts "fix: [dict size $hold_swaps] registers swapped to RVT for hold: [join [dict keys $hold_swaps] {, }]"

# 3. DELAY CELLS FOR WHAT IS LEFT OF HOLD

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
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name fix_hold \
                    -net_name fix_hold_net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]]
    # the shortest delay that clears the margin without costing setup
    foreach master {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R} {
        replace_cell $buffer $master
        if {[hold_slack $end_pin] >= $hold_margin && [end_slack $end_pin max slow] >= $setup_margin} break
    }
    puts [format "fix: %s before %s: %s, hold %.1f ps at the fast corner and %.1f at the slow one, setup %.1f ps" \
              [get_full_name $buffer] $end_pin [get_property $buffer ref_name] [end_slack $end_pin min fast] \
              [end_slack $end_pin min slow] [end_slack $end_pin max slow]]
    lappend delay_cells [get_full_name $buffer]
}
if {[llength $port_ends] > 0} {
    puts "fix: output ports under the hold margin, left as they are: [join $port_ends {, }]"
}
puts "fix: [llength $delay_cells] delay cells"

# 4. PLACEMENT AND ROUTING OF WHAT CHANGED
#
# Only new and resized cells may move; they keep one free site to each
# side, so that no old pin loses its way in.
proc footprint {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    return [list [$master getWidth] [$master getHeight]]
}
set new_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_insts $name]} {
        lappend new_insts $inst
    } elseif {[$inst getPlacementStatus] in {FIRM COVER}} {
        continue
    } elseif {[footprint [[$inst getMaster] getName]] eq [footprint [lindex [dict get $old_insts $name] 1]]} {
        $inst setPlacementStatus LOCKED
    } else {
        lappend new_insts $inst
    }
}
puts "fix: [llength $new_insts] cells to place"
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

# Nets whose pins changed, and the nets of each cell that moved or changed
# its outline, lose their wires.
set changed [dict create]
set now [snapshot]
dict for {name pins} [dict get $now net] {
    if {![dict exists $state net $name] || [lindex [dict get $state net $name] 0] ne [lindex $pins 0]} {
        dict set changed $name 1
    }
}
dict for {name was} $old_insts {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set moved [expr {[$inst getLocation] ne [lrange $was 2 3]}]
    set reshaped [expr {[footprint [[$inst getMaster] getName]] ne [footprint [lindex $was 1]]}]
    if {$moved || $reshaped} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set changed [$net getName] 1
            }
        }
    }
}
# The database's names escape the brackets of bus bits.
foreach name $reroute {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {} [ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "fix: no net $name to route again"
    }
    # the supply grid is not the router's to move
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set changed [$net getName] 1
}
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "fix: [dict size $changed] nets to route again"
global_route -end_incremental

# written before any extraction, which drops the router's patches
write_db $flow_dir/fix_eco.odb
set out [open $reports/fix_eco.txt w]
puts $out [join [concat $before \
    [list "[dict size $port_swaps] clock buffer swaps for port skew, [dict size $slew_swaps] SLVT swaps for slew, [dict size $hold_swaps] RVT swaps for hold, [dict size $upsizes] drivers upsized, [llength $delay_cells] delay cells, [llength $new_insts] cells placed, [dict size $changed] nets to route again"]] "\n"]
close $out
