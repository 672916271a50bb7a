set project_dir [file normalize [file dirname [info script]]/..]
set flow_dir $::env(FLOW_DIR)
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$flow_dir/place.odb"}]
set scan_db [expr {[info exists ::env(SCAN_DB)] ? $::env(SCAN_DB) : "$flow_dir/scan.odb"}]
source $project_dir/flow/outline.tcl

set passed 0
set failed 0
proc judge {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "check_floorplan: pass $name: $detail"
    } else {
        incr ::failed
        puts "check_floorplan: FAIL $name: $detail"
    }
}

proc box_um {box} {
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / 1000.0}}]
}

proc l_area {block} {
    global notch_x notch_y
    lassign [box_um [$block getCoreArea]] x0 y0 x1 y1
    return [expr {($x1 - $x0) * ($y1 - $y0) - ($x1 - $notch_x) * ($y1 - $notch_y)}]
}

# UTILIZATION AT THE FLOORPLAN

# Synthesized and scan-replaced cells plus macros over the L-shaped core,
# taps left out, as the plan defines it.
set scan_database [odb::dbDatabase_create]
odb::read_db $scan_database $scan_db
set block [[$scan_database getChip] getBlock]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set utilization [expr {100 * $area / [l_area $block]}]
judge utilization [expr {abs($utilization - 46) <= 2}] [format "%.1f%% over the L, target 46%% +-2" $utilization]
odb::dbDatabase_destroy $scan_database

# PLACED DATABASE

read_db $placed_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ROUTING LAYERS

set routing {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend routing [$layer getName] }
}
judge layers [expr {$routing eq {M1 M2 M3 M4 M5 M6 M7}}] "routing layers $routing"

# MACROS

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
judge macro_count [expr {[llength $macros] == 16}] "[llength $macros] macros"

# Each macro's pin edge must face a channel whose far side is the pin edge
# of the macro opposite, and the bank mapping must hold: lo west of hi,
# group 0 in the lower row, lo and hi of one bank at the same slot.
set faults {}
foreach inst $macros {
    set name [$inst getName]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
        lappend faults "$name is $orient"
        continue
    }
    set pin_edge [expr {$orient eq "R0" ? $x0 : $x1}]
    set across [expr {$orient eq "R0" ? $pin_edge - $channel : $pin_edge + $channel}]
    set faced ""
    foreach other $macros {
        lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
        if {abs($oy0 - $y0) > 0.01} continue
        set other_edge [expr {[$other getOrient] eq "R0" ? $ox0 : $ox1}]
        if {abs($other_edge - $across) < 0.01 && [$other getOrient] ne $orient} { set faced $other }
        if {$other ne $inst && $ox0 < $x1 && $ox1 > $x0} { lappend faults "$name overlaps [$other getName]" }
    }
    if {$faced eq ""} {
        lappend faults "$name ($orient) has no macro facing it across a $channel um channel"
    }
    if {![regexp {g_bank\\?\[(\d)\\?\]\.u_bank\.u_sram_(lo|hi)} $name -> index half]} {
        lappend faults "$name is not a bank macro"
        continue
    }
    set west [expr {$x1 <= $die_width / 2 + 0.01}]
    if {$west != ($half eq "lo")} { lappend faults "$name lies in the wrong half" }
    if {abs($y0 - [lindex $row_y [expr {$index / 4}]]) > 0.01} { lappend faults "$name lies in the wrong row" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name can move" }
    if {$x1 > $notch_x && $y1 > $notch_y} { lappend faults "$name reaches into the notch" }
}
judge macro_orientation [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [join $faults "; "] : "every pin edge faces its channel, banks in place"}]

# Keep-outs: no row within the halo of a macro, and once the cells are
# legal (every cell on a row), no cell either. A global placement still
# has cells between rows, so it is held to the rows alone.
set zones {}
foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend zones [list [expr {$x0 - $halo + 0.001}] [expr {$y0 - $halo + 0.001}] \
        [expr {$x1 + $halo - 0.001}] [expr {$y1 + $halo - 0.001}]]
}
proc in_zone {box} {
    lassign $box x0 y0 x1 y1
    foreach zone $::zones {
        lassign $zone zx0 zy0 zx1 zy1
        if {$x0 < $zx1 && $x1 > $zx0 && $y0 < $zy1 && $y1 > $zy0} { return 1 }
    }
    return 0
}

set row_faults 0
set row_y {}
foreach row [$block getRows] {
    if {[in_zone [box_um [$row getBBox]]]} { incr row_faults }
    dict set row_y [[$row getBBox] yMin] 1
}
set intruders {}
set off_row 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {![dict exists $row_y [[$inst getBBox] yMin]]} { incr off_row }
    if {[in_zone [box_um [$inst getBBox]]]} { lappend intruders [$inst getName] }
}
if {$off_row} {
    judge keep_outs [expr {$row_faults == 0}] \
        "$row_faults rows within $halo um of a macro; cells not judged, $off_row of them are not on a row yet"
} else {
    judge keep_outs [expr {$row_faults == 0 && [llength $intruders] == 0}] \
        "$row_faults rows and [llength $intruders] cells within $halo um of a macro [lrange $intruders 0 4]"
}

# PINS

# Edge and layer of each port, from its name.
proc expected_side {name} {
    if {[regexp {^lr_data\[(\d+)\]$} $name -> bit]} {
        return [expr {$bit >= 256 ? "notch_bottom M5" : "notch_side M4"}]
    }
    switch -glob $name {
        dsp_* - wb_* { return "bottom M5" }
        lr_*         { return "notch_side M4" }
        default      { return "left M4" }
    }
}

set faults {}
set lane_faults 0
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    set pins [$port getBPins]
    if {[llength $pins] != 1} {
        lappend faults "$name has [llength $pins] pins"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    lassign [box_um $box] x0 y0 x1 y1
    set layer [[$box getTechLayer] getName]
    if {$y0 < 0.001} {
        set side bottom
    } elseif {$x0 < 0.001} {
        set side left
    } elseif {abs($x1 - $notch_x) < 0.001 && $y0 >= $notch_y} {
        set side notch_side
    } elseif {abs($y1 - $notch_y) < 0.001 && $x0 >= $notch_x} {
        set side notch_bottom
    } else {
        set side elsewhere
    }
    if {"$side $layer" ne [expected_side $name]} {
        lappend faults "$name on $side $layer"
    }

    # Lane order: bit b of an operand or write-back lies under lane b/32.
    if {[regexp {^(dsp_src_[abc]|wb_data|lr_data)\[(\d+)\]$} $name -> bus bit] && $side in {bottom notch_bottom}} {
        set lane_x [expr {$field_x + ($bit / 32) * $lane_width}]
        set x [expr {($x0 + $x1) / 2}]
        if {$x < $lane_x || $x > $lane_x + $lane_width} { incr lane_faults }
    }
}
judge pin_sides [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? "[llength $faults] ports off their edge: [lrange $faults 0 5]" : "every port on its edge and layer"}]
judge lane_order [expr {$lane_faults == 0}] "$lane_faults lane bits outside their lane"

# SCAN CHAINS

proc is_buffer {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# Scan inputs reached from a net, through buffers and inverters.
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[is_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $found
}

proc ports_reached {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach port [$net getBTerms] { lappend found [$port getName] }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $found
}

# The port behind an input, through buffers, clock gates and inverters.
proc source_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] { return [$port getName] }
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

set scan_flops {}
set other_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        lappend scan_flops $inst
    } elseif {[string match DFF* $master]} {
        lappend other_flops [$inst getName]
    }
}
judge non_scan_flops [expr {[llength $other_flops] == 8 && [llength [lsearch -all -inline -not -regexp $other_flops {u_(core|apb)_reset\.(stage[12]|seen_(meta|sync))}]] == 0}] \
    "flops outside the chains: $other_flops"

set faults {}
set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain < 17} {incr chain} {
    set clock [expr {$chain == 16 ? "pclk" : "clk"}]
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    set length 0
    set last ""
    while {$net ne "NULL"} {
        set next [scan_loads $net]
        if {[llength $next] == 0} break
        if {[llength $next] > 1} {
            lappend faults "chain $chain forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
            break
        }
        set inst [lindex $next 0]
        if {[dict exists $on_chain $inst]} {
            lappend faults "chain $chain meets [$inst getName] again"
            break
        }
        dict set on_chain $inst $chain
        if {[source_port [$inst findITerm CLK]] ne $clock} {
            lappend faults "chain $chain holds [$inst getName] of another clock"
        }
        incr length
        set last $inst
        set net [[$inst findITerm QN] getNet]
    }
    lappend lengths $length
    if {$length > 700} { lappend faults "chain $chain has $length flops" }
    if {$last eq "" || "scan_out\[$chain\]" ni [ports_reached [[$last findITerm QN] getNet]]} {
        lappend faults "chain $chain does not reach scan_out\[$chain\]"
    } elseif {[regexp {_sync\.stage1} [$last getName]]} {
        lappend faults "chain $chain ends on synchronizer flop [$last getName]"
    }
}
set missing 0
set unenabled 0
foreach inst $scan_flops {
    if {![dict exists $on_chain $inst]} { incr missing }
    if {[source_port [$inst findITerm SE]] ne "scan_en"} { incr unenabled }
}
if {$missing} { lappend faults "$missing scan flops on no chain" }
if {$unenabled} { lappend faults "$unenabled scan flops without scan_en" }
judge scan_chains [expr {[llength $faults] == 0}] \
    "[llength $scan_flops] scan flops, chain lengths $lengths[expr {[llength $faults] ? "; [join [lrange $faults 0 5] {; }]" : ""}]"

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
