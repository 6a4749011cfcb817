source [file join [file dirname [info script]] setup.tcl]

read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# PARTITION ARRAY
set partition_master [[$block findInst u_slice0] getMaster]
set partition_width [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]
if {[expr {round($partition_height / $row_height)}] % 2} {
  error "hrm_slice is an odd number of rows high, so the mirrored row would break the rails"
}

# Channel widths stay under the 10 um limit once snapped. The column channel
# carries no data path, so it is only wide enough for a row of repeaters.
set row_channel 9.72
set column_channel 4.32

# STRIPS
set west_column 25.92
set east_strip 8.64
set north_strip 27.0
set south_strip 27.0
set core_margin 1.08

set core_width [snap [expr {$west_column + 2 * $partition_width + $column_channel + $east_strip}] $site_width]
set core_height [snap [expr {$south_strip + 2 * $partition_height + $row_channel + $north_strip}] [expr {2 * $row_height}]]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(MAKE_TRACKS)

# PARTITIONS
set west_x [expr {$core_margin + $west_column}]
set east_x [expr {$west_x + $partition_width + $column_channel}]
set south_y [expr {$core_margin + $south_strip}]
set north_y [expr {$south_y + $partition_height + $row_channel}]

# North row reads its pins from the north strip. The south row is mirrored
# about x, which turns the same pin edge towards the south strip and keeps
# each pin straight below its twin in the north row.
place_macro -macro_name u_slice0 -location [list $west_x $north_y] -orientation R0
place_macro -macro_name u_slice1 -location [list $east_x $north_y] -orientation R0
place_macro -macro_name u_slice2 -location [list $west_x $south_y] -orientation MX
place_macro -macro_name u_slice3 -location [list $east_x $south_y] -orientation MX

# DESTINATION BANKS
# Banks are stacked against the west edge with their pin edge turned east (MY),
# bank 0 at the top, spaced evenly over the height of the partition array.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} {
  error "expected four destination banks, found [llength $banks]"
}
set bank_height [um [[[$block findInst [lindex $banks 0]] getMaster] getHeight]]
set array_height [expr {2 * $partition_height + $row_channel}]
set bank_gap [snap [expr {($array_height - 4 * $bank_height) / 3}] $row_height]
set bank_x $core_margin
set bank_y [expr {$north_y + $partition_height - $bank_height}]
foreach bank $banks {
  place_macro -macro_name $bank -location [list $bank_x $bank_y] -orientation MY
  set bank_y [expr {$bank_y - $bank_height - $bank_gap}]
}

# ROWS AND TAPS
# Rows shorter than 3 um are dropped. These are the 2.1 um left of the
# column channel beside the partitions, inside the keep-out, which took 133
# wire buffers (75 of them BUFx16f) on the nets from the north strip to the
# row channel. The detailed router then left most of its faults within
# 1.6 um of that channel: 704 of 806 after 22 iterations in run top-r4, and
# 747 of 956 after 6 in probe top-r4p with the obstructions ending at the
# partition outlines. Those nets now run on M7 over the partitions. The
# crossing with the row channel keeps its rows for the clock root.
set keepout 1.08
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $keepout \
  -halo_width_y $keepout \
  -row_min_width 3

# CHANNELS
# Channels take repeaters only. The global placer ignores soft blockages, so
# the channels are blocked outright here and opened again in the placement
# stage once global placement is done, for the resizer's buffers.
set channel_left $west_x
set channel_right [expr {$east_x + $partition_width}]
create_blockage -region [list $channel_left [expr {$south_y + $partition_height}] $channel_right $north_y]
create_blockage -region [list [expr {$west_x + $partition_width}] $south_y $east_x [expr {$north_y + $partition_height}]]

# PINS
source [file join [file dirname [info script]] pins_top.tcl]

write_db $::env(RESULTS_DIR)/2_floorplan.odb
