# FAR-END SLEW MEND

# repair_design judges a net's slew at its driver, so a small driver with
# one far load can pass there and still reach that load well over the
# limit: in run route-4's global route, 19 pins read up to 554 ps against
# 320, each a long-wire repeater's input 80 to 160 um from a BUFx2 or from
# another repeater. Here each such input gets a buffer of its own halfway
# along the wire from its driver, and the stage legalizes and routes the
# changed nets again. The buffers are made in the database directly:
# insert_buffer crashed in the detailed placer's legal-position search on
# this design. The pins come from the timer's own slew report.
proc slew_violators {file} {
    report_check_types -max_slew -violators > $file
    set pins {}
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $channel
    return $pins
}

proc mend_far_slew {file buffer_cell} {
    set count 0
    foreach name [slew_violators $file] {
        set pin [get_pins $name]
        if {[get_property $pin direction] ne "input"} {
            puts "slew: $name is a driver, left to design repair"
            continue
        }
        set net [get_nets -of_objects $pin]
        # A buffer on a clock net would put its delay into the tree: in run
        # route-5 this mend put four BUFx4f on one branch of the register
        # tree, 62 ps late each, and the fast corner's hold fell from
        # -11.7 ps at the tree stage to -58.7 ps here on the flops below.
        # Clock nets are left to the tree stages and reported.
        if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
            puts "slew: $name is on clock net [get_full_name $net], left to the tree"
            continue
        }
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            puts "slew: $name has no single driving pin, left as it is"
            continue
        }
        set load [sta::sta_to_db_pin $pin]
        set from [[[sta::sta_to_db_pin $driver] getInst] getLocation]
        set to [[$load getInst] getLocation]
        set x [expr {round(([lindex $from 0] + [lindex $to 0]) / 2.0)}]
        set y [expr {round(([lindex $from 1] + [lindex $to 1]) / 2.0)}]
        set block [ord::get_db_block]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] slew_mend_$count]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set old_net [$load getNet]
        set new_net [odb::dbNet_create $block slew_mend_net_$count]
        $load disconnect
        $load connect $new_net
        [$buffer findITerm A] connect $old_net
        [$buffer findITerm Y] connect $new_net
        incr count
    }
    return $count
}
