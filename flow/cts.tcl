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
set sram_buffer_master [[ord::get_db] findMaster [lindex $sram_clock_buffers 0]]
set sram_buffers {}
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
  set feeds [list $feed]
  for {set level 0} {$level < $sram_clock_levels} {incr level} {
    foreach driver_pin [$feed getITerms] {
      if {[$driver_pin isOutputSignal] && [string match BUF* [[[$driver_pin getInst] getMaster] getName]]} {
        set feed [[[$driver_pin getInst] findITerm A] getNet]
        lappend feeds $feed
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
  lappend sram_buffers [list $buffer $iterm $feeds]
  puts [format "CTS %s clock from %s above %s, %.1f um away" $macro_name [$feed getName] [$best getName] \
    [um $best_distance]]
}

# SCAN ORDER
# The chains are stitched again in the order of the tree, before hold repair sees the shift paths.
source [file join [file dirname [info script]] scan_order.tcl]

# TIMING REPAIR
# Port delays count from the tree's mean arrival, so the constraints are read again now that the tree exists.
set ::clock_tree_built 1
read_sdc $sdc_file
time_scan_enable
estimate_parasitics -placement

# SRAM LEAD
# The tree is deeper at some SRAMs than at others, so a feed two levels up can lead the flops around an SRAM by far
# more than planned. Each SRAM's lead over the flops within the radius is measured at the slow corner, and its
# buffer takes the level and size whose lead lies nearest the middle of the aim. One step between the listed sizes
# moves the lead by up to 15 ps, so every LVT buffer of the kit up to the largest listed size is tried, as long as
# the SRAM's clock pin keeps the tree's slew.
set flop_places {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flop_places [list [$inst getName] {*}[$inst getLocation]]
  }
}
proc near_clock_pins {iterm} {
  global flop_places sram_lead_radius
  lassign [$iterm getAvgXY] found x y
  set pins {}
  foreach place $flop_places {
    lassign $place name fx fy
    if {abs($fx - $x) + abs($fy - $y) <= [dbu $sram_lead_radius]} {
      lappend pins [get_pins $name/CLK]
    }
  }
  return $pins
}
proc sram_lead {iterm pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set own [get_property [get_pins [[$iterm getInst] getName]/clk] arrival_max_rise]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $own}]
}

set lead_buffers [sram_lead_buffers]
puts "CTS SRAM clock buffers tried: [lsort -dictionary $lead_buffers]"

set aim_middle [expr {([lindex $sram_lead_aim 0] + [lindex $sram_lead_aim 1]) / 2.0}]
foreach record $sram_buffers {
  lassign $record buffer iterm feeds
  set pins [near_clock_pins $iterm]
  set leads {}
  for {set level [expr {[llength $feeds] - 1}]} {$level >= 0} {incr level -1} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $feeds $level]
    estimate_parasitics -placement
    foreach master_name $lead_buffers {
      $buffer swapMaster [[ord::get_db] findMaster $master_name]
      set lead [sram_lead $iterm $pins]
      if {[get_property [get_pins [[$iterm getInst] getName]/clk] slew_max] > $clock_slew_aim} {
        continue
      }
      lappend leads [list [expr {abs($lead - $aim_middle)}] $level $master_name $lead]
    }
  }
  lassign [lindex [lsort -real -index 0 $leads] 0] distance level master_name lead
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [lindex $feeds $level]
  $buffer swapMaster [[ord::get_db] findMaster $master_name]
  puts [format "CTS %s leads its flops by %.1f ps, fed %d levels above its leaf through %s" \
    [[$iterm getInst] getName] $lead $level $master_name]
}
# Repairs would size these buffers for slew alone and undo the lead.
set_dont_touch [get_cells [lmap record $sram_buffers {[lindex $record 0] getName}]]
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
