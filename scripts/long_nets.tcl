# Long nets of a finished level, estimate against extraction
#
# Prints, for every signal net whose farthest load lies LONG_NETS_LENGTH um or more from its driver,
# the worst load slew on the flow's placement estimate and on the flow's extracted parasitics
# (6_final.spef). Run through the flow's run target on a level with a final database (make
# long-nets-top). Used for the slew misses of the top's long nets.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source [file join [file dirname [info script]] slew_nets.tcl]

set length_limit $::env(LONG_NETS_LENGTH)

# Collect the long nets
set long_nets {}
foreach net [get_nets -hierarchical *] {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
        continue
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {[llength $drivers] != 1 || [llength $loads] == 0} {
        continue
    }
    set start [slew_nets_pin_xy $drivers]
    if {$start eq {}} {
        continue
    }
    lassign $start dx dy
    set reach 0.0
    foreach pin $loads {
        set xy [slew_nets_pin_xy $pin]
        if {$xy eq {}} {
            continue
        }
        lassign $xy x y
        set reach [expr {max($reach, abs($x - $dx) + abs($y - $dy))}]
    }
    if {$reach >= $length_limit} {
        lappend long_nets [list $net $db_net $loads $reach]
    }
}
puts "long_nets: [llength $long_nets] nets of $length_limit um and more from driver to farthest load"
if {[llength $long_nets] == 0} {
    puts "long_nets: FAIL no long net found"
    exit 1
}

proc long_nets_worst_slew {loads} {
    set worst 0.0
    foreach pin $loads {
        set slew [get_property $pin slew_max]
        if {$slew eq ""} {
            error "long_nets: no slew at [get_full_name $pin]"
        }
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
}

# Read the slews on the placement estimate
estimate_parasitics -placement
set estimate [dict create]
foreach entry $long_nets {
    lassign $entry net db_net loads reach
    dict set estimate [get_full_name $net] [long_nets_worst_slew $loads]
}

# Read them again on the extracted parasitics
read_spef $::env(RESULTS_DIR)/6_final.spef
set rows {}
foreach entry $long_nets {
    lassign $entry net db_net loads reach
    set name [get_full_name $net]
    set extracted [long_nets_worst_slew $loads]
    lappend rows [list $extracted [dict get $estimate $name] $reach [llength $loads] $name]
}

# Print the worst first
puts [format "%-9s %-9s %-6s %-5s %s" extract estimate reach loads net]
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 29] {
    lassign $row extracted estimated reach count name
    puts [format "%9.1f %9.1f %6.0f %5d %s" $extracted $estimated $reach $count $name]
}
