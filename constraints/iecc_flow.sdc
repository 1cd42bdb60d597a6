# Top level, implementation flow

# clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The flow leaves scan_en and the mode registers free, so that it times and repairs every mode at once
source constraints/iecc_interfaces.sdc
