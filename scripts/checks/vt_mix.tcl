set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set final_db [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "$flow_dir/final.odb"}]
set limit 28.0                      ;# SLVT share of standard cells, percent

proc verdict {ok text} {
    puts "vt_mix: [expr {$ok ? "PASS" : "FAIL"}] $text"
    exit [expr {$ok ? 0 : 1}]
}

if {![file exists $final_db]} {
    verdict 0 "missing database $final_db"
}
if {[catch {read_db $final_db} error]} {
    verdict 0 "could not read $final_db: $error"
}
set block [ord::get_db_block]

# COUNT BY FLAVOUR

# Macros, well taps, fill and decap (LEF classes CORE WELLTAP and CORE
# SPACER) carry no logic and stay out. Tie cells are counted.
set counts [dict create LVT 0 RVT 0 SLVT 0]
set skipped [dict create macro 0 tap 0 fill 0]
set strangers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        dict incr skipped macro
        continue
    }
    if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
        dict incr skipped tap
        continue
    }
    if {$type eq "CORE_SPACER"} {
        dict incr skipped fill
        continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> suffix]} {
        lappend strangers [$master getName]
        continue
    }
    dict incr counts [dict get {L LVT R RVT SL SLVT} $suffix]
}

set strangers [lsort -unique $strangers]
if {[llength $strangers]} {
    verdict 0 "[llength $strangers] masters of no known flavour: [lrange $strangers 0 4]"
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    verdict 0 "no standard cells in $final_db"
}

foreach flavour {LVT RVT SLVT} {
    set count [dict get $counts $flavour]
    puts [format "vt_mix: %-4s %6d cells, %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts "vt_mix: left out [dict get $skipped macro] macros, [dict get $skipped tap] taps,\
    [dict get $skipped fill] fill and decap cells"

set share [expr {100.0 * [dict get $counts SLVT] / $total}]
verdict [expr {$share <= $limit}] [format "SLVT %.1f%% of %d standard cells (at most %.0f%%)" $share $total $limit]
