# Scan flop replacement

# Replace each DFFHQN flop with the SDFH scan flop of the same drive and Vt. The scan flops have
# two more pins, so odb cannot swap the master in place: each flop is rebuilt under its own name.
# SI stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_replace: the design has no scan_en net"
}

# flop inventory
set plain_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor]} {
        lappend plain_flops [list $inst "SDFHx${drive}_ASAP7_75t_$flavor"]
    }
}
puts "scan_replace: [llength $plain_flops] flops to replace"

# rebuild
set replaced 0
foreach entry $plain_flops {
    lassign $entry inst scan_name
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "scan_replace: no master $scan_name"
    }

    # Keep the nets of the old flop by pin name
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    set name [$inst getName]
    set module [$inst getModule]
    odb::dbInst_destroy $inst

    # Create the scan flop and join its functional pins, then the enable
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    if {$module ne "NULL" && $module ne [$block getTopModule]} {
        $module addInst $scan_flop
    }
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr replaced
}
puts "scan_replace: $replaced scan flops, SE on [$scan_enable getName]"
