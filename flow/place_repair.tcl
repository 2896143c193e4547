source [file join [file dirname [info script]] setup.tcl]

# READ
read_timing_libraries
read_db $pnr_dir/3_place.odb
read_sdc $sdc_file
time_scan_enable
set_parasitic_estimates
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# TIMING-DRIVEN PLACEMENT
# Placement goes on from the stitched layout, so that the chains keep their order by location.
global_placement -timing_driven -incremental -density $placement_density
estimate_parasitics -placement

# REPAIR
# Every switching port gets a buffer of its own at the edge, so that the pin sees one known load and driver.
buffer_ports -inputs -outputs

# A port's net to its buffer stays as it is, since the repairs can otherwise take the buffer out on a tight port
# (west_tx_ready lost its own) and leave logic on the pin.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set load [[lindex [$net getITerms] 0] getInst]
  if {[string match BUF* [[$load getMaster] getName]]} {
    $net setDoNotTouch 1
  }
}

repair_design
connect_supplies
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
estimate_parasitics -placement
repair_timing -hold
connect_supplies
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set report_file $pnr_dir/4_place_repair_timing.rpt
set report [open $report_file w]
close $report
report_wns -digits 1 >> $report_file
report_tns -digits 1 >> $report_file
report_worst_slack -min -digits 1 >> $report_file

# Worst setup path into each unit's registers and macros, by the first part of the instance names.
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    set pins [list [$inst getName]/D]
  } elseif {[$master isBlock]} {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  } else {
    continue
  }
  set unit [lindex [split [$inst getName] .] 0]
  if {$unit eq [$inst getName]} {
    set unit top
  }
  dict lappend units $unit {*}$pins
}
dict for {unit pins} $units {
  set report [open $report_file a]
  puts $report "\nUNIT $unit"
  close $report
  report_checks -path_delay max -corner slow -to [get_pins -quiet $pins] -digits 1 >> $report_file
}
set report [open $report_file a]
puts $report "\nHOLD"
close $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $report_file
report_design_area >> $report_file

set scan_enable [[$block findBTerm scan_en] getNet]
puts "REPAIR scan_en drives [llength [$scan_enable getITerms]] pins after buffering"

set flavours [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour] && [[$inst getMaster] getName] ne $tap_cell} {
    dict incr flavours $flavour
  }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
puts [format "REPAIR %d cells: RVT %.1f%%, LVT %.1f%%, SLVT %.1f%% (at most 35%%)" $cells \
  [expr {100.0 * [dict get $flavours R] / $cells}] [expr {100.0 * [dict get $flavours L] / $cells}] \
  [expr {100.0 * [dict get $flavours SL] / $cells}]]

# SUPPLY DROP
# An early figure at the slow corner with the default activity, fed at the pads alone as sign-off feeds them.
foreach net {VDD VSS} {
  set sources [open $pnr_dir/4_place_repair_$net.vsrc w]
  foreach pin [[$block findBTerm $net] getBPins] {
    set box [$pin getBBox]
    puts $sources [format "%.3f, %.3f, %.3f, 0.63" [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [um [expr {([$box yMin] + [$box yMax]) / 2}]] [um [expr {min([$box getDX], [$box getDY])}]]]
  }
  close $sources
  analyze_power_grid -net $net -corner slow -vsrc $pnr_dir/4_place_repair_$net.vsrc \
    -voltage_file $pnr_dir/4_place_repair_$net.voltage.csv
}

# OUTPUTS
write_db $pnr_dir/4_place_repair.odb
write_def $pnr_dir/4_place_repair.def
write_verilog -remove_cells [list $tap_cell] $pnr_dir/4_place_repair.v
