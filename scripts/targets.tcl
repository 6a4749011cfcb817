# SETTINGS
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set root [file normalize [setting TARGETS_ROOT [file dirname [file dirname [info script]]]]]
proc path {name default} {
  return [file normalize [file join $::root [setting $name $default]]]
}
set slice_db [path TARGETS_SLICE_DB build/hrm_slice/6_final.odb]
set slice_spef [path TARGETS_SLICE_SPEF build/hrm_slice/6_final.spef]
set slice_start_db [path TARGETS_SLICE_START_DB build/hrm_slice/4_scan.odb]
set slice_views [path TARGETS_SLICE_VIEWS build/hrm_slice/views]
set top_db [path TARGETS_TOP_DB build/hrm_top/6_final.odb]
set top_spef [path TARGETS_TOP_SPEF build/hrm_top/6_final.spef]
set bench [path TARGETS_BENCH build/hrm_top/signoff/bench]
set out [path TARGETS_OUT build/checks/targets]
set lib_dir [setting TARGETS_LIB_DIR [file join [setting FLOW_HOME /opt/orfs/flow] platforms/asap7/lib/NLDM]]
set partitions {u_slice0 u_slice1 u_slice2 u_slice3}
set library_corner(slow) SS
set library_corner(fast) FF

# LIMITS
set slvt_limit 25.0                  ;# percent of standard cells
set hold_area_limit 10.0             ;# percent of standard-cell area
set start_utilization {55.0 57.0}    ;# 56% with the outline rounded to row pairs and site groups
set channel_limit 10.0               ;# um
set rate_limit 4000                  ;# accepted lane words per 1,000 cycles
set box_latency_limit 8              ;# edges from arrival to the sampled answer

proc need {file} {
  if {![file exists $file]} {
    error "missing file $file"
  }
  return $file
}

proc is_physical {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

proc master_area {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# OpenSTA passes no rising edge through an ICG whose enable or test enable is
# held at 1 by case analysis, which would leave the gated registers without a
# clock in shift. The sequential libraries are therefore read from a copy
# without the condition on the CLK to GCLK arcs.
proc write_clock_gate_libraries {} {
  global lib_dir out
  file mkdir [file join $out liberty]
  foreach corner {SS FF} {
    foreach vt {LVT RVT SLVT} {
      set source [need $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
      set stream [open $source]
      set text [read $stream]
      close $stream
      if {[regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text] == 0} {
        error "no clock-gate arc condition found in $source"
      }
      set stream [open [file join $out liberty [file tail $source]] w]
      puts -nonewline $stream $text
      close $stream
    }
  }
}

# TIMING SESSION FOR CLOCK ARRIVALS
# A child session reads one level at one corner and writes, for each clock,
# the latency of every register clock pin that is not a macro, and at the top
# the arrival at each partition clock pin.
proc clock_session {level mode corner} {
  global lib_dir library_corner root slice_views partitions out
  set result [dict create]

  foreach vt {LVT RVT SLVT} {
    foreach file [list \
        asap7sc7p5t_AO_${vt}_$library_corner($corner)_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_$library_corner($corner)_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_$library_corner($corner)_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}_$library_corner($corner)_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_$library_corner($corner)_nldm_220123.lib] {
      if {[string match *_SEQ_* $file]} {
        read_liberty [need [file join $out liberty $file]]
      } else {
        read_liberty [need $lib_dir/$file]
      }
    }
  }
  foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram_256x128} {
    read_liberty [need $lib_dir/$macro.lib]
  }
  if {$level eq "hrm_top"} {
    read_liberty [need $slice_views/hrm_slice_$corner.lib]
  }
  read_db [need $::env(TARGETS_SESSION_DB)]
  read_spef [need $::env(TARGETS_SESSION_SPEF)]

  set ::clock_tree_built 1
  set here [pwd]
  cd $root
  source [need $root/constraints/${level}_$mode.sdc]
  cd $here
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation

  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corners} $pins {
      lappend times [lindex [dict values $corners] 0]
    }
    dict set result $clock registers $times
  }
  if {$level eq "hrm_top"} {
    foreach name $partitions {
      set pin [get_pins $name/clk]
      dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        dict set result $clock partitions $name [lindex [dict values $corners] 0]
      }
    }
  }
  return $result
}

if {[info exists ::env(TARGETS_SESSION_LEVEL)]} {
  set level $::env(TARGETS_SESSION_LEVEL)
  set mode $::env(TARGETS_SESSION_MODE)
  set corner $::env(TARGETS_SESSION_CORNER)
  set result_file $out/clock_${level}_${mode}_$corner.result
  file delete $result_file
  suppress_message STA 1212
  if {[catch {clock_session $level $mode $corner} result]} {
    puts "Error: $result"
    exit 1
  }
  set stream [open $result_file w]
  puts $stream $result
  close $stream
  exit 0
}

# TABLE
set rows {}
set failed 0

proc row {target limit measured status source} {
  global rows failed
  lappend rows [list $target $limit $measured $status $source]
  if {$status ni {PASS info}} {
    incr failed
  }
}

proc unmeasured {target limit source message} {
  row $target $limit "not measured: $message" FAIL $source
}

proc verdict {ok} {
  return [expr {$ok ? "PASS" : "FAIL"}]
}

# CELLS OF ONE LEVEL
# Standard cells only: macros, partitions, tap, fill and decap cells are left
# out of both counts. Hold buffers are the cells that repair_timing -hold
# inserts in the clock-tree, global-route and ECO stages, all named hold*.
proc count_cells {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master $dbu]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[is_physical $master]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  return [dict create cells $cells slvt $slvt cell_area $cell_area hold_area $hold_area hold_count $hold_count \
    macro_area $macro_area]
}

proc rect_area {rect dbu} {
  return [expr {double([$rect dx]) * [$rect dy] / $dbu / $dbu}]
}

proc read_block {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db [need $file]
  return [[$db getChip] getBlock]
}

foreach {level file} [list hrm_slice $slice_db hrm_top $top_db] {
  if {[catch {read_block $file} block]} {
    foreach target {"SLVT share of standard cells" "hold-buffer share of cell area"} limit [list "<= $slvt_limit%" "< $hold_area_limit%"] {
      unmeasured "$level $target" $limit $file $block
    }
    if {$level eq "hrm_slice"} {
      unmeasured "hrm_slice utilization at start" "[join $start_utilization { to }]%" $file $block
    } else {
      unmeasured "hrm_top channels between partitions" "<= $channel_limit um" $file $block
    }
    continue
  }
  set counts [count_cells $block]
  set dbu [$block getDbUnitsPerMicron]

  set share [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]
  row "$level SLVT share of standard cells" "<= $slvt_limit%" \
    [format "%.1f%% (%d of %d)" $share [dict get $counts slvt] [dict get $counts cells]] \
    [verdict [expr {[dict get $counts cells] > 0 && $share <= $slvt_limit}]] $file

  set share [expr {100.0 * [dict get $counts hold_area] / max(1e-9, [dict get $counts cell_area])}]
  row "$level hold-buffer share of cell area" "< $hold_area_limit%" \
    [format "%.1f%% (%d buffers, %.1f of %.1f um2)" $share [dict get $counts hold_count] [dict get $counts hold_area] \
      [dict get $counts cell_area]] \
    [verdict [expr {[dict get $counts cell_area] > 0 && $share < $hold_area_limit}]] $file

  # UTILIZATION
  # The outline is sized at the start and never grows, so the start figure is
  # the scan netlist's cells and macros over the final core.
  if {$level eq "hrm_slice"} {
    set core [rect_area [$block getCoreArea] $dbu]
    set macro_area [dict get $counts macro_area]
    set final [expr {100.0 * [dict get $counts cell_area] / ($core - $macro_area)}]
    row "hrm_slice utilization, final" "none (56% at start)" \
      [format "%.1f%% (%.1f um2 of cells on %.1f um2 of core without macros)" $final [dict get $counts cell_area] \
        [expr {$core - $macro_area}]] info $file
    if {[catch {read_block $slice_start_db} start_block]} {
      unmeasured "hrm_slice utilization at start" "[join $start_utilization { to }]%" $slice_start_db $start_block
    } else {
      set start_counts [count_cells $start_block]
      set start [expr {100.0 * ([dict get $start_counts cell_area] + [dict get $start_counts macro_area]) / $core}]
      lassign $start_utilization low high
      row "hrm_slice utilization at start" "$low to $high%" \
        [format "%.1f%% (cells and macros of the scan netlist on the final core)" $start] \
        [verdict [expr {$start >= $low && $start <= $high}]] "$slice_start_db, $file"
    }
  }

  # CHANNELS
  if {$level eq "hrm_top"} {
    set boxes {}
    foreach name $partitions {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        break
      }
      dict set boxes $name [$inst getBBox]
    }
    if {[dict size $boxes] != 4} {
      unmeasured "hrm_top channels between partitions" "<= $channel_limit um" $file "not four partitions"
    } else {
      set widths {}
      set ok 1
      foreach {left right} {u_slice0 u_slice1 u_slice2 u_slice3} {
        set width [expr {double([[dict get $boxes $right] xMin] - [[dict get $boxes $left] xMax]) / $dbu}]
        lappend widths [format "%s-%s %.2f" $left $right $width]
        set ok [expr {$ok && $width > 0 && $width <= $channel_limit}]
      }
      foreach {upper lower} {u_slice0 u_slice2 u_slice1 u_slice3} {
        set width [expr {double([[dict get $boxes $upper] yMin] - [[dict get $boxes $lower] yMax]) / $dbu}]
        lappend widths [format "%s-%s %.2f" $upper $lower $width]
        set ok [expr {$ok && $width > 0 && $width <= $channel_limit}]
      }
      row "hrm_top channels between partitions" "<= $channel_limit um" "[join $widths {, }] um" [verdict $ok] $file
    }
  }
}

# CLOCK LATENCY AND SKEW
# Each level, mode and corner is timed in a session of its own. Skew is the
# spread of register clock latencies on one clock. A partition's registers are
# seen from the top as the arrival at its clk pin plus its own latency, taken
# from the partition's session in the same mode and corner.
file mkdir $out
write_clock_gate_libraries
set openroad [setting TARGETS_OPENROAD openroad]
set script [file normalize [info script]]
set jobs [setting TARGETS_JOBS 2]
set running {}
foreach mode {func shift} {
  foreach corner {slow fast} {
    foreach {level db spef} [list hrm_slice $slice_db $slice_spef hrm_top $top_db $top_spef] {
      file delete $out/clock_${level}_${mode}_$corner.result
      set ::env(TARGETS_SESSION_LEVEL) $level
      set ::env(TARGETS_SESSION_MODE) $mode
      set ::env(TARGETS_SESSION_CORNER) $corner
      set ::env(TARGETS_SESSION_DB) $db
      set ::env(TARGETS_SESSION_SPEF) $spef
      lappend running [open "|$openroad -no_init -no_splash -threads 1 -exit $script >& $out/clock_${level}_${mode}_$corner.log" w]
      if {[llength $running] >= $jobs} {
        catch {close [lindex $running 0]}
        set running [lrange $running 1 end]
      }
    }
  }
}
foreach channel $running {
  catch {close $channel}
}
unset ::env(TARGETS_SESSION_LEVEL) ::env(TARGETS_SESSION_MODE) ::env(TARGETS_SESSION_CORNER)

proc read_result {file} {
  set stream [open [need $file]]
  set result [read $stream]
  close $stream
  return $result
}

proc spread {times} {
  set low [expr {[tcl::mathfunc::min {*}$times] * 1e12}]
  set high [expr {[tcl::mathfunc::max {*}$times] * 1e12}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
  return [list $low $high $mean]
}

foreach mode {func shift} {
  foreach corner {slow fast} {
    set corner_name $library_corner($corner)
    set slice_source "$slice_db, $slice_spef"
    set top_source "$top_db, $top_spef"

    # Partition alone
    set inner ""
    if {[catch {read_result $out/clock_hrm_slice_${mode}_$corner.result} slice_result] || [dict size $slice_result] != 1} {
      unmeasured "hrm_slice $mode clock at $corner_name" none $out/clock_hrm_slice_${mode}_$corner.log "session failed"
    } else {
      dict for {clock facts} $slice_result {
        set inner [dict get $facts registers]
        lassign [spread $inner] low high mean
        row "hrm_slice $mode $clock at $corner_name" "none in the specification" \
          [format "latency %.1f to %.1f ps, mean %.1f, skew %.1f ps (%d registers)" $low $high $mean \
            [expr {$high - $low}] [llength $inner]] info $slice_source
      }
    }

    # Top, with the partitions behind their clk pins
    if {[catch {read_result $out/clock_hrm_top_${mode}_$corner.result} top_result] || ![dict size $top_result]} {
      unmeasured "hrm_top $mode clocks at $corner_name" none $out/clock_hrm_top_${mode}_$corner.log "session failed"
      continue
    }
    dict for {clock facts} $top_result {
      set parts {}
      set all_low ""
      set all_high ""
      if {[dict exists $facts registers]} {
        lassign [spread [dict get $facts registers]] low high mean
        lappend parts [format "top registers %.1f to %.1f ps, mean %.1f, skew %.1f ps (%d registers)" $low $high $mean \
          [expr {$high - $low}] [llength [dict get $facts registers]]]
        set all_low $low
        set all_high $high
      }
      if {[dict exists $facts partitions]} {
        set pins {}
        dict for {name arrival} [dict get $facts partitions] {
          lappend pins [format "%s %.1f" $name [expr {$arrival * 1e12}]]
          if {$inner ne ""} {
            lassign [spread $inner] low high mean
            set low [expr {$low + $arrival * 1e12}]
            set high [expr {$high + $arrival * 1e12}]
            set all_low [expr {$all_low eq "" ? $low : min($all_low, $low)}]
            set all_high [expr {$all_high eq "" ? $high : max($all_high, $high)}]
          }
        }
        lappend parts "clk pins [join $pins {, }] ps"
      }
      if {$all_low ne ""} {
        lappend parts [format "all registers %.1f to %.1f ps, skew %.1f ps" $all_low $all_high [expr {$all_high - $all_low}]]
      }
      row "hrm_top $mode $clock at $corner_name" "none in the specification" [join $parts "; "] info $top_source
    }
  }
}

# BENCH FIGURES
set logs [lsort [glob -nocomplain $bench/run.test=*.log]]
if {![llength $logs]} {
  unmeasured "workload results_per_kcycle" ">= $rate_limit" $bench "no bench run logs"
  unmeasured "largest box latency" "<= $box_latency_limit edges" $bench "no bench run logs"
} else {
  set rate ""
  set rate_source $bench/run.test=workload.log
  set latencies {}
  set missing {}
  foreach log $logs {
    set stream [open $log]
    set text [read $stream]
    close $stream
    if {[regexp {largest box latency (\d+) edges} $text -> edges]} {
      lappend latencies [list $edges [file tail $log]]
    } else {
      lappend missing [file tail $log]
    }
    if {$log eq $rate_source} {
      regexp -line {^FIGURE results_per_kcycle (\d+)} $text -> rate
    }
  }
  if {$rate eq ""} {
    unmeasured "workload results_per_kcycle" ">= $rate_limit" $rate_source "no FIGURE results_per_kcycle line"
  } else {
    row "workload results_per_kcycle" ">= $rate_limit" $rate [verdict [expr {$rate >= $rate_limit}]] $rate_source
  }
  if {[llength $missing]} {
    unmeasured "largest box latency" "<= $box_latency_limit edges" $bench "no SUMMARY latency in [join $missing {, }]"
  } else {
    lassign [lindex [lsort -integer -decreasing -index 0 $latencies] 0] worst worst_log
    row "largest box latency" "<= $box_latency_limit edges" "$worst edges ($worst_log, of [llength $latencies] runs)" \
      [verdict [expr {$worst <= $box_latency_limit}]] $bench
  }
}

# REPORT
set stream [open $out/summary.txt w]
foreach channel [list stdout $stream] {
  puts $channel [format "%-48s %-26s %-7s %s" target limit status "measured (source)"]
  foreach line $rows {
    lassign $line target limit measured status source
    puts $channel [format "%-48s %-26s %-7s %s (%s)" $target $limit $status $measured $source]
  }
  puts $channel ""
  puts $channel "Standard cells are all instances except macros, partitions, tap, fill and decap cells."
  puts $channel "Hold buffers are the cells named hold*, which repair_timing -hold inserts in every stage."
  puts $channel "Clock latencies are the mean of early and late arrival at each register clock pin, macros left out."
}
close $stream

if {$failed} {
  puts "targets: $failed of [llength $rows] rows failed or could not be measured"
  exit 1
}
puts "targets: [llength $rows] rows measured, none failed"
exit 0
