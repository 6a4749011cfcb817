source [file join [file dirname [info script]] setup_corners.tcl]
source [file join [file dirname [info script]] hold_allowance.tcl]

read_db $::env(RESULTS_DIR)/6_1_cts.odb
set ::clock_tree_built 1
set_flow_parasitics
set_flow_dont_use
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# GLOBAL ROUTE
# The top's route settings keep M8 in range with no tracks, and the guides
# are checked below to keep signals off it.
source $::env(FASTROUTE_TCL)

# COLUMN CHANNEL
# Beside the partitions the column channel has no rows and needs no wires
# below M7, whose tracks carry the drops to the south row. The router put M6
# jogs into it and left 51 shorts at its edges beside the north row (run
# top-s2), so M1 to M6 are closed there. Where the row channel crosses it,
# the column channel stays open to the wires that run east and west.
set west_north [[$block findInst u_slice0] getBBox]
set east_north [[$block findInst u_slice1] getBBox]
set west_south [[$block findInst u_slice2] getBBox]
set east_south [[$block findInst u_slice3] getBBox]
set channel_rows [list \
  [list [$west_north xMax] [$east_north xMin] [$west_north yMin] [$west_north yMax]] \
  [list [$west_south xMax] [$east_south xMin] [$west_south yMin] [$west_south yMax]]]
foreach layer_name {M1 M2 M3 M4 M5 M6} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  foreach channel $channel_rows {
    lassign $channel x_min x_max y_min y_max
    odb::dbObstruction_create $block $layer $x_min $y_min $x_max $y_max
  }
}

# More rounds did not clear the overflow over the array at placement, so the
# route goes on with what is left, and the stage reports it.
pin_access
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $reports/6_2_congestion.rpt
estimate_parasitics -global_routing
read_checked_sdc $::env(SDC_FILE)
report_stage 6_2_groute_first

# CLOCK BALANCE ON ROUTED WIRES
# Global route moves the branch arrivals away from the tree stage's estimate,
# so the branches of the trunk tree are brought together again on the routed
# wires, in front of their trunk end buffers and clock gates as in the tree
# stage. The clock nets are held from repair again afterwards.
source [file join [file dirname [info script]] clock_balance.tcl]
set ::balance_on_routes 1
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 0
  }
}
report_balance 6_2_groute_before

# The legalizer that places inserted buffers is set up by a first
# legalization, without which insert_buffer stops on a division by zero.
settle
balance_mux_inputs
balance_branches [trunk_branches]
report_balance 6_2_groute_balanced
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
  }
}
report_stage 6_2_groute_clock

# PORT REFERENCE
# The port delays count from the register whose clock arrival lies nearest
# the mean (at_mean_arrival), chosen when the SDC is read. The balance above
# moves the arrivals, and with the reference chosen on the tree stage's
# database this stage read the hold of the lane inputs of u_slice0 11 ps
# better than timing of the same database with the SDC read on it (probe
# top-g29: -0.8 against -11.7 ps at the fast corner). The SDC is read again
# on the balanced tree and the global-route parasitics.
estimate_parasitics -global_routing
read_checked_sdc $::env(SDC_FILE)

# REPAIR ON ROUTED PARASITICS
# SLVT goes to setup repair only, as in placement. Each incremental route
# keeps the overflow that is left, with a few rounds on the changed nets.
set slvt [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt
# Slew is repaired 20% inside its limit: the writer's control nets, met on
# these estimates, reached 0.44 ns at SS against 0.32 ns once routed
# (top-r14, top-s13).
repair_design -slew_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_iterations 3 -allow_congestion \
  -congestion_report_file $reports/6_2_congestion_repair_design.rpt

estimate_parasitics -global_routing
unset_dont_use $slvt
set_flow_dont_use
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 20 -skip_buffer_removal
set_dont_use $slvt
# The test modes' hold allowances (hold_allowance.tcl) ask for about 65 ps
# more on some 1,000 paths. The kit's hold buffers (HB1xp67 to HB4xp67, 12 to
# 34 ps at FF against 13 ps for BUFx2), which the platform bars with the
# other fractional-drive cells, serve hold repair alone: on the same tree the
# stage added 3,594 hold buffers with them against 6,735 without (probes
# top-g29 and top-g28).
set_hold_allowances
report_worst_slack -min
report_tns -min
set hold_cells [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
repair_hold_on_branches -hold_margin 10 -max_buffer_percent 20
set_dont_use $hold_cells
unset_dont_use $slvt
set_flow_dont_use
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_iterations 3 -allow_congestion \
  -congestion_report_file $reports/6_2_congestion_repair_timing.rpt

# ANTENNAS
set antenna_count [check_antennas -report_file $reports/6_2_antennas.txt]
if {$antenna_count > 0} {
  repair_antennas -iterations 5
  check_placement -verbose
  set antenna_count [check_antennas -report_file $reports/6_2_antennas.txt]
}
puts "antenna violations after global route: $antenna_count"

# GUIDES ON M8
# The detailed router is held to M7, and stops on a guide above it.
set high_guides 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] eq "M8"} {
      incr high_guides
    }
  }
}
puts "global route: $high_guides guides on M8"
if {$high_guides > 0} {
  error "global route left $high_guides guides on M8"
}

check_placement -verbose
global_connect
estimate_parasitics -global_routing
write_db $::env(RESULTS_DIR)/6_2_groute.odb

report_stage 6_2_groute
