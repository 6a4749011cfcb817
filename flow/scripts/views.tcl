source [file join [file dirname [info script]] setup.tcl]

read_db $::env(RESULTS_DIR)/6_final.odb

# The SDC is read without its driving cells, because write_timing_model would
# fold the clock driver into every arc, and a level above would read hold
# from a view about 25 ps better than flat timing.
set sdc_copy $::env(OBJECTS_DIR)/views_$flow_corner.sdc
set source [open $::env(SDC_FILE)]
set copy [open $sdc_copy w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy
set ::clock_tree_built 1
read_checked_sdc $sdc_copy
read_spef $::env(RESULTS_DIR)/6_final.spef

set views $::env(RESULTS_DIR)/views
file mkdir $views
write_timing_model -library_name $::env(DESIGN_NAME)_$flow_corner -cell_name $::env(DESIGN_NAME) \
  $views/$::env(DESIGN_NAME)_$flow_corner.lib
if {$flow_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
