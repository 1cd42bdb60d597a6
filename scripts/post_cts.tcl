# Timing repair after the clock tree

# Re-read the SDC once the tree is built, so that the port budgets count from the tree's mean
# clock arrival, then repair and legalize. The flow has unset SDC_FILE by now, so the path comes
# under the project's own name.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
