# Threshold-voltage ECO on a routed level
#
# Repairs setup, hold and slew misses by swapping cells for their twins of another threshold
# voltage. In the kit a cell's twins have the same footprint and the same pins, so nothing moves,
# no wire changes, and the level needs no routing again. The level's final database is read with
# parasitics from a file (sign-off's, one SPEF for each corner in ECO_SPEF_DIR, else the flow's
# 6_final.spef), and the result is written as the flow's 6_1_fill.odb, from which
# 'make do-6_report do-gds' writes the final database, netlist, parasitics and GDS again.
#
# - setup: along each path under the setup margin (ECO_SETUP_MARGIN), from its end back to its
#   start, a cell takes its faster twin while the path's setup slack improves and the hold slack at the cell's output stays at or
#   above the hold margin (ECO_HOLD_MARGIN);
# - hold: along each path under the hold margin, a cell takes its slower twin while the path's
#   hold slack improves and the setup slack at the cell's output stays at or above
#   ECO_VT_SETUP_GUARD;
# - slew: the driver of each pin over its slew limit takes its faster twin, while the slew falls
#   and the hold slack at the driver's output stays at or above 0.
# Cells of the clock network are left alone. Misses that swaps cannot repair stay, and the log
# names them.
# ECO_VT_SOURCE names the stage to start from: 6_final, or 6_1_skew after the skew ECO
# (scripts/eco_skew.tcl), which changed no wire, so the same parasitics serve.
source $::env(SCRIPTS_DIR)/load.tcl
set source [expr {[env_var_exists_and_non_empty ECO_VT_SOURCE] ? $::env(ECO_VT_SOURCE) : "6_final"}]
puts "eco_vt: from $source"
load_design $source.odb $source.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
# Margins in the timer's unit of time
set ps [sta::time_sta_ui 1e-12]
set hold_margin [expr {$::env(ECO_HOLD_MARGIN) * $ps}]
set setup_guard [expr {$::env(ECO_VT_SETUP_GUARD) * $ps}]
set setup_margin [expr {[env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) * $ps : 0.0}]
puts "eco_vt: 1 ps is $ps in the timer's unit"

# The resizer estimates the nets of a swapped cell from the global routes, as the routed ECO does
# (scripts/eco_repair.tcl); without that source, repair_timing stopped on a segmentation fault
if {![grt::have_routes]} {
    error "eco_vt: the database holds no global routes"
}
global_route -start_incremental
estimate_parasitics -global_routing
proc read_corner_parasitics {} {
    foreach corner $::env(CORNERS) {
        set spef $::env(RESULTS_DIR)/6_final.spef
        if {[env_var_exists_and_non_empty ECO_SPEF_DIR]} {
            set spef $::env(ECO_SPEF_DIR)/$::env(ECO_SPEF_[string toupper $corner])
        }
        if {![file exists $spef]} {
            error "eco_vt: no parasitics at $spef"
        }
        puts "eco_vt: $corner parasitics from $spef"
        read_spef -corner $corner $spef
    }
}
read_corner_parasitics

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

# The resizer's swap: it drops the parasitics of the cell's nets and estimates them again from the
# global routes. A swap through the database alone, without the resizer, stopped on a
# segmentation fault after its second swap.
proc swap_cell {inst master_name} {
    replace_cell $inst [lindex [get_lib_cells */$master_name] 0]
}

# A cell that drives a clock net belongs to the clock network
proc is_clock_inst {inst} {
    foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# The worst setup and hold slack at an instance's outputs
proc output_slack {inst kind} {
    set worst 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin slack_$kind]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc report_state {when} {
    puts "eco_vt: $when"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    puts "eco_vt: max slew violations [sta::max_slew_violation_count]"
}

report_state "before the swaps"
set swaps 0

# Swap the cells of each path that ends under a slack target for their twins, from the path's end
# back to its start: kind min takes slower twins (step -1) for hold, kind max faster ones (step 1)
# for setup. A swap stays while the endpoint's slack improves and the other check's slack at the
# cell's output stays at or above its guard, or above its old value where that was already lower.
proc swap_paths {kind step target guard} {
    global swaps ps
    set other [expr {$kind eq "min" ? "max" : "min"}]
    set path_ends [find_timing_paths -path_delay $kind -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $target]
    puts "eco_vt: [llength $path_ends] endpoints under [format %.2f [expr {$target / $ps}]] ps ($kind)"
    # Read every path before the first swap, which leaves the timer's path objects stale
    set paths {}
    foreach path_end $path_ends {
        set cells {}
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
                set inst [get_cells -of_objects $pin]
                if {![is_clock_inst $inst]} {
                    set cells [linsert $cells 0 $inst]
                }
            }
        }
        lappend paths [list [get_property $path_end endpoint] $cells]
    }
    foreach path $paths {
        lassign $path end_pin cells
        set end_name [get_full_name $end_pin]
        foreach inst $cells {
            set slack [get_property $end_pin slack_$kind]
            if {$slack >= $target} {
                break
            }
            while {$slack < $target} {
                set master [get_property $inst ref_name]
                set twin [vt_twin $master $step]
                if {$twin eq ""} {
                    break
                }
                set floor [expr {min($guard, [output_slack $inst $other])}]
                swap_cell $inst $twin
                set new_slack [get_property $end_pin slack_$kind]
                if {$new_slack <= $slack || [output_slack $inst $other] < $floor} {
                    swap_cell $inst $master
                    break
                }
                puts "eco_vt: $kind at $end_name: [get_full_name $inst] $master to $twin, slack [format %.2f [expr {$slack / $ps}]] to [format %.2f [expr {$new_slack / $ps}]] ps"
                incr swaps
                set slack $new_slack
            }
        }
        set slack [get_property $end_pin slack_$kind]
        if {$slack < 0} {
            puts "eco_vt: $kind at $end_name stays [format %.2f [expr {$slack / $ps}]] ps"
        }
    }
}

proc swap_slew_drivers {} {
    global swaps
    # slew: the violators as the timer lists them, found again by their names with the brackets
    # escaped, since the name patterns read brackets as character classes
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set drivers [dict create]
    set violators 0
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
            incr violators
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
            if {[llength $pin] != 1} {
                error "eco_vt: the slew violator $pin_name is not found"
            }
            foreach net [get_nets -quiet -of_objects $pin] {
                foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                    set inst [get_cells -of_objects $driver]
                    dict set drivers [get_full_name $inst] $inst
                }
            }
        }
    }
    puts "eco_vt: $violators slew violations read, [dict size $drivers] drivers"
    dict for {inst_name inst} $drivers {
        if {[is_clock_inst $inst]} {
            continue
        }
        set before [sta::max_slew_violation_count]
        while {1} {
            set master [get_property $inst ref_name]
            set twin [vt_twin $master 1]
            if {$twin eq ""} {
                break
            }
            set floor [expr {min(0.0, [output_slack $inst min])}]
            swap_cell $inst $twin
            set after [sta::max_slew_violation_count]
            if {$after >= $before || [output_slack $inst min] < $floor} {
                swap_cell $inst $master
                break
            }
            puts "eco_vt: slew: $inst_name $master to $twin, violations $before to $after"
            incr swaps
            set before $after
        }
    }
}

# Passes: each swaps for setup (keeping the hold margin at each faster cell), then for hold (keeping
# the setup guard), then for slew, and reads the parasitics again. Within a pass the nets of a
# swapped cell carry the resizer's estimate from the global routes, which can read far from the
# file (one pass on P8 read -1273 ps of setup that a fresh session did not see); the file read
# again puts them back, and the next pass judges on it.
for {set pass 1} {$pass <= $::env(ECO_VT_PASSES)} {incr pass} {
    swap_paths max 1 $setup_margin $hold_margin
    swap_paths min -1 $hold_margin $setup_guard
    swap_slew_drivers
    read_corner_parasitics
    report_state "after pass $pass"
}

report_state "after the swaps"
puts "eco_vt: $swaps swaps"
check_placement
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco_vt: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
