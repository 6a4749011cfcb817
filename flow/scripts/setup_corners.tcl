source $::env(PLATFORM_TCL)

# CORNERS
# From the clock tree on, repair sees both corners in one session, so that a
# hold buffer added at the fast corner is paid for in setup at the slow one.
# OpenSTA takes the corners only before the first Liberty file, which is why
# these stages do not start from setup.tcl.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# The SDCs set port delays with at_mean_arrival, which picks the register
# whose clock arrival lies nearest the mean when the SDC is read and makes it
# the delays' reference pin. Once the tree is built, each stage therefore
# reads its SDC after its parasitics (estimated or extracted), as sign-off
# reads its extraction before the SDC. Read before them, the reference of the
# top's lane inputs arrived 18.9 ps earlier than in sign-off, and the flow
# read those paths that much better (top-e9, top-s21).
proc read_checked_sdc {path} {
  utl::teeStringBegin
  read_sdc $path
  set log [utl::teeStringEnd]
  set misses [regexp -all -inline -line {^.*WARNING STA-\d+.*not found.*$} $log]
  if {[llength $misses] > 0} {
    error "$path names objects that do not exist:\n[join $misses \n]"
  }
}

proc set_flow_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  if {[info exists ::env(LAYER_RC_TCL)]} {
    source $::env(LAYER_RC_TCL)
  }
}

proc set_flow_dont_use {} {
  set_dont_use [lsearch -all -inline -not -glob $::env(DONT_USE_CELLS) SDF*]
}

# Reads the router's extraction once and gives it to both corners, since the
# kit has one set of RC rules.
proc read_extracted_parasitics {spef} {
  if {![info exists ::extraction_corner]} {
    set ::extraction_corner X
    define_process_corner -ext_model_index 0 $::extraction_corner
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Writes slack at both corners and the electrical checks of a stage.
proc report_stage {stage} {
  set file $::env(REPORTS_DIR)/${stage}_timing.txt
  report_worst_slack -max > $file
  report_tns -max >> $file
  report_worst_slack -min >> $file
  report_tns -min >> $file
  set counts [open $file a]
  puts $counts "setup violations [sta::endpoint_violation_count max]"
  puts $counts "hold violations [sta::endpoint_violation_count min]"
  puts $counts "slew violations [sta::max_slew_violation_count]"
  puts $counts "capacitance violations [sta::max_capacitance_violation_count]"
  set hold_count 0
  set hold_area 0.0
  set cell_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  puts $counts [format "hold buffers %d, %.1f of %.1f um2 (%.1f%%)" $hold_count $hold_area $cell_area \
    [expr {100.0 * $hold_area / $cell_area}]]
  close $counts
  foreach corner {slow fast} {
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 5 >> $file
  }
  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $file
  puts [exec head -12 $file]
}

# Writes the mean clock arrival at the registers, the skew and the latency of
# each corner to REPORTS_DIR/STAGE_clock.txt.
proc report_clock_tree {stage} {
  set file $::env(REPORTS_DIR)/${stage}_clock.txt
  set report [open $file w]
  foreach corner {slow fast} {
    puts $report [format "%s: mean clock arrival at the registers %.1f ps" $corner \
      [mean_clock_arrival core_clk $corner]]
  }
  close $report
  report_clock_skew -setup -scenes slow >> $file
  report_clock_skew -hold -scenes fast >> $file
  report_clock_latency -scenes slow >> $file
  report_clock_latency -scenes fast >> $file
  puts [exec cat $file]
}
