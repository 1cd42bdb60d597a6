# Partition macro placement

# Every macro has all its pins on its west edge in R0, so each pair is turned to face pin to pin
# across its logic channel, and the macros that stand back to back keep only the rows' halo between them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set line_channel 15.0
set lookup_channel 14.0
set back_gap [expr {2 * $::env(MACRO_ROWS_HALO_X)}]
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1

# Find a channel's macro by master and hierarchy; the two parity data halves sort low before high
proc channel_macros {block channel master unit} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match "u_ch$channel/$unit/*" [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort $found]
}

# Width of a macro in um
proc macro_width {block name} {
    return [expr {[[[$block findInst $name] getMaster] getWidth] / double([$block getDbUnitsPerMicron])}]
}

foreach channel {0 1} {
    set parity_data [channel_macros $block $channel fakeram_256x128 u_pcache]
    set tags [channel_macros $block $channel fakeram7_256x32 u_pcache]
    set merge_data [channel_macros $block $channel fakeram7_64x256 u_rmw]
    set merge_masks [channel_macros $block $channel fakeregfile_64x64 u_rmw]
    if {[llength $parity_data] != 2 || [llength $tags] != 1 || [llength $merge_data] != 1 || [llength $merge_masks] != 1} {
        error "place_macros: channel $channel has not the five macros that its floorplan expects"
    }

    # Lay the row out from the outer edge inwards: offset from the edge and whether the pins face inwards
    set row {}
    set offset 0.0
    foreach {name gap_after pins_inward} [list \
        [lindex $parity_data 0] $line_channel 1 \
        [lindex $parity_data 1] $back_gap 0 \
        [lindex $tags 0] $lookup_channel 1 \
        [lindex $merge_data 0] $back_gap 0 \
        [lindex $merge_masks 0] 0.0 1] {
        set width [macro_width $block $name]
        lappend row $name $offset $width $pins_inward
        set offset [expr {$offset + $width + $gap_after}]
    }

    # Channel 0 grows east from the west edge and channel 1 west from the east edge
    foreach {name offset width pins_inward} $row {
        if {$channel == 0} {
            set x [expr {$core_x0 + $offset}]
            set orientation [expr {$pins_inward ? "MY" : "R0"}]
        } else {
            set x [expr {$core_x1 - $offset - $width}]
            set orientation [expr {$pins_inward ? "R0" : "MY"}]
        }
        place_macro -macro_name $name -location [list $x $core_y0] -orientation $orientation
        puts "place_macros: $name at [format %.3f $x] $core_y0 $orientation"
    }
}
