source [file join [file dirname [info script]] setup.tcl]

read_db $::env(RESULTS_DIR)/4_scan.odb
set block [ord::get_db_block]

# Drops a tie cell or buffer left without loads once its pin was reused.
proc detach {iterm_or_bterm} {
  set net [$iterm_or_bterm getNet]
  $iterm_or_bterm disconnect
  if {$net eq "NULL"} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# LOCKUP CLOCK
# The segment ends in latches on the top clock, which is core_clk in
# function and scan_clk0 in test modes (the net after the top clock mux).
set top_clock [$block findNet clk]
if {$top_clock eq "NULL"} {
  error "top clock net clk not found"
}
set lockups 0
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $top_clock
    incr lockups
  }
}

# PARTITION LINKS
# Each chain runs on through u_slice0 to u_slice3, whose own segments end in
# their own lockup latches, and leaves at scan_out.
set chain_count 8
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  for {set index 1} {$index <= [llength $slices]} {incr index} {
    set from [$block findITerm "[lindex $slices [expr {$index - 1}]]/scan_out\[$chain\]"]
    if {$index < [llength $slices]} {
      set to [$block findITerm "[lindex $slices $index]/scan_in\[$chain\]"]
    } else {
      set to [$block findBTerm "scan_out\[$chain\]"]
    }
    detach $from
    detach $to
    set net [odb::dbNet_create $block scan_link_${index}_$chain]
    $from connect $net
    $to connect $net
  }
}

# The scan stage names each segment's last net after the pin that it feeds.
# A slash in a net name reads as the partition's own net in a flat session,
# so these nets are renamed.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [$block findNet "u_slice0/scan_in\[$chain\]"]
  if {$net ne "NULL"} {
    $net rename top_scan_out_$chain
  }
}

puts "scan: $lockups lockup latches on [$top_clock getName], $chain_count chains through [llength $slices] partitions"

write_db $::env(RESULTS_DIR)/4_chains.odb
