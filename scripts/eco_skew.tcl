# Clock skew ECO on a routed level, by threshold-voltage twins of the clock tree's cells
#
# The tree builder leaves the clock arrivals of a level spread wider than the specification's skew
# limit (Specification, Clocking). It builds the clock gates a tree of their own beside the tree of
# the free registers and balances the two only coarsely, and a few leaves hang on long wires (run E1
# at SS: the free registers from 354 to 448 ps and the gated ones from 330 to 392 ps, so 118.6 ps of
# skew against 62.5 ps). A tree cell's twins of another threshold voltage have the same footprint
# and pins, so a swap moves nothing and changes no wire, and the level needs no routing again. A
# faster twin takes a subtree's sinks earlier, a slower one later.
#
# The session reads the level at one corner (CORNERS, the slow one, where the skew is widest) with
# its parasitics from a file (ECO_SPEF_DIR and ECO_SPEF_SLOW, sign-off's). It never estimates
# parasitics, so a swapped cell's nets keep the file's. Each sink's arrival is taken midway between
# its early and late arrival, as make measure takes it, so that the derates cancel. Each step tries
# a faster twin for every cell on the clock path of the latest sink and a slower twin for every cell
# on the path of the earliest, and keeps the one swap that narrows the spread most. A swap stays
# only while the setup slack of the level (WNS) stays at or above ECO_SKEW_SETUP_FLOOR (ps) and its
# hold slack at or above ECO_SKEW_HOLD_FLOOR (ps), or each at its value before the swap where that
# was already lower. Hold is judged here at this corner only; the threshold-voltage ECO that follows
# (scripts/eco_vt.tcl) reads the fast corner too and repairs what the swaps cost in setup and hold.
# The steps end when the skew is at or under ECO_SKEW_TARGET (ps), or when no swap narrows it.
#
# The result is written as 6_1_skew.odb with its SDC, which scripts/eco_vt.tcl reads when
# ECO_VT_SOURCE names it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
# Pin properties give times in the timer's unit, and worst_slack_cmd gives seconds
set ps [sta::time_sta_ui 1e-12]
proc wns {kind} {
    return [expr {[sta::worst_slack_cmd $kind] * 1e12}]
}
set target $::env(ECO_SKEW_TARGET)
set setup_floor $::env(ECO_SKEW_SETUP_FLOOR)
set hold_floor $::env(ECO_SKEW_HOLD_FLOOR)
set max_swaps $::env(ECO_SKEW_MAX_SWAPS)
if {[llength $::env(CORNERS)] != 1} {
    error "eco_skew: the session judges one corner, and CORNERS gives '$::env(CORNERS)'"
}
set corner [lindex $::env(CORNERS) 0]
set spef $::env(ECO_SPEF_DIR)/$::env(ECO_SPEF_[string toupper $corner])
if {![file exists $spef]} {
    error "eco_skew: no parasitics at $spef"
}
read_spef $spef
puts "eco_skew: $corner parasitics from $spef"
report_parasitic_annotation
set setup_start [wns max]
set hold_start [wns min]

# The clock network from the clock's source to the clock pins of the registers and macros, as make
# measure walks it (scripts/measure_clock.tcl): each sink and each cell knows the cell that drives it.
# A hardened block's clock pin (ECO_SKEW_BLOCKS, the partition at the top) feeds only the block's own
# tree, so make measure does not count it, and neither does this.
set blocks [expr {[env_var_exists_and_non_empty ECO_SKEW_BLOCKS] ? $::env(ECO_SKEW_BLOCKS) : {}}]
set sink_cells [dict create]
foreach instance [sta::all_registers] {
    dict set sink_cells [get_full_name $instance] 1
}
set clock [get_clocks $::env(ECO_SKEW_CLOCK)]
set pending [get_property $clock sources]
set seen [dict create]
set parent [dict create]
set sinks {}
set sink_names {}
set tree_cells 0
while {[llength $pending]} {
    set pin [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net [$pin net]
    if {$net eq "NULL" && [$pin term] ne "NULL"} {
        set net [[$pin term] net]
    }
    if {$net eq "NULL"} {
        continue
    }
    set driver ""
    if {![get_property $pin is_port]} {
        set driver [$pin instance]
    }
    foreach load [get_pins -quiet -of_objects $net] {
        set name [get_full_name $load]
        if {[dict exists $seen $name] || [get_property $load direction] ne "input"} {
            continue
        }
        dict set seen $name 1
        set instance [$load instance]
        set instance_name [get_full_name $instance]
        set master_name [[$instance cell] name]
        if {$master_name in $blocks} {
            continue
        }
        set master [$db findMaster $master_name]
        if {[dict exists $sink_cells $instance_name] || ($master ne "NULL" && [$master isBlock])} {
            lappend sinks $load
            lappend sink_names $name
            dict set parent $name $driver
            continue
        }
        dict set parent $instance_name $driver
        incr tree_cells
        foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
            lappend pending $output
        }
    }
}
puts "eco_skew: [llength $sinks] clock sinks, $tree_cells cells on the clock network"
if {![llength $sinks]} {
    error "eco_skew: no clock sink was found"
}

# The cells on the clock path of a sink, from the source down
proc clock_path {sink_name} {
    global parent
    set cells {}
    set cell [dict get $parent $sink_name]
    while {$cell ne ""} {
        set cells [linsert $cells 0 $cell]
        set cell [dict get $parent [get_full_name $cell]]
    }
    return $cells
}

# Arrival of every sink, midway between early and late, in ps
proc arrivals {} {
    global sinks ps
    set times {}
    foreach pin $sinks {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "eco_skew: [get_full_name $pin] has no clock arrival"
        }
        lappend times [expr {($early + $late) / 2.0 / $ps}]
    }
    return $times
}

# The spread of the arrivals, with the sinks within 2 ps of either end as a tie-break, so that a
# swap that takes a whole group of late or early sinks inward counts before the next step reaches it
proc spread {times} {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set ends 0
    foreach time $times {
        if {$time > $high - 2.0 || $time < $low + 2.0} {
            incr ends
        }
    }
    return [list [expr {$high - $low}] $ends $low $high]
}
proc better {a b} {
    lassign $a skew_a ends_a
    lassign $b skew_b ends_b
    return [expr {$skew_a < $skew_b - 0.01 || (abs($skew_a - $skew_b) <= 0.01 && $ends_a < $ends_b)}]
}

# The twins of a master, slowest first: the kit names them _R, _L and _SL
set vt_order {R L SL}
proc vt_twin {master_name step} {
    global db vt_order
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem vt]} {
        return ""
    }
    set index [expr {[lsearch -exact $vt_order $vt] + $step}]
    if {$index < 0 || $index >= [llength $vt_order]} {
        return ""
    }
    set twin "$stem[lindex $vt_order $index]"
    if {[$db findMaster $twin] eq "NULL"} {
        return ""
    }
    return $twin
}
proc swap_cell {inst master_name} {
    replace_cell $inst [lindex [get_lib_cells */$master_name] 0]
}

set times [arrivals]
set state [spread $times]
lassign $state skew ends low high
puts "eco_skew: before the swaps: skew [format %.1f $skew] ps ([format %.1f $low] to [format %.1f $high] ps),\
    setup WNS [format %.2f $setup_start] ps, hold WNS [format %.2f $hold_start] ps"
set swaps 0
set refused [dict create]
while {$skew > $target && $swaps < $max_swaps} {
    set late_sink [lindex $sink_names [lsearch -exact $times $high]]
    set early_sink [lindex $sink_names [lsearch -exact $times $low]]
    set trials {}
    foreach inst [clock_path $late_sink] {
        lappend trials [list $inst 1]
    }
    foreach inst [clock_path $early_sink] {
        lappend trials [list $inst -1]
    }
    # Judge each swap on the arrivals alone, then take the best one whose setup slack holds
    set ranked {}
    foreach trial $trials {
        lassign $trial inst step
        set key "[get_full_name $inst] $step"
        if {[dict exists $refused $key]} {
            continue
        }
        set master [get_property $inst ref_name]
        set twin [vt_twin $master $step]
        if {$twin eq ""} {
            continue
        }
        swap_cell $inst $twin
        set trial_state [spread [arrivals]]
        swap_cell $inst $master
        if {[better $trial_state $state]} {
            lappend ranked [list [lindex $trial_state 0] [lindex $trial_state 1] $inst $master $twin $key $trial_state]
        }
    }
    set ranked [lsort -real -index 0 [lsort -integer -index 1 $ranked]]
    set taken 0
    foreach choice $ranked {
        lassign $choice - - inst master twin key trial_state
        set setup_before [wns max]
        set hold_before [wns min]
        swap_cell $inst $twin
        set setup_after [wns max]
        set hold_after [wns min]
        if {($setup_after < $setup_floor && $setup_after < $setup_before)
                || ($hold_after < $hold_floor && $hold_after < $hold_before)} {
            swap_cell $inst $master
            dict set refused $key 1
            puts "eco_skew: [get_full_name $inst] $master to $twin refused: setup WNS [format %.2f $setup_after] ps,\
                hold WNS [format %.2f $hold_after] ps"
            continue
        }
        incr swaps
        set times [arrivals]
        set state [spread $times]
        lassign $state skew ends low high
        puts "eco_skew: swap $swaps: [get_full_name $inst] $master to $twin, skew [format %.1f $skew] ps\
            ([format %.1f $low] to [format %.1f $high] ps), setup WNS [format %.2f $setup_after] ps,\
            hold WNS [format %.2f $hold_after] ps"
        set taken 1
        break
    }
    if {!$taken} {
        puts "eco_skew: no swap narrows the skew further"
        break
    }
}
set setup_end [wns max]
set hold_end [wns min]
puts "eco_skew: after $swaps swaps: skew [format %.1f $skew] ps ([format %.1f $low] to [format %.1f $high] ps)\
    against a target of $target ps, setup WNS [format %.2f $setup_end] ps, hold WNS\
    [format %.2f $hold_end] ps at $corner"
report_parasitic_annotation
check_placement
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_skew.sdc
write_db $::env(RESULTS_DIR)/6_1_skew.odb
puts "eco_skew: wrote $::env(RESULTS_DIR)/6_1_skew.odb"
