source [file join [file dirname [info script]] setup_corners.tcl]

# The incremental route runs in openroad processes of its own, started at the
# end of this script with ECO_ROUTE_ATTEMPT set (see INCREMENTAL ROUTE).
set route_attempt 0
if {[info exists ::env(ECO_ROUTE_ATTEMPT)]} {
  set route_attempt $::env(ECO_ROUTE_ATTEMPT)
}
if {$route_attempt > 0} {
  read_db $::env(RESULTS_DIR)/6_4_eco_placed.odb
} else {
  read_db $::env(RESULTS_DIR)/6_3_route.odb
}
set ::clock_tree_built 1
set_flow_parasitics
set_flow_dont_use
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# ROUTE ATTEMPT
# The router stops with DRT-1231 when one of its windows takes a pin of a net
# but finds none of the pin's access points inside the window. The net it
# names loses its wires, the database is written back and the attempt ends
# with code 3, so that the next attempt routes that net from scratch.
if {$route_attempt > 0} {
  source $::env(FASTROUTE_TCL)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  # A level may cap the router's iterations (ECO_ROUTE_END_ITER), as its
  # route stage does: at the top the last markers of top-e4 and top-e7 stood
  # through the router's 64 iterations, which took most of the ECO's time.
  set route_options {}
  if {[info exists ::env(ECO_ROUTE_END_ITER)]} {
    set route_options [list -droute_end_iter $::env(ECO_ROUTE_END_ITER)]
    puts "eco: the incremental route takes at most $::env(ECO_ROUTE_END_ITER) iterations"
  }
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/6_4_eco_drc.rpt -verbose 1 {*}$route_options} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    set blocked [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {[llength $blocked] == 0} {
      puts "eco: route attempt $route_attempt failed: $message"
      exit 1
    }
    foreach {line pin} $blocked {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ ""} $pin]]
      }
      set net [$iterm getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "eco: attempt $route_attempt stopped on DRT-1231 at $pin, net [$net getName] loses its wires"
    }
    write_db $::env(RESULTS_DIR)/6_4_eco_placed.odb
    exit 3
  }
  # Markers that the router leaves stay in the database, as the route stage
  # leaves them, and the sign-off's routing check judges them. The ECO of
  # top-r16 (top-e4) stopped here on one short between a V6 landing and the
  # top's M6 obstruction at u_slice0's west edge, which 60 stubborn-tile
  # iterations did not clear, and left no database to sign off.
  set remaining [lindex [regexp -all -inline {Number of violations = (\d+)} $log] end]
  if {$remaining ne "" && $remaining > 0} {
    puts "eco: the incremental route ends with $remaining violations, listed in $reports/6_4_eco_drc.rpt"
  }
  check_placement -verbose
  global_connect
  write_db $::env(RESULTS_DIR)/6_4_eco.odb
  read_extracted_parasitics $::env(OBJECTS_DIR)/6_4_eco.spef
  read_checked_sdc $::env(SDC_FILE)
  report_stage 6_4_eco
  exit 0
}

# The route stage's extraction is read back, because extracting here would
# drop the router's patches from every wire before the database is written.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_3_route.spef
}
# The SDC follows the extraction, as in sign-off, so that the port delays'
# reference register is chosen on the routed clock wires (see
# setup_corners.tcl).
read_checked_sdc $::env(SDC_FILE)
# A level that times its test modes by allowances in the flow
# (hold_allowance.tcl) sets them here too, so that no swap or hold repair
# below judges hold by func alone (ECO_HOLD_ALLOWANCE=1).
# Such a level's flow SDC also times the paths from scan_en and into the scan
# inputs on core_clk, which no sign-off mode does (see hold_allowance.tcl).
# They missed setup by up to 109 ps in this stage at the top (top-e9), where
# they counted as the block's worst setup and among the endpoints short of
# the aim that the swaps and the repair below work on. This session leaves
# them out of setup, as the hold repair at the top does.
proc exclude_scan_setup {} {
  if {[llength [info procs scan_setup_ends]] == 0} {
    return
  }
  set_false_path -setup -from [get_ports scan_en]
  set_false_path -setup -to [scan_setup_ends]
}
if {[info exists ::env(ECO_HOLD_ALLOWANCE)] && $::env(ECO_HOLD_ALLOWANCE)} {
  source [file join [file dirname [info script]] hold_allowance.tcl]
  set_hold_allowances
  exclude_scan_setup
}
# Setup is aimed ECO_SETUP_MARGIN ps above zero (0 unless the level sets
# it), since sign-off extracts the wires itself and read the top's lane bits
# 3.2 ps short where this stage saw them met (top-r14, top-s13).
set setup_aim [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
report_stage 6_4_eco_before
set setup_misses [sta::endpoint_violation_count max]
set hold_misses [sta::endpoint_violation_count min]
puts "eco: $setup_misses setup and $hold_misses hold endpoints miss on the routed database"

# THRESHOLD SWAPS
# The kit's three threshold families share every cell outline and pin shape,
# so a cell can change family on the routed block without a new route. The
# cells of each missing path, its end register included, are tried one
# family faster for setup (R, L, SL) or one slower for hold, and a swap is
# kept where the worst and total slack of both kinds do not get worse and the
# path's own slack improves. Hold is aimed 8 ps above zero, because sign-off
# reads 2.7 ps less hold on the partition than this stage does (-2.8 against
# -0.1 ps, run slice-s10). As for repair below, more than 100 missing
# endpoints are left to the earlier stages.
set families {R L SL}

# The masters before any swap, so that a cell whose outline changed (a
# shorter hold buffer) has its nets routed again even when the swap came
# before the connections are recorded below.
set swap_masters [dict create]
foreach inst [$block getInsts] {
  dict set swap_masters [$inst getName] [$inst getMaster]
}

# Clock tree cells are left alone, because a swap there moves every sink
# below them.
proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc family_swap {step inst} {
  global families
  if {[clock_cell $inst]} {
    return ""
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem family]} {
    return ""
  }
  set index [expr {[lsearch $families $family] + $step}]
  if {$index < 0 || $index >= [llength $families]} {
    return ""
  }
  return [[ord::get_db] findMaster $stem[lindex $families $index]]
}

# Hold buffers one delay step shorter (HB4xp67 to HB1xp67), for setup paths
# that carry more hold delay than their hold needs.
proc shorter_hold_cell {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^HB([2-4])xp67(_ASAP7_75t_\w+)$} $master -> size family]} {
    return ""
  }
  return [[ord::get_db] findMaster HB[expr {$size - 1}]xp67$family]
}

# Worst hold slack through a cell's outputs, in ps.
proc output_hold_slack {inst} {
  set worst inf
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc swap_score {} {
  return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min] \
    [sta::total_negative_slack_cmd max] [sta::total_negative_slack_cmd min] \
    [sta::max_slew_violation_count]]
}

proc endpoint_slack {name side} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_ports $name]
  }
  return [[lindex [find_timing_paths -to $pins -path_delay $side -endpoint_path_count 1] 0] slack]
}

# Buffers in order of drive strength, for the hold sizing after repair.
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

proc smaller_buffer {inst} {
  global buffer_sizes
  if {[clock_cell $inst]} {
    return ""
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUFx\w+)(_ASAP7_75t_\w+)$} $master -> size family]} {
    return ""
  }
  set index [lsearch $buffer_sizes $size]
  if {$index <= 0} {
    return ""
  }
  return [[ord::get_db] findMaster [lindex $buffer_sizes [expr {$index - 1}]]$family]
}

proc short_endpoints {side margin} {
  return [llength [find_timing_paths -path_delay $side -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $margin]]
}

# Each path's cells are tried with the master that the chooser (a command
# prefix) gives. The paths are read before the first swap, which frees them.
# find_timing_paths takes its slack limit in the SDC's unit (ps).
proc swap_paths {side margin chooser} {
  set paths {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 100 -endpoint_path_count 1 \
      -slack_max $margin] {
    set insts {}
    foreach pin [[$end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && [lsearch -exact $insts [$iterm getInst]] < 0} {
        lappend insts [$iterm getInst]
      }
    }
    lappend paths [list [get_full_name [[$end vertex] pin]] $insts]
  }
  set kept 0
  foreach path $paths {
    lassign $path endpoint insts
    foreach inst $insts {
      set master [{*}$chooser $inst]
      if {$master eq ""} {
        continue
      }
      lassign [swap_score] setup hold setup_total hold_total slews
      set slack [endpoint_slack $endpoint $side]
      if {$::hold_cell_steps} {
        set through [output_hold_slack $inst]
      }
      set old [$inst getMaster]
      $inst swapMaster $master
      lassign [swap_score] new_setup new_hold new_setup_total new_hold_total new_slews
      set new_slack [endpoint_slack $endpoint $side]
      # A setup swap also keeps the hold of every path through the cell at
      # the 8 ps aim or where it was: the worst and total hold alone let a
      # shorter hold buffer on a lane net take a partition pin's hold to zero.
      set hold_kept [expr {!$::hold_cell_steps || $side eq "min" || [output_hold_slack $inst] >= min($through, 8)}]
      if {$new_slack > $slack && $new_setup >= min($setup, 0) && $new_hold >= min($hold, 0) && $hold_kept
          && $new_setup_total >= $setup_total && $new_hold_total >= $hold_total && $new_slews <= $slews} {
        incr kept
      } else {
        $inst swapMaster $old
      }
    }
  }
  return $kept
}

# The setup swaps take the worst 100 endpoints in one round, one family step
# a cell. A level can allow more missing endpoints (ECO_SWAP_ENDPOINTS) and
# more rounds (ECO_SWAP_ROUNDS), so that a cell can go from R to SL.
set swap_endpoints [expr {[info exists ::env(ECO_SWAP_ENDPOINTS)] ? $::env(ECO_SWAP_ENDPOINTS) : 100}]
set swap_rounds [expr {[info exists ::env(ECO_SWAP_ROUNDS)] ? $::env(ECO_SWAP_ROUNDS) : 1}]
# Where a level asks for it (ECO_HOLD_CELL_STEPS=1), each round first takes
# hold buffers on the missing paths one delay step down where the hold of
# every path through them allows it, then swaps thresholds.
# A shorter hold buffer is a narrower cell with its pins elsewhere, so its
# nets are routed again below, and the steps are taken only where the round
# repairs (ECO_REPAIR is not 0). Written with swaps alone, the stepped cells
# of run top-e2 lost their wires' ends and sign-off read 62 lane bits short
# by up to 25.5 ps.
set repair_allowed [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR)}]
set hold_cell_steps [expr {$repair_allowed && [info exists ::env(ECO_HOLD_CELL_STEPS)] && $::env(ECO_HOLD_CELL_STEPS)}]
set cell_steps 0
proc setup_short_count {aim} {
  if {$aim > 0} {
    return [short_endpoints max $aim]
  }
  return [sta::endpoint_violation_count max]
}
set swaps 0
set setup_short [setup_short_count $setup_aim]
if {$setup_short > 0 && $setup_short <= $swap_endpoints} {
  for {set round 0} {$round < $swap_rounds} {incr round} {
    set step 0
    if {$hold_cell_steps} {
      set stepped [swap_paths max $setup_aim shorter_hold_cell]
      incr cell_steps $stepped
      incr step $stepped
    }
    incr step [swap_paths max $setup_aim {family_swap 1}]
    incr swaps $step
    if {$step == 0} {
      break
    }
  }
}
if {$hold_misses <= 100 && [short_endpoints min 8] > 0} {
  incr swaps [swap_paths min 8 {family_swap -1}]
}
set setup_misses [sta::endpoint_violation_count max]
set hold_misses [sta::endpoint_violation_count min]
puts "eco: $swaps threshold swaps ($cell_steps of them hold buffers a delay step down), then $setup_misses setup and $hold_misses hold endpoints miss"

# A round on the routed block takes only the last few setup misses. With more
# than 100 endpoints failing, the cause lies before routing and setup is left
# to the earlier stages.
set setup_short [setup_short_count $setup_aim]
set repair_setup [expr {$setup_short > 0 && $setup_short <= 100}]
puts "eco: $setup_short setup endpoints below $setup_aim ps"

# Slew and capacitance are repaired on the routed wires where a level asks
# for it (ECO_REPAIR_DESIGN=1): the top's writer nets, buffered on global
# route estimates, reached 0.44 ns of slew at SS against 0.32 ns once routed
# (top-s13).
set repair_electrical [expr {[info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN)
  && ([sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0)}]
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"

# Hold is repaired wherever it is short of the swaps' 8 ps aim, since sign-off
# reads the partition's hold 2.7 ps worse than this stage.
set hold_short [short_endpoints min 8]
puts "eco: $hold_short hold endpoints below 8 ps"

# ROUTER MARKERS
# Nets that the route stage's last iteration left in a marker lose their
# wires below and are routed again with the changed nets: top-r14 ended its
# 30 iterations with one M4 spacing marker between u_writer/net7294 and the
# obstruction of u_slice2, and sign-off reported it (top-s13).
set marker_nets {}
set marker_report $reports/6_3_route_drc.rpt
if {[file exists $marker_report]} {
  set stream [open $marker_report]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $stream]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
      error "eco: the route report names net $name, which the database does not hold"
    }
    if {[lsearch -exact $marker_nets [$net getName]] < 0} {
      lappend marker_nets [$net getName]
    }
  }
  close $stream
}
puts "eco: [llength $marker_nets] nets in router markers of the route stage"

if {!$repair_setup && $hold_short == 0 && !$repair_electrical && [llength $marker_nets] == 0 && $cell_steps == 0} {
  puts "eco: nothing to repair here, the database is written with its swaps"
  write_db $::env(RESULTS_DIR)/6_4_eco.odb
  report_stage 6_4_eco
  exit
}

# ECO_REPAIR=0 passes the routed database on unchanged, for a run whose
# incremental route does not converge. The misses above stand.
if {[info exists ::env(ECO_REPAIR)] && !$::env(ECO_REPAIR)} {
  puts "eco: repair switched off (ECO_REPAIR=0), the database is written with its swaps"
  write_db $::env(RESULTS_DIR)/6_4_eco.odb
  report_stage 6_4_eco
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
if {$repair_electrical} {
  set slvt [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use $slvt
  repair_design
  unset_dont_use $slvt
  set_flow_dont_use
  puts "eco: after repair_design [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
}
if {$repair_setup} {
  repair_timing -setup -setup_margin $setup_aim -max_passes 5 \
    -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
}
# Hold buffers take no SLVT, which is kept for setup.
if {$hold_short > 0} {
  set slvt [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use $slvt
  # At the top, hold is repaired as in the tree and global-route stages
  # (repair_hold_on_branches, hold_allowance.tcl): the nets from a lane port
  # to its drops take no hold buffer, so that each buffer delays only the
  # partition pin that needs it, and the scan paths, which no sign-off mode
  # times at the core period, are left out of the setup guard. Until the
  # eleventh pass the drop and relay nets were held here instead, after hold
  # repair had put three BUFx2 on a drop net of 200 um (top-e3); the drops
  # end at a relay after about 105 um since the tenth pass.
  if {[llength [info procs repair_hold_on_branches]] > 0} {
    # It takes the scan paths' setup exceptions off when it ends.
    repair_hold_on_branches -hold_margin 10 -skip_pin_swap -skip_buffer_removal
    exclude_scan_setup
  } else {
    repair_timing -hold -hold_margin 10 -skip_pin_swap -skip_buffer_removal
  }
  unset_dont_use $slvt
  set_flow_dont_use

  # A hold buffer costs about 33 ps of setup at SS, more than the scan inputs'
  # paths to the lane register have left, so repair stops short of the margin
  # there (RSZ-0064). The buffers of each path still short of 8 ps are then
  # taken down one drive strength a round, which moves hold a few ps a step.
  set sized 0
  for {set round 0} {$round < 4} {incr round} {
    set step [swap_paths min 8 smaller_buffer]
    if {$step == 0} {
      break
    }
    incr sized $step
  }
  puts "eco: $sized buffers taken down a drive strength for hold"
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

# ENDPOINTS LEFT SHORT
# The endpoints that the swaps and the repair leave under their aims, on
# this session's parasitics (extracted, with the repaired nets estimated),
# are listed, so that a run record can name them before sign-off reads them.
set short_list [open $reports/6_4_eco_short.txt w]
foreach {side aim} [list max $setup_aim min 8] {
  set ends [find_timing_paths -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -slack_max $aim]
  puts "eco: after repair [llength $ends] [expr {$side eq "max" ? "setup" : "hold"}] endpoints below $aim ps"
  foreach end $ends {
    puts $short_list [format "%s %-60s %8.1f" $side [get_full_name [[$end vertex] pin]] \
      [get_property $end slack]]
  }
}
close $short_list

# INCREMENTAL ROUTE
set outline_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $swap_masters $name]} {
    continue
  }
  set old [dict get $swap_masters $name]
  if {[$old getWidth] != [[$inst getMaster] getWidth]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set outline_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_record $net]
      && [lsearch -exact $marker_nets $name] < 0 && ![dict exists $outline_nets $name]} {
    continue
  }
  lappend changed $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] nets to route again"
set listing [open $reports/6_4_eco_nets.txt w]
puts $listing [join $changed \n]
close $listing
global_route -end_incremental -congestion_report_file $reports/6_4_eco_congestion.rpt
write_db $::env(RESULTS_DIR)/6_4_eco_placed.odb

# The detailed router keeps its own copy of the design after its first call
# in a session, and a later call does not see wires removed in the database
# since. A second call in this session therefore stopped on the same pin
# again (run slice-e2), so each attempt is an openroad process of its own.
for {set attempt 1} {$attempt <= 4} {incr attempt} {
  set failed [catch {exec env ECO_ROUTE_ATTEMPT=$attempt $::env(OPENROAD_EXE) -exit -no_init -no_splash \
    -threads [ord::thread_count] [info script] >@ stdout 2>@ stderr} message options]
  if {!$failed} {
    exit
  }
  set code [lindex [dict get $options -errorcode] 2]
  if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS" || $code != 3} {
    error "eco: route attempt $attempt failed: $message"
  }
}
error "eco: the incremental route still stops on DRT-1231 after [incr attempt -1] attempts"
