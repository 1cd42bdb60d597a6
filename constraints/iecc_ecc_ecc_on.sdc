# ECC partition, mode ecc_on

# clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan shift off for functional timing
set_case_analysis 0 [get_ports scan_en]

source constraints/iecc_ecc_interfaces.sdc
