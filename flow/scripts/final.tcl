source [file join [file dirname [info script]] setup_corners.tcl]

read_db $::env(RESULTS_DIR)/6_4_eco.odb
set ::clock_tree_built 1
set_flow_parasitics
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# FILL
# Decap cells are left out of the fill, because placed after routing they can
# break spacing to the wires already there.
filler_placement [lsearch -all -inline -glob $::env(FILL_CELLS) FILLER*]
check_placement -verbose
global_connect

# OUTPUTS
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $results/6_final.v

# TIMING ON EXTRACTED PARASITICS
read_extracted_parasitics $results/6_final.spef
read_checked_sdc $::env(SDC_FILE)
report_stage 6_final
report_clock_tree 6_final
report_design_area
