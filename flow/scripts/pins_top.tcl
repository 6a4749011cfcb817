proc bus {name width {from 0}} {
  set bits {}
  for {set i $from} {$i < $from + $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Spread the ports evenly along one die edge between two coordinates, in list order.
proc place_edge_pins {ports edge layer from to} {
  global die_width die_height
  set count [llength $ports]
  set step [expr {($to - $from) / max($count - 1, 1)}]
  set tech [ord::get_db_tech]
  set width [expr {double([[$tech findLayer $layer] getWidth]) / [$tech getDbUnitsPerMicron]}]
  set depth 0.4
  set position $from
  foreach port $ports {
    switch $edge {
      north {set location [list $position [expr {$die_height - $depth / 2}]]; set size [list $width $depth]}
      south {set location [list $position [expr {$depth / 2}]]; set size [list $width $depth]}
      west  {set location [list [expr {$depth / 2}] $position]; set size [list $depth $width]}
      east  {set location [list [expr {$die_width - $depth / 2}] $position]; set size [list $depth $width]}
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc prune_ports {slice} {
  return [concat "prune_valid\[$slice\]" "prune_skip\[$slice\]" \
    [bus prune_ray 10 [expr {10 * $slice}]] [bus prune_tag 8 [expr {8 * $slice}]]]
}

proc pin_x {pin} {
  set box [[[ord::get_db_block] findITerm $pin] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Midway between the pins of u_slice0 and u_slice1 that the port feeds.
proc midway {pin} {
  return [expr {([pin_x u_slice0/$pin] + [pin_x u_slice1/$pin]) / 2}]
}

proc place_north_pin {port x} {
  global die_height
  place_pin -pin_name $port -layer M5 -location [list $x $die_height] -pin_size {0.024 0.4} -force_to_die_boundary
}

proc write_port_ports {port} {
  return [concat "rbw_valid\[$port\]" "rbw_ready\[$port\]" [bus rbw_warp 6 [expr {6 * $port}]] \
    [bus rbw_reg 8 [expr {8 * $port}]] [bus rbw_mask 16 [expr {16 * $port}]] [bus rbw_data 512 [expr {512 * $port}]]]
}

suppress_message PPL 70
set pin_inset 0.5

# NORTH: TRAVERSAL LANES AND PRUNE ANSWERS
# Each lane pin lies midway between the two north-row pins that its buffer
# drives, so the spread runs half east and half west. The partition keeps the
# same order on its edge, so the lane pins take every other M5 track too.
set lane_west $die_width
set lane_east 0
for {set bit 0} {$bit < 576} {incr bit} {
  set x [midway "lane_data\[$bit\]"]
  place_north_pin "trv_data\[$bit\]" $x
  set lane_west [expr {min($lane_west, $x)}]
  set lane_east [expr {max($lane_east, $x)}]
}
set pin_pitch 0.096
for {set lane 0} {$lane < 4} {incr lane} {
  set x [midway "lane_valid\[$lane\]"]
  place_north_pin "trv_valid\[$lane\]" $x
  place_north_pin "trv_ready\[$lane\]" [expr {$x - 4 * $pin_pitch}]
  set lane_west [expr {min($lane_west, $x - 4 * $pin_pitch)}]
}

# Answers of the west column leave just west of the lanes, and those of the
# east column right above the prune pins of u_slice1.
set prune_step [expr {2 * $pin_pitch}]
set west_answers [concat [prune_ports 0] [prune_ports 2]]
set east_answers [concat [prune_ports 1] [prune_ports 3]]
set west_end [expr {$lane_west - 4 * $pin_pitch}]
place_edge_pins $west_answers north M5 [expr {$west_end - $prune_step * ([llength $west_answers] - 1)}] $west_end
set east_start [expr {max([pin_x u_slice1/prune_valid], $lane_east + 4 * $pin_pitch)}]
place_edge_pins $east_answers north M5 $east_start [expr {$east_start + $prune_step * ([llength $east_answers] - 1)}]

# SOUTH: REGISTER-BANK WRITES
place_edge_pins [write_port_ports 0] south M5 \
  [expr {$west_x + $pin_inset}] [expr {$west_x + $partition_width - $pin_inset}]
place_edge_pins [write_port_ports 1] south M5 \
  [expr {$east_x + $pin_inset}] [expr {$east_x + $partition_width - $pin_inset}]

# WEST: LAUNCH, CLOCKS AND RESETS, AXI4-LITE
# M6 crosses the destination banks, which block M1 to M4 along the west edge.
# Launch enters beside the south row, so that the active array settles near
# the writer that clears it, and off the lane spread in the north strip.
set launch [concat launch_valid launch_ready [bus launch_ray 10] [bus launch_warp 6] [bus launch_lane 5] \
  [bus launch_reg 8] [bus launch_fields 4] launch_last launch_done_valid [bus launch_done_warp 6]]
place_edge_pins $launch west M6 [expr {$south_y + 10}] [expr {$south_y + $partition_height - 10}]

set clocks_resets {core_rst_n core_clk axi_clk axi_rst_n}
place_edge_pins $clocks_resets west M6 [expr {$north_y - $row_channel / 2 - 3}] [expr {$north_y - $row_channel / 2 + 3}]

set axi [concat [bus s_axi_awaddr 12] [bus s_axi_awprot 3] s_axi_awvalid s_axi_awready \
  [bus s_axi_wdata 32] [bus s_axi_wstrb 4] s_axi_wvalid s_axi_wready [bus s_axi_bresp 2] s_axi_bvalid s_axi_bready \
  [bus s_axi_araddr 12] [bus s_axi_arprot 3] s_axi_arvalid s_axi_arready \
  [bus s_axi_rdata 32] [bus s_axi_rresp 2] s_axi_rvalid s_axi_rready]
place_edge_pins $axi west M6 [expr {$north_y + 10}] [expr {$north_y + $partition_height - 10}]

# EAST: TEST
set test [concat scan_clk0 scan_clk1 scan_clk2 scan_clk3 test_mode scan_en [bus scan_in 8] [bus scan_out 8] \
  mbist_en mbist_done mbist_fail]
place_edge_pins $test east M4 [expr {$north_y - $row_channel / 2 - 20}] [expr {$north_y - $row_channel / 2 + 20}]

# Every port must have been placed by one of the groups above.
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND} && [$port getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$port getName] has no edge"
  }
}
