source [file join [file dirname [info script]] setup_corners.tcl]

read_db $::env(RESULTS_DIR)/6_3_route.odb
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
set_flow_parasitics
set_flow_dont_use
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# The route stage's extraction is read back, because extracting here would
# drop the router's patches from every wire before the database is written.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_3_route.spef
}
report_stage 6_4_eco_before
set setup_misses [sta::endpoint_violation_count max]
set hold_misses [sta::endpoint_violation_count min]
puts "eco: $setup_misses setup and $hold_misses hold endpoints miss on the routed database"

# A round on the routed block takes only the last few setup misses. With more
# than 100 endpoints failing, the cause lies before routing and setup is left
# to the earlier stages.
set repair_setup [expr {$setup_misses > 0 && $setup_misses <= 100}]

if {!$repair_setup && $hold_misses == 0} {
  puts "eco: nothing to repair here, the database is written unchanged"
  write_db $::env(RESULTS_DIR)/6_4_eco.odb
  exit
}

# ECO_REPAIR=0 passes the routed database on unchanged, for a run whose
# incremental route does not converge. The misses above stand.
if {[info exists ::env(ECO_REPAIR)] && !$::env(ECO_REPAIR)} {
  puts "eco: repair switched off (ECO_REPAIR=0), the database is written unchanged"
  write_db $::env(RESULTS_DIR)/6_4_eco.odb
  exit
}

# CONNECTIONS BEFORE
# Each net is recorded with its pins and the master and place of every cell on
# it. A net whose record differs after repair loses its wires and is routed
# again.
proc net_record {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_record $net]
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
# Setup is repaired by sizing and threshold swaps alone, and hold by buffers,
# so that every change shows as a new or resized cell on a routed block.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
if {$repair_setup} {
  repair_timing -setup -setup_margin 0 -max_passes 5 \
    -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
}
# Hold buffers take no SLVT, which is kept for setup.
if {$hold_misses > 0} {
  set slvt [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use $slvt
  repair_timing -hold -hold_margin 10 -skip_pin_swap -skip_buffer_removal
  unset_dont_use $slvt
  set_flow_dont_use
}

# Cells that kept their master are locked, so that only new and resized cells
# move in legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# INCREMENTAL ROUTE
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_record $net]} {
    continue
  }
  incr changed
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed nets to route again"
global_route -end_incremental -congestion_report_file $reports/6_4_eco_congestion.rpt
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# A new cell can take the access points of a pin on a net that was not
# touched, and the router then stops with DRT-1231. Such a net loses its
# wires too, and the route is run again.
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/6_4_eco_drc.rpt -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set blocked [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {[llength $blocked] == 0 || $attempt == 3} {
    error $message
  }
  foreach {line pin} $blocked {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ ""} $pin]]
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco: [[$iterm getNet] getName] routed again for $pin"
  }
}
set remaining [lindex [regexp -all -inline {Number of violations = (\d+)} $log] end]
if {$remaining ne "" && $remaining > 0} {
  error "eco: the incremental route ends with $remaining violations"
}
check_placement -verbose
global_connect
write_db $::env(RESULTS_DIR)/6_4_eco.odb

read_extracted_parasitics $::env(OBJECTS_DIR)/6_4_eco.spef
report_stage 6_4_eco
