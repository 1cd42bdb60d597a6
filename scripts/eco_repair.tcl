# Slew and hold ECO on a routed level
#
# Reads the level's final database with parasitics from a file, repairs the slew misses and then
# the hold misses, and routes only what changed. It writes the result as
# the flow's 6_1_fill.odb, from which 'make do-6_report do-gds' writes the final database,
# netlist, parasitics and GDS again. The steps follow 'signoff help closing', section ECOs.
#
# The hold repair judges by the SPEF, and the slew repair by parasitics estimated from the global
# routes, because the resizer does not use the timer's parasitics for slew (see below). The
# parasitics are sign-off's own, one SPEF for each corner in ECO_SPEF_DIR (named ECO_SPEF_<corner>
# for each of the flow's corners), or else the flow's 6_final.spef for every corner. They are
# read, never extracted here before the route: extract_parasitics changes the routed wires in the
# database. On the flow's small example design, a detailed route after it in
# the same session reported about fifty nets that the ECO had not touched with pins outside their
# guides ("pin not visited"), and with the SPEF read instead it routed clean. The earlier version
# of this script, which extracted first, stood at 369,284 violations on the top of run T2.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] slew_nets.tcl]
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set hold_margin $::env(ECO_HOLD_MARGIN)
set slew_margin $::env(ECO_SLEW_MARGIN)
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
}
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
}
if {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} {
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
# The cells that the flow's repairs may use: the flow's list, less the kit's delay cells, which
# the clock-tree stage frees for hold repair too (scripts/post_cts.tcl)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]

# Parasitics from a file, read into each corner
proc read_corner_parasitics {} {
    foreach corner $::env(CORNERS) {
        set spef $::env(RESULTS_DIR)/6_final.spef
        if {[env_var_exists_and_non_empty ECO_SPEF_DIR]} {
            set spef $::env(ECO_SPEF_DIR)/$::env(ECO_SPEF_[string toupper $corner])
        }
        if {![file exists $spef]} {
            error "eco_repair: no parasitics at $spef"
        }
        puts "eco_repair: $corner parasitics from $spef"
        read_spef -corner $corner $spef
    }
}
read_corner_parasitics
puts "eco_repair: before the repair"
report_tns
report_worst_slack -min
report_worst_slack -max

# What stands before the repair
set before_masters [dict create]
foreach inst [$block getInsts] {
    dict set before_masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers

# The slew repair needs the database's global routes, which a DEF round trip (make top-relink) loses
if {![grt::have_routes]} {
    error "eco_repair: the database holds no global routes"
}
global_route -start_incremental

# Slew first, on an estimate from the global routes. The resizer judges slew by its own parasitics,
# not by the timer's: without an estimate it falls back to wire-load models (EST-0027), which have
# no wire resistance, and on the top of run T4 it then saw 3 of the 110 slew misses. Estimated
# from the global routes, the misses read 113 where the SPEF gave 128, and one repair_design left
# 40. The estimate must come before any change: after the hold repair it stopped on T4 (RSZ-0074,
# a net whose global route no longer reached its pins), even with the global route redone.
estimate_parasitics -global_routing
puts "eco_repair: after the estimate from the global routes"
report_check_types -max_slew -violators
repair_design -slew_margin $slew_margin -verbose
# The nets that repair_design leaves (scripts/slew_nets.tcl): on a copy of T6 it buffered 4 nets
# and left most of the misses that the report before it lists
puts "eco_repair: [sta::max_slew_violation_count] slew misses after repair_design"
lassign [slew_nets_repair eco [lindex [get_lib_cells */$::env(POST_GRT_BUFFER_CELL)] 0] \
             $::env(POST_GRT_BUFFER_FRACTION)] resized slew_buffers
puts "eco_repair: [sta::max_slew_violation_count] slew misses after $resized stronger drivers and $slew_buffers buffers"

# Then hold, on the SPEF read again. The estimate hides the one hold miss of T4 (-6.9 ps at SS)
# that the SPEF shows. The nets that the slew repair split keep their old parasitics under their
# old names; they are few, and the hold misses lie on scan inputs, away from them.
read_corner_parasitics

# Slew again on the SPEF. The estimate from the global routes can miss a long two-pin net that the
# detailed route made longer: on the top of run T9 it read no miss, while sign-off's parasitics put
# 336 ps against the limit of 320 ps at one pin, whose driver has no stronger cell. The repair then
# gives that net a buffer of its own; the nets that it splits keep no parasitics until sign-off.
puts "eco_repair: [sta::max_slew_violation_count] slew misses on the SPEF"
lassign [slew_nets_repair eco_spef [lindex [get_lib_cells */$::env(POST_GRT_BUFFER_CELL)] 0] \
             $::env(POST_GRT_BUFFER_FRACTION)] spef_resized spef_buffers
puts "eco_repair: $spef_resized stronger drivers and $spef_buffers buffers for the slew misses on the SPEF"

# Setup by threshold-voltage swaps alone: a faster twin of a cell has the same footprint and pins,
# so nothing moves and the routes stay. Only with ECO_SETUP=1.
if {$::env(ECO_SETUP)} {
    puts "eco_repair: setup repair by threshold-voltage swaps"
    repair_timing -setup -setup_margin 0 -sequence vt_swap -skip_pin_swap -verbose
}
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose

# An output port that logic drives with no buffer between gets a buffer beside the port's pin,
# as the flow gives every other output (the scan outputs' gates of the stitch, for example).
# Only with ECO_PORT_BUFFERS=1.
proc buffer_bare_outputs {block master} {
    set core [$block getCoreArea]
    set added 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            }
        }
        # A buffer already drives it, or a tie cell does, whose constant needs no buffer
        if {[llength $drivers] != 1 || [regexp {^(BUF|TIE)} [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
            continue
        }
        set driver [lindex $drivers 0]
        set name [string map {[ _ ] _} [$bterm getName]]
        set inner [odb::dbNet_create $block "port_buffer_net_$name"]
        set buffer [odb::dbInst_create $block $master "port_buffer_$name"]
        $driver disconnect
        $driver connect $inner
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "eco_repair: [$bterm getName] gets [$buffer getName] between it and [[$driver getInst] getName]"
        incr added
    }
    puts "eco_repair: $added output ports buffered"
}
if {$::env(ECO_PORT_BUFFERS)} {
    buffer_bare_outputs $block [[ord::get_db] findMaster $::env(SCAN_BUFFER_CELL)]
}

# Only new and resized cells move in legalization
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_masters $name] || [dict get $before_masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
puts "eco_repair: [llength $changed] cells new or resized"
# Pad the new and resized cells, so that they do not abut a routed neighbour's pins and take
# away their access points, which stopped the ECO of run T5 with DRT-1231
set pad $::env(ECO_PAD_SITES)
if {$pad > 0 && [llength $changed] > 0} {
    set_placement_padding -instances [get_cells [lmap inst $changed {$inst getName}]] -left $pad -right $pad
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before_masters [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement

# Route again every net on a changed cell, and the supply connections of the new cells
set nets [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
# With ECO_NEIGHBOUR_UM above 0, the signal nets of every cell within that distance of a changed
# cell are routed again too. Clock nets stay, since routing them again would move the tree's timing.
set neighbours 0
if {$::env(ECO_NEIGHBOUR_UM) > 0} {
    set halo [expr {round([$block getDbUnitsPerMicron] * $::env(ECO_NEIGHBOUR_UM))}]
    set changed_boxes {}
    foreach inst $changed {
        set box [$inst getBBox]
        lappend changed_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    foreach inst [$block getInsts] {
        if {[lsearch -exact $changed $inst] >= 0 || [[$inst getMaster] isFiller]} {
            continue
        }
        set box [$inst getBBox]
        foreach area $changed_boxes {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                incr neighbours
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
                        dict set nets [$net getName] $net
                    }
                }
                break
            }
        }
    }
}
foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco_repair: [dict size $nets] nets to route again"
global_connect
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_repair_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}

# Route, and where the router stops on a pin that has lost its access points (DRT-1231), route that
# pin's net again from scratch and start over, as 'signoff help closing' advises. The pins are read
# from this session's log, because the error itself does not name them.
set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
for {set round 1} {1} {incr round} {
    flush stdout
    set log_start [file size $log_file]
    if {![catch {detailed_route {*}$route_args} message]} {
        break
    }
    if {![string match *DRT-1231* $message] || $round >= 3} {
        error "eco_repair: detailed route failed in round $round: $message"
    }
    after 2000
    set stream [open $log_file]
    seek $stream $log_start
    set text [read $stream]
    close $stream
    set cleared 0
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        # The log prints the database's own name, escapes and all
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        set iterm NULL
        if {$inst ne "NULL"} {
            set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco_repair: DRT-1231 names $pin, which the database does not hold"
        }
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts "eco_repair: round $round: $pin has no access point, its net [[$iterm getNet] getName] is routed again"
        incr cleared
    }
    if {$cleared == 0} {
        error "eco_repair: the router stopped with DRT-1231, and the log names no pin"
    }
}
if {![design_is_routed]} {
    error "eco_repair: the design has unrouted nets after the ECO"
}

# Fill and the result, as the flow's fill stage writes it, written before any extraction
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco_repair: wrote $::env(RESULTS_DIR)/6_1_fill.odb"

# Timing after the ECO on the flow's extraction, for the log only
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_repair.spef
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
puts "eco_repair: after the repair and routing, on the flow's extraction"
report_tns
report_worst_slack -min
report_worst_slack -max
