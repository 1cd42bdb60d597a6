# Placed timing at the slow corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TIMING_STAGE).odb
set ::env(IECC_CORNER_ROLE) slow
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
# From the tree stage on, TIMING_PROPAGATED=1 times the built tree in place of ideal clocks
if {[info exists ::env(TIMING_PROPAGATED)] && $::env(TIMING_PROPAGATED)} {
    set_propagated_clock [all_clocks]
    puts "timing_paths: propagated clocks"
}

# Set aside the paths from the registers that TIMING_HIDE names, to see what the worst ones hide
if {[info exists ::env(TIMING_HIDE)]} {
    set_false_path -from [get_pins -hierarchical $::env(TIMING_HIDE)]
    puts "timing_paths: paths from $::env(TIMING_HIDE) set aside"
}

# summary
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min

# Name a pin by its unit, two levels of hierarchy, and its register or port name without the bit
proc unit_of {pin} {
    set parts [split [get_full_name $pin] /]
    set register [regsub -all {\\?\[[0-9]+\\?\]|\$.*$} [lindex $parts end-1] ""]
    if {[llength $parts] <= 1} {
        return [regsub -all {\[[0-9]+\]} [lindex $parts 0] ""]
    }
    return "[join [lrange $parts 0 [expr {min(1, [llength $parts] - 3)}]] /]:$register"
}

# Group the failing endpoints by start and end register, with the worst slack of each group
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
set groups {}
foreach path $paths {
    set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
    set slack [get_property $path slack]
    if {![dict exists $groups $key] || $slack < [lindex [dict get $groups $key] 0]} {
        dict set groups $key [list $slack [expr {[dict exists $groups $key] ? [lindex [dict get $groups $key] 1] + 1 : 1}]]
    } else {
        dict set groups $key [list [lindex [dict get $groups $key] 0] [expr {[lindex [dict get $groups $key] 1] + 1}]]
    }
}
puts "timing_paths: [llength $paths] failing endpoints in [dict size $groups] groups"
set rows {}
dict for {key value} $groups {
    lappend rows [list {*}$value $key]
}
foreach row [lrange [lsort -real -index 0 $rows] 0 59] {
    lassign $row slack count key
    puts [format "timing_paths: %8.1f ps %6d endpoints  %s" $slack $count $key]
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
