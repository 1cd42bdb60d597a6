# North-edge pins

# The partition's pins take the x of the top-level pins they connect to, less the partition's origin
# in the top, so that each wire runs straight down through the always-on strip.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set level $::env(PIN_LEVEL)
set column [expr {$level eq "top" ? 1 : 2}]
lassign $::env(TOP_CORE_AREA) core_x0 core_y0 core_x1 core_y1
set pin_layers {M3 M5 M7}
set pin_depth 0.4

# The top places the partition at the floorplan's origin taken down to a multiple of the pin
# layers' pitches (scripts/place_partition.tcl), so the top's pins move west by the same step
proc pin_track_step {block layer_names} {
    set step 1
    foreach layer_name $layer_names {
        set grid [$block findTrackGrid [[$block getTech] findLayer $layer_name]]
        set pitch [lindex [$grid getGridPatternX 0] 2]
        set a $step
        set b $pitch
        while {$b != 0} {
            lassign [list $b [expr {$a % $b}]] a b
        }
        set step [expr {$step * $pitch / $a}]
    }
    return $step
}
set ecc_x [lindex $::env(ECC_ORIGIN) 0]
if {$level eq "top"} {
    set step [pin_track_step $block $pin_layers]
    set placed_x [expr {double(int(round($ecc_x * $dbu)) / $step * $step) / $dbu}]
    set origin_x [expr {$ecc_x - $placed_x}]
} else {
    set origin_x $ecc_x
}

# slots
set slots {}
set file [open $::env(PIN_ORDER_FILE)]
while {[gets $file line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    lappend slots [lindex $line 0] [lindex $line $column]
}
close $file
set slot_count [expr {[llength $slots] / 2}]
set span_x0 [expr {$core_x0 + 1.0}]
set slot_pitch [expr {($core_x1 - 1.0 - $span_x0) / ($slot_count - 1)}]
puts "place_pins: $slot_count slots at [format %.4f $slot_pitch] um over the north edge"

# Take each pin layer's track origin and spacing, in database units
set track_grid {}
foreach layer_name $pin_layers {
    set tracks [[$block findTrackGrid [$tech findLayer $layer_name]] getGridX]
    dict set track_grid $layer_name [list [lindex $tracks 0] [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
}

# placement
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set placed {}
foreach {slot name} $slots {
    if {$name eq "-"} {
        continue
    }
    if {[$block findBTerm $name] eq "NULL"} {
        error "place_pins: $name is in the pin order but not a port of the $level level"
    }
    set layer_name [lindex $pin_layers [expr {$slot % [llength $pin_layers]}]]
    set layer [$tech findLayer $layer_name]
    set x [expr {$span_x0 + $slot * $slot_pitch - $origin_x}]
    lassign [dict get $track_grid $layer_name] origin spacing
    set track [expr {$origin + round(($x * $dbu - $origin) / $spacing) * $spacing}]
    set width [expr {[$layer getWidth] / double($dbu)}]
    place_pin -pin_name $name -layer $layer_name -location [list [expr {$track / double($dbu)}] $die_top] \
        -pin_size [list $width $pin_depth] -force_to_die_boundary
    dict set placed $name 1
}

# Fail on any signal port that the pin order leaves out
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $placed [$bterm getName]]} {
        error "place_pins: port [$bterm getName] has no slot in the pin order"
    }
}
puts "place_pins: [dict size $placed] pins placed"
