set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set final_db [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "$flow_dir/final.odb"}]
set ir_drop [expr {[info exists ::env(IR_DROP)] ? $::env(IR_DROP) : ""}]
set limit 50.0                      ;# share of the M6 and M7 tracks, percent

proc verdict {ok text} {
    puts "grid_share: [expr {$ok ? "PASS" : "FAIL"}] $text"
    exit [expr {$ok ? 0 : 1}]
}

if {$ir_drop ne "" && ![string is double -strict $ir_drop]} {
    verdict 0 "IR_DROP must be a percentage, got '$ir_drop'"
}
if {![file exists $final_db]} {
    verdict 0 "missing database $final_db"
}
if {[catch {read_db $final_db} error]} {
    verdict 0 "could not read $final_db: $error"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# TRACK SHARE

# The same measure as the grid stage prints: a track is taken when a
# minimum-width wire on it would stand closer to a grid shape than the
# layer's spacing allows.
proc strap_share {layer_name from to} {
    global block tech dbu
    set layer [$tech findLayer $layer_name]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set straps {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                if {$vertical} {
                    lappend straps [list [$box xMin] [$box xMax]]
                } else {
                    lappend straps [list [$box yMin] [$box yMax]]
                }
            }
        }
    }
    set straps [lsort -unique $straps]
    set total 0
    set taken 0
    foreach track $tracks {
        if {$track < $from * $dbu || $track > $to * $dbu} continue
        incr total
        foreach strap $straps {
            lassign $strap low high
            if {$track > $low - $reach && $track < $high + $reach} {
                incr taken
                break
            }
        }
    }
    if {$total == 0} {
        error "no $layer_name tracks between $from and $to um"
    }
    return [expr {100.0 * $taken / $total}]
}

# REGIONS

# Bounds in um across each layer's tracks: M6 runs east-west, so its
# tracks are counted over a span of y, and M7 over a span of x.
proc span {box} {
    global dbu
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}
lassign [span [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set field {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [span [$inst getBBox]] x0 y0 x1 y1
    if {$field eq ""} {
        set field [list $x0 $y0 $x1 $y1]
    } else {
        lassign $field fx0 fy0 fx1 fy1
        set field [list [expr {min($fx0, $x0)}] [expr {min($fy0, $y0)}] [expr {max($fx1, $x1)}] [expr {max($fy1, $y1)}]]
    }
}
if {$field eq ""} {
    verdict 0 "no macros in $final_db"
}
lassign $field field_x0 field_y0 field_x1 field_y1

# SHARES

if {[catch {
    set shares [dict create]
    dict set shares "M6 core" [strap_share M6 $core_y0 $core_y1]
    dict set shares "M7 core" [strap_share M7 $core_x0 $core_x1]
    dict set shares "M6 field" [strap_share M6 $field_y0 $field_y1]
    dict set shares "M7 field" [strap_share M7 $field_x0 $field_x1]
} error]} {
    verdict 0 "could not measure the grid: $error"
}
set over {}
dict for {region share} $shares {
    puts [format "grid_share: %-8s %5.1f%% of the tracks" $region $share]
    if {$share >= $limit} { lappend over $region }
}
puts [format "grid_share: macro field x %.1f to %.1f um, y %.1f to %.1f um" $field_x0 $field_x1 $field_y0 $field_y1]

set figures [format "M6 %.1f%% and M7 %.1f%% of the core, M6 %.1f%% and M7 %.1f%% of the macro field" \
    [dict get $shares "M6 core"] [dict get $shares "M7 core"] [dict get $shares "M6 field"] [dict get $shares "M7 field"]]
if {$ir_drop ne ""} {
    append figures ", static IR drop ${ir_drop}%"
} else {
    append figures ", no IR drop given"
}
verdict [expr {[llength $over] == 0}] "$figures (each below [format %.0f $limit]%)"
