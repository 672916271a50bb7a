source [file dirname [info script]]/load.tcl

# NETLIST

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_verilog $flow_dir/synth.v
link_design poyang_rf
constrain_design

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# OUTLINE

source $project_dir/flow/outline.tcl
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# NOTCH

# The die stays a rectangle. Rows that reach into the notch are cut back to
# one margin short of its vertical edge, and the notch is blocked for
# placement and for routing on every layer, so nothing of ours lies there.
set row_limit [expr {round(($notch_x - $margin) * $dbu)}]
set notch_bottom [expr {round(($notch_y - $margin) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $notch_bottom || [$box xMax] <= $row_limit} continue
    set site [$row getSite]
    set name [$row getName]
    lassign [$row getOrigin] x y
    set orient [$row getOrient]
    set direction [$row getDirection]
    set spacing [$row getSpacing]
    set count [expr {($row_limit - $x) / $spacing}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient $direction $count $spacing
}

set notch_box [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
odb::dbBlockage_create $block {*}$notch_box
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer {*}$notch_box
    }
}

# NOTCH EDGE CLEARANCE

# The notch is a block boundary: the load and store unit abuts both of its
# edges and may draw its own shapes up to them. A wire of ours must then
# keep the spacing that the kit asks beside a wide shape, 0.072 um on M4 to
# M7 (their spacing tables, for a neighbour wider than 0.032 um), and its
# end also the corner spacing (0.075 um, M7's CORNERSPACING). Together
# 0.147 um, rounded up to 0.2 um (band_width, flow/outline.tcl): a routing
# keep-out band that wide runs along both notch edges on every routing
# layer, inside the block, and the router treats the band as one more wide
# shape, so our wires keep 0.072 um from its inner edge as well. In runs
# route-7 and route-8 a wire on M6 ended 61 nm from the bare obstruction at
# the edge (a router marker); a strip of this width along that edge, tried
# on route-8's fix database, routed that net clean. The pin stage opens the
# band on M4 and M5 at each port pin on a notch edge. For placement, the
# rows stop one margin (1.08 um) short of both edges (above), which is the
# placement halo; no cell can stand in the band.
proc notch_band_boxes {} {
    global notch_x notch_y die_width die_height band_width dbu
    set side [list [expr {$notch_x - $band_width}] [expr {$notch_y - $band_width}] $notch_x $die_height]
    set bottom [list $notch_x [expr {$notch_y - $band_width}] $die_width $notch_y]
    return [lmap box [list $side $bottom] {lmap value $box {expr {round($value * $dbu)}}}]
}
set band_shapes 0
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    foreach box [notch_band_boxes] {
        odb::dbObstruction_create $block $layer {*}$box
        incr band_shapes
    }
}
puts "floorplan: notch keep-out band $band_width um wide along both notch edges, $band_shapes shapes"

# MACROS

# Each pair column has a macro either side of a channel. The left macro of
# a pair is mirrored (MY) so that both pin edges face the channel. Bank b
# of group g has its lo macro in the west half and its hi macro in the
# east half, at the same slot of row g.
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    set name [$inst getName]
    if {![regexp {^g_bank\\?\[(\d+)\\?\]\.u_bank\.u_sram_(lo|hi)\.u_macro$} $name -> index half]} {
        error "floorplan: macro $name is not a bank macro"
    }
    set group [expr {$index / 4}]
    set bank [expr {$index % 4}]
    set pair [expr {$bank / 2 + ($half eq "hi" ? 2 : 0)}]
    set side [expr {$bank % 2}]
    set x [expr {$field_x + $pair * $pair_width + $side * ($macro_width + $channel)}]
    set y [lindex $row_y $group]
    place_macro -macro_name $name -location [list $x $y] -orientation [expr {$side ? "R0" : "MY"}]
    $inst setPlacementStatus FIRM
    incr macros
}
if {$macros != 16} {
    error "floorplan: found $macros bank macros, expected 16"
}

# PIN EDGES AND THE M3 TRACKS
#
# The macro obstructs M1 to M4 over its whole outline, and its pins are M4
# stubs on the pin edge. An M3 track just outside that edge is of three
# kinds, by its distance g from the edge (the kit's rules, read here from
# the technology): an M3 wire there keeps its spacing to the obstruction
# only for g >= M3 half-width + M3 spacing (27 nm); a via down to M2 only
# for g >= VIA23's M2 half-length + M2 spacing (32 nm); a via up to M4
# only for g >= VIA34's M4 half-length + M4 spacing (44 nm). On a track of
# 27 to 44 nm the router can run M3 but cannot leave it by every via, and
# in runs route-8 and route-11 its last markers at a pin edge were VIA23's
# M2 within 15 nm of the obstruction on such a track (g = 29 nm). So each
# of the two outside tracks nearest a pin edge must be either closed to M3
# (g < 27 nm) or open to both vias (g >= 44 nm); the outline (flow/outline.tcl)
# is set so, and this stage stops if it is not.
proc half_length {via layer axis} {
    foreach box [[[ord::get_db_tech] findVia $via] getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer} {
            return [expr {($axis eq "x" ? [$box getDX] : [$box getDY]) / 2}]
        }
    }
    error "floorplan: no $layer box in $via"
}
set m3 [$tech findLayer M3]
set m3_closed [expr {[$m3 getWidth] / 2 + [$m3 getSpacing]}]
set via_m2 [expr {[half_length VIA23 M2 x] + [[$tech findLayer M2] getSpacing]}]
set via_m4 [expr {[half_length VIA34 M4 x] + [[$tech findLayer M4] getSpacing]}]
set m3_open [expr {max($via_m2, $via_m4)}]
set grid [$block findTrackGrid $m3]
lassign [$grid getGridPatternX 0] m3_origin m3_count m3_step
set edge_faults {}
set edge_gaps {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set west [expr {[$inst getOrient] eq "R0"}]
    set edge [expr {$west ? [$box xMin] : [$box xMax]}]
    set phase [expr {($edge - $m3_origin) % $m3_step}]
    set first [expr {$west ? ($phase == 0 ? $m3_step : $phase) : $m3_step - $phase}]
    lappend edge_gaps $first
    foreach gap [list $first [expr {$first + $m3_step}]] {
        if {$gap >= $m3_closed && $gap < $m3_open} {
            lappend edge_faults "[$inst getName] ([$inst getOrient]): an M3 track $gap nm from the pin edge"
        }
    }
}
if {[llength $edge_faults]} {
    error "floorplan: M3 tracks that M3 may use but a via may not leave ($m3_closed to $m3_open nm from a pin edge): [join $edge_faults {; }]"
}
puts "floorplan: nearest outside M3 track [join [lsort -unique -integer $edge_gaps] { or }] nm from every pin edge (closed to M3 under $m3_closed nm, open to both vias from $m3_open nm)"

# ROWS AND TAPS

# Rows stop one halo short of every macro, and row pieces under 2 um go.
# Each remaining piece gets a tap at both ends and a checkerboard of taps
# 25 um apart, so that the short rows beside the macros have taps too and
# every cell lies within 30 um of a tap along its wells.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo \
    -row_min_width 2

# UTILIZATION

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set notch_overlap [expr {double([$core xMax] - [lindex $notch_box 0]) * ([$core yMax] - [lindex $notch_box 1])}]
set l_area [expr {($core_area - $notch_overlap) / $dbu / $dbu}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: core over the L %.0f um2, cells %.0f um2, macros %.0f um2, taps %.0f um2" \
    $l_area $cell_area $macro_area $tap_area]
puts [format "floorplan: utilization over the L before scan %.1f%% (%.1f%% with taps)" \
    [expr {100 * ($cell_area + $macro_area) / $l_area}] \
    [expr {100 * ($cell_area + $macro_area + $tap_area) / $l_area}]]

write_stage floorplan
