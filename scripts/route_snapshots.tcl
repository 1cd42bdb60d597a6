# Detailed-route checkpoints
#
# The partition's detailed route runs longer than a working session. With ROUTE_SNAPSHOT_DIR set,
# the router writes the whole database after each search-and-repair iteration that ends with
# violations left, as drt_iterK.odb in that folder (K counts from 0 in each pass). A stopped route
# then goes on from its last snapshot in a pass of its own (scripts/route_resume.tcl).
if { [info exists ::env(ROUTE_SNAPSHOT_DIR)] && $::env(ROUTE_SNAPSHOT_DIR) ne "" } {
  file mkdir $::env(ROUTE_SNAPSHOT_DIR)
  set_debug_level DRT snapshot 1
  detailed_route_debug -snapshot_dir $::env(ROUTE_SNAPSHOT_DIR)
  puts "Route snapshots go to $::env(ROUTE_SNAPSHOT_DIR)"
}
