# ECC partition, mode shift

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold every scan flop on its scan input for shift timing
set_case_analysis 1 [get_ports scan_en]

source constraints/iecc_ecc_interfaces.sdc
