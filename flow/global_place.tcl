source [file dirname [info script]]/load.tcl
read_stage pdn

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# GLOBAL PLACEMENT

set_global_routing_layer_adjustment M2-M7 0.25

# The timing-driven passes repair on the fly. Their buffers are not kept,
# because they string the scan enable into a chain of over 3 ns.
#
# The channels of the lower macro row carry the pins of both rows' macros,
# and there the write-data selects (OAI22x1), the read-data selects
# (AO22x1, OR4x1) and their repeaters filled 26 to 29% of the channel at
# the placement stage of run route-5, 51% in the box of 20 x 20 um at x 140
# to 160, y 50 to 70 where most of the router's markers lay (the upper
# row's channels, which route clean, 17%). A partial blockage caps the
# density over each of them for global placement only, and goes before
# the cells are legalized. In a trial on route-5's grid database, the
# placement stage then had 17 to 18% in those channels and 25% in the box,
# and setup at SS +4.8 ps against -10.6 ps.
#
# Since then the route stage has left its clusters of markers in the upper
# row's channels: 31 of 35 in the east one (route-9), 31 of 38 in the
# third (route-11), and 232 of 245 in the first (route-12), where the box
# of 16 x 16 um at x 54 to 70, y 100 to 116 held write-data selects and
# BUFx16f repeaters at 57% of its area (the channel 29%); the fix stage's
# twelve passes ended at 348 markers, 343 of them at x 58.1 to 65.2 um, y
# 106.8 to 114.3 um, in that box. The upper row's channels get
# the same cap. In a trial on route-12's grid database, the placement stage
# then had 18 to 22% in the upper row's channels (20 to 29% without), 29%
# in that box, and setup at SS +13.3 ps against +6.1.
source $project_dir/flow/outline.tcl
set channel_caps {}
foreach y0 $row_y {
    for {set pair 0} {$pair < 4} {incr pair} {
        set x0 [expr {$field_x + $pair * $pair_width + $macro_width}]
        lappend channel_caps [create_blockage -region [list $x0 $y0 [expr {$x0 + $channel}] [expr {$y0 + $macro_height}]] -max_density 40]
    }
}
global_placement -timing_driven -routability_driven -density 0.55 -pad_left 1 -pad_right 1 \
    -keep_resize_below_overflow 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
puts "global_place: [llength $channel_caps] channel density caps, taken off after global placement"

# SCAN CHAINS

# The clock port behind a flop's clock pin, through clock gates, buffers
# and inverters.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver ""
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} { set driver $load }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# Flops of each clock, with their placed centres.
set flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $flops $clock]} {
        error "scan: [$inst getName] is clocked from '$clock'"
    }
    set box [$inst getBBox]
    dict lappend flops $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders items {key x y} along a serpentine of 10 um bands, west to east in
# even bands and back in odd ones, so that each chain is a compact run.
proc serpentine {items band} {
    set keyed {}
    foreach item $items {
        lassign $item key x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $key]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# A link of a chain from one flop to the next is a hold path whose
# requirement grows with the clock path that the two do not share: 5% of
# derate on each side of it. A plain serpentine (runs up to route-8)
# stepped from one clock gate's branch to another's at almost every link
# (5,450 of 8,933 links in route-8), and 4,480 of route-8's 9,558 hold
# buffers sat on scan inputs (walked from each buffer to its loads on
# route-8's cts database). So the flops behind each clock gate (the net at
# their clock pins, before the tree is built) form one item at their
# centre, walked along their own serpentine, and each ungated flop is an
# item of its own. A chain then leaves a gated branch once, and the
# ungated flops follow their neighbours, which the tree builder puts on
# shared leaves (clusters of 16 sinks within 30 um). The leaves themselves
# are built later, so the order cannot follow them.
#
# All scan ports lie on the west edge, and a chain cut from one serpentine
# over the whole L could start and end 300 um east of them: in route-8 the
# worst setup path was chain 4's tail to scan_out[4], 380 ps of repeated
# wire (-8.5 ps on the flow's extraction, +2.3 ps at sign-off). Here the
# items are cut by height into one stripe for each chain, with the same
# number of flops in each, and each chain runs east along the lower half of
# its stripe and back west along the upper half, so that both of its ends
# lie at the stripe's west end.
proc branch_items {flops root_net band} {
    set groups [dict create]
    set items {}
    foreach flop $flops {
        lassign $flop inst x y
        set net [[$inst findITerm CLK] getNet]
        if {[$net getName] eq $root_net} {
            lappend items [list [list $inst] $x $y]
        } else {
            dict lappend groups [$net getName] $flop
        }
    }
    dict for {net members} $groups {
        set xs [lmap member $members {lindex $member 1}]
        set ys [lmap member $members {lindex $member 2}]
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        lappend items [list [serpentine $members $band] $x $y]
    }
    return $items
}

# the chains of one clock: stripes by height, each walked out and back
proc stripe_chains {flops root_net band chains} {
    set items [lsort -integer -index 2 [lsort -integer -index 1 [branch_items $flops $root_net $band]]]
    set total [llength $flops]
    set result {}
    set stripe {}
    set taken 0
    set index 0
    foreach item $items {
        lappend stripe $item
        incr taken [llength [lindex $item 0]]
        if {$index < $chains - 1 && $taken >= ($index + 1) * $total / $chains} {
            lappend result $stripe
            set stripe {}
            incr index
        }
    }
    lappend result $stripe
    set orders {}
    foreach stripe $result {
        set half [expr {[llength $stripe] / 2}]
        set lower [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
        set upper [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
        set order {}
        foreach item [concat $lower $upper] {
            lappend order {*}[lindex $item 0]
        }
        lappend orders $order
    }
    return $orders
}

# A chain must not end on the first flop of a synchronizer, because its
# QN then drives scan_out, an output of the other domain's timing.
proc tail_ok {inst} {
    return [expr {![regexp {_sync\.stage1} [$inst getName]]}]
}

# A stripe across the notch's bottom edge would turn from the east end of
# the body to the west arm, a link of 290 um whose repeaters repair_design
# put inside the notch (DPL-0036 in the placement stage). The west arm
# above the notch and the body below it get chains of their own, in
# proportion to their flops.
set band [expr {10 * $dbu}]
set notch_bottom [expr {round($notch_y * $dbu)}]
set arm {}
set body {}
foreach flop [dict get $flops clk] {
    if {[lindex $flop 2] >= $notch_bottom} { lappend arm $flop } else { lappend body $flop }
}
set arm_chains [expr {max(1, int(ceil(16.0 * [llength $arm] / [llength [dict get $flops clk]])))}]
set clk_net [[[$block findBTerm clk] getNet] getName]
set chains {}
foreach order [concat [stripe_chains $body $clk_net $band [expr {16 - $arm_chains}]] \
                      [stripe_chains $arm $clk_net $band $arm_chains]] {
    lappend chains [list clk $order]
}
puts "scan: [llength $body] flops below the notch on [expr {16 - $arm_chains}] chains, [llength $arm] in the west arm above it on $arm_chains"
foreach order [stripe_chains [dict get $flops pclk] [[[$block findBTerm pclk] getNet] getName] $band 1] {
    lappend chains [list pclk $order]
}

# links between flops on different clock nets, printed for the record
proc branch_changes {members} {
    set changes 0
    set last ""
    foreach inst $members {
        set net [[[$inst findITerm CLK] getNet] getName]
        if {$last ne "" && $net ne $last} { incr changes }
        set last $net
    }
    return $changes
}

set report [open $flow_dir/scan_chains.txt w]
set tie_nets {}
set chain 0
foreach entry $chains {
    lassign $entry clock members
    if {[llength $members] > 700} {
        error "scan: chain $chain has [llength $members] flops, over 700"
    }
    if {![tail_ok [lindex $members end]]} {
        set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach inst $members {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }

    # scan_out was tied low until now.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        lappend tie_nets $old
    }
    $scan_out connect $net

    puts $report "chain $chain $clock scan_in\[$chain\] scan_out\[$chain\] [llength $members]"
    foreach inst $members {
        puts $report "  [$inst getName]"
    }
    puts "scan: chain $chain on $clock, [llength $members] flops, [branch_changes $members] links between clock branches"
    incr chain
}
foreach inst [$block getInsts] {
    if {[string match DFFASR* [[$inst getMaster] getName]]} {
        puts $report "excluded [$inst getName]"
    }
}
close $report

# Tie cells left without a load go.
foreach net [lsort -unique $tie_nets] {
    if {[llength [$net getBTerms]] > 0} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads == 0 && $driver ne ""} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
}

write_stage global_place
