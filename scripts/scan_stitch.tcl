# Scan chain stitching

# Stitch the level's scan flops into the chains that SCAN_CHAINS lists. The flops are taken clock
# group by clock group, each group being the flops under one clock gate or on the free clock, so
# that neighbours on a chain sit on one branch of the tree and their shift paths need no hold
# buffers. Groups follow one another by their centre, and the flops of a group along a serpentine
# over horizontal bands. The order is cut into chains of equal length. SDFHx1 has only QN, so
# every stage inverts and a flush pattern alternates along the chain.
set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)
set dbu [$block getDbUnitsPerMicron]
set band_step [expr {10.0 * $dbu}]
set buffer_master [$db findMaster $::env(SCAN_BUFFER_CELL)]
set gate_master [$db findMaster $::env(SCAN_OUT_GATE_CELL)]

# Return the instance that drives a flop's clock, or the port's name
proc clock_group {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return [$net getName]
}

# Return a location's place along the serpentine
proc serpentine_key {x y band_step} {
    set band [expr {int($y / $band_step)}]
    return [list $band [expr {$band % 2 ? -$x : $x}]]
}

# scan flop inventory by clock group
array set group_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend group_flops([clock_group $inst]) [concat [serpentine_key $x $y $band_step] [list $inst $x $y]]
    }
}
set groups {}
foreach name [array names group_flops] {
    set members [lsort -integer -index 1 $group_flops($name)]
    set members [lsort -integer -index 0 $members]
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $members {
        set sum_x [expr {$sum_x + [lindex $entry 3]}]
        set sum_y [expr {$sum_y + [lindex $entry 4]}]
    }
    set count [llength $members]
    lappend groups [concat [serpentine_key [expr {$sum_x / $count}] [expr {$sum_y / $count}] $band_step] [list $name $members]]
}
set groups [lsort -real -index 1 $groups]
set groups [lsort -integer -index 0 $groups]
set flops {}
foreach group $groups {
    foreach entry [lindex $group 3] {
        lappend flops [list 0 0 [lindex $entry 2]]
    }
}
puts "scan_stitch: [llength $groups] clock groups"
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

# Place a new buffer inside the core at the point nearest to a port's pin; detailed placement
# legalizes it
proc place_at_port {buffer bterm} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set width [[$buffer getMaster] getWidth]
            set height [[$buffer getMaster] getHeight]
            set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
            set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            return
        }
    }
    error "scan_stitch: port [$bterm getName] has no pin shape"
}

# Drive the chain's first SI from its scan_in port through a buffer and, where SCAN_IN_DELAY_CELL
# names one, a delay cell. The port's input delay counts from the mean clock arrival of the level's
# registers, and a chain's first flop may sit on a leaf that arrives later. On T6 the first flop of
# shell chain 4 had hold slack of +22.5 ps at SS by the global routes' estimate and -13.1 ps on the
# final parasitics (-15.0 ps by sign-off): its port wire read 17.4 fF at global route and 7.6 fF
# routed, and its leaf came 53 ps after the mean. The flow's 10 ps hold margin does not cover
# that step, so the stitch gives each scan input a fixed delay (HB3xp67: about 45 ps at SS and
# 25 ps at FF). Shift timing has the rest of the period for it.
proc join_scan_in {block master chain first} {
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set buffer [odb::dbInst_create $block $master "scan_in_buffer_$chain"]
    set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    place_beside $buffer $first
    if {[env_var_exists_and_non_empty SCAN_IN_DELAY_CELL]} {
        set delay_master [[ord::get_db] findMaster $::env(SCAN_IN_DELAY_CELL)]
        if {$delay_master eq "NULL"} {
            error "scan_stitch: no cell $::env(SCAN_IN_DELAY_CELL)"
        }
        set delay [odb::dbInst_create $block $delay_master "scan_in_delay_$chain"]
        [$delay findITerm A] connect $net
        set net [odb::dbNet_create $block "scan_in_delayed_$chain"]
        [$delay findITerm Y] connect $net
        place_beside $delay $first
    }
    [$first findITerm SI] connect $net
}

# Drive the chain's scan_out port from its last QN through a gate that scan_en opens, in place of
# the tie cell, and then through a buffer at the port. The last flop of a shell chain may hold an
# unknown value while the ECC domain is off, and with the gate every scan output is low outside
# shift.
proc join_scan_out {block master buffer_master chain last} {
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
    set gate [odb::dbInst_create $block $master "scan_out_gate_$chain"]
    [$gate findITerm A] connect [[$last findITerm QN] getNet]
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm Y] connect $gated
    place_beside $gate $last
    # A buffer at the port stands between the gate and the port, as at every other output
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $port_net
    place_at_port $buffer [$block findBTerm "scan_out\[$chain\]"]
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
    join_scan_out $block $gate_master $buffer_master $chain $last
    puts "scan_stitch: chain $chain has [llength $members] flops"
    set start $end
}

# Join the new buffers, the stitcher's and the placer's, to the supply nets
global_connect
