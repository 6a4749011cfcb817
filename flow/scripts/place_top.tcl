source [file join [file dirname [info script]] setup.tcl]

read_db $::env(RESULTS_DIR)/4_chains.odb
read_checked_sdc $::env(SDC_FILE)
set_flow_parasitics
set_flow_dont_use

# SLVT is left to timing repair. Buffering and electrical repair take the
# other flavours, to hold SLVT under a quarter of the cells.
set slvt [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt

# Under the case analysis on test_mode the resizer takes the reset and clock
# select nets behind it for constants and leaves them unbuffered (94 loads
# at 1.8 ns of slew). Buffering and electrical repair run with it free.
unset_case_analysis [get_ports test_mode]

# PORT BUFFERS
# Every lane bit gets one buffer at its pin, which then drives the four
# partition pins. Synthesis buffers go first, so the resizer buffers by
# placement.
remove_buffers
buffer_ports -inputs -outputs

set block [ord::get_db_block]
set core [$block getCoreArea]

# LANE DROPS
# Each lane bit feeds the same pin of all four partitions, and the south row
# is mirrored about x, so its lane pins lie on the south edge of the array,
# each straight below its north twin. Left to itself, the placer's timing
# repair buffered these nets before the channel repeaters were added and ran
# the south drops round the array through the east strip: in top-r12,
# trv_data[251] went from its port buffer at x 125 um to x 174 um in the
# north strip, down the east strip at x 215 um and back along the south strip
# to the pins at x 77 and 173 um, about 400 um of wire, and missed setup by
# 87.7 ps (top-s10). As the plan draws it, each bit is spread in the north
# strip to a drop buffer above each north pin, which drives that pin and a
# straight M7 drop over both rows to the twin pin in the south strip, cut by
# a relay in the row channel (LANE RELAYS below). The same
# drops detoured in the global route of probe top-g22, when the router gave
# M7 over the partitions half its tracks (top_sixth_pass.rst); the top's own
# abstract has since given them back. The lane pins stand 0.096 um apart, so
# the 0.972 um buffers are staggered over 36 rows. Over twelve rows they
# filled 85% of each row above the pins, and their switching current dropped
# VDD by 2.09% there on the sustained workload against the top's 1.8% (run
# top-s11 on top-r13); over 36 rows they fill 28%. The drop nets are held
# from buffering until placement ends, and the buffers are put back in their
# places after global placement.
set lane_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set north_y [expr {max([[[$block findInst u_slice0] getBBox] yMax], [[[$block findInst u_slice1] getBBox] yMax]) + $row_height}]
set lane_pin_pitch [ord::microns_to_dbu 0.096]
set lane_rows 36
set lane_cells {}
set lane_nets {}
set lane_bits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set pins [dict create]
  set pin_names {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] && [string match lane_* [[$iterm getMTerm] getName]]} {
      dict set pins [$inst getName] $iterm
      lappend pin_names [[$iterm getMTerm] getName]
    }
  }
  # The valid and box bits are each partition's own and stay with the
  # channel repeaters.
  if {[dict size $pins] < 2} {
    continue
  }
  if {[dict size $pins] != 4 || [llength [lsort -unique $pin_names]] != 1} {
    error "lane net [$net getName] feeds [dict size $pins] partition lane pins ($pin_names)"
  }
  foreach {north south} {u_slice0 u_slice2 u_slice1 u_slice3} {
    set north_pin [dict get $pins $north]
    set south_pin [dict get $pins $south]
    set box [$north_pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$north_y + (($x / $lane_pin_pitch) % $lane_rows) * $row_height}]
    set drop [odb::dbInst_create $block $lane_master lane_drop_$lane_bits]
    set drop_net [odb::dbNet_create $block lane_drop_net_$lane_bits]
    $north_pin disconnect
    $north_pin connect $drop_net
    $south_pin disconnect
    $south_pin connect $drop_net
    [$drop findITerm A] connect $net
    [$drop findITerm Y] connect $drop_net
    lappend lane_cells [list $drop [expr {$x - [[$drop getMaster] getWidth] / 2}] $y]
    $drop_net setDoNotTouch 1
    lappend lane_nets $drop_net
    incr lane_bits
  }
}
proc place_lane_cells {{status PLACED}} {
  global lane_cells
  foreach cell $lane_cells {
    lassign $cell inst x y
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
}
place_lane_cells
global_connect
puts "lane drops: $lane_bits drop buffers"
if {$lane_bits != 1152} {
  error "expected 1152 lane drops, found $lane_bits"
}

# LOCKUP LATCHES AT THE SCAN OUTPUTS
# The top's segment of each chain ends in a lockup latch, which opens on the
# falling edge and leaves the output path half a period against the 100 ps
# output budget, while the step from the chain's last flop into the latch
# has the whole period. The placer left scan_lockup_2 beside its last flop
# in the west column at (26, 236) um, and the output path carried 300 um of
# wire and five buffers to scan_out[2] on the east edge: 358 ps, 11.1 ps
# short at SS (top-s13). Each latch and the port buffer after it are held at
# their pin through global placement, as in the partition, so that the long
# wire falls on the flop-to-latch step; they are legalized with the rest.
proc scan_out_cells {bterm} {
  set cells {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend cells $inst
    if {[string match scan_lockup_* [$inst getName]]} {
      return $cells
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  error "scan output [$bterm getName] is not driven by a lockup latch through buffers"
}

set lockup_cells {}
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach inst [scan_out_cells $bterm] {
    set master [$inst getMaster]
    set cell_x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set cell_y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus FIRM
    lappend lockup_cells $inst
  }
}
puts "scan outputs: [llength $lockup_cells] lockup latches and port buffers held at their pins"
if {[llength [lsearch -all -glob [lmap inst $lockup_cells {$inst getName}] scan_lockup_*]] != 8} {
  error "expected 8 lockup latches at the scan outputs"
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
foreach inst $lockup_cells {
  $inst setPlacementStatus PLACED
}
# Held in place while the other cells are legalized with the channels
# blocked.
place_lane_cells FIRM

# NORTH STRIP UNITS
# The placer pulls the lane decode and its ready logic towards the south-row
# pins that they feed, out over the array. Cells of the lane and prune units
# are moved back into the north strip at the nearest point, where their
# inputs arrive, and the long wire south is left to the channel repeaters.
set north_bottom [[[$block findInst u_slice0] getBBox] yMax]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^u_(lanes|prune)/} [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set y [expr {min(max([$box yMin], $north_bottom), [$core yMax] - [$box getDY])}]
  if {$y != [$box yMin]} {
    $inst setLocation [$box xMin] $y
    incr moved
    set moved_cells([$inst getName]) 1
  }
}
puts "north strip units: $moved cells moved"

# The placer's timing repair buffered these cells' nets where the cells
# stood, and its buffers stay behind: a prune answer of u_slice2 ran from
# its gate in the north strip through buffers left in the south strip and
# the west column and back, crossing the row channel twice (-411.4 ps at
# global route, make signoff of 39c034e). Buffer chains that leave a moved
# cell, or that feed only moved cells, are taken out, and electrical repair
# buffers these nets again from where the cells now stand.
proc placement_buffer {inst} {
  return [expr {[regexp {(^|/)place[0-9]+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}]
}
proc marked {inst} {
  global moved_cells stale_buffers
  set name [$inst getName]
  return [expr {[info exists moved_cells($name)] || [info exists stale_buffers($name)]}]
}
array set stale_buffers {}
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![placement_buffer $inst] || [info exists stale_buffers([$inst getName])]} {
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    if {$input_net eq "NULL" || $output_net eq "NULL"} {
      continue
    }
    set driver [$input_net getFirstOutput]
    set from_moved [expr {$driver ne "NULL" && [marked [$driver getInst]]}]
    set loads 0
    set moved_loads 0
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        if {[marked [$iterm getInst]]} {
          incr moved_loads
        }
      }
    }
    set to_moved [expr {$loads > 0 && $moved_loads == $loads && [llength [$output_net getBTerms]] == 0}]
    if {$from_moved || $to_moved} {
      set stale_buffers([$inst getName]) 1
      set changed 1
    }
  }
}
# Taken out in the database, since remove_buffers strips every buffer when
# one of its names does not match.
set removed 0
foreach name [array names stale_buffers] {
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if {[llength [$output_net getBTerms]] > 0} {
    continue
  }
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  incr removed
}
puts "north strip units: $removed placement buffers left behind taken out"

# PORT RESET COPIES
# Each port group gates its readies and valids with its own copy of the
# reset synchronizer's third stage. The placer leaves a copy between sync_n
# in the west column and its gates, so each copy and its test bypass mux are
# moved to the middle of the gates that they feed. The copy's input comes
# from sync_n, which has a whole axi_clk cycle for the wire.
proc reset_copy_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[[$iterm getMTerm] getName] in {SI SE}} {
      continue
    } elseif {[string match *reset_sync/* [$inst getName]] && $output ne "NULL"} {
      lappend loads {*}[reset_copy_loads [$output getNet]]
    } else {
      lappend loads $inst
    }
  }
  return $loads
}

set reset_copies 0
foreach inst [$block getInsts] {
  if {![string match *reset_sync/g_port*copy_n* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm QN]
  if {$output eq "NULL"} {
    set output [$inst findITerm Q]
  }
  set moving [list $inst]
  foreach iterm [[$output getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [string match *reset_sync/* [$load getName]] && [$load findITerm Y] ne "NULL"} {
      lappend moving $load
    }
  }
  set loads [reset_copy_loads [$output getNet]]
  if {[llength $loads] == 0} {
    error "reset copy [$inst getName] drives no gate"
  }
  set x_sum 0
  set y_sum 0
  foreach load $loads {
    lassign [$load getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  set x [expr {$x_sum / [llength $loads]}]
  set y [expr {$y_sum / [llength $loads]}]
  foreach cell $moving {
    $cell setLocation $x $y
  }
  incr reset_copies
}
puts "port reset copies: $reset_copies placed beside their gates"
if {$reset_copies != 6} {
  error "expected 6 port reset copies, found $reset_copies"
}

# PARTITION OUTPUT BUFFERS
# A partition output is driven by a small cell inside the partition, about
# 2.6 ps per fF at SS in its view, so u_slice1/rec_valid took 430.8 ps to
# drive 43.6 fF of wire to the south strip (run top-r6). Every output whose
# net reaches more than 20 um from its pin gets a buffer at the pin, on the
# partition side of the net, so that the original net with its name and loads
# is driven by the buffer. The legalizer puts the buffer on the nearest row
# outside the partition.
set pin_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
set pin_buffer_reach [ord::microns_to_dbu 20]
set pin_buffers 0
foreach partition [$block getInsts] {
  if {![[$partition getMaster] isBlock]} {
    continue
  }
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set reach 0
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      if {$term eq $iterm} {
        continue
      }
      set box [$term getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
      set reach [expr {max($reach, $distance)}]
    }
    if {$reach <= $pin_buffer_reach} {
      continue
    }
    set buffer [odb::dbInst_create $block $pin_buffer_master partition_pin_buffer_$pin_buffers]
    set pin_net [odb::dbNet_create $block partition_pin_net_$pin_buffers]
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm A] connect $pin_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    incr pin_buffers
  }
}
puts "partition output buffers: $pin_buffers"


# Cells are legalized while the channels are still blocked, because the
# global placer leaves a few inside them, up to half the array from a free
# row. Every legalization gets that reach. The channels are then opened to
# repeaters.
set displacement {2000 400}
detailed_placement -max_displacement $displacement
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
place_lane_cells

# LANE RELAYS
# Extracted, the top's M7 reads 20 ohm/um and 0.22 fF/um, not the figures
# above: the drop of trv_data[497] carried 60.9 fF and reached the south pin
# with 374.6 ps of slew at SS (top-r13), and the partition's BUFx6f input
# buffer then took about 95 ps, which the partition view, written at an
# ideal input transition, does not carry; flat timing read the lane bits into
# u_slice3 50.0 ps short (top-r14). Each drop is therefore cut in the row
# channel, straight below its north pin: the drop buffer drives the north pin
# and about 105 um of M7 to a relay, and the relay the other half to
# the south pin. The relays are staggered over the channel's rows as the drop
# buffers are over the north strip, and their nets are held from buffering
# until placement ends, like the drop nets. A BUFx6f relay drove its 36.8 fF
# in 81.0 ps and left 164.9 ps of slew at the south pin (trv_data[537] at SS,
# top-e5 read with the partition views that carry the derates and a check
# per input slew), which those views charge to the partition; the relay is
# therefore a BUFx12f.
set relay_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
set relay_bottom [[[$block findInst u_slice2] getBBox] yMax]
set relay_top [[[$block findInst u_slice0] getBBox] yMin]
set relay_rows {}
foreach row [$block getRows] {
  set row_y [lindex [$row getOrigin] 1]
  if {$row_y >= $relay_bottom && $row_y + $row_height <= $relay_top} {
    lappend relay_rows $row_y
  }
}
set relay_rows [lsort -integer -unique $relay_rows]
if {[llength $relay_rows] < 12} {
  error "lane relays: the row channel holds [llength $relay_rows] rows"
}
set relays 0
set lane_relay_nets {}
foreach drop_net $lane_nets {
  set south_pin ""
  foreach iterm [$drop_net getITerms] {
    set inst [$iterm getInst]
    if {[lsearch -exact {u_slice2 u_slice3} [$inst getName]] >= 0} {
      set south_pin $iterm
    }
  }
  if {$south_pin eq ""} {
    error "lane relays: [$drop_net getName] reaches no south partition pin"
  }
  set box [$south_pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [lindex $relay_rows [expr {($x / $lane_pin_pitch) % [llength $relay_rows]}]]
  set relay [odb::dbInst_create $block $relay_master lane_relay_$relays]
  set relay_net [odb::dbNet_create $block lane_relay_net_$relays]
  $drop_net setDoNotTouch 0
  $south_pin disconnect
  $south_pin connect $relay_net
  [$relay findITerm A] connect $drop_net
  $drop_net setDoNotTouch 1
  [$relay findITerm Y] connect $relay_net
  $relay setLocation [expr {$x - [$relay_master getWidth] / 2}] $y
  $relay setPlacementStatus PLACED
  $relay_net setDoNotTouch 1
  lappend lane_relay_nets $relay_net
  incr relays
}
set lane_nets [concat $lane_nets $lane_relay_nets]
global_connect
puts "lane relays: $relays in [llength $relay_rows] channel rows"
if {$relays != 1152} {
  error "expected 1152 lane relays, found $relays"
}
estimate_parasitics -placement

# CHANNEL REPEATERS
# A net that crosses the row channel gets a repeater there for each
# partition pin that it feeds on the far side, straight above or below that
# pin, so that the wire runs on M7 without turning. Other far loads share one
# repeater in line with them. The resizer would drop its own repeaters over
# the partitions, up to 50 um from the nearest row. Clock nets are left to
# the tree. A repeater drives about 100 um of M7, so it starts at BUFx4.
#
# Loads in the west column and the east strip cross no partition and get no
# repeater, since repeaters there put two extra buffers on launch and reset
# paths that run down the west column.
set channel_bottom [[[$block findInst u_slice2] getBBox] yMax]
set channel_top [[[$block findInst u_slice0] getBBox] yMin]
set channel_y [expr {($channel_bottom + $channel_top) / 2}]
set array_left [[[$block findInst u_slice0] getBBox] xMin]
set array_right [[[$block findInst u_slice1] getBBox] xMax]
set repeater_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
set repeaters 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set driver_y ""
  set loads {}
  set clock 0
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[string match *dbITerm* $term]} {
      if {[[$term getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
      }
      set drives [$term isOutputSignal]
    } else {
      set drives [expr {[$term getIoType] eq "INPUT"}]
    }
    if {$drives} {
      set driver_y $y
    } else {
      lappend loads [list $term $x $y]
    }
  }
  if {$clock || $driver_y eq "" || ($driver_y > $channel_bottom && $driver_y < $channel_top)} {
    continue
  }
  set groups {}
  set cells {}
  set x_sum 0
  foreach load $loads {
    lassign $load term x y
    if {!(($driver_y >= $channel_top && $y <= $channel_bottom) || ($driver_y <= $channel_bottom && $y >= $channel_top))} {
      continue
    }
    if {$x < $array_left || $x > $array_right} {
      continue
    }
    # A port must keep the net of its own name, so nets that reach a port
    # across the channel are left to the resizer.
    if {[string match *dbBTerm* $term]} {
      set groups {}
      set cells {}
      break
    }
    if {[[[$term getInst] getMaster] isBlock]} {
      lappend groups [list $x [list $term]]
    } else {
      lappend cells $term
      incr x_sum $x
    }
  }
  if {[llength $cells]} {
    lappend groups [list [expr {$x_sum / [llength $cells]}] $cells]
  }
  foreach group $groups {
    lassign $group x far
    set repeater [odb::dbInst_create $block $repeater_master channel_repeater_$repeaters]
    set far_net [odb::dbNet_create $block channel_net_$repeaters]
    foreach term $far {
      $term disconnect
      $term connect $far_net
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $far_net
    $repeater setLocation $x $channel_y
    $repeater setPlacementStatus PLACED
    incr repeaters
  }
}
puts "channel repeaters: $repeaters"
global_connect
detailed_placement -max_displacement $displacement
estimate_parasitics -placement

# ELECTRICAL REPAIR
# Partition pins carry no slew limit of their own, so the kit's limit is set
# on the design to keep the wires into them in hand.
set_max_transition 320 [current_design]
repair_design
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  repair_tie_fanout -separation 2 [get_lib_pins */[join $tie /]]
}
set_case_analysis 0 [get_ports test_mode]

# DETAILED PLACEMENT
detailed_placement -max_displacement $displacement
optimize_mirroring
estimate_parasitics -placement

# SETUP REPAIR
unset_dont_use $slvt
set_flow_dont_use
# Buffer removal is skipped, or the channel repeaters go again and leave
# 200 um of wire on one driver. Legalizing the repair buffers moves some of
# them far from where the resizer put them, so slew and capacitance are
# repaired once more after.
repair_timing -setup -setup_margin 0 -skip_buffer_removal
detailed_placement -max_displacement $displacement
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $displacement
check_placement -verbose
global_connect
estimate_parasitics -placement

# The drop nets are left free for the repair of the later stages.
foreach net $lane_nets {
  $net setDoNotTouch 0
}
write_db $::env(RESULTS_DIR)/5_place.odb

# REPORTS
set reports $::env(REPORTS_DIR)
report_worst_slack -max > $reports/5_place_setup.txt
report_tns >> $reports/5_place_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/5_place_setup.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $reports/5_place_setup.txt

# NAMED PATHS
# Lane inputs to the partitions, the ready register, both halves of the
# prune answer and the writer outputs, each with its worst path.
proc register_inputs {cells} {
  set pins {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[llength [get_pins -quiet $name/CLK]] && [llength [get_pins -quiet $name/D]]} {
      lappend pins [get_pins $name/D]
    }
  }
  return $pins
}

set ready_registers [register_inputs [get_fanin -to [get_ports trv_ready*] -startpoints_only -only_cells]]
set prune_registers [register_inputs [get_fanin -to [get_ports prune_*] -startpoints_only -only_cells]]
set named_paths [list \
  lanes      [list -from [get_ports {trv_valid* trv_data*}] -to [get_pins {u_slice*/lane_*}]] \
  ready_in   [list -from [get_ports {trv_valid* trv_data*}] -to $ready_registers] \
  ready_occ  [list -from [get_pins {u_slice*/fifo_count* u_slice*/box_count*}] -to $ready_registers] \
  prune_in   [list -from [get_pins {u_slice*/prune_*}] -to $prune_registers] \
  prune_out  [list -to [get_ports prune_*]] \
  writer_out [list -to [get_ports {rbw_valid* rbw_warp* rbw_reg* rbw_mask* rbw_data*}]] \
]
set summary [open $reports/5_place_named.txt w]
set details [open $reports/5_place_paths.txt w]
foreach {name selection} $named_paths {
  set path [lindex [find_timing_paths -path_delay max {*}$selection] 0]
  if {$path eq ""} {
    error "no timing path for $name"
  }
  set line [format "%-11s slack %8.1f ps  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $summary $line
  puts $line
  puts $details "==== $name"
  close $details
  report_checks -path_delay max {*}$selection -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $reports/5_place_paths.txt
  set details [open $reports/5_place_paths.txt a]
}
close $summary
close $details

report_design_area
report_worst_slack -max
report_tns
