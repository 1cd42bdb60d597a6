# Timing repair after the clock tree

# Return the leaf nets of the tree below a net: the nets that drive a flip-flop's clock pin.
# Nets into clock gates alone are not leaves, since the gates' own trees start there.
proc tree_leaves {net_name} {
    set block [ord::get_db_block]
    set leaves {}
    set pending [list [$block findNet $net_name]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set drives_register 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[string match DFF* $master] || [string match SDF* $master]} {
                set drives_register 1
            }
        }
        if {$drives_register} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Return the output pin that drives a net, with its location
proc net_driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    foreach bterm [$net getBTerms] {
        return [lrange [$bterm getFirstPinLocation] 1 2]
    }
    return {0 0}
}

# Return the net that drives the input of a net's driving buffer, or the net itself at the root
proc parent_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set input [[$iterm getInst] findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                return [$input getNet]
            }
        }
    }
    return $net
}

# Return the mean clock arrival at the flip-flops
proc register_mean_arrival {} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match DFF* $master] || [string match SDF* $master]} {
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    return [expr {$sum / $count}]
}

# Hang each SRAM clock pin on the nearest leaf of the register tree of its old net
set block [ord::get_db_block]
set sram_choices {}
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin net_name
    set inst [$block findInst $inst_name]
    set box [[$inst findITerm $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf [tree_leaves $net_name] {
        lassign [net_driver_location $leaf] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 901 "post_cts: no register-tree leaf below $net_name for $inst_name/$pin"
    }
    [$inst findITerm $pin] disconnect
    [$inst findITerm $pin] connect $best
    lappend sram_choices [list [$inst findITerm $pin] "$inst_name/$pin" $best [parent_net $best]]
    puts "post_cts: $inst_name/$pin on [$best getName], driver [expr {$best_distance / 1000.0}] um away"
}

# A leaf's SRAM pin arrives after the leaf's registers, by its own wire and load, which makes
# every SRAM input need hold buffers. Move each pin one level up the tree where that brings its
# arrival nearer the registers' mean.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_mean [register_mean_arrival]
set leaf_arrivals {}
foreach choice $sram_choices {
    lassign $choice iterm name leaf parent
    lappend leaf_arrivals [get_property [get_pins $name] arrival_max_rise]
    $iterm disconnect
    $iterm connect $parent
}
estimate_parasitics -placement
set index 0
foreach choice $sram_choices {
    lassign $choice iterm name leaf parent
    set leaf_arrival [lindex $leaf_arrivals $index]
    set parent_arrival [get_property [get_pins $name] arrival_max_rise]
    if {abs($parent_arrival - $register_mean) < abs($leaf_arrival - $register_mean)} {
        set arrival $parent_arrival
        set net $parent
    } else {
        set arrival $leaf_arrival
        $iterm disconnect
        $iterm connect $leaf
        set net $leaf
    }
    puts [format "post_cts: %s on %s, arrival %.1f ps against the registers' mean %.1f ps (leaf %.1f, one level up %.1f)" \
        $name [$net getName] $arrival $register_mean $leaf_arrival $parent_arrival]
    incr index
}

# Return the mean of a block's earliest and latest internal clock arrival at the slow corner, from
# the rise values of min_clock_tree_path and max_clock_tree_path in its slow timing view. The mean
# stands in for the block's register mean, which the view does not give.
proc block_insertion {master_name} {
    foreach lib_file $::env(SLOW_LIB_FILES) {
        if {![string match "*${master_name}_slow.lib" $lib_file]} {
            continue
        }
        set stream [open $lib_file]
        set text [read $stream]
        close $stream
        set values {}
        foreach kind {min_clock_tree_path max_clock_tree_path} {
            set pattern {timing_type : KIND;\s*cell_rise\(scalar\) \{\s*values\("([0-9.eE+-]+)"\)}
            if {![regexp [string map [list KIND $kind] $pattern] $text -> value]} {
                utl::error FLW 902 "post_cts: no $kind in $lib_file"
            }
            lappend values $value
        }
        return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
    }
    utl::error FLW 903 "post_cts: no slow view of $master_name in SLOW_LIB_FILES"
}

# Return the clock nets of the buffered tree from a root net, without the nets behind clock gates
proc tree_nets {root} {
    set nets {}
    set pending [list $root]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $nets
}

# Return the slow arrival at a net's first input pin
proc net_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return [get_property [get_pins [$iterm getName]] arrival_max_rise]
        }
    }
    return ""
}

# Hang a hardened block's clock pin where its registers, the view's insertion delay behind the pin,
# arrive with the top's registers. Where the top's tree is shorter than the block's insertion, put
# delay buffers at the root of the top's tree instead, one at a time, until the top's register mean
# is within half a buffer of the block's.
set delay_cell BUFx12_ASAP7_75t_L
set ::block_delay_buffers 0
foreach entry $::block_clock_pins {
    lassign $entry inst_name pin net_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    set insertion [block_insertion [[$inst getMaster] getName]]
    set root [$block findNet $net_name]
    $iterm connect $root
    estimate_parasitics -placement
    set block_pin_arrival [get_property [get_pins $inst_name/$pin] arrival_max_rise]
    set register_mean [register_mean_arrival]
    set target [expr {$register_mean - $insertion}]
    if {$target > $block_pin_arrival} {
        # The top's tree is the longer: move the pin down the tree to the net nearest the target
        set best $root
        set best_error [expr {abs($block_pin_arrival - $target)}]
        foreach net [tree_nets $root] {
            set arrival [net_arrival $net]
            if {$arrival ne "" && abs($arrival - $target) < $best_error} {
                set best $net
                set best_error [expr {abs($arrival - $target)}]
            }
        }
        $iterm disconnect
        $iterm connect $best
        estimate_parasitics -placement
    } else {
        # The block's insertion is the longer: delay the rest of the root's loads. A BUFx12 step
        # is about 14 ps at the slow corner until one has been measured.
        set step 0
        set last_step_gain 14.0
        set dbu [$block getDbUnitsPerMicron]
        while {1} {
            set block_pin_arrival [get_property [get_pins $inst_name/$pin] arrival_max_rise]
            set register_mean [register_mean_arrival]
            set shortfall [expr {$block_pin_arrival + $insertion - $register_mean}]
            if {$shortfall < $last_step_gain / 2.0} {
                break
            }
            if {$step >= 40} {
                utl::error FLW 904 "post_cts: 40 delay buffers leave the top's registers $shortfall ps before $inst_name's"
            }
            set loads {}
            foreach load [$root getITerms] {
                if {[$load isInputSignal] && [$load getInst] ne $inst} {
                    lappend loads [get_pins [$load getName]]
                }
            }
            lassign [net_driver_location $root] x y
            insert_buffer -buffer_cell $delay_cell -net [get_nets [$root getName]] -load_pins $loads \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name clk_block_delay_$step -net_name clk_block_delay_net_$step
            estimate_parasitics -placement
            set last_step_gain [expr {[register_mean_arrival] - $register_mean}]
            incr step
        }
        set ::block_delay_buffers $step
    }
    set block_pin_arrival [get_property [get_pins $inst_name/$pin] arrival_max_rise]
    puts [format "post_cts: %s/%s on %s, %d delay buffers at the root; block registers at %.1f ps (pin %.1f + insertion %.1f) against the top's mean %.1f ps" \
        $inst_name $pin [[$iterm getNet] getName] $::block_delay_buffers [expr {$block_pin_arrival + $insertion}] \
        $block_pin_arrival $insertion [register_mean_arrival]]
}

# Re-read the SDC once the tree is built, so that the port budgets count from the tree's mean
# clock arrival, then repair and legalize. The flow has unset SDC_FILE by now, so the path comes
# under the project's own name.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_sdc $::env(PROJECT_ROOT)/constraints/flow_tree.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew

# Free the kit's delay cells for hold repair. The platform bars every xp cell, these too, and
# with buffers alone the 50 ps hold of each SRAM input took 24,514 buffers and stopped at the
# repair's buffer limit (run P3).
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
# A level may allow the repair more buffers than the default fifth of its instances
# (MAX_REPAIR_BUFFER_PERCENT in its flow settings, with the reason there).
if {[info exists ::env(MAX_REPAIR_BUFFER_PERCENT)]} {
    repair_timing_helper -max_buffer_percent $::env(MAX_REPAIR_BUFFER_PERCENT)
} else {
    repair_timing_helper
}
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
