# Partition placement in the top level

# The hardened partition fills the core below the always-on strip, at the origin that the
# floorplan gives it, so that its north pins stand under the top-level pins they connect to.
# Its pins sit on its own M3, M5 and M7 tracks, which the platform lays from the same offsets at
# both levels, so the origin is taken down to a multiple of all three pitches (0.576 um): off it,
# the pins on some of the layers fall between the top's tracks and the router finds no access to
# them (DRT-0073 on an M7 pin in run T1, and on an M3 pin with a step of the M5 and M7 pitches
# alone).
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "iecc_ecc"} {
        lappend partitions [$inst getName]
    }
}
if {[llength $partitions] != 1} {
    error "place_partition: expected one iecc_ecc instance, found [llength $partitions]"
}

proc gcd {a b} {
    while {$b != 0} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}
set dbu [$block getDbUnitsPerMicron]
set step 1
foreach layer_name {M3 M5 M7} {
    set grid [$block findTrackGrid [[$block getTech] findLayer $layer_name]]
    set pitch [lindex [$grid getGridPatternX 0] 2]
    set step [expr {$step * $pitch / [gcd $step $pitch]}]
}
lassign $::env(ECC_ORIGIN) origin_x origin_y
set x [expr {double(int(round($origin_x * $dbu)) / $step * $step) / $dbu}]
# The step can take the block up to 0.58 um over the core's west edge, where no row runs, and
# place_macro refuses any overhang (MPL-0034), so the block is placed directly and held there.
set inst [$block findInst [lindex $partitions 0]]
$inst setOrient R0
$inst setOrigin [expr {int(round($x * $dbu))}] [expr {int(round($origin_y * $dbu))}]
$inst setPlacementStatus FIRM
puts "place_partition: [lindex $partitions 0] at $x $origin_y (floorplan origin $::env(ECC_ORIGIN), track step [expr {double($step) / $dbu}] um)"
