read_db $::env(FLOW_BUILD)/2_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# scan twins
# Every flip-flop becomes the scan flip-flop of the same function and drive. Its scan enable joins scan_en,
# and its scan input stays open until the chains are stitched.
set swapped 0
set missing {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+)_([0-9]+)$} [$master getName] -> function drive]} {
        continue
    }
    set twin [$db findMaster sky130_fd_sc_hd__s${function}_$drive]
    if {$twin eq "NULL" || $drive < 2} {
        lappend missing "[$inst getName] ([$master getName])"
        continue
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}
if {[llength $missing]} {
    error "scan: no approved scan twin for [llength $missing] flip-flops: [lrange $missing 0 9]"
}
puts "scan: $swapped flip-flops replaced by scan flip-flops"

global_connect

write_db $::env(FLOW_BUILD)/3_1_scan.odb
