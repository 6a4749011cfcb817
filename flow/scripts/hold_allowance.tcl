# HOLD ALLOWANCES OF THE TEST MODES
# The flow times the top in func alone: OpenROAD stops when a second mode is
# loaded (ORD-2018). Two kinds of path have less hold in the test modes than
# in func, and hold repair sees them here as a larger hold requirement, set
# on those paths alone. Setup is left as it is.
#
# - Capture: the four scan clocks may reach their ports up to 50 ps apart,
#   so the capture SDC gives every path between two phases a hold
#   uncertainty of 58 ps (8 ps within a phase). Phase 0 clocks the top and
#   u_slice0, phase N clocks u_sliceN. The crossing paths are those into
#   u_slice1 to u_slice3 and those from their outputs into top registers.
#   The scan clocks also reach those pins up to 20 ps later than core_clk
#   does (top-s8: trv_data into u_slice1 held +7.5 ps in func and -62.0 ps
#   in capture, 19.5 ps beyond the 50; u_slice3 into the writer's hold
#   registers 4 ps beyond), which the tree margin and the repair's own hold
#   margin of 10 ps cover together.
# - Shift and capture time the AXI ports from the mean arrival of scan_clk0
#   at the top's registers, which lies before that of axi_clk at the AXI
#   registers, so that their inputs held 9.6 ps less there (top-s8,
#   s_axi_arvalid). Those registers get the AXI margin. So do the first
#   stages of the two reset synchronizers, which are axi_clk registers too:
#   capture held axi_rst_n into u_axi_reset_sync/meta_n by -0.4 ps at FF
#   (top-s13) with only the base margin.
#
# Where a level asks for it (HOLD_INPUT_ALLOWANCES=1, the top's ECO on the
# routed database), the paths from the data inputs to the top's own
# registers get two more allowances, as minimum delays from those ports:
#
# - Input paths on the routed top of top-r20 (ECO top-e11), read at FF in
#   this stage's func timing and in sign-off (top-s22): the AXI requests
#   held 38.2 ps less in shift and capture than here, all of them by the
#   same amount, and the other inputs 4.1 ps less (launch_warp[5], 10.0 here,
#   5.9 in shift). The AXI margin above covers 20 ps of the 38.2.
# - Flat timing reads the SDC on the top and the partition netlists
#   together, so that at_mean_arrival picks the input delays' reference
#   register among the partitions' registers too. At FF that register
#   clocked 4.8 ps before the one that sign-off picks among the top's own
#   registers in shift and capture, and 4.2 ps before in func (top-e11), and
#   every input path held that much less there: s_axi_awvalid into
#   u_axi/write_index[2] read -2.1 ps flat and +2.7 ps in sign-off.
#
# The AXI requests therefore get 20 ps more (38.2 + 4.8 = 43 ps in all, 40
# of them allowed, and the ECO's hold aim of 8 ps on top), and the other data
# inputs 8 ps (4.1 + 4.8 = 8.9 ps, against 8 ps allowed and the same aim).
# The partitions' pins are left out: their input paths hold by the capture
# allowance above and read 82 ps or more flat (top-e11).
#
# set_hold_allowances returns the number of constraints that it set.

namespace eval hold_allowance {
  # Hold uncertainty of the capture SDC between two phases, in ps.
  variable phase_hold 58
  variable tree_margin 15
  variable axi_margin 20
  variable base_hold 8
  # Minimum delays from the data inputs to the top's registers, in ps.
  variable axi_input_margin 20
  variable input_margin 8
}

proc hold_allowance::capture_pins {starts} {
  # The clock pins of the registers, macros and partitions that capture a
  # hold path from the given pins or ports. Output ports have none.
  set ends [sta::find_timing_paths -from $starts -path_delay min -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $ends] == 0} {
    error "hold allowance: no hold path starts at the [llength $starts] pins given"
  }
  set found {}
  foreach end $ends {
    set clock_pin [get_property $end endpoint_clock_pin]
    if {$clock_pin ne "" && $clock_pin ne "NULL"} {
      lappend found $clock_pin
    }
  }
  return $found
}

# A clock-pin uncertainty given for hold alone takes the clock's setup
# uncertainty off that pin too: with the allowances set, the ECO stage of
# top-r15 timed the lane bits into u_slice2 without the 33 ps and saw them
# met by 12.1 ps where they missed by 20.9 ps (probe on the routed database,
# trv_data[497]). Every pin that gets a hold uncertainty here gets the flow
# SDC's setup uncertainty back, and the stage stops if setup moves.
proc hold_allowance::setup_uncertainty {} {
  set stream [open $::env(SDC_FILE)]
  set text [read $stream]
  close $stream
  if {![regexp -line {^\s*set_clock_uncertainty\s+-setup\s+([0-9.]+)\s} $text -> value]} {
    error "hold allowance: $::env(SDC_FILE) sets no setup uncertainty"
  }
  return $value
}

proc hold_allowance::pin_uncertainty {pins hold} {
  set_clock_uncertainty -hold $hold $pins
  set_clock_uncertainty -setup [hold_allowance::setup_uncertainty] $pins
}

proc set_hold_allowances {} {
  set setup_before [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max]]
  set skew [expr {$::hold_allowance::phase_hold - $::hold_allowance::base_hold + $::hold_allowance::tree_margin}]
  set crossing [expr {$::hold_allowance::base_hold + $skew}]
  set axi [expr {$::hold_allowance::base_hold + $::hold_allowance::axi_margin}]
  set slices {u_slice1 u_slice2 u_slice3}

  # Paths into a partition of phases 1 to 3 are held by the uncertainty on
  # its clock pin. Every input of those partitions comes from another phase,
  # the scan inputs from the lockup latch of the phase before.
  foreach slice $slices {
    hold_allowance::pin_uncertainty [get_pins $slice/clk] $crossing
  }
  # Paths that those partitions launch are held by a minimum delay from their
  # clock pins. OpenSTA adds it to the hold requirement of each such path and
  # keeps the clock latencies, the uncertainty and the library hold time, so
  # that it is an allowance on top of func. A clock-pin uncertainty at the
  # capturing registers would also hold their scan inputs, which stay within
  # phase 0.
  set_min_delay $skew -from [get_pins [lmap slice $slices { string cat $slice /clk }]]

  # AXI request and reset ports: the uncertainty at each capturing register's clock pin.
  set requests [get_ports {s_axi_awaddr* s_axi_awprot* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
    s_axi_bready s_axi_araddr* s_axi_arprot* s_axi_arvalid s_axi_rready axi_rst_n core_rst_n}]
  set axi_pins [dict create]
  foreach clock_pin [hold_allowance::capture_pins $requests] {
    dict set axi_pins [get_full_name $clock_pin] 1
  }
  foreach name [dict keys $axi_pins] {
    hold_allowance::pin_uncertainty [get_pins $name] $axi
  }
  set inputs_held 0
  if {[info exists ::env(HOLD_INPUT_ALLOWANCES)] && $::env(HOLD_INPUT_ALLOWANCES)} {
    set inputs_held [hold_allowance::input_allowances]
  }
  set setup_after [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max]]
  if {$setup_after ne $setup_before} {
    error "hold allowance: setup moved from $setup_before to $setup_after"
  }
  puts "hold allowance: $crossing ps uncertainty on the clock pins of [llength $slices] partitions,\
    $skew ps minimum delay from them, $axi ps uncertainty on [dict size $axi_pins] AXI register clock pins"
  return [expr {2 * [llength $slices] + [dict size $axi_pins] + $inputs_held}]
}

# The minimum delays from the data inputs (every input but the clocks) to the
# data pins of the top's registers, clock gates and SRAMs; the partitions'
# pins are left out. Returns the number of constraints set.
proc hold_allowance::input_allowances {} {
  variable axi_input_margin
  variable input_margin
  set ends {}
  foreach pin [all_registers -data_pins] {
    if {![regexp {^u_slice\d/} [get_full_name $pin]]} {
      lappend ends $pin
    }
  }
  set clock_ports [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_full_name $source] 1
    }
  }
  set requests [get_ports {s_axi_awaddr* s_axi_awprot* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
    s_axi_bready s_axi_araddr* s_axi_arprot* s_axi_arvalid s_axi_rready}]
  set request_names [lmap port $requests { get_full_name $port }]
  set others {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {![dict exists $clock_ports $name] && [lsearch -exact $request_names $name] < 0} {
      lappend others $port
    }
  }
  if {[llength $ends] == 0 || [llength $requests] == 0 || [llength $others] == 0} {
    error "hold allowance: [llength $ends] register pins, [llength $requests] AXI request ports and\
      [llength $others] other data inputs found"
  }
  set_min_delay $axi_input_margin -from $requests -to $ends
  set_min_delay $input_margin -from $others -to $ends
  puts "hold allowance: $axi_input_margin ps minimum delay from [llength $requests] AXI request ports and\
    $input_margin ps from [llength $others] other data inputs to [llength $ends] register pins of the top"
  return 2
}

# HOLD REPAIR ON THE LANE BRANCHES
# The resizer's hold repair walks each missing path from its start and puts
# its buffer on the first driver that it may touch and whose loads miss hold
# (RepairHold::repairEndHold). On a lane bit that is the port net or the
# input buffer's net, which feed the drops to both rows: the buffer that the
# north partition's pin needs then delays the south pin too, which is the
# setup-critical one. trv_data[96] reached u_slice3 through a 251.2 ps
# HB4xp67 on its input buffer's net and missed setup by 110.4 ps (top-g40).
# The nets from the port to each drop are therefore held while hold is
# repaired, so that a buffer goes on the drop or relay net of the pin that
# needs it.
# The repair also keeps a buffer only while the worst setup slack of the
# block does not fall, and with the flow SDC that worst slack lies on a path
# that no sign-off mode times at the core period: a scan link into a
# partition (u_slice2/scan_in[2], -74.8 ps after the tree stage's setup
# repair) or a scan_en pin (u_slice1/scan_en, -108.3 ps in top-g40). Buffers
# could then take any other path down to it. The flow times both on core_clk
# only to give repair the shift paths and the clock gates' test enables: the
# sign-off SDCs hold scan_en at 0 (func, mbist) or 1 (shift) by case
# analysis, time it in capture from scan_clk0 at a 5 ns period with 2 ns of
# input delay, and time the scan links in shift at the 5 ns scan period.
# While hold is repaired, the setup paths from scan_en and into the scan
# inputs of the registers and partitions are left out of the block's worst
# slack, and put back after.
proc lane_trunk_nets {} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {![string match lane_drop_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    while {$net ne "NULL" && ![dict exists $nets [$net getName]]} {
      dict set nets [$net getName] $net
      if {[llength [$net getBTerms]] > 0} {
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [$driver findITerm A] eq "NULL" \
          || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  if {[dict size $nets] == 0} {
    error "hold repair: no lane drop found"
  }
  return [dict values $nets]
}

proc scan_setup_ends {} {
  set ends [concat [get_pins -quiet u_slice*/scan_in*] [get_pins -quiet */SI]]
  if {[llength $ends] == 0} {
    error "hold repair: no scan input found"
  }
  return $ends
}

proc repair_hold_on_branches {args} {
  set held {}
  foreach net [lane_trunk_nets] {
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  set scan_ends [scan_setup_ends]
  set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
  set_false_path -setup -from [get_ports scan_en]
  set_false_path -setup -to $scan_ends
  puts "hold repair: [llength $held] lane trunk nets held; worst setup [format %.1f $setup_before]\
    ps, [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps without the paths from scan_en\
    and into [llength $scan_ends] scan inputs"
  repair_timing -hold {*}$args
  set scoped_after [expr {[sta::worst_slack_cmd max] * 1e12}]
  unset_path_exceptions -setup -from [get_ports scan_en]
  unset_path_exceptions -setup -to $scan_ends
  foreach net $held {
    $net setDoNotTouch 0
  }
  puts "hold repair: worst setup after [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
    [format %.1f $scoped_after] ps without the scan paths"
}
