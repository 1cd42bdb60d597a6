# Partition constraints with planted faults

# The clock alone leaves every output without a budget, so each output is an unconstrained endpoint
create_clock -name clk -period 1250 [get_ports clk]

# This budget names a port that the partition does not have
set_input_delay -clock clk -max 400 [get_ports fab0_req_opcode*]
