source [file join [file dirname [info script]] setup_corners.tcl]

read_db $::env(RESULTS_DIR)/5_place.odb
read_checked_sdc $::env(SDC_FILE)
set_flow_parasitics
set_flow_dont_use
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# SRAM CLOCK PINS
# Left on the clock net, the SRAMs get a macro tree of their own and are
# clocked well ahead of the flops, which costs hold buffers on every input.
# Their pins come off the net here and join the register tree once it is built.
set sram_clocks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_clocks $iterm
  }
}
foreach iterm $sram_clocks {
  $iterm disconnect
}

# CLOCK TREE
set clock_buffer BUFx12_ASAP7_75t_$::env(PRIMARY_VT_TAG)
clock_tree_synthesis \
  -root_buf $clock_buffer \
  -buf_list [list $clock_buffer] \
  -sink_clustering_enable \
  -repair_clock_nets

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin joins the leaf net of the ungated tree whose driver is
# nearest to it. Gated branches are not followed, so the SRAMs stay on the
# free-running clock.
proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves {}
set pending [list $clock_net]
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

# Each SRAM gets a buffer of its own next to the leaf driver. Hung on the
# leaf directly, its pin and wire slowed the edge at the other sinks of that
# leaf past the 60 ps clock slew limit.
set sram_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
set sram_index 0
foreach iterm $sram_clocks {
  lassign [center [$iterm getBBox]] x y
  set best ""
  set best_location {}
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
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$sram_index]
  $buffer setLocation {*}$best_location
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block sram_clock_$sram_index]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  incr sram_index
  puts [format "clock: %s/%s on %s through %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [$buffer getName] [ord::dbu_to_microns $best_distance]]
}

# SCAN OUTPUTS
# A lockup latch ends each chain, and every port that switches needs a buffer.
# The port keeps the net of its own name, or the netlist ties the latch
# output and the buffer output together under the port's name. The buffer is
# a BUFx8, because the next partition's scan input lies across a channel:
# with the 29 fF that the routed top shows on these pins, a BUFx4 missed the
# 200 ps shift budget by 31.4 ps at SS (run slice-s13).
set scan_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
set scan_index 0
foreach bterm [$block getBTerms] {
  if {![string match "scan_out*" [$bterm getName]]} {
    continue
  }
  set latch_net [$bterm getNet]
  set driver [$latch_net getFirstOutput]
  set buffer [odb::dbInst_create $block $scan_buffer_master scan_out_buffer_$scan_index]
  $buffer setLocation {*}[center [[$driver getInst] getBBox]]
  $buffer setPlacementStatus PLACED
  $bterm disconnect
  $latch_net rename scan_lockup_out_$scan_index
  set port_net [odb::dbNet_create $block [$bterm getName]]
  $bterm connect $port_net
  [$buffer findITerm A] connect $latch_net
  [$buffer findITerm Y] connect $port_net
  incr scan_index
}
global_connect

# LANE VALID AND BOX REGISTERS
# The lane inputs are timed from the mean clock arrival, which lies at the
# lane register behind its clock gate, but the valid and box bits are
# captured by free-running flops that the tree clocks about 38 ps earlier.
# Through an input buffer and two gates they missed setup by up to 13.4 ps
# at SS after the ECO stage (lane_valid[3], make signoff of 39c034e), with
# 63 to 81 ps of setup after the valid flops, 29 ps after the box flops and
# at least 54 ps of hold into either. A BUFx4 in front of their clock pins,
# one on each leaf net that clocks them, moves their edge back by about
# 20 ps.
set skewed [dict create]
foreach cell [get_cells {landed_valid* landed_box*}] {
  foreach pin [get_pins -of_objects $cell] {
    if {[string match */CLK [get_full_name $pin]]} {
      dict lappend skewed [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
}
set skew_flops [llength [concat {*}[dict values $skewed]]]
if {$skew_flops != 8} {
  error "expected 8 lane valid and box registers, found $skew_flops"
}
set skew_buffers 0
dict for {net pins} $skewed {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_$::env(PRIMARY_VT_TAG) -load_pins $pins \
    -buffer_name lane_valid_skew_$skew_buffers -net_name lane_valid_skew_net_$skew_buffers
  incr skew_buffers
}
puts "clock: $skew_flops lane valid and box registers behind $skew_buffers skew buffers"

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers, so the SDC
# is read again now that the tree gives that arrival. It is read once the
# wires are estimated, because at_mean_arrival picks its reference register
# from the clock arrivals of that moment (see setup_corners.tcl).
set ::clock_tree_built 1
detailed_placement
estimate_parasitics -placement
read_checked_sdc $::env(SDC_FILE)
report_stage 6_1_cts_tree

# TIMING REPAIR
# Setup keeps 20 ps in hand, which routing took back in run slice-r5. Hold
# is repaired with a margin of 10 ps, because a partition's hold reads a few
# ps worse in flat timing of the top than alone.
repair_design
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 40
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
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
