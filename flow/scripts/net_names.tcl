# Nets that share a name with an instance are renamed. The clock balance
# inserts its buffers with one prefix for the buffer and its new net, and
# the two counters can meet: run top-r5 wrote a net and a cell both named
# clock_delay16489, which Verilog does not allow, and Yosys and Icarus
# stopped on the final netlist. The net takes the suffix _net.
read_db $::env(RESULTS_DIR)/6_4_eco.odb
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  if {[llength [$net getBTerms]]} {
    error "net $name reaches a port and shares its name with an instance"
  }
  set new ${name}_net
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    append new _
  }
  $net rename $new
  incr renamed
}
puts "net names: $renamed nets renamed apart from instances of the same name"
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    error "net [$net getName] still shares its name with an instance"
  }
}
write_db $::env(RESULTS_DIR)/6_4_eco.odb
