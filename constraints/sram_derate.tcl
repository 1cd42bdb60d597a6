# SRAM macro derate by corner

set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_64x256 */fakeregfile_64x64}]

# Find the corner's role from the sign-off session, else from the flow
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set sram_role $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(IECC_CORNER_ROLE)]} {
    set sram_role $::env(IECC_CORNER_ROLE)
} else {
    set sram_role flow
}

# derate by role
switch $sram_role {
    slow {
        set sram_late 1.5
        set sram_early 0.9
        set sram_hold 1.5
    }
    fast {
        set sram_late 1.1
        set sram_early 0.7
        set sram_hold 1.1
    }
    flow {
        set sram_late 1.5
        set sram_early 0.7
        set sram_hold 1.1
    }
    default {
        set sram_late 1.1
        set sram_early 0.9
        set sram_hold 1.1
    }
}
set_timing_derate -cell_delay -late $sram_late $sram_cells
set_timing_derate -cell_delay -early $sram_early $sram_cells

# Scale the setup and hold times at the macro inputs up by the late factor, because -cell_delay
# leaves the checks at their typical values. A flow session holds both corners, so it takes the
# fast corner's hold factor, where hold is repaired.
set_timing_derate -cell_check -late $sram_late $sram_cells
set_timing_derate -cell_check -early $sram_hold $sram_cells
