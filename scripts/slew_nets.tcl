# Slew repair of the nets that repair_design leaves
#
# repair_design judges a wire by its own estimate from the layers' unit RC, not by the parasitics
# that the timer's slew check reads, and so it leaves long two-pin nets missing (on T6's
# global-route database, 41 pins after it). slew_nets_repair reads the pins that still miss from
# the timer's own report, and gives each net that holds one a stronger drive of its driver's cell
# where that clears the net, since a resize changes no routing, or else one buffer of its own. The
# buffer drives the loads that miss (or all loads, where only the driver misses) from a point
# FRACTION of the way from the driver to their centre. A buffer for every long wire instead
# (repair_design with a maximum wire length) put 71 buffers on T6, and global routing then ended
# congested. With MIN_LENGTH, only nets whose farthest missing load lies at least that far from the
# driver are repaired. Used by scripts/post_grt_repair.tcl and scripts/eco_repair.tcl.

proc slew_nets_pin_xy {pin} {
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
proc slew_nets_stronger_cell {master} {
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
proc slew_nets_net_misses {net} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -net $net
    return [string match "*VIOLATED*" [sta::redirect_string_end]]
}

proc slew_nets_repair {prefix buffer_cell fraction {min_length 0.0}} {
    set resized 0
    # The pins that miss, read from the timer's own report
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set pins {}
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
            # Take a bus pin of a block by its plain name, since its index is not part of its name
            if {[llength $pin] != 1} {
                set pin [get_pins -quiet $name]
            }
            if {[llength $pin] != 1} {
                error "$prefix: the slew report names $name, which is not one pin"
            }
            lappend pins $pin
        }
    }
    if {[llength $pins] != [sta::max_slew_violation_count]} {
        error "$prefix: read [llength $pins] pins from the slew report, which counts [sta::max_slew_violation_count]"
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
            puts "$prefix: $name is left: [llength $drivers] drivers, [llength $loads] loads"
            continue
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
        set start [slew_nets_pin_xy $drivers]
        if {$start eq {}} {
            puts "$prefix: $name is left: its driver is not a cell pin"
            continue
        }
        lassign $start dx dy

        # Keep short nets out where a minimum length is set
        set reach 0.0
        foreach pin $missing {
            lassign [slew_nets_pin_xy $pin] x y
            set reach [expr {max($reach, abs($x - $dx) + abs($y - $dy))}]
        }
        if {$reach < $min_length} {
            continue
        }

        # Try a stronger drive of the same cell first, since it changes no routing
        set inst [get_cells -of_objects $drivers]
        set master [get_property [get_lib_cells -of_objects $inst] name]
        set stronger [slew_nets_stronger_cell $master]
        if {$stronger ne ""} {
            replace_cell $inst $stronger
            if {![slew_nets_net_misses $net]} {
                puts "$prefix: $name: driver [get_full_name $inst] $master to [get_property $stronger name]"
                incr resized
                continue
            }
        }

        set cx 0.0
        set cy 0.0
        foreach pin $missing {
            lassign [slew_nets_pin_xy $pin] x y
            set cx [expr {$cx + $x / [llength $missing]}]
            set cy [expr {$cy + $y / [llength $missing]}]
        }
        set x [expr {$dx + $fraction * ($cx - $dx)}]
        set y [expr {$dy + $fraction * ($cy - $dy)}]
        incr added
        insert_buffer -buffer_cell $buffer_cell -net $name -load_pins $missing -location [list $x $y] \
            -buffer_name ${prefix}_slew_buffer_$added -net_name ${prefix}_slew_net_$added
        puts [format "%s: %s: %d of %d loads behind %s_slew_buffer_%d at (%.1f, %.1f)" \
                  $prefix $name [llength $missing] [llength $loads] $prefix $added $x $y]
    }
    return [list $resized $added]
}
