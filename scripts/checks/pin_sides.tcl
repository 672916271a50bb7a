set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set final_db [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "$flow_dir/final.odb"}]

proc verdict {ok text} {
    puts "pin_sides: [expr {$ok ? "PASS" : "FAIL"}] $text"
    exit [expr {$ok ? 0 : 1}]
}

if {![file exists $final_db]} {
    verdict 0 "missing database $final_db"
}
if {[catch {read_db $final_db} error]} {
    verdict 0 "could not read $final_db: $error"
}
set block [ord::get_db_block]
set die [$block getDieArea]

# NOTCH

set notch ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [$box xMin] > [$die xMin]} {
        set notch $box
    }
}
if {$notch eq ""} {
    verdict 0 "no notch blockage in the upper-right corner of the die"
}

# EXPECTED SIDE AND LAYER

# Horizontal edges take M5 pins and vertical edges M4 pins. Load-return
# lanes 8 to 15 (bits 256 and up) enter on the notch's bottom edge, the
# rest of the load return on its vertical edge.
proc expected {name} {
    if {[regexp {^lr_data\[(\d+)\]$} $name -> bit] && $bit >= 256} {
        return {notch_bottom M5}
    }
    switch -regexp -- $name {
        {^(dsp|wb)_}                                  { return {bottom M5} }
        {^lr_}                                        { return {notch_side M4} }
        {^(iss|apb)_}                                 { return {left M4} }
        {^(clk|pclk|rst_n|presetn|scan_en)$}          { return {left M4} }
        {^scan_(in|out)\[\d+\]$}                      { return {left M4} }
    }
    return {}
}

proc side {box} {
    global die notch
    if {[$box yMin] == [$die yMin]} { return bottom }
    if {[$box xMin] == [$die xMin]} { return left }
    if {[$box xMax] == [$notch xMin] && [$box yMin] >= [$notch yMin]} { return notch_side }
    if {[$box yMax] == [$notch yMin] && [$box xMin] >= [$notch xMin]} { return notch_bottom }
    if {[$box yMax] == [$die yMax]} { return top }
    if {[$box xMax] == [$die xMax]} { return right }
    return inside
}

# PORTS

set counts [dict create]
set layers [dict create]
set faults {}
set ports 0
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    incr ports
    set name [$port getName]
    set wanted [expected $name]
    if {$wanted eq ""} {
        lappend faults "$name has no assigned side"
        continue
    }
    set boxes {}
    foreach pin [$port getBPins] {
        lappend boxes {*}[$pin getBoxes]
    }
    if {[llength $boxes] == 0} {
        lappend faults "$name has no pin"
        continue
    }
    foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        set found [list [side $box] $layer]
        dict incr counts [lindex $found 0]
        dict incr layers $layer
        if {$layer ni {M4 M5}} {
            lappend faults "$name on $layer"
        } elseif {$found ne $wanted} {
            lappend faults "$name on [join $found { }], wanted [join $wanted { }]"
        }
    }
}
if {$ports == 0} {
    verdict 0 "the block has no signal port"
}

foreach edge {bottom left notch_side notch_bottom top right inside} {
    if {[dict exists $counts $edge]} {
        puts [format "pin_sides: %-12s %4d pins" $edge [dict get $counts $edge]]
    }
}
puts "pin_sides: layers [lsort -stride 2 [dict get $layers]]"
foreach fault [lrange $faults 0 9] {
    puts "pin_sides: $fault"
}
verdict [expr {[llength $faults] == 0}] "[llength $faults] of $ports signal ports off their side or layer"
