source [file join [file dirname [info script]] setup_corners.tcl]

read_db $::env(RESULTS_DIR)/5_place.odb
read_checked_sdc $::env(SDC_FILE)
set_flow_parasitics
set_flow_dont_use
set block [ord::get_db_block]
set vt $::env(PRIMARY_VT_TAG)

# DESTINATION BANK CLOCK PINS
# The banks come off the top clock net before the tree and join its register
# tree after it, each through a buffer of its own, as in the partition.
set top_clock [$block findNet clk]
set bank_clocks {}
foreach iterm [$top_clock getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend bank_clocks $iterm
  }
}
foreach iterm $bank_clocks {
  $iterm disconnect
}

# The axi_clk flops hang on the output of the mux that the port feeds.
set axi_mux [[lindex [[[$block findBTerm axi_clk] getNet] getITerms] 0] getInst]
set axi_root [[$axi_mux findITerm Y] getNet]

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK MUXES
# The placer leaves the clock muxes beside the scan clock ports in the east,
# and the partition clk pins were then 330 to 360 ps from core_clk at the
# slow corner, with a tree built for the five mux inputs. Each
# partition's mux goes next to its clk pin, on the pin's side, and each top
# mux next to its functional clock port. Scan clocks then take the long wire,
# at their 5 ns period.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hrm_slice"} {
    continue
  }
  set pin [$inst findITerm clk]
  set mux [[[$pin getNet] getFirstOutput] getInst]
  lassign [center [$pin getBBox]] x y
  set box [$inst getBBox]
  if {$y > ([$box yMin] + [$box yMax]) / 2} {
    set y [expr {[$box yMax] + $row_height}]
  } else {
    set y [expr {[$box yMin] - 2 * $row_height}]
  }
  $mux setLocation $x $y
}
set core_left [expr {[[$block getCoreArea] xMin] + 2 * $row_height}]
foreach {port mux} [list core_clk [[$top_clock getFirstOutput] getInst] axi_clk $axi_mux] {
  lassign [center [[$block findBTerm $port] getBBox]] x y
  $mux setLocation $core_left $y
}
detailed_placement
estimate_parasitics -placement

# CLOCK TREE
# The tree builder stops at each clock mux. The partition clock nets have one
# sink each and are left unbuffered here, to be balanced below.
set clock_buffer BUFx12_ASAP7_75t_$vt
clock_tree_synthesis \
  -root_buf $clock_buffer \
  -buf_list [list $clock_buffer] \
  -sink_clustering_enable \
  -repair_clock_nets

# BANKS ON THE REGISTER TREE
set leaves {}
set pending [list $top_clock]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set is_leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    } else {
      set is_leaf 1
    }
  }
  set driver [$net getFirstOutput]
  if {$is_leaf && $driver ne "NULL"} {
    lappend leaves [list $net [center [[$driver getInst] getBBox]]]
  }
}

set bank_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$vt]
set bank_index 0
foreach iterm $bank_clocks {
  lassign [center [$iterm getBBox]] x y
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf net location
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_location $location
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block $bank_buffer_master bank_clock_buffer_$bank_index]
  $buffer setLocation {*}$best_location
  $buffer setPlacementStatus PLACED
  set bank_net [odb::dbNet_create $block bank_clock_$bank_index]
  $bank_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $bank_net
  $iterm connect $bank_net
  incr bank_index
  puts [format "clock: %s on %s through %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [$best getName] [$buffer getName] [ord::dbu_to_microns $best_distance]]
}
global_connect
estimate_parasitics -placement

# PARTITION INSERTION DELAY
# A partition's registers are clocked through its own tree, which its views
# give as the clock-tree path of the clk pin (min and max over its registers).
# The top registers are to meet them at the midpoint of that range. The top
# trees are delayed at their roots until they do, and the earlier partitions
# are delayed at their clk pins to meet the latest one. Only the slow corner
# is balanced, because cell delays at the two corners scale alike.
proc view_tree_delay {corner} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    if {[string match *hrm_slice_*.lib $lib]} {
      set stream [open $lib]
      set text [read $stream]
      close $stream
      set delays {}
      foreach side {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $side]
        if {![regexp $pattern $text -> delay]} {
          error "$lib has no ${side}_clock_tree_path on its clock pin"
        }
        lappend delays $delay
      }
      return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
    }
  }
  error "no partition view among the $corner libraries"
}

proc pin_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  return [sta::time_sta_ui [dict get $times core_clk $corner]]
}

set slices {u_slice0 u_slice1 u_slice2 u_slice3}
foreach corner {slow fast} {
  set tree_delay($corner) [view_tree_delay $corner]
}

proc partition_arrivals {corner} {
  global slices tree_delay
  set arrivals {}
  foreach slice $slices {
    dict set arrivals $slice [expr {[pin_arrival $slice/clk $corner] + $tree_delay($corner)}]
  }
  return $arrivals
}

proc report_balance {stage} {
  global slices tree_delay
  set file [open $::env(REPORTS_DIR)/${stage}_balance.txt w]
  foreach corner {slow fast} {
    set top [mean_clock_arrival core_clk $corner]
    puts $file [format "%s: top registers core_clk %.1f ps, axi_clk %.1f ps, partition tree %.1f ps" $corner \
      $top [mean_clock_arrival axi_clk $corner] $tree_delay($corner)]
    dict for {slice arrival} [partition_arrivals $corner] {
      puts $file [format "%s: %s clk pin %.1f ps, registers %.1f ps, %+.1f ps from the top registers" $corner \
        $slice [expr {$arrival - $tree_delay($corner)}] $arrival [expr {$arrival - $top}]]
    }
  }
  close $file
  puts [exec cat $::env(REPORTS_DIR)/${stage}_balance.txt]
}

report_balance 6_1_cts_before

# Delay buffers go on a clock net next to its driver. The first one is
# measured, and the rest of the gap is filled with as many more as that step
# gives. The net keeps its name and its loads.
set delay_master BUFx4_ASAP7_75t_$vt
set delay_count 0
proc delay_net {net} {
  global delay_master delay_count
  lassign [center [[[$net getFirstOutput] getInst] getBBox]] x y
  insert_buffer -buffer_cell $delay_master -net [get_nets [$net getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clock_delay -net_name clock_delay
  incr delay_count
}

proc delay_toward {net measure target} {
  set before [{*}$measure]
  if {$target - $before < 10.0} {
    return
  }
  delay_net $net
  estimate_parasitics -placement
  set after [{*}$measure]
  set step [expr {$after - $before}]
  if {$step <= 0} {
    error "a delay buffer on [$net getName] gave $step ps"
  }
  set count [expr {int(round(($target - $after) / $step))}]
  for {set index 0} {$index < $count} {incr index} {
    delay_net $net
  }
  estimate_parasitics -placement
  puts [format "clock: %s %.1f to %.1f ps against %.1f ps, %d buffers of %.1f ps" [$net getName] $before \
    [{*}$measure] $target [expr {$count + 1}] $step]
}

proc slice_arrival {slice} {
  return [dict get [partition_arrivals slow] $slice]
}

proc slice_clock_net {slice} {
  global block
  return [[[$block findInst $slice] findITerm clk] getNet]
}

# The partitions are first brought to the latest of them, and the core_clk
# tree to the partitions. Should the core_clk registers come later still, the
# partitions follow them. The axi_clk tree then meets the core_clk tree.
set target [tcl::mathfunc::max {*}[dict values [partition_arrivals slow]]]
foreach slice $slices {
  delay_toward [slice_clock_net $slice] [list slice_arrival $slice] $target
}
delay_toward $top_clock [list mean_clock_arrival core_clk slow] $target
set top [mean_clock_arrival core_clk slow]
foreach slice $slices {
  delay_toward [slice_clock_net $slice] [list slice_arrival $slice] $top
}
delay_toward $axi_root [list mean_clock_arrival axi_clk slow] $top
puts "clock: $delay_count delay buffers inserted"
report_balance 6_1_cts_balanced

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival at the top registers, so the
# SDC is read again now that the tree gives that arrival.
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
detailed_placement
estimate_parasitics -placement
report_stage 6_1_cts_tree

# TIMING REPAIR
# SLVT is kept for setup repair, so that the cap of a quarter of the cells
# is spent where it buys slack.
set slvt [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt
repair_design
unset_dont_use $slvt
set_flow_dont_use
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 40 -skip_buffer_removal
set_dont_use $slvt
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
unset_dont_use $slvt
set_flow_dont_use
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $::env(RESULTS_DIR)/6_1_cts.odb

# REPORTS
report_stage 6_1_cts
report_cts -out_file $::env(REPORTS_DIR)/6_1_cts_tree.txt
report_clock_tree 6_1_cts
report_balance 6_1_cts
report_clock_skew -setup -scenes slow -include_internal_latency >> $::env(REPORTS_DIR)/6_1_cts_balance.txt
report_clock_skew -hold -scenes fast -include_internal_latency >> $::env(REPORTS_DIR)/6_1_cts_balance.txt
