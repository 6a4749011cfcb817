# Probe: clock arrivals of a top database in the shift and capture modes.
# Reads PROBE_DB and PROBE_SDC, estimates parasitics from placement or from
# the global route (PROBE_PARASITICS) and prints the mean arrival at the
# slow corner of the core_clk and axi_clk registers and of each partition's
# clk pin, then the worst hold slack at the fast corner.
source [file join [file dirname [info script]] .. scripts setup_corners.tcl]
read_db $::env(PROBE_DB)
set_flow_parasitics
if {$::env(PROBE_PARASITICS) eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
# The SDC follows the parasitics, as in the stages (setup_corners.tcl).
read_checked_sdc $::env(PROBE_SDC)
foreach clock [sta::all_clocks] {
  sta::set_propagated_clock $clock
}

# REGISTERS
# The axi_clk registers are those the axi_clk mux drives in the functional mode.
set axi_registers {}
set block [ord::get_db_block]
source [file join [file dirname [info script]] .. scripts clock_balance.tcl]
set pending [list [axi_mux_output $block]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      dict set axi_registers [$inst getName] 1
    }
  }
}

sta::worst_slack_cmd max
set sums {}
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    continue
  }
  set inst [$iterm getInst]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $times {
    if {![dict exists $corners slow]} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      set group [$inst getName]
    } elseif {[dict exists $axi_registers [$inst getName]]} {
      set group axi_domain
    } else {
      set group core_domain
    }
    dict lappend sums "$group $clock" [dict get $corners slow]
  }
}
dict for {key values} $sums {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "probe: %-26s %5d pins, mean %.1f ps, %.1f to %.1f ps" $key [llength $values] \
    [sta::time_sta_ui $mean] [sta::time_sta_ui $low] [sta::time_sta_ui $high]]
}
foreach scene {slow fast} {
  puts "probe: hold at $scene"
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format end
}
