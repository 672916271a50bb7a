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
source $project_dir/flow/outline.tcl
set channel_caps {}
for {set pair 0} {$pair < 4} {incr pair} {
    set x0 [expr {$field_x + $pair * $pair_width + $macro_width}]
    set y0 [lindex $row_y 0]
    lappend channel_caps [create_blockage -region [list $x0 $y0 [expr {$x0 + $channel}] [expr {$y0 + $macro_height}]] -max_density 40]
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

# Orders the flops along a serpentine of 10 um bands, west to east in even
# bands and back in odd ones, so that each chain is a compact run.
proc serpentine {flops band} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# A chain must not end on the first flop of a synchronizer, because its
# QN then drives scan_out, an output of the other domain's timing.
proc tail_ok {inst} {
    return [expr {![regexp {_sync\.stage1} [$inst getName]]}]
}

set core_order [serpentine [dict get $flops clk] [expr {10 * $dbu}]]
set chains {}
set count [llength $core_order]
for {set chain 0} {$chain < 16} {incr chain} {
    set first [expr {$chain * $count / 16}]
    set last [expr {($chain + 1) * $count / 16 - 1}]
    lappend chains [list clk [lrange $core_order $first $last]]
}
lappend chains [list pclk [serpentine [dict get $flops pclk] [expr {10 * $dbu}]]]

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
    puts "scan: chain $chain on $clock, [llength $members] flops"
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
