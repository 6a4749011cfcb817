source [file join [file dirname [info script]] setup.tcl]

read_db $::env(RESULTS_DIR)/6_final.odb

# The SDC is read without its driving cells, because write_timing_model would
# fold the clock driver into every arc, and a level above would read hold
# from a view about 25 ps better than flat timing. It is read without its
# port loads too: the level above gives its own wires, and once this session
# has timed the block, write_timing_model counts the SDC's port loads into
# the view (4 fF more on each input pin and, on the outputs, some 32 ps more
# clock-to-output at the slow corner than this session's own path; probe
# vfix qa against qe).
set sdc_copy $::env(OBJECTS_DIR)/views_$flow_corner.sdc
set source [open $::env(SDC_FILE)]
set copy [open $sdc_copy w]
foreach line [split [read $source] \n] {
  set command [lindex [split [string trim $line]] 0]
  if {$command ni {set_driving_cell set_load}} {
    puts $copy $line
  }
}
close $source
close $copy
set ::clock_tree_built 1
read_spef $::env(RESULTS_DIR)/6_final.spef
# The SDC follows the extraction, as in sign-off (see setup_corners.tcl).
read_checked_sdc $sdc_copy

set views $::env(RESULTS_DIR)/views
file mkdir $views
set raw_model $::env(OBJECTS_DIR)/views_$flow_corner.lib

# INPUT CHECKS WITH DERATES AND INPUT SLEW
# write_timing_model leaves the SDC's set_timing_derate out and writes each
# input's setup and hold check as one number at an ideal input transition.
# A level above then reads a path into this block better than flat timing
# does: by the derate's share of the paths inside (up to about 31 ps at the
# slow corner), and by what a slow edge at the pin costs the first cells
# (about 14 ps at 100 ps). Each check is rewritten here as a table over the
# input transition, from this block's own timing with the derates on:
#   check(slew) = check written + slack(no derate, ideal edge) - slack(derated, slew)
# where the slacks are the worst from that pin edge to the check's clock.
# Clock-to-output arcs are left as written: the level above derates them
# itself, since they are cell delays there.
# The slacks are taken before the model is written: once write_timing_model
# has run, this session's slacks at a changed input slew no longer agree
# with its model (0.2 to 0.7 ps apart on the partition, probe vfix p4).
set slews {1 25 50 100 200 400}

# The clocks that launch and capture the paths from each data input.
set launch_of [dict create]
set capture_of [dict create]
foreach port [all_inputs -no_clocks] {
  set name [get_name $port]
  foreach path [find_timing_paths -from $port -path_delay min_max -group_path_count 1] {
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    # An unclocked start or end (an input that only a synchronizer reads)
    # gives NULL, and such a path has no check to rewrite.
    if {$launch in {"" NULL} || $capture in {"" NULL}} { continue }
    set launch [get_name $launch]
    set capture [get_name $capture]
    if {![dict exists $launch_of $name] || [lsearch -exact [dict get $launch_of $name] $launch] < 0} {
      dict lappend launch_of $name $launch
    }
    if {![dict exists $capture_of $name] || [lsearch -exact [dict get $capture_of $name] $capture] < 0} {
      dict lappend capture_of $name $capture
    }
  }
}

# The inputs start at zero from their own clocks, so that a check and its
# slack add up to the same figure for all inputs of one clock (see below).
dict for {name clocks} $launch_of {
  set add {}
  foreach clock $clocks {
    set_input_delay 0 -clock [get_clocks $clock] {*}$add [get_ports $name]
    set add -add_delay
  }
}

# Worst slack from one pin edge to the checks of one clock, in ps. An input
# whose paths end at one clock reads its own slack; one with paths to
# several clocks is traced to each.
proc input_slack {name clock edge delay} {
  global capture_of
  set port [get_ports $name]
  if {[llength [dict get $capture_of $name]] == 1} {
    set slack [get_property $port slack_${delay}_$edge]
  } else {
    set slack ""
    foreach path [find_timing_paths -${edge}_from $port -to [get_clocks $clock] \
                    -path_delay $delay -group_path_count 1] {
      set s [get_property $path slack]
      if {$slack eq "" || $s < $slack} { set slack $s }
    }
  }
  if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e6} {
    return ""
  }
  return $slack
}

proc measure {} {
  global capture_of
  set result [dict create]
  dict for {name clocks} $capture_of {
    foreach clock $clocks {
      foreach edge {rise fall} {
        foreach delay {max min} {
          dict set result $name $clock $edge $delay [input_slack $name $clock $edge $delay]
        }
      }
    }
  }
  return $result
}

set data_inputs [get_ports [dict keys $capture_of]]
set derated [dict create]
foreach slew $slews {
  set_input_transition $slew $data_inputs
  dict set derated $slew [measure]
}
unset_timing_derate
set_input_transition 0 $data_inputs
set nominal [measure]

# CLOCK TO OUTPUT AT THE FAST CORNER
# write_timing_model gives each output one clock-to-output arc, from the
# longest path, and this OpenSTA reads no second arc for hold (Liberty's
# min_delay_flag). The shortest path is shorter by the spread of the pins' capacitance
# ranges and slews (9.4 ps nominal at FF on rec_slot[4] of the partition),
# and where several registers reach an output by 92 ps (fifo_count[2]), so a
# level above read hold through the view that much better than flat timing
# (the capture miss of top-e9: +3.6 ps through the view, -2.5 ps flat). The fast view, where hold binds, therefore gives
# each output edge its shortest path: its tables move by the shortest less
# the longest arrival measured here, at the same load and without derates.
# The slow and typical views keep the longest path, where setup binds.
set output_shift [dict create]
if {$flow_corner eq "fast"} {
  foreach port [all_outputs] {
    set name [get_name $port]
    foreach clock [all_clocks] {
      foreach launch {rise fall} {
        foreach edge {rise fall} {
          set times {}
          foreach delay {max min} {
            set end [lindex [find_timing_paths -${launch}_from $clock -${edge}_to $port -path_delay $delay \
                               -group_path_count 1 -endpoint_path_count 1 -unconstrained] 0]
            if {$end ne ""} {
              lappend times [sta::time_sta_ui [[$end path] arrival]]
            }
          }
          if {[llength $times] == 2} {
            dict set output_shift $name [get_name $clock] $launch $edge [expr {[lindex $times 1] - [lindex $times 0]}]
          }
        }
      }
    }
  }
}

write_timing_model -library_name $::env(DESIGN_NAME)_$flow_corner -cell_name $::env(DESIGN_NAME) $raw_model

proc clock_of_port {name} {
  foreach c [all_clocks] {
    foreach s [get_property $c sources] {
      if {[get_name $s] eq $name} { return [get_name $c] }
    }
  }
  error "views: no clock has its source on $name"
}

proc slack_of {table name clock edge delay} {
  set missing "views: the model has a $delay check of $name ($edge) against $clock, which no timed path of this session reaches"
  if {![dict exists $table $name $clock $edge $delay]} { error $missing }
  set slack [dict get $table $name $clock $edge $delay]
  if {$slack eq ""} { error $missing }
  return $slack
}

# The rewritten model. A check is only rewritten where the model and this
# session agree on it: check written + slack (no derate, ideal edge) must be
# the same figure for every check of one type and clock (the clock's setup or
# hold relation less its uncertainty, with the inputs at zero). A check that
# stands apart stops the stage.
set model_in [open $raw_model]
set text [split [read $model_in] \n]
close $model_in
set out_path $views/$::env(DESIGN_NAME)_$flow_corner.lib
set report_path $::env(REPORTS_DIR)/7_views_${flow_corner}_checks.txt
set out [open $out_path w]
set report [open $report_path w]
puts $report "# $::env(DESIGN_NAME) $flow_corner: input checks rewritten with derates and input slew (views.tcl)"
puts $report "# pin clock type edge written slack_nominal then check at input slew [join $slews {, }] ps"
set template_written 0
set pin ""
set related ""
set type ""
set sums [dict create]
set rewritten 0
set shift_max 0
set shift_min 1e9
set pending_edge ""
set index [join [lmap s $slews {format %.5f $s}] ", "]
set delay_table ""
set moved 0
set moved_least 0
set moved_most 0
set unlaunched {}
foreach line $text {
  if {!$template_written && [regexp {^\s*lu_table_template\(} $line]} {
    puts $out "  lu_table_template(input_slew_check) \{"
    puts $out "    variable_1 : constrained_pin_transition;"
    puts $out "    index_1(\"$index\");"
    puts $out "  \}"
    set template_written 1
  }
  if {[regexp {^\s*pin\("(.+)"\)} $line -> pin]} {}
  if {[regexp {^\s*related_pin\s*:\s*"(.+)"} $line -> related]} {}
  if {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {}
  if {$flow_corner eq "fast" && $type in {rising_edge falling_edge}
      && [regexp {^\s*cell_(rise|fall)\(} $line -> delay_table]} {
    puts $out $line
    continue
  }
  if {$delay_table ne "" && [regexp {^(\s*)values\("([^"]*)"\);} $line -> indent numbers]} {
    set launch [expr {$type eq "rising_edge" ? "rise" : "fall"}]
    set clock [clock_of_port $related]
    if {![dict exists $output_shift $pin $clock $launch $delay_table]} {
      error "views: the model has a $delay_table arc to $pin from the $launch edge of $clock, which no timed path of this session reaches"
    }
    set shift [dict get $output_shift $pin $clock $launch $delay_table]
    if {$shift > 0.05} {
      error "views: $pin $delay_table: the shortest path is [format %.3f $shift] ps longer than the longest"
    }
    set values [lmap v [split $numbers ,] {format %.5f [expr {[string trim $v] + $shift}]}]
    puts $out "${indent}values(\"[join $values {,}]\");"
    if {$moved == 0} {
      set moved_least $shift
      set moved_most $shift
    }
    set moved_least [expr {min($moved_least, $shift)}]
    set moved_most [expr {max($moved_most, $shift)}]
    incr moved
    set delay_table ""
    continue
  }
  if {[regexp {^\s*(rise|fall)_constraint\(} $line] && $type ni {setup_rising hold_rising}} {
    error "views: $pin has a $type check, which this script does not rewrite"
  }
  # An input that no clock launches (at the top, mbist_en, which reaches
  # only a synchronizer and has no input delay) keeps its checks as written.
  if {[regexp {^\s*(rise|fall)_constraint\(scalar\) \{} $line] && ![dict exists $launch_of $pin]} {
    if {[lsearch -exact $unlaunched $pin] < 0} {
      lappend unlaunched $pin
    }
    puts $out $line
    continue
  }
  if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{} $line -> indent pending_edge]} {
    puts $out "$indent${pending_edge}_constraint(input_slew_check) \{"
    continue
  }
  if {$pending_edge ne ""} {
    if {![regexp {^(\s*)values\("([-0-9.eE+]+)"\);} $line -> indent written]} {
      error "views: $pin $type $pending_edge: no scalar value after its constraint line"
    }
    set delay [expr {$type eq "setup_rising" ? "max" : "min"}]
    set sign [expr {$delay eq "max" ? 1 : -1}]
    set clock [clock_of_port $related]
    set nominal_slack [slack_of $nominal $pin $clock $pending_edge $delay]
    dict lappend sums [list $type $clock [dict get $launch_of $pin]] [list $pin $pending_edge [expr {$written + $nominal_slack}]]
    set values {}
    foreach slew $slews {
      set d_slack [slack_of [dict get $derated $slew] $pin $clock $pending_edge $delay]
      set check [expr {$written + $nominal_slack - $d_slack}]
      lappend values [format %.5f $check]
      if {$slew == [lindex $slews 0]} {
        set shift [expr {$check - $written}]
        set shift_max [expr {max($shift_max, $shift)}]
        set shift_min [expr {min($shift_min, $shift)}]
      }
    }
    puts $out "$indent  index_1(\"$index\");"
    puts $out "${indent}values(\"[join $values {, }]\");"
    puts $report "$pin $related $type $pending_edge $written $nominal_slack [join $values { }]"
    incr rewritten
    set pending_edge ""
    continue
  }
  puts $out $line
}
if {[llength $unlaunched] > 0} {
  puts $report "# kept as written, no clock launches these inputs: [join $unlaunched { }]"
}
close $out
close $report

set apart {}
dict for {key members} $sums {
  set figures [lsort -real [lmap m $members {lindex $m 2}]]
  set median [lindex $figures [expr {[llength $figures] / 2}]]
  foreach m $members {
    if {abs([lindex $m 2] - $median) > 0.05} {
      lappend apart "[lindex $m 0] [lindex $m 1] $key: [format %.3f [lindex $m 2]] against [format %.3f $median]"
    }
  }
  puts "views: $key checks written + nominal slack = [format %.3f $median] ps on [llength $members] checks"
}
if {[llength $apart] > 0} {
  file delete $out_path
  error "views: the model and this session disagree on [llength $apart] checks:\n[join [lrange $apart 0 19] \n]"
}
if {$rewritten == 0} {
  file delete $out_path
  error "views: no input check found in the model"
}
puts [format "views: %d checks rewritten; at an ideal edge the derates move them by %.1f to %.1f ps" \
  $rewritten $shift_min $shift_max]
if {[llength $unlaunched] > 0} {
  puts "views: checks kept as written on [llength $unlaunched] inputs that no clock launches: [join $unlaunched { }]"
}
if {$flow_corner eq "fast"} {
  if {$moved == 0} {
    file delete $out_path
    error "views: no clock-to-output table found in the model"
  }
  puts [format "views: %d clock-to-output tables moved to the shortest path, by %.1f to %.1f ps" \
    $moved $moved_least $moved_most]
}

if {$flow_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
