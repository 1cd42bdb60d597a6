# Early static IR estimate

# Estimate each supply's static drop on a placed database, fed at the level's power sources. The
# power is vectorless: every input toggles in half the cycles, as in the partial-write storm, and
# the macros draw the storm's power (4.8 mW for a 256x128 or 64x256, 1.6 mW for the others). A
# hardened block draws the power that its own estimate wrote. The figures are estimates, because
# the activity is assumed and the macro views are typical only.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(IR_STAGE).odb

# A trial grid in place of the level's own (IR_GRID_TCL), to compare grids on one placement
if {[info exists ::env(IR_GRID_TCL)] && $::env(IR_GRID_TCL) ne ""} {
    pdngen -ripup
    pdngen -reset
    source $::env(IR_GRID_TCL)
    pdngen
    puts "early_ir: grid of $::env(IR_GRID_TCL)"
}

# Count the via stacks from the cell rails up to the first strap layer, which block M3 and M4
set stacks 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            if {[string match -nocase "VIA23*" [$via getName]]} {
                incr stacks
            }
        }
    }
}
puts "early_ir: $stacks via stacks from M2 up"
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set supply_volts 0.7
set out_dir $::env(IR_DIR)
file mkdir $out_dir

# The technology LEF has no resistance, so give each layer the sheet resistance (ohm a square) and
# each cut the resistance (ohm) of the kit's extraction rules, which sign-off's drop analysis uses too;
# M8 and M9 take M7's, because the kit has none for them
set kit_ohms {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
dict for {layer ohms} $kit_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# activity
set_power_activity -input -activity 0.5


# macro and block power
set macro_power {fakeram_256x128 4.8e-3 fakeram7_64x256 4.8e-3 fakeram7_256x32 1.6e-3 fakeregfile_64x64 1.6e-3}
if {[info exists ::env(IR_BLOCK_POWER)]} {
    lappend macro_power iecc_ecc $::env(IR_BLOCK_POWER)
}
set added 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
        set added [expr {$added + [dict get $macro_power $master]}]
    }
}
sta::redirect_string_begin
report_power
set power_report [sta::redirect_string_end]
puts $power_report
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> all_power
regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> liberty_macro_power

# Count the macros at the storm's power, in place of what their Liberty gives
set cells_power [expr {$all_power - $liberty_macro_power}]
set total [expr {$cells_power + $added}]
puts [format "early_ir: %s cells %.2f mW, macros and blocks %.2f mW, total %.2f mW" \
    $::env(DESIGN_NAME) [expr {$cells_power * 1e3}] [expr {$added * 1e3}] [expr {$total * 1e3}]]
set power_file [open $out_dir/power.txt w]
puts $power_file $total
close $power_file

# Find the largest departure from the supply in a voltage file of analyze_power_grid, in mV
proc psm_worst_drop {path volts} {
    set worst 0.0
    set file [open $path]
    while {[gets $file line] >= 0} {
        set value [lindex [split $line ,] end]
        if {[string is double -strict [string trim $value]]} {
            set worst [expr {max($worst, abs($volts - $value))}]
        }
    }
    close $file
    return [expr {$worst * 1e3}]
}

# Read the level's source points from its sign-off configuration, one voltage source file a net
proc read_sources {path} {
    set sources {}
    set net ""
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^(\w+) = \[} $line -> name]} {
            set net $name
        } elseif {[regexp {\["(\w+)", ([-\d.]+), ([-\d.]+)\]} $line -> layer x y]} {
            dict lappend sources $net [list $layer $x $y]
        }
    }
    close $file
    return $sources
}
set sources [read_sources $::env(IR_SOURCES)]

# drop per net
set worst 0.0
dict for {net points} $sources {
    set vsrc $out_dir/$net.vsrc
    set file [open $vsrc w]
    set volts [expr {$net eq "VSS" ? 0.0 : $supply_volts}]
    foreach point $points {
        lassign $point layer x y
        puts $file "$x,$y,1.0,$volts"
    }
    close $file
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -vsrc $vsrc -voltage_file $out_dir/$net.voltage.csv
    set drop_mv [psm_worst_drop $out_dir/$net.voltage.csv $volts]
    set drop_pct [expr {100.0 * $drop_mv / 1e3 / $supply_volts}]
    puts [format "early_ir: %s %s worst drop %.2f mV, %.3f%% of %.2f V, over %d source points" \
        $::env(DESIGN_NAME) $net $drop_mv $drop_pct $supply_volts [llength $points]]
    set worst [expr {max($worst, $drop_pct)}]
}
puts [format "early_ir: %s worst %.3f%% against %s%%" $::env(DESIGN_NAME) $worst $::env(IR_LIMIT_PCT)]
if {$worst > $::env(IR_LIMIT_PCT)} {
    puts "early_ir: FAIL"
    exit 1
}
puts "early_ir: PASS"
