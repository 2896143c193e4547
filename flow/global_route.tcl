source [file join [file dirname [info script]] setup.tcl]

# READ
read_timing_libraries
read_db $pnr_dir/5_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
time_scan_enable
set_parasitic_estimates
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# GLOBAL ROUTE
# M2 and M3 carry most pin access, so they keep more room back than the upper layers, which cross the macros.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $pnr_dir/6_global_route_congestion.rpt -verbose

# REPAIR
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
repair_timing -setup
connect_supplies
detailed_placement
global_route -end_incremental -congestion_report_file $pnr_dir/6_global_route_congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
connect_supplies
detailed_placement
global_route -end_incremental -congestion_report_file $pnr_dir/6_global_route_congestion.rpt
check_placement -verbose
estimate_parasitics -global_routing

# REPORTS
set report_file $pnr_dir/6_global_route_timing.rpt
set report [open $report_file w]
close $report
report_wns -digits 1 >> $report_file
report_tns -digits 1 >> $report_file
report_worst_slack -min -digits 1 >> $report_file
report_clock_skew -digits 1 >> $report_file
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 >> $report_file
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $report_file
report_design_area >> $report_file

# OUTPUTS
write_guides $pnr_dir/6_global_route.guide
write_db $pnr_dir/6_global_route.odb
write_def $pnr_dir/6_global_route.def
