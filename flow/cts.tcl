source [file join [file dirname [info script]] setup.tcl]

# READ
read_timing_libraries
read_db $pnr_dir/4_place_repair.odb
read_sdc $sdc_file
time_scan_enable
set_parasitic_estimates
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, far from the flops around them. Their clock pins
# are taken off the net here and hung on the register tree after it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_cells} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend sram_clock_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}

# CLOCK TREE
# The platform's estimate for clock wires is far above M5's resistance, where the trunks run.
set_wire_rc -clock -layer M5
set_max_transition -clock_path $clock_slew_aim [all_clocks]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -balance_levels {*}[setting CTS_EXTRA_ARGS ""]

# Each SRAM gets a buffer of its own beside its clock pin, fed from a level of the tree above the nearest leaf
# buffer, so that the SRAM is clocked about 30 ps ahead of the flops around it. That helps the read path and the 50 ps
# input hold. The pin's 25 fF is too much to hang on a tree net directly.
set leaf_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set input [$inst findITerm A]
  if {[$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
    continue
  }
  set drives_register 0
  foreach sink [[$output getNet] getITerms] {
    if {[$sink isInputSignal] && [string match SDFH* [[[$sink getInst] getMaster] getName]]} {
      set drives_register 1
      break
    }
  }
  if {$drives_register} {
    lappend leaf_buffers $inst
  }
}
if {[llength $leaf_buffers] == 0} {
  error "no leaf buffers of the clock tree were found"
}
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
foreach pair $sram_clock_pins {
  lassign $pair iterm original_net
  lassign [$iterm getAvgXY] found x y
  set best {}
  set best_distance 1e30
  foreach buffer $leaf_buffers {
    # A leaf of the other clock or behind a clock gate would give the SRAM the wrong clock.
    if {[buffer_root [[$buffer findITerm A] getNet]] ne [$original_net getName]} {
      continue
    }
    lassign [[$buffer findITerm A] getAvgXY] found bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer on [$original_net getName] for [[$iterm getInst] getName]"
  }
  set feed [[$best findITerm A] getNet]
  for {set level 0} {$level < $sram_clock_levels} {incr level} {
    foreach driver_pin [$feed getITerms] {
      if {[$driver_pin isOutputSignal] && [string match BUF* [[[$driver_pin getInst] getMaster] getName]]} {
        set feed [[[$driver_pin getInst] findITerm A] getNet]
        break
      }
    }
  }
  set macro_name [[$iterm getInst] getName]
  set name [string map {. _} $macro_name]_clock
  set buffer [odb::dbInst_create $block $sram_buffer_master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {$x - [dbu 2.0]}] $y
  $buffer setPlacementStatus PLACED
  puts [format "CTS %s clock from %s above %s, %.1f um away" $macro_name [$feed getName] [$best getName] \
    [um $best_distance]]
}

# TIMING REPAIR
# Port delays count from the tree's mean arrival, so the constraints are read again now that the tree exists.
set ::clock_tree_built 1
read_sdc $sdc_file
time_scan_enable
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement
repair_timing -setup
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
connect_supplies
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set report_file $pnr_dir/5_cts_timing.rpt
set report [open $report_file w]
close $report
report_wns -digits 1 >> $report_file
report_tns -digits 1 >> $report_file
report_worst_slack -min -digits 1 >> $report_file
report_clock_skew -digits 1 >> $report_file
report_clock_latency -digits 1 >> $report_file
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 >> $report_file
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $report_file
report_design_area >> $report_file

# OUTPUTS
write_db $pnr_dir/5_cts.odb
write_def $pnr_dir/5_cts.def
