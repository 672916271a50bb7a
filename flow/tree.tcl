source [file dirname [info script]]/load.tcl
read_stage clock_main

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $flow_dir/reports
file mkdir $reports

set_wire_rc -clock -layer M5

# BAND TREE

# The tree builder stops with CTS-0065 when it runs a second time in one
# session, so the main tree is built in the stage before
# (flow/clock_main.tcl). The band's tree
# takes its clock gates' nets too, since a listed net's gates get no tree
# of their own. Dummy loads are left out: placing them crashed the builder
# on these nets.
set band_net [$block findNet clk_band]
set band_nets [list [$band_net getName]]
foreach iterm [$band_net getITerms] {
    set gated [[$iterm getInst] findITerm GCLK]
    if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
        lappend band_nets [[$gated getNet] getName]
    }
}
puts "tree: band tree over [llength $band_nets] nets"
set_propagated_clock [all_clocks]
clock_tree_synthesis -clk_nets [join $band_nets " "] -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
    -distance_between_buffers 40 -balance_levels -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# The macro clock pins were taken off in the stage before.
set clk_net [[$block findBTerm clk] getNet]
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_pins [$inst findITerm clk]
    }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[info exists ::env(CTS_TREE_DB)]} {
    write_db $::env(CTS_TREE_DB)
}

proc add_buffer {name master x y input} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    return $net
}

# SPREAD LEAVES

# The builder's clusters do not keep to their diameter on the band, a strip
# along the bottom of the core: route-4's tree had eight leaves of the
# band's registers with 6 to 16 sinks over 57 to 135 um (width plus height
# of the sinks' box), and eleven leaves of its clock gates over 48 to 92
# um. Their routed wires made the clock-pin slew misses (78.2 ps at TT
# against 60 on clknet_leaf_48_clk_band_regs, 147.5 um of wire) and arrive
# later than the estimate, where the worst hold paths end. Each leaf whose
# sinks span more than the diameter along x is cut into runs of at most
# the diameter along x; the first run keeps the leaf buffer, moved to its
# centre, and each other run gets a copy of the buffer at its centre, fed
# from the leaf buffer's input net. The registers' rounds below legalize
# them.
set leaf_diameter [expr {30 * $dbu}]
proc sink_centre {iterms} {
    set xs [lmap iterm $iterms {set box [[$iterm getInst] getBBox]; expr {([$box xMin] + [$box xMax]) / 2}}]
    set ys [lmap iterm $iterms {set box [[$iterm getInst] getBBox]; expr {([$box yMin] + [$box yMax]) / 2}}]
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
set split_leaves 0
set split_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    if {![string match clkbuf_* [$leaf getName]]} continue
    set sinks {}
    set leaf_only 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] && ![string match ICG* [$master getName]]} {
            set leaf_only 0
            break
        }
        set box [[$iterm getInst] getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    if {!$leaf_only || [llength $sinks] < 2} continue
    set sinks [lsort -integer -index 1 $sinks]
    if {[lindex $sinks end 1] - [lindex $sinks 0 1] <= $leaf_diameter} continue
    set runs {}
    set run {}
    set start [lindex $sinks 0 1]
    foreach sink $sinks {
        if {[lindex $sink 1] - $start > $leaf_diameter} {
            lappend runs $run
            set run {}
            set start [lindex $sink 1]
        }
        lappend run [lindex $sink 0]
    }
    lappend runs $run
    set input [[$leaf findITerm A] getNet]
    lassign [sink_centre [lindex $runs 0]] x y
    $leaf setLocation $x $y
    set copy 0
    foreach run [lrange $runs 1 end] {
        lassign [sink_centre $run] x y
        set out [add_buffer "[$leaf getName]_split_$copy" [$leaf getMaster] $x $y $input]
        foreach iterm $run {
            $iterm disconnect
            $iterm connect $out
        }
        incr copy
        incr split_buffers
    }
    incr split_leaves
}
puts "tree: $split_leaves spread leaves cut, $split_buffers leaf buffers added"

# FAR BRANCHES

# The register tree's builder left branch nets whose driver stands far
# from some of its loads: in run route-6, clknet_4_10__leaf_clk_regs, a
# BUFx24 at x 243 um, drives four leaf buffers 90 um to its right, in the
# channel at x 330, whose inputs read 322 to 326 ps of slew at SS on
# global-route parasitics (limit 320); the crossbar select flops under
# them missed hold at FF by up to 86.6 ps there. Each net of the register
# tree whose loads include clock buffers gets, for its loads more than 80
# um from the driver (along x plus along y), a BUFx12f repeater at the
# centre of each run of them at most 30 um long along x, fed from the net.
# On route-6's clock_main database that is 5 nets and 5 repeaters; at 45
# um it would have been 18 nets, the tree's upper levels among them, whose
# long wires are its design. The registers' rounds below legalize them.
set far_limit [expr {80 * $dbu}]
set far_nets 0
set far_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    if {![string match clkbuf_* [$source getName]]} continue
    if {![string match *_clk_regs [$net getName]]} continue
    set box [$source getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    set far {}
    set buffer_loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[string match BUF* [[$load getMaster] getName]]} { incr buffer_loads }
        set box [$load getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($x - $dx) + abs($y - $dy) > $far_limit} {
            lappend far [list $iterm $x]
        }
    }
    if {$buffer_loads == 0 || [llength $far] == 0} continue
    set far [lsort -integer -index 1 $far]
    set runs {}
    set run {}
    set start [lindex $far 0 1]
    foreach load $far {
        if {[lindex $load 1] - $start > $leaf_diameter} {
            lappend runs $run
            set run {}
            set start [lindex $load 1]
        }
        lappend run [lindex $load 0]
    }
    lappend runs $run
    set index 0
    foreach run $runs {
        lassign [sink_centre $run] x y
        set out [add_buffer "[$source getName]_far_$index" [$db findMaster BUFx12f_ASAP7_75t_L] $x $y $net]
        foreach iterm $run {
            $iterm disconnect
            $iterm connect $out
        }
        puts "tree: far branch [$net getName]: [llength $run] loads to [$source getName]_far_$index at [format {%.1f %.1f} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]"
        incr index
        incr far_buffers
    }
    incr far_nets
}
puts "tree: $far_nets far branches, $far_buffers repeaters added"

# FLOPS ON BRANCH NETS

# The builder hangs some flops directly on a branch net among its leaf
# buffers. In run route-12, u_core_regs.write_backs[13] sat on
# clknet_4_5_0_clk_regs, a BUFx12f net with 15 loads over about 150 um,
# and read 77.4 ps of clock-pin slew at TT against 60 at sign-off. Such
# flops are one buffer earlier than their neighbours on leaves, so each run
# of them at most 30 um long along x gets a BUFx8 leaf buffer of its own at
# its centre, fed from the branch net.
set branch_nets 0
set branch_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    if {![string match clkbuf_* [$source getName]]} continue
    if {![string match *_clk_regs [$net getName]]} continue
    set flops {}
    set buffer_loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[string match BUF* [$master getName]]} { incr buffer_loads }
        if {![$master isSequential] || [string match ICG* [$master getName]]} continue
        set box [$load getBBox]
        lappend flops [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    if {$buffer_loads == 0 || [llength $flops] == 0} continue
    set flops [lsort -integer -index 1 $flops]
    set runs {}
    set run {}
    set start [lindex $flops 0 1]
    foreach flop $flops {
        if {[lindex $flop 1] - $start > $leaf_diameter} {
            lappend runs $run
            set run {}
            set start [lindex $flop 1]
        }
        lappend run [lindex $flop 0]
    }
    lappend runs $run
    set index 0
    foreach run $runs {
        lassign [sink_centre $run] x y
        set out [add_buffer "[$source getName]_flops_$index" [$db findMaster BUFx8_ASAP7_75t_L] $x $y $net]
        foreach iterm $run {
            $iterm disconnect
            $iterm connect $out
        }
        puts "tree: branch net [$net getName]: [llength $run] flops to [$source getName]_flops_$index at [format {%.1f %.1f} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]"
        incr index
        incr branch_buffers
    }
    incr branch_nets
}
puts "tree: $branch_nets branch nets with flops, $branch_buffers leaf buffers added"

# MACRO CLOCK

# The macros of a pair face each other across their channel, where both
# clock pins lie. Each channel gets one BUFx12f for its four macros, and a
# BUFx12f repeater at each channel but the last carries the clock along the
# field from the clock port, so the macro clock skips the register tree.
# The register tree then gets BUFx24 stages after the port until every
# macro leads the bank request registers by at least 60 ps at the fast
# corner. The last column's repeater would drive only its column buffer:
# without it the last column arrives 10 ps earlier at the fast corner, and
# on route-9's placement two stages gave a lead of 69 ps where route-9's
# tree needed three (59 ps after two). Each stage adds about 26 ps at the
# slow corner to every register's clock, and the core reset's budget
# counts from that clock (constraints/func.sdc).

# Names from the database escape their brackets, names from the timer
# don't, so both forms are tried.
proc find_pin {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        set pin [sta::find_pin [string map {\[ \\\[ \] \\\]} $name]]
    }
    if {$pin eq "NULL" || $pin eq ""} {
        error "tree: no pin $name"
    }
    return $pin
}

proc pin_arrival {pin corner} {
    set vertex [lindex [[find_pin $pin] vertices] 0]
    set best ""
    set paths [$vertex path_iterator rise min]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) } [$path tag] -> path_corner] && $path_corner eq $corner} {
            set time [$path arrival]
            if {$best eq "" || $time < $best} { set best $time }
        }
    }
    $paths finish
    if {$best eq ""} { return "" }
    return [expr {$best * 1e12}]
}

# clock pin arrivals of the flops whose names match a pattern
proc flop_arrivals {pattern corner} {
    set times {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp $pattern [$inst getName]]} continue
        if {[$inst findITerm CLK] eq "NULL"} continue
        set time [pin_arrival "[$inst getName]/CLK" $corner]
        if {$time ne ""} { lappend times $time }
    }
    return $times
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc centre {iterms axis} {
    set index [expr {$axis eq "x" ? 0 : 1}]
    return [expr {round([mean [lmap iterm $iterms {
        set box [$iterm getBBox]
        expr {$index ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}
    }]])}]
}

# columns of clock pins, one for each channel, from the port side
set port_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set columns {}
foreach iterm $macro_pins {
    set x [centre [list $iterm] x]
    set found -1
    for {set index 0} {$index < [llength $columns]} {incr index} {
        if {abs([lindex $columns $index 0] - $x) < 40 * $dbu} { set found $index }
    }
    if {$found < 0} {
        lappend columns [list $x [list $iterm]]
    } else {
        lassign [lindex $columns $found] column_x members
        lset columns $found [list $column_x [concat $members [list $iterm]]]
    }
}
set columns [lsort -integer -index 0 $columns]
puts "tree: [llength $columns] channel columns of macro clock pins"

set buffer_master [$db findMaster BUFx12f_ASAP7_75t_L]

set feed $clk_net
set index 0
foreach column $columns {
    lassign $column column_x members
    set x [centre $members x]
    set y [centre $members y]
    if {$index < [llength $columns] - 1} {
        set feed [add_buffer "macro_clock_spine_$index" $buffer_master [expr {$x + 2 * $dbu}] $y $feed]
    }
    set net [add_buffer "macro_clock_$index" $buffer_master [expr {$x - 2 * $dbu}] $y $feed]
    foreach iterm $members {
        $iterm connect $net
    }
    incr index
}

# REGISTER TREE DELAY

# The spine reaches the near columns first. Each round either holds back
# by one BUFx12f stage every column that leads the latest by more than
# 20 ps, or moves the port's other loads behind one more BUFx24
# stage at the port, until every macro leads the request registers by
# 60 ps. Early macros also launch early into the collectors, which would
# otherwise need hold buffers there.
#
# A stage adds about 13 ps at the fast corner and 26 ps at the slow one to
# every register's clock. Run route-12 took a third stage for a lead of 58
# ps. So a lead short by at most 15 ps is first met by swapping the
# macro spine's buffers to their SLVT twins, which share outline and pins,
# and a stage follows only if that is not enough.
set register_loads {}
foreach iterm [$clk_net getITerms] {
    if {![string match macro_clock_* [[$iterm getInst] getName]]} {
        lappend register_loads $iterm
    }
}
set delay_master [$db findMaster BUFx24_ASAP7_75t_L]
set delay_input $clk_net
set stages 0
set holds 0
set spine_fast 0
source $project_dir/flow/padding.tcl
for {set round 0} {$round < 20} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    sta::find_timing
    set registers [flop_arrivals {^g_bank.*\.u_bank\.} fast]
    set column_times {}
    for {set index 0} {$index < [llength $columns]} {incr index} {
        set members [lindex $columns $index 1]
        lappend column_times [tcl::mathfunc::max {*}[lmap iterm $members {pin_arrival "[[$iterm getInst] getName]/clk" fast}]]
    }
    set latest [tcl::mathfunc::max {*}$column_times]
    set earliest [tcl::mathfunc::min {*}$column_times]
    set lead [expr {[tcl::mathfunc::min {*}$registers] - $latest}]
    puts [format "tree: round %d: macro columns at %s ps, request registers at %.0f to %.0f ps, lead %.0f ps" \
        $round [join [lmap time $column_times {format %.0f $time}] " "] \
        [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $lead]
    if {$latest - $earliest > 20} {
        for {set index 0} {$index < [llength $columns]} {incr index} {
            if {$latest - [lindex $column_times $index] <= 20} continue
            set column_buffer [$block findInst "macro_clock_$index"]
            set input [$column_buffer findITerm A]
            set net [$input getNet]
            set box [$column_buffer getBBox]
            $input disconnect
            set held [add_buffer "macro_clock_hold_$holds" $buffer_master [$box xMin] [expr {[$box yMin] + 2 * $dbu}] $net]
            $input connect $held
            incr holds
        }
        continue
    }
    if {$lead >= 60} break
    if {!$spine_fast && $lead >= 45} {
        set swapped 0
        foreach inst [$block getInsts] {
            if {![string match macro_clock_* [$inst getName]]} continue
            set master [[$inst getMaster] getName]
            if {[string match *_SL $master]} continue
            regsub {_(L|R)$} $master {_SL} twin
            $inst swapMaster [$db findMaster $twin]
            incr swapped
        }
        puts "tree: round $round: $swapped macro spine buffers swapped to SLVT"
        set spine_fast 1
        continue
    }
    set stage_net [add_buffer "register_clock_delay_$stages" $delay_master \
        [expr {[$port_box xMax] + (3 + 2 * $stages) * $dbu}] [$port_box yMin] $delay_input]
    foreach iterm $register_loads {
        $iterm disconnect
        $iterm connect $stage_net
    }
    set delay_input $stage_net
    incr stages
}
if {$lead < 60 || $latest - $earliest > 20} {
    error "tree: the macro clock did not settle: lead [format %.0f $lead] ps, columns [format %.0f [expr {$latest - $earliest}]] ps apart"
}

# PORT REGISTER BALANCE

# The sign-off holds the 3,430 port registers (those on the paths of the
# functional and scan ports) within 50 ps of the mean clock arrival over
# all clk registers, at every corner; SS reads the widest spread. Run
# route-8 missed it by 2.0 ps on one register (-52.0 ps at sign-off). On
# that run's databases, each port register's deviation from the mean moved
# by -11.1 to +12.4 ps between this stage's placement estimate and the
# sign-off's extracted timing at SS (1st to 99th percentile -7.4 to +8.5),
# so this stage holds every port register within 35 ps of the mean on its
# own estimate: 12.4 ps for that drift and 2.6 ps for what changes from run
# to run.
#
# Early registers lay on whole leaves of the register and band trees
# (route-8: 27 leaves of write-path input registers, 35 to 47 ps early).
# Each round puts one BUFx8 in front of the driver of every clock net that
# holds a port register more than 35 ps early (a leaf buffer, or the clock
# gate of a gated branch), about 11 ps. Late registers lay behind the two
# BUFx24 levels that the builder puts under a dispatch slice's clock gate
# (up to 38 ps late on the placement of route-9's first try). Each round
# swaps the buffers of such a branch, from the clock gate down to the late
# net, or a late leaf's own buffer, to their SLVT twins, which share
# outline and pins.
proc branch_buffers {driver} {
    set chain [list $driver]
    set inst $driver
    for {set level 0} {$level < 4} {incr level} {
        set input [$inst findITerm A]
        if {$input eq "NULL"} break
        set parent [[$input getNet] getFirstOutput]
        if {$parent eq "NULL"} break
        set parent [$parent getInst]
        set master [[$parent getMaster] getName]
        if {[string match ICG* $master]} { return $chain }
        if {![string match BUF* $master]} break
        lappend chain $parent
        set inst $parent
    }
    return [list $driver]
}

source $project_dir/flow/port_skew.tcl
set port_pins [port_register_pins]
set port_target 35.0
set skew_buffers 0
set skew_swaps 0
for {set round 0} {$round < 6} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    sta::find_timing
    lassign [report_port_skew tree "placement estimates, balance round $round" $port_pins] early late
    set early_drivers [dict create]
    set late_drivers [dict create]
    foreach item [lindex [port_deviations $port_pins] 1] {
        lassign $item pin deviation
        if {abs($deviation) <= $port_target} continue
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        if {$deviation < 0} {
            dict set early_drivers [[$driver getInst] getName] [$driver getInst]
        } else {
            dict set late_drivers [[$driver getInst] getName] [$driver getInst]
        }
    }

    # early nets
    dict for {name driver} $early_drivers {
        set input [$driver findITerm A]
        if {$input eq "NULL"} { set input [$driver findITerm CLK] }
        set net [$input getNet]
        set box [$driver getBBox]
        $input disconnect
        set delayed [add_buffer "port_skew_delay_$skew_buffers" [$db findMaster BUFx8_ASAP7_75t_L] \
            [$box xMin] [expr {[$box yMin] + 2 * $dbu}] $net]
        $input connect $delayed
        incr skew_buffers
    }

    # late nets
    set swaps 0
    dict for {name driver} $late_drivers {
        if {![string match BUF* [[$driver getMaster] getName]]} continue
        foreach buffer [branch_buffers $driver] {
            set master [[$buffer getMaster] getName]
            if {[string match *_SL $master]} continue
            regsub {_(L|R)$} $master {_SL} twin
            $buffer swapMaster [$db findMaster $twin]
            incr swaps
        }
    }
    incr skew_swaps $swaps
    puts "tree: balance round $round: [dict size $early_drivers] early clock nets held back by one BUFx8 each, $swaps buffers of [dict size $late_drivers] late nets swapped to SLVT"
    if {[dict size $early_drivers] == 0 && $swaps == 0} break
}
if {$early < -$port_target || $late > $port_target} {
    puts [format "tree: port registers still %.1f to %+.1f ps about the mean after the balance rounds" $early $late]
}
detailed_placement
puts "tree: $skew_buffers port skew buffers, $skew_swaps clock buffers swapped to SLVT"
global_connect

write_stage tree
