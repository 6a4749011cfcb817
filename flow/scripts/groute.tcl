source [file join [file dirname [info script]] setup_corners.tcl]

read_db $::env(RESULTS_DIR)/6_1_cts.odb
set ::clock_tree_built 1
set_flow_parasitics
set_flow_dont_use
set reports $::env(REPORTS_DIR)

# GLOBAL ROUTE
# The SDC is read once the routed wires are estimated (see setup_corners.tcl).
source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $reports/6_2_congestion.rpt
estimate_parasitics -global_routing
read_checked_sdc $::env(SDC_FILE)
report_stage 6_2_groute_first

# REPAIR ON ROUTED PARASITICS
# Slew and capacitance keep a fifth in hand, and setup 20 ps. Extraction
# after routing read the scan enable fan-out 17% over the 320 ps slew limit,
# and setup 13 ps short (run slice-r5).
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_2_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 20
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_2_congestion_repair_timing.rpt

# ANTENNAS
# The kit's technology LEF carries no antenna rules, so the check is expected
# to come back empty. It stays, so that a changed LEF is noticed here.
set antenna_count [check_antennas -report_file $reports/6_2_antennas.txt]
if {$antenna_count > 0} {
  repair_antennas -iterations 5
  check_placement -verbose
  set antenna_count [check_antennas -report_file $reports/6_2_antennas.txt]
}
puts "antenna violations after global route: $antenna_count"

check_placement -verbose
global_connect
estimate_parasitics -global_routing
write_db $::env(RESULTS_DIR)/6_2_groute.odb

report_stage 6_2_groute
