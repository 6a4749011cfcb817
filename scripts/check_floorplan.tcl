# TARGETS
set channel_limit 10.0          ;# um between partitions
set keepout 1.0                 ;# um from a partition or SRAM to any top or partition cell
set strip_utilization_limit 65.0
set slice_utilization_target 56.0
set slice_utilization_limit 72.0
set chain_count 8
set top_layer(hrm_top) M7
set top_layer(hrm_slice) M6
set supply_layers {M8 M9}

set passed 0
set failed 0

proc result {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc load {path} {
  if {![file exists $path]} {
    error "no database at $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return $db
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc corners {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc box {object} {
  return [corners [$object getBBox]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc grow {rect amount} {
  lassign $rect x0 y0 x1 y1
  return [list [expr {$x0 - $amount}] [expr {$y0 - $amount}] [expr {$x1 + $amount}] [expr {$y1 + $amount}]]
}

proc area {rect} {
  global dbu
  lassign $rect x0 y0 x1 y1
  return [expr {max(0.0, double($x1 - $x0)) * max(0.0, double($y1 - $y0)) / $dbu / $dbu}]
}

proc clip {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

proc is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

proc is_physical {inst} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]
}

# Value of a make variable as the flow sees it, the level config winning
# over the shared one that it includes.
proc flow_setting {name files} {
  set value ""
  foreach file $files {
    set stream [open $file]
    foreach line [split [read $stream] \n] {
      if {[regexp "^\\s*(?:export\\s+)?$name\\s*\[:?\]?=\\s*(\\S*)" $line -> found]} {
        set value $found
      }
    }
    close $stream
  }
  return $value
}

proc layer_level {tech name} {
  return [[$tech findLayer $name] getRoutingLevel]
}

# Edge of the die or frame that a rectangle touches.
proc edge_of {rect frame} {
  lassign $rect x0 y0 x1 y1
  lassign $frame fx0 fy0 fx1 fy1
  set distances [list north [expr {$fy1 - $y1}] south [expr {$y0 - $fy0}] west [expr {$x0 - $fx0}] east [expr {$fx1 - $x1}]]
  set best ""
  set nearest ""
  foreach {edge distance} $distances {
    if {$nearest eq "" || $distance < $nearest} {
      set best $edge
      set nearest $distance
    }
  }
  return $best
}

proc signal_iterms {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Side of an instance on which its signal pins lie.
proc pin_side {inst} {
  set pins [signal_iterms $inst]
  set x 0.0
  set y 0.0
  foreach iterm $pins {
    lassign [box $iterm] x0 y0 x1 y1
    set x [expr {$x + ($x0 + $x1) / 2.0}]
    set y [expr {$y + ($y0 + $y1) / 2.0}]
  }
  set count [llength $pins]
  set centre [list [expr {$x / $count}] [expr {$y / $count}] [expr {$x / $count}] [expr {$y / $count}]]
  return [edge_of $centre [box $inst]]
}

# SCAN TRACING
# Follows a net through repeaters to the one scan destination on it: a scan
# flop SI, a lockup latch D, a partition scan input or a scan output port.
proc scan_destinations {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [concat $found [scan_destinations [$output getNet]]]
        }
      }
    } elseif {([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")
              || ([$inst isBlock] && [string match scan_in* $pin])} {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Source of a clock pin, walking back through buffers, inverters and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return "undriven [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[lindex [lmap input [$inst getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}] 0] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return "unconnected"
}

# First stage of a synchronizer: its D comes from a port through repeaters.
proc fed_by_port {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set next NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal] && [regexp {^(BUF|HB)} [[[$candidate getInst] getMaster] getName]]} {
        set next [[[$candidate getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}

# The first stage also feeds nothing but the D pin of the second, through
# inverters and buffers (the kit's scan flop has only QN). A port-fed register
# whose output goes on into logic, such as the partition's lane register, is
# no synchronizer.
proc synchronizer_first {inst} {
  if {![fed_by_port $inst]} {
    return 0
  }
  set loads {}
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[$load getMTerm] getName] eq "SI"} {
        continue
      }
      set load_inst [$load getInst]
      if {[regexp {^(INV|BUF|HB)} [[$load_inst getMaster] getName]]} {
        set output [[$load_inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } else {
        lappend loads $load
      }
    }
  }
  if {[llength $loads] != 1} {
    return 0
  }
  set load [lindex $loads 0]
  return [expr {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm CLK] ne "NULL"}]
}

# Walks chain i from scan_in[i]. Returns a dict with the segment lengths, the
# partitions passed in order and any fault found.
proc trace_chain {block chain} {
  set trace [dict create segments {} partitions {} fault "" lockups {} last_flops {} flops {}]
  set start [$block findBTerm "scan_in\[$chain\]"]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    dict set trace fault "scan_in\[$chain\] is not connected"
    return $trace
  }
  set net [$start getNet]
  set length 0
  set previous_flop ""
  set steps 0
  while {1} {
    if {[incr steps] > 100000} {
      dict set trace fault "loop"
      return $trace
    }
    set destinations [scan_destinations $net]
    if {[llength $destinations] != 1} {
      dict set trace fault "net [$net getName] reaches [llength $destinations] scan destinations"
      return $trace
    }
    set destination [lindex $destinations 0]
    if {[string match *dbBTerm* $destination]} {
      if {[$destination getName] ne "scan_out\[$chain\]"} {
        dict set trace fault "ends on [$destination getName]"
      } elseif {$length > 0} {
        dict set trace fault "ends on $length flops without a lockup latch"
      }
      return $trace
    }
    set inst [$destination getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      incr length
      dict lappend trace flops $inst
      set previous_flop $inst
      set net [output_net $inst]
    } elseif {[string match DLL* $master]} {
      if {$length == 0} {
        dict set trace fault "lockup [$inst getName] ends an empty segment"
        return $trace
      }
      dict lappend trace segments $length
      dict lappend trace lockups $inst
      dict lappend trace last_flops $previous_flop
      set length 0
      set net [output_net $inst]
    } else {
      if {$length > 0} {
        dict set trace fault "[$inst getName] is entered after $length flops without a lockup latch"
        return $trace
      }
      set pin [[$destination getMTerm] getName]
      if {$pin ne "scan_in\[$chain\]"} {
        dict set trace fault "enters [$inst getName] at $pin"
        return $trace
      }
      dict lappend trace partitions [$inst getName]
      set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
      if {$net eq "NULL"} {
        dict set trace fault "[$inst getName] scan_out\[$chain\] is not connected"
        return $trace
      }
    }
    if {$net eq "NULL"} {
      dict set trace fault "chain stops at [$inst getName]"
      return $trace
    }
  }
}

proc check_chains {level block partitions} {
  global chain_count
  set lengths {}
  set chained 0
  set faults {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set trace [trace_chain $block $chain]
    if {[dict get $trace fault] ne ""} {
      lappend faults "chain $chain: [dict get $trace fault]"
      continue
    }
    if {[dict get $trace partitions] ne $partitions} {
      lappend faults "chain $chain passes [dict get $trace partitions]"
    }
    set segments [dict get $trace segments]
    if {[llength $segments] != 1} {
      lappend faults "chain $chain has [llength $segments] segments at this level"
      continue
    }
    lappend lengths [lindex $segments 0]
    incr chained [lindex $segments 0]

    # The lockup latch takes the clock of most of its segment's flops.
    set roots [dict create]
    foreach flop [dict get $trace flops] {
      dict incr roots [clock_root [$flop findITerm CLK]]
    }
    set main_root [lindex [lsort -integer -decreasing -stride 2 -index 1 $roots] 0]
    set lockup [lindex [dict get $trace lockups] 0]
    set lockup_root [clock_root [$lockup findITerm CLK]]
    if {$lockup_root ne $main_root} {
      lappend faults "chain $chain lockup [$lockup getName] is clocked from $lockup_root, its segment from $main_root"
    }
    set last [lindex [dict get $trace last_flops] 0]
    if {[synchronizer_first $last]} {
      lappend faults "chain $chain ends on synchronizer stage [$last getName]"
    }
  }
  result [expr {![llength $faults]}] "$level chains" \
    [expr {[llength $faults] ? [join $faults "; "] : "$chain_count chains, each ending in a lockup latch"}]

  set scan_flops 0
  set plain_flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      incr scan_flops
    } elseif {[string match DFF* $master]} {
      lappend plain_flops [$inst getName]
    }
  }
  result [expr {![llength $plain_flops] && $chained == $scan_flops}] "$level scan flops" \
    "$chained of $scan_flops scan flops on chains, [llength $plain_flops] flops without scan"
  if {[llength $lengths] == $chain_count} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    result [expr {$spread <= 1}] "$level chain balance" "segment lengths $lengths"
  }
}

proc check_routing_layers {level block setting} {
  global top_layer supply_layers
  set tech [[$block getDataBase] getTech]
  set limit [layer_level $tech $top_layer($level)]
  result [expr {$setting eq $top_layer($level)}] "$level routing setting" \
    "MAX_ROUTING_LAYER $setting, target $top_layer($level)"

  set faults {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        if {[[$pin_box getTechLayer] getRoutingLevel] > $limit} {
          lappend faults "pin [$bterm getName] on [[$pin_box getTechLayer] getName]"
        }
      }
    }
  }

  # Supply wires may rise above the signal layers only at the top, and
  # signal nets have no special wiring at all.
  set supply_used {}
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set layer [$wire getTechLayer]
        if {!$supply} {
          lappend faults "signal net [$net getName] has special wiring on [$layer getName]"
        } elseif {$level ne "hrm_top" && [$layer getRoutingLevel] > $limit} {
          lappend faults "[$net getName] strap on [$layer getName]"
        }
        lappend supply_used [$layer getName]
      }
    }
  }
  if {$level eq "hrm_top"} {
    foreach layer $supply_layers {
      if {$layer ni $supply_used} {
        lappend faults "no supply straps on $layer"
      }
    }
  }
  result [expr {![llength $faults]}] "$level layers" \
    [expr {[llength $faults] ? [join [lrange $faults 0 9] "; "] : "signal pins up to $top_layer($level), supply straps on [join [lsort -unique $supply_used] " "]"}]
}

proc check_macro_orientation {level block} {
  set core [corners [$block getCoreArea]]
  lassign $core cx0 cy0 cx1 cy1
  set faults {}
  set count 0
  foreach inst [$block getInsts] {
    if {![is_macro $inst] || ![regexp {^fake} [[$inst getMaster] getName]]} {
      continue
    }
    incr count
    lassign [box $inst] x0 y0 x1 y1
    set towards_x [expr {($cx0 + $cx1) / 2.0 - ($x0 + $x1) / 2.0}]
    set towards_y [expr {($cy0 + $cy1) / 2.0 - ($y0 + $y1) / 2.0}]
    set side [pin_side $inst]
    set facing [dict get [dict create east $towards_x west [expr {-$towards_x}] north $towards_y south [expr {-$towards_y}]] $side]
    if {$facing <= 0} {
      lappend faults "[$inst getName] ([$inst getOrient]) has its pins on the $side edge, away from the logic"
    }
  }
  result [expr {$count > 0 && ![llength $faults]}] "$level macro orientation" \
    [expr {[llength $faults] ? [join $faults "; "] : "$count SRAM macros with pins facing the core"}]
}

# Std cells kept off every macro and partition by the keep-out distance.
proc check_keepouts {level block} {
  global keepout
  set blocks {}
  foreach inst [$block getInsts] {
    if {[is_macro $inst]} {
      lappend blocks [grow [box $inst] [expr {int($keepout * $::dbu)}]]
    }
  }
  set intruders {}
  foreach inst [$block getInsts] {
    if {[is_macro $inst] || [is_physical $inst]} {
      continue
    }
    set rect [box $inst]
    foreach keep $blocks {
      if {[overlaps $rect $keep]} {
        lappend intruders [$inst getName]
        break
      }
    }
  }
  result [expr {![llength $intruders]}] "$level keep-outs" \
    "[llength $intruders] cells within $keepout um of a macro or partition[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]"
}

# Both levels are checked unless CHECK_LEVELS names fewer.
set levels {hrm_top hrm_slice}
if {[info exists ::env(CHECK_LEVELS)]} {
  set levels $::env(CHECK_LEVELS)
}
puts "levels: $levels"

# TOP
if {"hrm_top" in $levels} {
  set top_db [load $::env(TOP_DB)]
  set top [[$top_db getChip] getBlock]
  set dbu [[$top_db getTech] getDbUnitsPerMicron]
  set die [corners [$top getDieArea]]
  set core [corners [$top getCoreArea]]
  lassign $core core_x0 core_y0 core_x1 core_y1

  # Partition array
  set slices {}
  foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
    set inst [$top findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "hrm_slice"} {
      result 0 "partition $name" "missing"
      continue
    }
    dict set slices $name $inst
  }
  if {[dict size $slices] == 4} {
    lassign [box [dict get $slices u_slice0]] nw_x0 nw_y0 nw_x1 nw_y1
    lassign [box [dict get $slices u_slice1]] ne_x0 ne_y0 ne_x1 ne_y1
    lassign [box [dict get $slices u_slice2]] sw_x0 sw_y0 sw_x1 sw_y1
    lassign [box [dict get $slices u_slice3]] se_x0 se_y0 se_x1 se_y1

    set orientations [lmap name {u_slice0 u_slice1 u_slice2 u_slice3} {[dict get $slices $name] getOrient}]
    set arranged [expr {$nw_x0 == $sw_x0 && $ne_x0 == $se_x0 && $nw_y0 == $ne_y0 && $sw_y0 == $se_y0
                        && $nw_x1 < $ne_x0 && $sw_y1 < $nw_y0}]
    result [expr {$orientations eq {R0 R0 MX MX} && $arranged}] "partition orientation" \
      "u_slice0..3 $orientations, [expr {$arranged ? "in a 2x2 array" : "not in a 2x2 array"}]"

    set facing {}
    foreach {name expected} {u_slice0 north u_slice1 north u_slice2 south u_slice3 south} {
      set side [pin_side [dict get $slices $name]]
      if {$side ne $expected} {
        lappend facing "$name pins face $side"
      }
    }
    result [expr {![llength $facing]}] "partition pin edges" \
      [expr {[llength $facing] ? [join $facing "; "] : "north row faces the north strip, south row the south strip"}]

    set channels [list \
      "u_slice0-u_slice1" [um [expr {$ne_x0 - $nw_x1}]] \
      "u_slice2-u_slice3" [um [expr {$se_x0 - $sw_x1}]] \
      "u_slice0-u_slice2" [um [expr {$nw_y0 - $sw_y1}]] \
      "u_slice1-u_slice3" [um [expr {$ne_y0 - $se_y1}]]]
    set ok 1
    set widths {}
    foreach {pair width} $channels {
      lappend widths [format "%s %.2f um" $pair $width]
      if {$width <= 0 || $width > $channel_limit} {
        set ok 0
      }
    }
    result $ok "channels" "[join $widths ", "] (limit $channel_limit um)"

    # Repeaters only inside the channels
    set channel_boxes [list \
      [list $nw_x1 $sw_y0 $ne_x0 $nw_y1] \
      [list $sw_x0 $sw_y1 $ne_x1 $nw_y0]]
    set logic {}
    foreach inst [$top getInsts] {
      if {[is_macro $inst] || [is_physical $inst]} {
        continue
      }
      foreach channel $channel_boxes {
        if {[overlaps [box $inst] $channel] && ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend logic [$inst getName]
          break
        }
      }
    }
    result [expr {![llength $logic]}] "channel contents" \
      "[llength $logic] cells other than repeaters in the channels[expr {[llength $logic] ? ": [lrange $logic 0 4]" : ""}]"

    # Strip utilization
    set array [list $nw_x0 $sw_y0 $ne_x1 $nw_y1]
    set regions [list \
      west  [list $core_x0 $core_y0 $nw_x0 $core_y1] \
      north [list $nw_x0 $nw_y1 $core_x1 $core_y1] \
      south [list $nw_x0 $core_y0 $core_x1 $sw_y0] \
      east  [list $ne_x1 $sw_y0 $core_x1 $nw_y1]]
    set cell_total 0.0
    foreach {name region} $regions {
      set cells 0.0
      foreach inst [$top getInsts] {
        if {[is_macro $inst]} {
          continue
        }
        lassign [box $inst] x0 y0 x1 y1
        set centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [expr {($x0 + $x1) / 2 + 1}] [expr {($y0 + $y1) / 2 + 1}]]
        if {[overlaps $centre $region]} {
          set cells [expr {$cells + [area [box $inst]]}]
        }
      }
      set rows 0.0
      foreach row [$top getRows] {
        set rows [expr {$rows + [area [clip [box $row] $region]]}]
      }
      set cell_total [expr {$cell_total + $cells}]
      set percent [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}]
      result [expr {$percent <= $strip_utilization_limit}] "$name strip utilization" \
        [format "%.1f%% (%.0f um2 of cells on %.0f um2 of rows, limit %.0f%%)" $percent $cells $rows $strip_utilization_limit]
    }
  }

  # Pins by interface edge
  set edges {
    trv_* north prune_* north
    rbw_* south
    launch_* west s_axi_* west core_clk west axi_clk west core_rst_n west axi_rst_n west
    scan_* east test_mode east mbist_* east
  }
  set misplaced {}
  set counted 0
  foreach bterm [$top getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set expected ""
    foreach {pattern edge} $edges {
      if {[string match $pattern $name]} {
        set expected $edge
        break
      }
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
      lappend misplaced "$name unplaced"
      continue
    }
    set side [edge_of [box [lindex $bpins 0]] $die]
    incr counted
    if {$side ne $expected} {
      lappend misplaced "$name on $side, not [expr {$expected eq "" ? "any listed edge" : $expected}]"
    }
  }
  result [expr {![llength $misplaced]}] "top pin edges" \
    [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] "; "] : "$counted signal pins on their interface edges"}]

  check_keepouts hrm_top $top
  check_macro_orientation hrm_top $top
  check_chains hrm_top $top {u_slice0 u_slice1 u_slice2 u_slice3}
  check_routing_layers hrm_top $top [flow_setting MAX_ROUTING_LAYER {flow/common.mk flow/hrm_top/config.mk}]

  # The partition abstract stays below M7 and obstructs every layer that the
  # partition routes, so that no top wire crosses it below M7.
  set tech [$top_db getTech]
  set pin_layers {}
  set obstructed {}
  foreach lib [$top_db getLibs] {
    set master [$lib findMaster hrm_slice]
    if {$master eq "NULL"} {
      continue
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] ne "NULL"} {
            lappend pin_layers [[$shape getTechLayer] getName]
          }
        }
      }
    }
    foreach shape [$master getObstructions] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > 0} {
        lappend obstructed [[$shape getTechLayer] getName]
      }
    }
  }
  set limit [layer_level $tech $top_layer(hrm_slice)]
  set faults {}
  foreach name [lsort -unique [concat $pin_layers $obstructed]] {
    if {[layer_level $tech $name] > $limit} {
      lappend faults "shapes on $name"
    }
  }
  for {set level 1} {$level <= $limit} {incr level} {
    set name [[$tech findRoutingLayer $level] getName]
    if {$name ni $obstructed} {
      lappend faults "no obstruction on $name"
    }
  }
  result [expr {![llength $faults]}] "partition abstract layers" \
    [expr {[llength $faults] ? "hrm_slice abstract: [join $faults "; "]" : "hrm_slice obstructs M1 to $top_layer(hrm_slice), pins on [join [lsort -unique $pin_layers] " "]"}]
}

# PARTITION
if {"hrm_slice" in $levels} {
  set slice_db [load $::env(SLICE_DB)]
  set slice [[$slice_db getChip] getBlock]
  set dbu [[$slice_db getTech] getDbUnitsPerMicron]
  set frame [corners [$slice getDieArea]]
  set slice_core [corners [$slice getCoreArea]]

  set wrong_edge {}
  set counted 0
  foreach bterm [$slice getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr counted
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [edge_of [box [lindex $bpins 0]] $frame] ne "north"} {
      lappend wrong_edge [$bterm getName]
    }
  }
  result [expr {![llength $wrong_edge]}] "hrm_slice pin edge" \
    "[expr {$counted - [llength $wrong_edge]}] of $counted signal pins on the north edge"

  set setting [flow_setting SLICE_UTILIZATION {flow/common.mk flow/hrm_slice/config.mk}]
  result [expr {$setting ne "" && abs($setting * 100.0 - $slice_utilization_target) < 0.01}] "hrm_slice utilization setting" \
    "SLICE_UTILIZATION $setting, target [expr {$slice_utilization_target / 100.0}]"
  set used 0.0
  foreach inst [$slice getInsts] {
    if {![is_physical $inst]} {
      set used [expr {$used + [area [box $inst]]}]
    }
  }
  set percent [expr {100.0 * $used / [area $slice_core]}]
  result [expr {$percent >= $slice_utilization_target - 1.0 && $percent <= $slice_utilization_limit}] "hrm_slice utilization" \
    [format "%.1f%% of the core after placement (cells and macros, %.0f to %.0f%%)" $percent \
      [expr {$slice_utilization_target - 1.0}] $slice_utilization_limit]

  check_keepouts hrm_slice $slice
  check_macro_orientation hrm_slice $slice
  check_chains hrm_slice $slice {}
  check_routing_layers hrm_slice $slice [flow_setting MAX_ROUTING_LAYER {flow/common.mk flow/hrm_slice/config.mk}]
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
