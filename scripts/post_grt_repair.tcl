# Slew, capacitance and fanout repair at the end of the global-route stage
#
# The flow's global-route stage repairs slew, capacitance and fanout first and timing after, and
# no later stage repairs slew again. The timing repair clones and rebuffers the scan-enable trees
# and the response logic, and it leaves slew misses that reach the final database:
#   partition P8: 0 misses after the tree, 152 at global route, 46 in the final database;
#   top T6: 38 after the tree, 206 at global route, 160 in the final database, worst 502 ps at
#   an AO32x1 that drives 175 um of wire (40 fF) to one load, and 395 ps at a clone on the
#   scan-enable tree.
# This hook (POST_GLOBAL_ROUTE_TCL) first runs the same repair_design once more, with the flow's
# margins, on parasitics from the global routes. On T6's global-route database that took the
# misses from 206 to 41. The 41 left lie on long two-pin nets that repair_design does not see as
# violating: it judges a wire by its own estimate from the layers' unit RC, not by the global
# routes' parasitics that the slew check reads. A repair_design with a maximum wire length caught
# them too, but with 71 buffers spread over the die, global routing then ended congested
# (GRT-0116). So each net that still misses gets one buffer of its own: it drives the loads that
# miss (or all loads, where only the driver misses) from a point POST_GRT_BUFFER_FRACTION of the
# way from the driver to their centre.
# The hook is sourced inside a procedure of the flow, so it shares no variable with the stage.

proc post_grt_pin_xy {pin} {
    set block [ord::get_db_block]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        return {}
    }
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set dbu [$block getDbUnitsPerMicron]
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# The same cell with the next stronger drive that the flow may use, or ""
proc post_grt_stronger_cell {master} {
    if {![regexp {^([A-Za-z0-9]+?)x([0-9]+)(f?)(_ASAP7_.*)$} $master -> base drive suffix tail]} {
        return ""
    }
    foreach next {2 3 4 5 6 8 10 12 16 24} {
        if {$next <= $drive} {
            continue
        }
        foreach form [list "${base}x${next}${suffix}${tail}" "${base}x${next}f${tail}" "${base}x${next}${tail}"] {
            set cell [lindex [get_lib_cells -quiet */$form] 0]
            if {$cell ne "" && ![get_property $cell dont_use]} {
                return $cell
            }
        }
    }
    return ""
}

# Whether any pin of the net misses its slew limit
proc post_grt_net_misses {net} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -net $net
    return [string match "*VIOLATED*" [sta::redirect_string_end]]
}

proc post_grt_buffer_slew_nets {buffer_cell fraction} {
    # The pins that miss, read from the timer's own report
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set pins {}
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
            if {[llength $pin] != 1} {
                error "post_grt_repair: the slew report names $name, which is not one pin"
            }
            lappend pins $pin
        }
    }
    if {[llength $pins] != [sta::max_slew_violation_count]} {
        error "post_grt_repair: read [llength $pins] pins from the slew report, which counts [sta::max_slew_violation_count]"
    }
    set nets [dict create]
    foreach pin $pins {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set name [get_full_name $net]
        dict lappend nets $name $pin
    }
    set added 0
    foreach name [dict keys $nets] {
        set net [get_nets $name]
        set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
        set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
        set db_net [sta::sta_to_db_net $net]
        set clock [expr {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"}]
        if {[llength $drivers] != 1 || [llength $loads] == 0 || $clock} {
            puts "post_grt_repair: $name is left: [llength $drivers] drivers, [llength $loads] loads"
            continue
        }
        # A stronger drive of the same cell first: it changes no routing
        set inst [get_cells -of_objects $drivers]
        set master [get_property [get_lib_cells -of_objects $inst] name]
        set stronger [post_grt_stronger_cell $master]
        if {$stronger ne ""} {
            replace_cell $inst $stronger
            if {![post_grt_net_misses $net]} {
                puts "post_grt_repair: $name: driver [get_full_name $inst] $master to [get_property $stronger name]"
                incr ::post_grt_resized
                continue
            }
        }
        set missing {}
        foreach pin [dict get $nets $name] {
            if {[get_property $pin direction] eq "input"} {
                lappend missing $pin
            }
        }
        if {$missing eq {}} {
            set missing $loads
        }
        set start [post_grt_pin_xy $drivers]
        if {$start eq {}} {
            puts "post_grt_repair: $name is left: its driver is not a cell pin"
            continue
        }
        set cx 0.0
        set cy 0.0
        foreach pin $missing {
            lassign [post_grt_pin_xy $pin] x y
            set cx [expr {$cx + $x / [llength $missing]}]
            set cy [expr {$cy + $y / [llength $missing]}]
        }
        lassign $start dx dy
        set x [expr {$dx + $fraction * ($cx - $dx)}]
        set y [expr {$dy + $fraction * ($cy - $dy)}]
        incr added
        insert_buffer -buffer_cell $buffer_cell -net $name -load_pins $missing -location [list $x $y] \
            -buffer_name post_grt_slew_buffer_$added -net_name post_grt_slew_net_$added
        puts [format "post_grt_repair: %s: %d of %d loads behind post_grt_slew_buffer_%d at (%.1f, %.1f)" \
                  $name [llength $missing] [llength $loads] $added $x $y]
    }
    return $added
}

global_route -start_incremental
estimate_parasitics -global_routing
set post_grt_before [sta::max_slew_violation_count]
repair_design_helper
set post_grt_between [sta::max_slew_violation_count]
set ::post_grt_resized 0
set post_grt_buffers [post_grt_buffer_slew_nets [lindex [get_lib_cells */$::env(POST_GRT_BUFFER_CELL)] 0] $::env(POST_GRT_BUFFER_FRACTION)]
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
estimate_parasitics -global_routing
puts "post_grt_repair: slew misses on the global routes: $post_grt_before before, $post_grt_between after repair_design, [sta::max_slew_violation_count] after $::post_grt_resized stronger drivers and $post_grt_buffers buffers of their own"
report_worst_slack -max
report_worst_slack -min
