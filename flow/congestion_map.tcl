source [file join [file dirname [info script]] setup.tcl]

set map_def [setting MAP_DEF $pnr_dir/5_cts.def]
set map_dir [file normalize [setting MAP_DIR $pnr_dir]]

read_physical_libraries
read_def $map_def
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $map_dir/congestion_map.rpt

# The view spans the sensor, its halo and the bank channels on either side of it.
set sensor_box [[sensor_instance] getBBox]
set margin [dbu 40.0]
set view [list [um [expr {[$sensor_box xMin] - $margin}]] [um [expr {[$sensor_box yMin] - $margin}]] \
  [um [expr {[$sensor_box xMax] + $margin}]] [um [expr {[$sensor_box yMax] + $margin}]]]
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing rebuild
save_image -area $view -width 900 $map_dir/congestion_sensor.png
