source [file join [file dirname [info script]] setup_corners.tcl]
source [file join [file dirname [info script]] hold_allowance.tcl]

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

source [file join [file dirname [info script]] clock_balance.tcl]

# The axi_clk flops hang on the output of the mux that the port feeds.
set axi_root [axi_mux_output $block]

# CLOCK MUXES
# Every clock mux stands at one root where the row and column channels
# cross, so that the functional clocks and the scan clocks each reach all
# six muxes together. Whatever balances the trees then comes after the
# muxes and holds in every mode. In the first routed top the partition muxes
# stood at their clk pins and the axi_clk balance sat after its mux while
# the core_clk tree had its first levels before the mux, so in shift and
# capture scan_clk0 reached the axi_clk registers 0.5 ns after the core_clk
# registers.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set north_row [[$block findInst u_slice0] getBBox]
set south_row [[$block findInst u_slice3] getBBox]
set root_x [expr {([$north_row xMax] + [$south_row xMin]) / 2}]
set root_y [expr {([$north_row yMin] + [$south_row yMax]) / 2}]
set mux_cells {}
foreach inst [$block getInsts] {
  if {[string match *clock_mux/* [$inst getName]] && ![string match BUF* [[$inst getMaster] getName]]} {
    lappend mux_cells $inst
  }
}
set offset [expr {-[llength $mux_cells] / 2}]
foreach inst $mux_cells {
  $inst setLocation $root_x [expr {$root_y + $offset * $row_height}]
  incr offset
}
puts "clock: [llength $mux_cells] mux cells at the root"

# SCAN CLOCKS
# Each scan clock runs from its port buffer to a tree buffer at the root,
# which drives its mux inputs there, and its nets are held from repair with
# the tree's. Repair had led scan_clk0 to the axi_clk mux through three wire
# buffers, 0.3 ns after it reached the core_clk mux (top-r5).
proc mux_loads {net chain_name} {
  upvar $chain_name chain
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend chain $inst
      lappend loads {*}[mux_loads [[$inst findITerm Y] getNet] chain]
    } elseif {[string match *clock_mux/* [$inst getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set root_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_$vt]
foreach bterm [$block getBTerms] {
  if {![string match scan_clk* [$bterm getName]]} {
    continue
  }
  set port_buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  $port_buffer swapMaster $root_master
  set source [[$port_buffer findITerm Y] getNet]
  set chain {}
  set loads [mux_loads $source chain]
  set buffer [odb::dbInst_create $block $root_master [$bterm getName]_root_buffer]
  $buffer setLocation $root_x [expr {$root_y + $offset * $row_height}]
  $buffer setPlacementStatus PLACED
  incr offset
  set root_net [odb::dbNet_create $block [$bterm getName]_root]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $root_net
  foreach inst [lreverse $chain] {
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
  $source setSigType CLOCK
  $root_net setSigType CLOCK
  puts "clock: [$bterm getName] drives [llength $loads] mux inputs through [$buffer getName]"
}

detailed_placement

# The tree builder moved muxes that were only placed: in top-r5 the output
# cell of the axi_clk mux stood by its port and that of the core_clk mux
# 16 um from the root. Once legal they are made FIRM.
foreach inst $mux_cells {
  $inst setPlacementStatus FIRM
}
estimate_parasitics -placement

# FUNCTIONAL CLOCK PORTS
# core_clk and axi_clk came into the block unbuffered, so the driver outside
# drove 120 um of wire to the muxes at the root. Each now gets a BUFx16f at
# its pin.
foreach name {core_clk axi_clk} {
  set bterm [$block findBTerm $name]
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  lassign [center [$bterm getBBox]] x y
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_$vt -load_pins $loads \
    -location [list [ord::dbu_to_microns [expr {$x + 2 * $row_height}]] [ord::dbu_to_microns $y]] \
    -buffer_name ${name}_port_buffer -net_name ${name}_port
}
foreach net [$block getNets] {
  if {[string match *_port* [$net getName]] && [string match *clk* [$net getName]]} {
    $net setSigType CLOCK
  }
}

# TOP CLOCK TRUNKS
# Each partition clock, each strip of top registers and the axi_clk
# registers get a trunk of their own from the root: a BUFx16f at the root,
# a repeater where the route leaves the row channel, and a buffer at the far
# end (the partition's clk pin, or the middle of the strip's registers). The
# tree builder then works only below the strip buffers. In top-c16 it built
# one tree for all top registers from the middle of the array, 5 to 6 levels
# deep, and the leaf balance put 562 delay buffers on its leaves.
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$vt]
set array_box {}
foreach slice $slices {
  set box [[$block findInst $slice] getBBox]
  lappend array_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set array_box [list \
  [tcl::mathfunc::min {*}[lmap box $array_box {lindex $box 0}]] \
  [tcl::mathfunc::min {*}[lmap box $array_box {lindex $box 1}]] \
  [tcl::mathfunc::max {*}[lmap box $array_box {lindex $box 2}]] \
  [tcl::mathfunc::max {*}[lmap box $array_box {lindex $box 3}]]]

proc strip_of {x y} {
  global array_box
  lassign $array_box left bottom right top
  if {$x < $left} {
    return west
  } elseif {$y > $top} {
    return north
  } elseif {$y < $bottom} {
    return south
  }
  return east
}

# The load nearest the centroid of a group, as a legal spot for its buffer.
proc group_center {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [center [[$iterm getInst] getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  set count [llength $xs]
  set mean_x [expr {[tcl::mathop::+ {*}$xs] / $count}]
  set mean_y [expr {[tcl::mathop::+ {*}$ys] / $count}]
  set best {}
  set best_distance inf
  foreach x $xs y $ys {
    set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
    if {$distance < $best_distance} {
      set best [list $x $y]
      set best_distance $distance
    }
  }
  return $best
}

proc place_buffer {name master x y} {
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A trunk from the driver of NET to LOADS at (x, y): a root buffer, a corner
# repeater in the row channel when both legs are long, and an end buffer.
# Returns the end buffer.
proc build_trunk {name net loads x y} {
  global block trunk_master root_x root_y upright_trunks
  foreach iterm $loads {
    $iterm disconnect
  }
  set root_buffer [place_buffer ${name}_root $trunk_master $root_x $root_y]
  [$root_buffer findITerm A] connect $net
  set trunk [odb::dbNet_create $block $name]
  [$root_buffer findITerm Y] connect $trunk
  set across [expr {abs($x - $root_x)}]
  set along [expr {abs($y - $root_y)}]
  if {$across > [ord::microns_to_dbu 40] && $along > [ord::microns_to_dbu 40]} {
    set corner [place_buffer ${name}_corner $trunk_master $x $root_y]
    [$corner findITerm A] connect $trunk
    set trunk [odb::dbNet_create $block ${name}_leg]
    [$corner findITerm Y] connect $trunk
    lappend upright_trunks [$trunk getName]
  } elseif {$along > $across} {
    lappend upright_trunks [$trunk getName]
  }
  set end_buffer [place_buffer ${name}_end $trunk_master $x $y]
  [$end_buffer findITerm A] connect $trunk
  set end_net [odb::dbNet_create $block ${name}_end]
  [$end_buffer findITerm Y] connect $end_net
  foreach iterm $loads {
    $iterm connect $end_net
  }
  return $end_buffer
}

# Partition clk pins. The end buffer sits in the strip just outside the pin.
set upright_trunks {}
foreach slice $slices {
  set pin [[$block findInst $slice] findITerm clk]
  lassign [center [$pin getBBox]] x y
  if {$y > $root_y} {
    set y [expr {$y + 2 * $row_height}]
  } else {
    set y [expr {$y - 2 * $row_height}]
  }
  build_trunk ${slice}_clock_trunk [$pin getNet] [list $pin] $x $y
}

# Clock gates stand among their registers, so that only the gated tree lies
# after them. In top-p15 the writer's hold gates stood in the west column
# 117 to 205 um from the middle of their registers.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set loads {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] > 0} {
      lassign [group_center $loads] x y
      $inst setLocation $x $y
    }
  }
}

# GATED REGISTERS ON TWO SIDES
# A writer hold gate clocks its slot registers in the west column and its
# data registers in the south or north strip, 100 um and more apart, and the
# tree builder put both kinds on one leaf net: hold_clk[3] reached slot_q[5]
# at x 24 um from a leaf buffer at x 119 um with 155.7 ps of slew at TT
# against 60 ps (top-r15, sign-off top-s14). Such a gate is copied once for
# each further strip that its registers lie in: the copy takes the same
# clock, enable and test enable, clocks that strip's registers and stands
# among them, and is a branch of the balance like any gate. A buffer in front
# of each strip's share instead, with the gate's own output left to the
# ICGx1, made those branches 60 to 190 ps later than the rest (probe
# top-c30).
set gate_copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gclk [[$inst findITerm GCLK] getNet]
  set groups [dict create]
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [center [[$iterm getInst] getBBox]] x y
      dict lappend groups [strip_of $x $y] $iterm
    }
  }
  if {[dict size $groups] < 2} {
    continue
  }
  # The gate keeps its largest share.
  set kept ""
  dict for {strip loads} $groups {
    if {$kept eq "" || [llength $loads] > [llength [dict get $groups $kept]]} {
      set kept $strip
    }
  }
  dict for {strip loads} $groups {
    if {$strip eq $kept} {
      lassign [group_center $loads] x y
      $inst setLocation $x $y
      continue
    }
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_$strip]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block [$gclk getName]_$strip]
    [$copy findITerm GCLK] connect $net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    lassign [group_center $loads] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr gate_copies
    puts "clock: [$inst getName] copied for its [llength $loads] registers in the $strip strip"
  }
}
global_connect
puts "clock: $gate_copies clock gate copies"

# Strips of top registers. Each strip has a trunk to its ungated registers
# and a second end buffer for its clock gates, so that the delay that the
# registers need can be put in front of their strip buffer alone.
set strip_registers {}
set strip_gates {}
foreach iterm [$top_clock getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [center [[$iterm getInst] getBBox]] x y
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    dict lappend strip_gates [strip_of $x $y] $iterm
  } else {
    dict lappend strip_registers [strip_of $x $y] $iterm
  }
}
set tree_nets {}
dict for {strip loads} $strip_registers {
  set buffer [build_trunk clock_${strip} $top_clock $loads {*}[group_center $loads]]
  lappend tree_nets [[$buffer findITerm Y] getNet]
  puts "clock: $strip strip, [llength $loads] registers"
}
# The gates of a strip lie up to 120 um apart, so the net from their end
# buffer is built as a tree too. Unbuffered, it gave the prune answer gates
# 98 ps at the tree stage and 76 ps more after global route (top-c17).
dict for {strip loads} $strip_gates {
  set buffer [build_trunk clock_${strip}_gates $top_clock $loads {*}[group_center $loads]]
  lappend tree_nets [[$buffer findITerm Y] getNet]
  puts "clock: $strip strip, [llength $loads] clock gates"
}

# axi_clk registers
set axi_loads {}
foreach iterm [$axi_root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend axi_loads $iterm
  }
}
# The port reset copies stand beside the port groups that they gate, up to
# 200 um from the other axi_clk registers in the north-west corner. On one
# tree the builder hung them on leaf nets from that corner, which reached
# them with 92 to 137 ps of slew at TT against 60 ps (top-r14, top-s13).
# A register more than 60 um from the group's middle gets a trunk of its own
# instead, shared with far registers within 40 um of the first, and each is
# a branch of the balance.
set axi_middle [group_center $axi_loads]
set far_groups {}
set near_loads {}
foreach iterm $axi_loads {
  lassign [center [[$iterm getInst] getBBox]] x y
  if {abs($x - [lindex $axi_middle 0]) + abs($y - [lindex $axi_middle 1]) <= [ord::microns_to_dbu 60]} {
    lappend near_loads $iterm
    continue
  }
  set joined 0
  for {set index 0} {$index < [llength $far_groups]} {incr index} {
    lassign [center [[[lindex $far_groups $index 0] getInst] getBBox]] first_x first_y
    if {abs($x - $first_x) + abs($y - $first_y) <= [ord::microns_to_dbu 40]} {
      lset far_groups $index [concat [lindex $far_groups $index] [list $iterm]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend far_groups [list $iterm]
  }
}
set axi_buffer [build_trunk axi_clock_trunk $axi_root $near_loads {*}[group_center $near_loads]]
lappend tree_nets [[$axi_buffer findITerm Y] getNet]
set far_index 0
foreach group $far_groups {
  set buffer [build_trunk axi_clock_trunk_far_$far_index $axi_root $group {*}[group_center $group]]
  if {[llength $group] > 1} {
    lappend tree_nets [[$buffer findITerm Y] getNet]
  }
  puts "clock: axi_clk trunk [$buffer getName] for [join [lmap iterm $group {[$iterm getInst] getName}] {, }]"
  incr far_index
}
puts "clock: axi_clk registers, [llength $near_loads] near and [expr {[llength $axi_loads] - [llength $near_loads]}] on $far_index far trunks"

foreach net [$block getNets] {
  if {[string match *clock_trunk* [$net getName]] || [string match clock_* [$net getName]]} {
    $net setSigType CLOCK
  }
}

# The trunks that run north or south over the array take double spacing,
# where there is room. Those along the row channel keep the default rule:
# global route dropped the rule there to relieve congestion (GRT-0273 on
# eight of them in probe top-g18), which left them slower than the tree
# stage had estimated. The width stays at the default: the kit allows only
# rectangles on M2 to M7 and only the widths of its width table, and the
# router's double-width jogs and via landings on these trunks left 81 Rect
# Only markers on M2, M4 and M5 (routed top-r8).
create_ndr -name clock_trunk -spacing {*2}
foreach name $upright_trunks {
  assign_ndr -ndr clock_trunk -net $name
}

foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[$inst findITerm GCLK] getNet]
  }
}
detailed_placement
estimate_parasitics -placement

# CLOCK TREE
# Only the nets below the strip buffers and the clock gates are built. Leaf
# clusters are kept small for the clock slew of 60 ps at the typical corner,
# which long leaf nets missed at up to 152 ps.
set tree_names {}
foreach net $tree_nets {
  lappend tree_names [$net getName]
}
set clock_buffer BUFx12_ASAP7_75t_$vt
clock_tree_synthesis \
  -clk_nets [join $tree_names] \
  -root_buf $clock_buffer \
  -buf_list [list $clock_buffer] \
  -sink_clustering_enable \
  -sink_clustering_size 12 \
  -sink_clustering_max_diameter 25

# BANKS ON THE REGISTER TREE
# Each bank takes its clock one level above the nearest leaf that clocks
# registers, through a BUFx12. On the leaf itself through a BUFx4 the banks
# came 59 to 71 ps after the mean of the registers (run top-c17).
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
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    } elseif {![string match ICG* $master]} {
      set is_leaf 1
    }
  }
  set driver [$net getFirstOutput]
  if {$is_leaf && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set parent [[[$driver getInst] findITerm A] getNet]
    lappend leaves [list $parent [center [[$driver getInst] getBBox]]]
  }
}

set bank_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_$vt]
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

balance_mux_inputs

# BRANCH BALANCE
# The partition registers come through their own tree, so the top's branches
# are brought to them, or all to the latest branch, at the far ends of the
# trunks.
report_balance 6_1_cts_before
balance_branches [trunk_branches]
report_balance 6_1_cts_balanced
lassign [arrival_percentile 0.95] earliest percentile latest
puts [format "clock: top registers %.1f to %.1f ps, 95%% by %.1f ps" $earliest $latest $percentile]

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival at the top registers, so the
# SDC is read again now that the tree gives that arrival, once the wires are
# estimated (see setup_corners.tcl).
set ::clock_tree_built 1
detailed_placement
estimate_parasitics -placement
read_checked_sdc $::env(SDC_FILE)
report_stage 6_1_cts_tree

# TIMING REPAIR
# Repair leaves the balanced tree alone. In the first routed top it put
# wire buffers on leaf nets and on partition clock nets after the balance.
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    incr clock_nets
  }
}
puts "clock: $clock_nets clock nets held from repair"

# SLVT is kept for setup repair, so that the cap of a quarter of the cells
# is spent where it buys slack.
set slvt [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt
repair_design
unset_dont_use $slvt
set_flow_dont_use
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 40 -skip_buffer_removal
set_dont_use $slvt
repair_hold_on_branches -hold_margin 10 -max_buffer_percent 20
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
