# Resume a stopped detailed route from one of its snapshots
#
# The Makefile copies the snapshot (ROUTE_RESUME_FROM) to 5_2_route_resume.odb. A plain
# detailed_route on a database that holds wires runs the first three rows of its schedule as
# incremental passes: it keeps every wire and routes only the nets without one, but its first two
# passes visit every worker of the die. On P10's snapshot after iteration 0, the first such pass
# reached 10% in 11 minutes, as slow as a full iteration, and it found two pins without an access
# point (DRT-1231), because pin access ran again with the snapshot's wires in place.
#
# So the router is stepped here (detailed_route -single_step_dr, then drt::step_dr for each pass and
# drt::step_end):
# - pin access is not run again (-no_pin_access): the router takes the access points that the first
#   pass stored in the database;
# - one incremental pass (rip-up mode 3) finds the violations again, visiting every worker once and
#   ripping up no routed net;
# - the repair then follows the router's own schedule from row ROUTE_RESUME_ROW (default 3, the
#   first row that repairs around violations), with its rip-up-all rows (17, 25, 33, 41, 49 and 57)
#   run as near-violation rows (mode 2), so that no pass routes every net again;
# - it stops once no violation is left, or after row 64.
# The schedule is the router's own table of size, offset, maze iterations, DRC cost, marker cost,
# fixed-shape cost, marker decay, rip-up mode and guide following, with a shape cost of 8 and a
# marker cost of 32 (the router's defaults). A stepped pass writes no snapshot. The result is
# written as 5_2_route.odb, and make partition-finish goes on from it.
utl::set_metrics_stage "detailedroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_resume.odb 5_1_grt.sdc

set_propagated_clock [all_clocks]

set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append additional_args " -verbose 1 -no_pin_access -single_step_dr"

set all_args [concat [list \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log] \
  $additional_args]

set wired 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
puts "route_resume: $wired nets hold wires in the snapshot"
if {$wired == 0} {
  error "route_resume: the snapshot holds no wires"
}

# Set up the router without routing
log_cmd detailed_route {*}$all_args

# The router's schedule from row 3 on: size offset maze-iterations DRC-cost marker-cost
# fixed-shape-cost decay rip-up-mode follow-guide, with the costs as multiples of the shape cost
# (S) and the marker cost (M). Mode 0 repairs around violations, 2 near them, and the rows that the
# router runs in mode 1 (rip up all) are given mode 2.
set S 8
set M 32
set schedule {}
foreach row {
  {3  7  0  8  1 1  2 0.950 0}  {4  7 -1  8  1 1  2 0.950 0}  {5  7 -2  8  1 1  2 0.950 0}
  {6  7 -3  8  1 1  2 0.950 0}  {7  7 -4  8  1 1  2 0.950 0}  {8  7 -5  8  1 1  2 0.950 0}
  {9  7 -6  8  1 1  2 0.950 0}  {10 7  0  8  2 1  3 0.950 0}  {11 7 -1  8  2 1  3 0.950 0}
  {12 7 -2  8  2 1  3 0.950 0}  {13 7 -3  8  2 1  3 0.950 0}  {14 7 -4  8  2 1  3 0.950 0}
  {15 7 -5  8  2 1  4 0.950 0}  {16 7 -6  8  2 1  4 0.950 0}  {17 7 -3  8  1 1  4 0.950 2}
  {18 7  0  8  4 1  4 0.950 0}  {19 7 -1  8  4 1  4 0.950 0}  {20 7 -2  8  4 1 10 0.950 0}
  {21 7 -3  8  4 1 10 0.950 0}  {22 7 -4  8  4 1 10 0.950 0}  {23 7 -5  8  1 1 10 0.950 2}
  {24 7 -6  8  4 1 10 0.950 0}  {25 5 -2  8  1 1 10 0.950 2}  {26 7  0  8  8 2 10 0.950 0}
  {27 7 -1  8  8 2 10 0.950 0}  {28 7 -2  8  8 2 10 0.950 0}  {29 7 -3  8  8 2 10 0.950 0}
  {30 7 -4  8  1 1 50 0.950 2}  {31 7 -5  8  8 2 50 0.950 0}  {32 7 -6  8  8 2 50 0.950 0}
  {33 3 -1  8  1 1 50 0.950 2}  {34 7  0  8 16 4 50 0.950 0}  {35 7 -1  8 16 4 50 0.950 0}
  {36 7 -2  8 16 4 50 0.950 0}  {37 7 -3  8  1 1 50 0.950 2}  {38 7 -4  8 16 4 50 0.950 0}
  {39 7 -5  8 16 4 50 0.950 0}  {40 7 -6  8 16 4 100 0.990 0} {41 3 -2  8  1 1 100 0.990 2}
  {42 7  0 16 16 4 100 0.990 0} {43 7 -1 16 16 4 100 0.990 0} {44 7 -2 16  1 1 100 0.990 2}
  {45 7 -3 16 16 4 100 0.990 0} {46 7 -4 16 16 4 100 0.990 0} {47 7 -5 16 16 4 100 0.990 0}
  {48 7 -6 16 16 4 100 0.990 0} {49 3  0  8  1 1 100 0.990 2} {50 7  0 32 32 8 100 0.999 0}
  {51 7 -1 32  1 1 100 0.999 2} {52 7 -2 32 32 8 100 0.999 0} {53 7 -3 32 32 8 100 0.999 0}
  {54 7 -4 32 32 8 100 0.999 0} {55 7 -5 32 32 8 100 0.999 0} {56 7 -6 32 32 8 100 0.999 0}
  {57 3 -1  8  1 1 100 0.999 2} {58 7  0 64  1 1 100 0.999 2} {59 7 -1 64 64 16 100 0.999 0}
  {60 7 -2 64 64 16 100 0.999 0} {61 7 -3 64 64 16 100 0.999 0} {62 7 -4 64 64 16 100 0.999 0}
  {63 7 -5 64 64 16 100 0.999 0} {64 7 -6 64 64 16 100 0.999 0}
} {
  lassign $row index size offset maze drc marker fixed decay mode
  lappend schedule [list $index $size $offset $maze [expr {$drc * $S}] [expr {$marker * $M}] \
    [expr {$fixed * $S}] $decay $mode]
}
set first_row [expr {[env_var_exists_and_non_empty ROUTE_RESUME_ROW] ? $::env(ROUTE_RESUME_ROW) : 3}]

# One incremental pass, as the router's row 0 with rip-up mode 3
puts "route_resume: incremental pass"
drt::step_dr 7 0 3 $S 0 $S 0.950 3 1
set violations [detailed_route_num_drvs]
puts "route_resume: $violations violations after the incremental pass"

foreach row $schedule {
  if {$violations == 0} {
    break
  }
  lassign $row index size offset maze drc marker fixed decay mode
  if {$index < $first_row} {
    continue
  }
  puts "route_resume: row $index (size $size, offset $offset, mode $mode)"
  drt::step_dr $size $offset $maze $drc $marker $fixed $decay $mode 0
  set violations [detailed_route_num_drvs]
  puts "route_resume: $violations violations after row $index"
}
drt::step_end
puts "route_resume: ended with $violations violations"

if {
  !$::env(SKIP_ANTENNA_REPAIR_POST_DRT) &&
  [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]
} {
  # Antenna repair routes again with the flow's own detailed route, without the single step
  set repair_args [lsearch -all -inline -not -exact $all_args -single_step_dr]
  set repair_antennas_iters 1
  if { [repair_antennas] } {
    detailed_route {*}$repair_args
  }
  while { [check_antennas] && $repair_antennas_iters < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    repair_antennas
    detailed_route {*}$repair_args
    incr repair_antennas_iters
  }
}

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  error "Design has unrouted nets."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
