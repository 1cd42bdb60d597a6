# Partition placement in the top level

# The hardened partition fills the core below the always-on strip, at the origin that the
# floorplan gives it, so that its north pins stand under the top-level pins they connect to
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
place_macro -macro_name [lindex $partitions 0] -location $::env(ECC_ORIGIN) -orientation R0 -exact
puts "place_partition: [lindex $partitions 0] at $::env(ECC_ORIGIN)"
