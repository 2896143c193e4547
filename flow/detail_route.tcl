source [file join [file dirname [info script]] setup.tcl]

# READ
read_timing_libraries
read_db $pnr_dir/6_global_route.odb
read_guides $pnr_dir/6_global_route.guide
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $pnr_dir/7_route_drc.rpt -verbose 1

# OUTPUTS
write_db $pnr_dir/7_route.odb
