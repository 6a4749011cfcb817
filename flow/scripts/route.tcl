source [file join [file dirname [info script]] setup_corners.tcl]

read_db $::env(RESULTS_DIR)/6_2_groute.odb
set ::clock_tree_built 1
set_flow_parasitics
set reports $::env(REPORTS_DIR)

# DETAILED ROUTE
# The top's global route keeps M8 in range with no tracks, so the detailed
# router is held to the signal layers.
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_arguments [list \
  -output_drc $reports/6_3_route_drc.rpt \
  -output_maze $::env(OBJECTS_DIR)/6_3_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1]
detailed_route {*}$route_arguments

# ANTENNAS
set antenna_count [check_antennas -report_file $reports/6_3_antennas.txt]
if {$antenna_count > 0} {
  repair_antennas -iterations 5
  detailed_route {*}$route_arguments
  set antenna_count [check_antennas -report_file $reports/6_3_antennas.txt]
}
puts "antenna violations after detailed route: $antenna_count"

global_connect
write_db $::env(RESULTS_DIR)/6_3_route.odb

# TIMING ON EXTRACTED PARASITICS
read_extracted_parasitics $::env(OBJECTS_DIR)/6_3_route.spef
read_checked_sdc $::env(SDC_FILE)
report_stage 6_3_route
report_design_area
