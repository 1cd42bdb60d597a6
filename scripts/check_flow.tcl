# Flow gate after global placement

set failures {}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(GATE_STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "check_flow: $::env(DESIGN_NAME) at $::env(GATE_STAGE)"

# Record every object query of the SDC that matches nothing
set ::empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command checked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [checked_COMMAND {*}$args]
        if {[llength $found] == 0} {
            lappend ::empty_queries "COMMAND $args"
        }
        return $found
    }]
}
read_sdc $::env(FLOW_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename checked_$command $command
}
foreach query $::empty_queries {
    lappend failures "constraint matches nothing: $query"
}
puts "check_flow: SDC read, [llength $::empty_queries] queries match nothing"

# unconstrained endpoints
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
set endpoint_lines [regexp -all -inline -line {^\s+\S+.*$} $setup_report]
if {[string trim $setup_report] ne ""} {
    set first_lines [join [lrange [split [string trim $setup_report] "\n"] 0 19] "\n"]
    lappend failures "check_setup reports [llength $endpoint_lines] items, first:\n$first_lines"
}
puts "check_flow: check_setup reports [llength $endpoint_lines] items"

# macros
set die [$block getDieArea]
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro $name lies outside the die"
    }
    set grid [[ord::get_db_tech] getManufacturingGrid]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    lappend macro_boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
for {set first 0} {$first < $macros} {incr first} {
    lassign [lindex $macro_boxes $first] name x0 y0 x1 y1
    for {set second [expr {$first + 1}]} {$second < $macros} {incr second} {
        lassign [lindex $macro_boxes $second] other u0 v0 u1 v1
        if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
            lappend failures "macros $name and $other overlap"
        }
    }
}
puts "check_flow: $macros macros checked"

# Check that every supply pin is on a supply net and that each supply net is one connected grid.
# Cells are not yet legalized onto the rails, so the grid is checked without its instances.
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
            lappend failures "supply [$net getName] fails check_power_grid: $message"
        }
    }
}
puts "check_flow: $open_supplies unconnected supply pins"

# verdict
foreach failure $failures {
    puts "check_flow: FAIL $failure"
}
if {[llength $failures]} {
    puts "check_flow: [llength $failures] failures"
    exit 1
}
puts "check_flow: PASS"
