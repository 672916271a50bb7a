set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set final_db [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "$flow_dir/final.odb"}]
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$flow_dir/scan.odb"}]
set target 46.0                     ;# cells and macros over the L at the floorplan, percent
set tolerance 1.0

proc verdict {ok text} {
    puts "utilization: [expr {$ok ? "PASS" : "FAIL"}] $text"
    exit [expr {$ok ? 0 : 1}]
}

# Areas in um2 of one database: the core less the notch, and the cells,
# taps and macros on it. Fill and decap (CORE SPACER) are left out.
proc areas {path} {
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    set block [[$database getChip] getBlock]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set core [$block getCoreArea]

    # The notch is the placement blockage in the upper-right corner of the die.
    set notch ""
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [$box xMin] > [$die xMin]} {
            set notch $box
        }
    }
    if {$notch eq ""} {
        error "no notch blockage in the upper-right corner of $path"
    }
    set notch_width [expr {max(0, [$core xMax] - [$notch xMin])}]
    set notch_height [expr {max(0, [$core yMax] - [$notch yMin])}]
    set l_area [expr {(double([$core dx]) * [$core dy] - double($notch_width) * $notch_height) / $dbu / $dbu}]

    set result [dict create l $l_area cells 0.0 taps 0.0 macros 0.0 count 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set kind macros
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set kind taps
        } elseif {[$master getType] eq "CORE_SPACER"} {
            continue
        } else {
            set kind cells
            dict incr result count
        }
        dict set result $kind [expr {[dict get $result $kind] + $area}]
    }
    odb::dbDatabase_destroy $database
    return $result
}

proc report {stage path} {
    if {![file exists $path]} {
        verdict 0 "missing $stage database $path"
    }
    if {[catch {areas $path} result]} {
        verdict 0 "could not read $path: $result"
    }
    dict with result {
        if {$count == 0 || $macros == 0} {
            verdict 0 "$path has $count cells and [format %.0f $macros] um2 of macros"
        }
        set with_taps [expr {100 * ($cells + $taps + $macros) / $l}]
        set without [expr {100 * ($cells + $macros) / $l}]
        puts [format "utilization: %-9s L %.0f um2, cells %.0f um2 (%d), taps %.0f um2, macros %.0f um2" \
            $stage $l $cells $count $taps $macros]
        puts [format "utilization: %-9s %.1f%% with taps, %.1f%% without" $stage $with_taps $without]
    }
    return [list $with_taps $without]
}

# FINAL AND FLOORPLAN

lassign [report final $final_db] final_with_taps final_without
lassign [report floorplan $floorplan_db] floorplan_with_taps floorplan_without

# The core was sized so that the synthesized and scan-replaced cells and
# the macros, taps left out, fill 46% of the L. The floorplan figure is
# therefore taken from the scan stage, the floorplan with its flops swapped.
# The final figure is reported, not judged.
set low [expr {$target - $tolerance}]
set high [expr {$target + $tolerance}]
set ok [expr {$floorplan_without >= $low && $floorplan_without <= $high}]
verdict $ok [format "floorplan %.1f%% over the L without taps (%.0f to %.0f%% wanted), final %.1f%% with taps" \
    $floorplan_without $low $high $final_with_taps]
