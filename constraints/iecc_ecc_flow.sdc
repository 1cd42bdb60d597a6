# ECC partition, implementation flow

# clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The flow leaves scan_en free, so that the shift paths get hold repair along with the functional ones
source constraints/iecc_ecc_interfaces.sdc
