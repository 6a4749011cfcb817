# SETTINGS
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set root [file normalize [setting FLAT_ROOT [file dirname [file dirname [info script]]]]]
set top_out [file normalize [file join $root [setting FLAT_TOP_OUT build/hrm_top/signoff]]]
set slice_out [file normalize [file join $root [setting FLAT_SLICE_OUT build/hrm_slice/signoff]]]
set out [file normalize [file join $root [setting FLAT_OUT build/checks/flat_timing]]]
set modes [setting FLAT_MODES {func shift capture mbist}]
set corners [setting FLAT_CORNERS {slow fast}]
set jobs [setting FLAT_JOBS 2]
set threads [setting FLAT_THREADS 1]
set lib_dir [setting FLAT_LIB_DIR [file join [setting FLOW_HOME /opt/orfs/flow] platforms/asap7/lib/NLDM]]
set partitions {u_slice0 u_slice1 u_slice2 u_slice3}

# Library corner and the sign-off run's parasitic corner for each timing corner
set library_corner(slow) SS
set library_corner(fast) FF

# Partition pins by boundary group
set groups {
  lanes        {lane_valid lane_box lane_data}
  prune        {prune_valid prune_slot prune_tag prune_skip}
  records      {rec_valid rec_slot rec_data}
  controls     {rst_n launch_valid launch_slot rec_ready prune_en mbist_start}
  status       {fifo_count box_count err_inactive err_unknown mbist_done mbist_fail}
  scan_in      {scan_in}
  scan_out     {scan_out}
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc need {path} {
  if {![file exists $path]} {
    error "missing file $path"
  }
  return $path
}

# LIBERTY
# Standard cells of the three thresholds, as the platform lists them, and the
# SRAM views, which are typical only and derated in the SDC.
proc liberty_files {corner} {
  global lib_dir library_corner out
  set files {}
  foreach vt {LVT RVT SLVT} {
    set name(AO) asap7sc7p5t_AO_${vt}_$library_corner($corner)_nldm_211120.lib.gz
    set name(INVBUF) asap7sc7p5t_INVBUF_${vt}_$library_corner($corner)_nldm_220122.lib.gz
    set name(OA) asap7sc7p5t_OA_${vt}_$library_corner($corner)_nldm_211120.lib.gz
    set name(SIMPLE) asap7sc7p5t_SIMPLE_${vt}_$library_corner($corner)_nldm_211120.lib.gz
    set name(SEQ) asap7sc7p5t_SEQ_${vt}_$library_corner($corner)_nldm_220123.lib
    foreach family {AO INVBUF OA SIMPLE} {
      lappend files [need $lib_dir/$name($family)]
    }
    lappend files [need [file join $out liberty $name(SEQ)]]
  }
  foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram_256x128} {
    lappend files [need $lib_dir/$macro.lib]
  }
  return $files
}

# OpenSTA passes no rising edge through an ICG whose enable or test enable is
# held at 1 by case analysis, which leaves every gated register untimed in
# shift. The sequential libraries are therefore read from a copy without the
# condition on the CLK to GCLK arcs.
proc write_clock_gate_libraries {} {
  global lib_dir library_corner corners out
  file mkdir [file join $out liberty]
  foreach corner $corners {
    foreach vt {LVT RVT SLVT} {
      set source [need $lib_dir/asap7sc7p5t_SEQ_${vt}_$library_corner($corner)_nldm_220123.lib]
      set stream [open $source]
      set text [read $stream]
      close $stream
      set removed [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
      if {$removed == 0} {
        error "no clock-gate arc condition found in $source"
      }
      set stream [open [file join $out liberty [file tail $source]] w]
      puts -nonewline $stream $text
      close $stream
    }
  }
}

proc has_loads {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return 1
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

# ONE MODE AND CORNER
proc run_session {mode corner} {
  global root top_out slice_out out partitions groups library_corner
  set result [dict create mode $mode corner $corner]
  set parasitic_corner $library_corner($corner)

  set top_netlist [need $top_out/layout/final.v]
  set slice_netlist [need $slice_out/layout/final.v]
  set top_spef [need $top_out/parasitics/$parasitic_corner.spef]
  set slice_spef [need $slice_out/parasitics/$parasitic_corner.spef]
  set sdc [need $root/constraints/hrm_top_$mode.sdc]

  suppress_msg 1212
  foreach file [liberty_files $corner] {
    read_liberty $file
  }

  # Both netlists, the partitions linked as logic
  read_verilog $top_netlist
  read_verilog $slice_netlist
  link_design hrm_top
  foreach name $partitions {
    set instance [sta::find_instance $name]
    if {$instance eq "NULL" || [$instance is_leaf]} {
      error "$name is not linked to the partition netlist"
    }
  }
  set unlinked {}
  foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] eq "NULL"} {
      lappend unlinked [get_full_name $instance]
    }
  }
  dict set result unlinked [llength $unlinked]
  dict set result unlinked_names [lrange $unlinked 0 9]
  dict set result cells [llength [sta::network_leaf_instances]]

  # Parasitics of the top and of each partition copy
  read_spef $top_spef
  foreach name $partitions {
    read_spef -path $name $slice_spef
  }

  # The SDC measures its port references on the propagated tree.
  set ::clock_tree_built 1
  set here [pwd]
  cd $root
  source $sdc
  cd $here

  # The top SDC derates only its own SRAM type. The partition SRAMs get the
  # same typical-view derate that the partition SDC gives them.
  set macros [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32 */fakeram_256x128}]
  set_timing_derate -early -cell_delay 0.90 $macros
  set_timing_derate -late -cell_delay 1.10 $macros

  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1

  # Parasitic annotation
  # A driver with no load (an unread input, a clock tree's dummy load) has
  # nothing to annotate and is not counted.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {[regexp -all {Found \d+ (partially )?unannotated drivers} $annotation] != 2} {
    error "cannot read the parasitic annotation report"
  }
  set unannotated {}
  set section ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
      set section [expr {$partial eq "" ? "none" : "partial"}]
    } elseif {[regexp {^ (\S+)$} $line -> driver] && ($section eq "partial" || [has_loads $driver])} {
      lappend unannotated $driver
    }
  }
  dict set result unannotated [llength $unannotated]
  dict set result unannotated_names [lrange $unannotated 0 9]
  set stream [open $out/${mode}_$corner.annotation.rpt w]
  puts $stream $annotation
  close $stream

  # Whole design
  set setup_wns [sta::worst_slack_cmd max]
  set hold_wns [sta::worst_slack_cmd min]
  dict set result setup_wns [ps $setup_wns]
  dict set result setup_tns [ps [sta::total_negative_slack_cmd max]]
  dict set result setup_failing [sta::endpoint_violation_count max]
  dict set result hold_wns [ps $hold_wns]

  report_checks -path_delay max -sort_by_slack -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $out/${mode}_$corner.setup.rpt
  report_checks -path_delay min -sort_by_slack -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $out/${mode}_$corner.hold.rpt

  # Paths across the partition boundary
  set rpt $out/${mode}_$corner.boundary.rpt
  file delete $rpt
  foreach {group ports} $groups {
    set pins {}
    foreach name $partitions {
      foreach port $ports {
        set pins [concat $pins [get_pins -quiet $name/$port*]]
      }
    }
    if {![llength $pins]} {
      error "no partition pins found for $group"
    }
    foreach side {max min} {
      set ends [sta::find_timing_paths -through $pins -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends]} {
        set end [lindex $ends 0]
        dict set result $group.$side [ps [$end slack]]
        dict set result $group.$side.path "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
      } else {
        dict set result $group.$side -
        dict set result $group.$side.path "no constrained path"
      }
    }
    report_checks -through $pins -path_delay min_max -format full_clock_expanded -digits 1 >> $rpt
  }
  return $result
}

# SESSION
# A child session times one mode and corner and writes its figures as a Tcl
# dictionary, which the calling session reads back.
if {[info exists ::env(FLAT_MODE)]} {
  set mode $::env(FLAT_MODE)
  set corner $::env(FLAT_CORNER)
  set result_file $out/${mode}_$corner.result
  file delete $result_file
  if {[catch {run_session $mode $corner} result]} {
    puts "Error: $result"
    set stream [open $result_file w]
    puts $stream [list mode $mode corner $corner error $result]
    close $stream
    exit 1
  }
  set stream [open $result_file w]
  puts $stream $result
  close $stream
  exit 0
}

# SLACK OF EACH LEVEL ALONE
# Reads the worst slack of a group from a sign-off run's own timing facts:
# at the partition its ports, at the top the partition pins.
proc alone_slack {facts side pattern} {
  if {![file exists $facts]} {
    return -
  }
  set worst ""
  set stream [open $facts]
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $side} {
      continue
    }
    lassign [lrange $fields 4 6] slack endpoint startpoint
    if {[regexp $pattern $endpoint] || [regexp $pattern $startpoint]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  close $stream
  return [expr {$worst eq "" ? "-" : [format %.1f [expr {$worst * 1000.0}]]}]
}

# RUN ALL SESSIONS
file mkdir $out
write_clock_gate_libraries
set sessions {}
foreach mode $modes {
  foreach corner $corners {
    lappend sessions [list $mode $corner]
  }
}

set sta [setting FLAT_STA sta]
set script [file normalize [info script]]
set running {}
foreach session $sessions {
  lassign $session mode corner
  set log $out/${mode}_$corner.log
  file delete $out/${mode}_$corner.result
  set ::env(FLAT_MODE) $mode
  set ::env(FLAT_CORNER) $corner
  lappend running [open "|$sta -no_splash -threads $threads -exit $script >& $log" w]
  unset ::env(FLAT_MODE) ::env(FLAT_CORNER)
  if {[llength $running] >= $jobs} {
    catch {close [lindex $running 0]}
    set running [lrange $running 1 end]
  }
}
foreach channel $running {
  catch {close $channel}
}

# SUMMARY
set failed 0
set lines {}
set boundary_lines {}
foreach session $sessions {
  lassign $session mode corner
  set result_file $out/${mode}_$corner.result
  if {![file exists $result_file]} {
    lappend lines [format "%-8s %-5s FAIL  session ended without a result, see %s" $mode $corner $out/${mode}_$corner.log]
    incr failed
    continue
  }
  set stream [open $result_file]
  set result [read $stream]
  close $stream
  if {[dict exists $result error]} {
    lappend lines [format "%-8s %-5s FAIL  %s" $mode $corner [dict get $result error]]
    incr failed
    continue
  }

  set faults {}
  if {[dict get $result unlinked] > 0} {
    lappend faults "[dict get $result unlinked] unlinked cells ([dict get $result unlinked_names])"
  }
  if {[dict get $result unannotated] > 0} {
    lappend faults "[dict get $result unannotated] unannotated drivers ([dict get $result unannotated_names])"
  }
  if {[dict get $result setup_wns] < 0} {
    lappend faults "setup"
  }
  if {[dict get $result hold_wns] < 0} {
    lappend faults "hold"
  }
  set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
  if {[llength $faults]} {
    incr failed
  }
  lappend lines [format "%-8s %-5s %-5s %9s %11s %8d %9s %8d %11d  %s" $mode $corner $verdict \
    [dict get $result setup_wns] [dict get $result setup_tns] [dict get $result setup_failing] \
    [dict get $result hold_wns] [dict get $result cells] [dict get $result unannotated] [join $faults ", "]]

  set parasitic_corner $library_corner($corner)
  foreach {group ports} $groups {
    set pattern "(^|/)([join $ports |])(\\\[|$)"
    set slice_facts $slice_out/timing/$mode/$parasitic_corner/sta.tsv
    set top_facts $top_out/timing/$mode/$parasitic_corner/sta.tsv
    set top_pattern "^u_slice\\d/([join $ports |])(\\\[|$)"
    lappend boundary_lines [format "%-8s %-5s %-9s %9s %9s %9s %9s %9s %9s  %s" $mode $corner $group \
      [dict get $result $group.max] [alone_slack $slice_facts max $pattern] [alone_slack $top_facts max $top_pattern] \
      [dict get $result $group.min] [alone_slack $slice_facts min $pattern] [alone_slack $top_facts min $top_pattern] \
      [dict get $result $group.max.path]]
  }
}

set stream [open $out/summary.txt w]
foreach channel [list stdout $stream] {
  puts $channel "Flat timing of hrm_top with four hrm_slice netlists (slack in ps)"
  puts $channel "top:       $top_out"
  puts $channel "partition: $slice_out"
  puts $channel ""
  puts $channel [format "%-8s %-5s %-5s %9s %11s %8s %9s %8s %11s  %s" mode corner check "setup WNS" "setup TNS" failing \
    "hold WNS" cells unannotated faults]
  foreach line $lines {
    puts $channel $line
  }
  puts $channel ""
  puts $channel "Worst paths through the partition pins, flat against each level alone"
  puts $channel [format "%-8s %-5s %-9s %9s %9s %9s %9s %9s %9s  %s" mode corner group "setup" "slice" "top" \
    "hold" "slice" "top" "worst setup path"]
  foreach line $boundary_lines {
    puts $channel $line
  }
}
close $stream

if {$failed} {
  puts "flat timing: $failed of [llength $sessions] sessions failed"
  exit 1
}
puts "flat timing: [llength $sessions] sessions passed"
exit 0
