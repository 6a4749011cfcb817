# Probe: a routed-database question asked of an earlier global route.
# Reads PROBE_DB, replaces the partition obstructions with those that
# flow/scripts/pdn_top.tcl now draws (M1-M6 over each partition outline,
# nothing beyond) and writes RESULTS_DIR/6_2_groute.odb for route.tcl.
source [file join [file dirname [info script]] .. scripts setup_corners.tcl]
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set removed 0
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
  incr removed
}
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
  set box [[$block findInst $name] getBBox]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
puts "probe: $removed obstructions removed, [llength [$block getObstructions]] drawn"
if {$removed != 24} {
  error "expected the 24 partition obstructions of pdn_top.tcl, found $removed"
}
write_db $::env(RESULTS_DIR)/6_2_groute.odb
