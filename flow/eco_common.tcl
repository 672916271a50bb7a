# Procedures that the two sessions of the ECO stage share (flow/eco.tcl
# and flow/eco_apply.tcl).

proc group_slack {group side corner} {
    set path [lindex [find_timing_paths -path_group $group -path_delay $side -corner $corner -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} { return nan }
    return [get_property $path slack]
}

proc summary {label} {
    set lines [list \
        [format "%s: worst setup slack at the slow corner: clk %.1f ps, pclk %.1f ps" $label [group_slack clk max slow] [group_slack pclk max slow]] \
        [format "%s: worst hold slack at the fast corner: clk %.1f ps, pclk %.1f ps" $label [group_slack clk min fast] [group_slack pclk min fast]] \
        [format "%s: worst hold slack at the slow corner: clk %.1f ps" $label [group_slack clk min slow]] \
        [format "%s: setup TNS %.1f ps" $label [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]]
    foreach line $lines {
        puts "eco: $line"
    }
    return $lines
}

# each instance's master, place and orientation, and each net's pins
proc snapshot {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state inst [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach net [[ord::get_db_block] getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set state net [$net getName] [list [lsort $pins] [expr {[$net getWire] ne "NULL"}]]
    }
    return $state
}

proc outline {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    return [list [$master getWidth] [$master getHeight] [[$master getSite] getName]]
}

# The faults of a change that should have swapped thresholds only: an
# instance or net added or removed, a cell moved, resized or given another
# function, a net whose pins or whose wire changed.
proc swap_faults {state now} {
    set faults {}
    foreach kind {inst net} {
        if {[dict size [dict get $state $kind]] != [dict size [dict get $now $kind]]} {
            lappend faults "$kind count [dict size [dict get $state $kind]] became [dict size [dict get $now $kind]]"
        }
    }
    dict for {name was} [dict get $state inst] {
        if {![dict exists $now inst $name]} {
            lappend faults "$name removed"
            continue
        }
        set is [dict get $now inst $name]
        if {[lrange $was 1 end] ne [lrange $is 1 end]} {
            lappend faults "$name moved"
        }
        if {[lindex $was 0] ne [lindex $is 0]} {
            regsub {_ASAP7_75t_(L|R|SL)$} [lindex $was 0] {} base_was
            regsub {_ASAP7_75t_(L|R|SL)$} [lindex $is 0] {} base_is
            if {$base_was ne $base_is || [outline [lindex $was 0]] ne [outline [lindex $is 0]]} {
                lappend faults "$name changed from [lindex $was 0] to [lindex $is 0]"
            }
        }
    }
    dict for {name was} [dict get $state net] {
        if {![dict exists $now net $name]} {
            lappend faults "net $name removed"
        } elseif {[lindex $was 0] ne [lindex [dict get $now net $name] 0]} {
            lappend faults "net $name changed its pins"
        } elseif {[lindex $was 1] ne [lindex [dict get $now net $name] 1]} {
            lappend faults "net $name lost or gained its wire"
        }
    }
    return $faults
}
