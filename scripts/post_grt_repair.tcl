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
# violating, and scripts/slew_nets.tcl repairs those: a stronger driver, or one buffer
# (POST_GRT_BUFFER_CELL, POST_GRT_BUFFER_FRACTION of the way from the driver to the loads).
# The hook is sourced inside a procedure of the flow, so it shares no variable with the stage.

source [file join [file dirname [info script]] slew_nets.tcl]

global_route -start_incremental
estimate_parasitics -global_routing
set post_grt_before [sta::max_slew_violation_count]
repair_design_helper
set post_grt_between [sta::max_slew_violation_count]

# Judge the long nets against a tighter limit where the level sets one, because extraction after
# detailed routing can find more slew than the global routes' estimate (run T9)
if {[info exists ::env(POST_GRT_SLEW_TARGET)]} {
    set_max_transition $::env(POST_GRT_SLEW_TARGET) [current_design]
    puts "post_grt_repair: long nets judged against $::env(POST_GRT_SLEW_TARGET) ps, [sta::max_slew_violation_count] misses"
}
lassign [slew_nets_repair post_grt [lindex [get_lib_cells */$::env(POST_GRT_BUFFER_CELL)] 0] \
             $::env(POST_GRT_BUFFER_FRACTION)] post_grt_resized post_grt_buffers

# Judge long nets against a tighter limit still, where the level sets one
set post_grt_long_resized 0
set post_grt_long_buffers 0
if {[info exists ::env(POST_GRT_LONG_NET_TARGET)]} {
    set_max_transition $::env(POST_GRT_LONG_NET_TARGET) [current_design]
    puts "post_grt_repair: nets of $::env(POST_GRT_LONG_NET_LENGTH) um and more judged against $::env(POST_GRT_LONG_NET_TARGET) ps"
    lassign [slew_nets_repair post_grt_long [lindex [get_lib_cells */$::env(POST_GRT_BUFFER_CELL)] 0] \
                 $::env(POST_GRT_BUFFER_FRACTION) $::env(POST_GRT_LONG_NET_LENGTH)] \
        post_grt_long_resized post_grt_long_buffers
    puts "post_grt_repair: long nets: $post_grt_long_resized stronger drivers and $post_grt_long_buffers buffers"
}
if {[info exists ::env(POST_GRT_SLEW_TARGET)] || [info exists ::env(POST_GRT_LONG_NET_TARGET)]} {
    set_max_transition $::env(POST_GRT_SLEW_LIMIT) [current_design]
}
detailed_placement
check_placement -verbose
# On T6 the incremental global route left local overflow around the resized drivers, which it
# does not iterate away as the stage's own route does; the detailed router clears such overflow.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
estimate_parasitics -global_routing
puts "post_grt_repair: slew misses on the global routes: $post_grt_before before, $post_grt_between after repair_design, [sta::max_slew_violation_count] after $post_grt_resized stronger drivers and $post_grt_buffers buffers of their own"
report_worst_slack -max
report_worst_slack -min
