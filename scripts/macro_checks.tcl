# Setup or hold at the ten macros' inputs on a finished level, one corner in a session of its own,
# with a sign-off mode's constraints and sign-off's parasitics of that corner. It shows that the
# macros' setup and hold times carry the corner's derate (constraints/sram_derate.tcl) on the layout.
# MACRO_CHECK_CORNER is slow (setup) or fast (hold); MACRO_CHECK_SDC and MACRO_CHECK_SPEF name the files.

set ::macro_corner $::env(MACRO_CHECK_CORNER)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::env(SIGNOFF_ROLE) $::macro_corner
# The parasitics and the built tree come first, because the port budgets refer to the tree's mean
# arrival (at_mean_arrival in the interfaces' constraints)
read_spef $::env(MACRO_CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MACRO_CHECK_SDC)
set_propagated_clock [all_clocks]

set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
set pins {}
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        lappend pins $pin
    }
}
if {[llength $macros] != 10 || [llength $pins] == 0} {
    puts "macro_checks: FAIL found [llength $macros] macros and [llength $pins] input pins, not ten macros"
    exit 1
}
set kind [expr {$::macro_corner eq "slow" ? "max" : "min"}]
puts "macro_checks: $::macro_corner corner, [llength $macros] macros, [llength $pins] input pins, path type $kind"
report_checks -path_delay $kind -to $pins -format full -digits 2
set paths [find_timing_paths -path_delay $kind -to $pins -group_path_count 1 -endpoint_path_count 1]
if {[llength $paths] == 0} {
    puts "macro_checks: FAIL no timed path ends at a macro input"
    exit 1
}
set worst [get_property [lindex $paths 0] slack]
puts "macro_checks: worst $kind slack at a macro input [format %.2f $worst] ps"
