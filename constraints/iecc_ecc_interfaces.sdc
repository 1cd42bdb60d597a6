# ECC partition interfaces

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAM macros towards the corner, because their Liberty is typical only and the kit's
# cells are 1.4 to 1.5 times slower at SS than at TT. A flow session holds both corners, so it
# takes the slow corner's late derate and the fast corner's early one.
source constraints/sram_derate.tcl

# boundary electrical
set_load 4 [all_outputs]

# Leave the drivers out while the timing views are written, because write_timing_model counts a
# clock driver into every arc of the view
if {![info exists ::env(IECC_VIEWS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budget every port at 400 ps, the time that the shell takes between its own registers and the partition pin
set shell_inputs [get_ports -filter "direction == input" {fab* mc* ctl_* rst_n}]
set shell_outputs [get_ports -filter "direction == output" {fab* mc* ctl_* bist_*}]
set_input_delay {*}$outside -max 400 $shell_inputs
set_input_delay {*}$outside -min 0 $shell_inputs
set_output_delay {*}$outside -max 400 $shell_outputs
set_output_delay {*}$outside -min 0 $shell_outputs

# Budget the scan ports at 600 ps, the top's 500 ps at its own scan ports and 100 ps across the strip
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set_input_delay {*}$outside -max 600 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 600 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
