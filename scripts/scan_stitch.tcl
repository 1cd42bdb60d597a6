# Scan chain stitching

# Stitch the level's scan flops into the chains that SCAN_CHAINS lists, by location: the flops are
# ordered along a serpentine over horizontal bands, and the order is cut into chains of equal length.
# SDFHx1 has only QN, so every stage inverts and a flush pattern alternates along the chain.
set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)
set band_height 10.0
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster $::env(SCAN_BUFFER_CELL)]

# scan flop inventory
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        set band [expr {int($y / ($band_height * $dbu))}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend flops [list $band $key $inst]
    }
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
set chain_count [llength $chains]
puts "scan_stitch: $count scan flops in $chain_count chains"
if {$count < $chain_count} {
    error "scan_stitch: fewer scan flops than chains"
}

# Place a new buffer beside an instance
proc place_beside {buffer inst} {
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Drive the chain's first SI from its scan_in port through a buffer
proc join_scan_in {block master chain first} {
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set buffer [odb::dbInst_create $block $master "scan_in_buffer_$chain"]
    set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    [$first findITerm SI] connect $net
    place_beside $buffer $first
}

# Drive the chain's scan_out port from its last QN through a buffer, in place of the tie cell
proc join_scan_out {block master chain last} {
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach other [$tie getITerms] {
                if {[[$other getMTerm] getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $tie
            }
        }
    }
    set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect [[$last findITerm QN] getNet]
    [$buffer findITerm Y] connect $port_net
    place_beside $buffer $last
}

# stitch
set start 0
foreach chain $chains {
    set index [lsearch -exact $chains $chain]
    set end [expr {($index + 1) * $count / $chain_count}]
    set members [lmap entry [lrange $flops $start [expr {$end - 1}]] {lindex $entry 2}]
    join_scan_in $block $buffer_master $chain [lindex $members 0]
    for {set position 1} {$position < [llength $members]} {incr position} {
        set previous [lindex $members [expr {$position - 1}]]
        set qn_net [[$previous findITerm QN] getNet]
        if {$qn_net eq "NULL"} {
            set qn_net [odb::dbNet_create $block "[$previous getName]_scan_qn"]
            [$previous findITerm QN] connect $qn_net
        }
        [[lindex $members $position] findITerm SI] connect $qn_net
    }
    set last [lindex $members end]
    if {[[$last findITerm QN] getNet] eq "NULL"} {
        [$last findITerm QN] connect [odb::dbNet_create $block "[$last getName]_scan_qn"]
    }
    join_scan_out $block $buffer_master $chain $last
    puts "scan_stitch: chain $chain has [llength $members] flops"
    set start $end
}

# Join the new buffers, the stitcher's and the placer's, to the supply nets
global_connect
