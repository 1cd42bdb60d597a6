# Top level, mode ecc_on

# clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold isolation off and ECC on at the outputs of their registers, not at pwr_iso_en, so that the
# power controller's input stays timed. The flops have only QN, so each constant is inverted.
set_case_analysis 1 [get_pins {iso_q$_SDFF_PN1_/QN}]
set_case_analysis 0 [get_pins {u_cfg/ecc_en_q$_SDFF_PN0_/QN}]

# Hold scan shift off for functional timing
set_case_analysis 0 [get_ports scan_en]

source constraints/iecc_interfaces.sdc
