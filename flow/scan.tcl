source [file dirname [info script]]/load.tcl
read_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE

set scan_en_port [$block findBTerm scan_en]
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en
}

# FLOP SWAP

# scan_replace fails on this kit, so every positive- or negative-edge flop
# without an asynchronous reset is rebuilt here as the SDFH or SDFL of the
# same drive and Vt. Both have only QN, like the flops they replace. The
# reset synchronizers stay out of the chains: their first two flops are
# DFFASRHQN, and the two plain flops that bring the assertion into the
# domain would otherwise let a chain end on a synchronizer's first stage.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFASR* $master] || [regexp {^u_(core|apb)_reset\.seen_} [$inst getName]]} {
        lappend kept [$inst getName]
        continue
    }
    if {![regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(L|R|SL)$} $master -> edge drive vt]} continue
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_en
    incr swapped
}

puts "scan: $swapped flops swapped to scan flops, [llength $kept] kept out of the chains"
foreach name [lsort $kept] {
    puts "scan: kept $name"
}
if {[llength $kept] != 8} {
    error "scan: expected the eight reset synchronizer flops outside the chains"
}

write_stage scan
