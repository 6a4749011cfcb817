source [file join [file dirname [info script]] setup.tcl]

read_db $::env(RESULTS_DIR)/5_place.odb
read_checked_sdc $::env(SDC_FILE)
set_flow_parasitics
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

# GLOBAL ROUTE
source $::env(FASTROUTE_TCL)

# A few rounds are enough to show where the overflow sits. More rounds took
# up to four minutes each without clearing it.
global_route -congestion_iterations 5 -allow_congestion -verbose \
  -congestion_report_file $reports/6_congestion.rpt
write_db $::env(RESULTS_DIR)/6_groute.odb

estimate_parasitics -global_routing
report_worst_slack -max > $reports/6_groute_setup.txt
report_tns >> $reports/6_groute_setup.txt
report_worst_slack -max
report_tns

# NORTH STRIP
# Lane bits and the other north-strip wires run east and west above the north
# row. Count the nets whose guides cross vertical cuts through the strip, on
# each horizontal layer, against the tracks that the strip offers there.
set north_bottom 0
foreach slice {u_slice0 u_slice1} {
  set north_bottom [expr {max($north_bottom, [[[$block findInst $slice] getBBox] yMax])}]
}
set north_top [[$block getCoreArea] yMax]
set array_left [[[$block findInst u_slice0] getBBox] xMin]
set array_right [[[$block findInst u_slice1] getBBox] xMax]
set strip [open $reports/6_north_strip.txt w]
puts $strip [format "north strip: y %.2f to %.2f um (%.2f um high)" [expr {double($north_bottom) / $dbu}] \
  [expr {double($north_top) / $dbu}] [expr {double($north_top - $north_bottom) / $dbu}]]
foreach fraction {0.25 0.5 0.75} {
  set cut [expr {int($array_left + $fraction * ($array_right - $array_left))}]
  set crossing [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box xMin] < $cut && [$box xMax] > $cut && [$box yMax] > $north_bottom && [$box yMin] < $north_top} {
        dict set crossing [[$guide getLayer] getName] [$net getName] 1
      }
    }
  }
  set used 0
  set offered 0
  foreach layer {M2 M4 M6} {
    set tracks 0
    foreach grid [[ord::get_db_block] getTrackGrids] {
      if {[[$grid getTechLayer] getName] eq $layer} {
        foreach y [$grid getGridY] {
          if {$y > $north_bottom && $y < $north_top} {
            incr tracks
          }
        }
      }
    }
    set nets [expr {[dict exists $crossing $layer] ? [dict size [dict get $crossing $layer]] : 0}]
    incr used $nets
    incr offered $tracks
    puts $strip [format "cut at %.2f um, %s: %d nets on %d tracks" [expr {double($cut) / $dbu}] $layer $nets $tracks]
  }
  puts $strip [format "cut at %.2f um, all: %d nets on %d tracks (%.0f%%)" [expr {double($cut) / $dbu}] \
    $used $offered [expr {100.0 * $used / max($offered, 1)}]]
}

# Overflow that the router marks inside the strip.
set stream [open $reports/6_congestion.rpt]
set markers [regexp -all -inline {overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\)} [read $stream]]
close $stream
set overflow 0
set gcells 0
foreach {match value x y} $markers {
  if {$x * $dbu >= $array_left && $y * $dbu >= $north_bottom && $y * $dbu < $north_top} {
    incr overflow $value
    incr gcells
  }
}
puts $strip "overflow in the strip: $overflow on $gcells gcells"
close $strip
puts [exec cat $reports/6_north_strip.txt]
