source $::env(PLATFORM_DIR)/fastroute.tcl

# With M7 as the top routing layer, the global router takes M7 over a
# partition for a layer trapped between the partition's M6 obstruction and
# the top of the stack, and gives it no tracks there (M7 resources fell from
# 1.6 to 0.58 million with the partitions placed). M8 is therefore put in
# range with no tracks at all, which opens M7 over the array and keeps
# signals off M8.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8
set_global_routing_layer_adjustment M8 1.0

# M7 carries long straight drops over the array with vias only at the ends,
# so it keeps all of its tracks. With 10% held back, lane bits to the south
# row took detours of up to 300 um around full columns (run top-g11).
set_global_routing_layer_adjustment M7 0.0
