# Clock skew ECO by threshold-voltage swaps

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
# Paths and worst_slack_cmd give seconds
set ps_per_second 1e12
proc wns {kind} {
    return [expr {[sta::worst_slack_cmd $kind] * 1e12}]
}
set target $::env(ECO_SKEW_TARGET)
set setup_floor $::env(ECO_SKEW_SETUP_FLOOR)
set hold_floor $::env(ECO_SKEW_HOLD_FLOOR)
set max_swaps $::env(ECO_SKEW_MAX_SWAPS)
set corners $::env(CORNERS)
if {![llength $corners]} {
    error "eco_skew: CORNERS names no corner"
}
foreach corner $corners {
    set spef $::env(ECO_SPEF_DIR)/$::env(ECO_SPEF_[string toupper $corner])
    if {![file exists $spef]} {
        error "eco_skew: no parasitics at $spef"
    }
    if {[llength $corners] == 1} {
        read_spef $spef
    } else {
        read_spef -corner $corner $spef
    }
    puts "eco_skew: $corner parasitics from $spef"
}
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
set clock_name $::env(ECO_SKEW_CLOCK)
set clock [get_clocks $clock_name]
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

# The sink deepest in the timing graph
set deepest_sink [lindex $sinks 0]
set deepest_level -1
foreach pin $sinks {
    set level [[lindex [$pin vertices] 0] level]
    if {$level > $deepest_level} {
        set deepest_level $level
        set deepest_sink $pin
    }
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

# Index the sinks under each clock cell. A swap changes only the arrivals under the swapped cell's
# driver, since it changes the load on that driver and the drive into its own subtree.
set subtree [dict create]
set index 0
foreach name $sink_names {
    dict lappend subtree "" $index
    set cell [dict get $parent $name]
    while {$cell ne ""} {
        set cell_name [get_full_name $cell]
        dict lappend subtree $cell_name $index
        set cell [dict get $parent $cell_name]
    }
    incr index
}
proc affected_sinks {inst} {
    global parent subtree
    set driver [dict get $parent [get_full_name $inst]]
    if {$driver eq ""} {
        return [dict get $subtree ""]
    }
    return [dict get $subtree [get_full_name $driver]]
}

# Read a sink's rising arrivals per corner from its paths. The pin properties merge the loaded
# corners (the slow late arrival with the fast early one), and each path's tag names its corner.
proc sink_arrivals {pin} {
    global ps_per_second clock_name
    set vertex [lindex [$pin vertices] 0]
    set found [dict create]
    foreach min_max {min max} {
        set iterator [$vertex path_iterator rise $min_max]
        while {[$iterator has_next]} {
            set path [$iterator next]
            set tag [$path tag]
            if {[lindex $tag 3] ne $clock_name || [lindex $tag 4] ne "^"} {
                continue
            }
            set key "[lindex $tag 1] $min_max"
            set time [expr {[$path arrival] * $ps_per_second}]
            if {![dict exists $found $key]
                    || ($min_max eq "max" && $time > [dict get $found $key])
                    || ($min_max eq "min" && $time < [dict get $found $key])} {
                dict set found $key $time
            }
        }
        $iterator finish
    }
    return $found
}

# Take each sink's arrival midway between early and late, as make measure does, so the derates cancel
proc arrivals {{indices {}} {before {}}} {
    global sinks corners deepest_sink
    # Update arrivals up to the deepest sink's level only, which leaves the data paths untimed
    get_property $deepest_sink arrival_max_rise
    if {![llength $indices]} {
        set times [dict create]
        foreach corner $corners {
            dict set times $corner [lrepeat [llength $sinks] 0.0]
        }
        set indices [lsearch -all [lrepeat [llength $sinks] x] x]
    } else {
        set times $before
    }
    foreach corner $corners {
        set corner_times($corner) [dict get $times $corner]
    }
    foreach index $indices {
        set pin [lindex $sinks $index]
        set found [sink_arrivals $pin]
        foreach corner $corners {
            if {![dict exists $found "$corner min"] || ![dict exists $found "$corner max"]} {
                error "eco_skew: [get_full_name $pin] has no rising clock arrival at $corner"
            }
            lset corner_times($corner) $index [expr {([dict get $found "$corner min"] + [dict get $found "$corner max"]) / 2.0}]
        }
    }
    foreach corner $corners {
        dict set times $corner $corner_times($corner)
    }
    return $times
}

# Count the sinks within 2 ps of either end as a tie-break, so that a swap that moves a whole
# group of end sinks inward counts before the next step reaches it
proc corner_spread {times} {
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

# Rank by the widest corner's skew, then the sum over corners
proc spread {times} {
    global corners
    set worst -1.0
    set worst_corner ""
    set total 0.0
    set each [dict create]
    foreach corner $corners {
        set corner_state [corner_spread [dict get $times $corner]]
        dict set each $corner $corner_state
        set skew [lindex $corner_state 0]
        set total [expr {$total + $skew}]
        if {$skew > $worst} {
            set worst $skew
            set worst_corner $corner
        }
    }
    return [list $worst $total [lindex [dict get $each $worst_corner] 1] $worst_corner $each]
}
proc better {a b} {
    lassign $a worst_a total_a ends_a
    lassign $b worst_b total_b ends_b
    if {$worst_a < $worst_b - 0.01} {
        return 1
    }
    if {abs($worst_a - $worst_b) > 0.01} {
        return 0
    }
    return [expr {$total_a < $total_b - 0.01 || (abs($total_a - $total_b) <= 0.01 && $ends_a < $ends_b)}]
}
proc describe {state} {
    set words {}
    dict for {corner corner_state} [lindex $state 4] {
        lassign $corner_state skew - low high
        lappend words "$corner [format %.1f $skew] ps ([format %.1f $low] to [format %.1f $high] ps)"
    }
    return [join $words ", "]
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

# The latest and the earliest sink at the widest corner of a state
proc end_sinks {times state} {
    global sink_names
    set corner [lindex $state 3]
    lassign [dict get [lindex $state 4] $corner] - - low high
    set corner_times [dict get $times $corner]
    return [list [lindex $sink_names [lsearch -exact $corner_times $high]] \
        [lindex $sink_names [lsearch -exact $corner_times $low]]]
}

set started [clock seconds]
set times [arrivals]
set state [spread $times]
set skew [lindex $state 0]
puts "eco_skew: before the swaps: [describe $state], setup WNS [format %.2f $setup_start] ps,\
    hold WNS [format %.2f $hold_start] ps ([expr {[clock seconds] - $started}] s to read the arrivals)"
set swaps 0
set refused [dict create]
while {$skew > $target && $swaps < $max_swaps} {
    lassign [end_sinks $times $state] late_sink early_sink
    set trials {}
    foreach inst [clock_path $late_sink] {
        lappend trials [list $inst 1]
    }
    foreach inst [clock_path $early_sink] {
        lappend trials [list $inst -1]
    }
    # Judge each swap on the arrivals alone, then take the best one whose setup and hold slack hold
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
        set trial_times [arrivals [affected_sinks $inst] $times]
        set trial_state [spread $trial_times]
        swap_cell $inst $master
        if {[better $trial_state $state]} {
            lappend ranked [list [lindex $trial_state 0] [lindex $trial_state 1] [lindex $trial_state 2] \
                $inst $master $twin $key]
        }
    }
    set ranked [lsort -real -index 0 [lsort -real -index 1 [lsort -integer -index 2 $ranked]]]
    set taken 0
    foreach choice $ranked {
        lassign $choice - - - inst master twin key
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
        set skew [lindex $state 0]
        puts "eco_skew: swap $swaps: [get_full_name $inst] $master to $twin, [describe $state],\
            setup WNS [format %.2f $setup_after] ps, hold WNS [format %.2f $hold_after] ps,\
            [expr {[clock seconds] - $started}] s"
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
puts "eco_skew: after $swaps swaps: [describe $state] against a target of $target ps at each corner,\
    setup WNS [format %.2f $setup_end] ps, hold WNS [format %.2f $hold_end] ps over [join $corners {, }]"
report_parasitic_annotation
check_placement
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_skew.sdc
write_db $::env(RESULTS_DIR)/6_1_skew.odb
puts "eco_skew: wrote $::env(RESULTS_DIR)/6_1_skew.odb"
