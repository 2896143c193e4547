source [file join [file dirname [info script]] .. flow setup.tcl]
set_thread_count 2

set def_file [setting SENSOR_IR_DEF $pnr_dir/final.def]
set out_dir [setting SENSOR_IR_DIR build/checks/sensor_ir]
file mkdir $out_dir

set supply_volts 0.7
set sensor_amps 2.0e-3
set limit_pct 2.0
set passed 0
set failed 0

proc result {ok message} {
  global passed failed
  if {$ok} {
    puts "pass  $message"
    incr passed
  } else {
    puts "FAIL  $message"
    incr failed
  }
}

# Cut resistances in ohms, as the platform's parasitic settings give them.
set cut_ohms {V7 8.2 V8 6.3}

proc measure {} {
  global views_dir def_file out_dir supply_volts sensor_amps limit_pct cut_ohms

  # DESIGN
  # The sensor is the only load on VDD_SENSOR, so its view is the only timing library read.
  read_physical_libraries
  define_corners slow
  read_liberty -corner slow $views_dir/thermal_sensor.lib
  read_def $def_file
  set_parasitic_estimates
  set block [ord::get_db_block]
  set sensor [sensor_instance]
  set net [$block findNet VDD_SENSOR]
  if {$net eq "NULL"} {
    error "the layout has no VDD_SENSOR net"
  }
  set bterm [$block findBTerm VDD_SENSOR]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] != 1} {
    error "VDD_SENSOR needs exactly one pad pin"
  }
  set joined {}
  foreach iterm [$net getITerms] {
    lappend joined "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  result [expr {$joined eq [list "[$sensor getName]/VDD_SENSOR"]}] \
    "VDD_SENSOR reaches the sensor's supply pin alone ([join $joined {, }])"

  # CUTS
  # The current crosses every via level between the pad and the pin, so the cuts alone, sharing it evenly, set the
  # least drop that the solver may give.
  set cuts [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[$via hasParams]} {
        set params [$via getViaParams]
        dict incr cuts [[$params getCutLayer] getName] [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
        continue
      }
      foreach viabox [$via getBoxes] {
        if {[[$viabox getTechLayer] getType] eq "CUT"} {
          dict incr cuts [[$viabox getTechLayer] getName]
        }
      }
    }
  }
  set least_ohms 0.0
  foreach layer {V7 V8} {
    set count [expr {[dict exists $cuts $layer] ? [dict get $cuts $layer] : 0}]
    result [expr {$count >= 8}] "$count cuts on $layer between the pad and the pin (at least 8)"
    if {$count > 0} {
      set least_ohms [expr {$least_ohms + [dict get $cut_ohms $layer] / $count}]
    }
  }

  # SOLVE
  set pad [[lindex [$bterm getBPins] 0] getBBox]
  set sources_file $out_dir/VDD_SENSOR.vsrc
  set sources [open $sources_file w]
  puts $sources [format "%.3f, %.3f, %.3f, %g" [um [expr {([$pad xMin] + [$pad xMax]) / 2}]] \
    [um [expr {([$pad yMin] + [$pad yMax]) / 2}]] [um [expr {min([$pad dx], [$pad dy])}]] $supply_volts]
  close $sources
  set voltage_file $out_dir/VDD_SENSOR.voltage.csv
  file delete $voltage_file
  set_pdnsim_net_voltage -net VDD_SENSOR -voltage $supply_volts -corner slow
  set_pdnsim_inst_power -inst [$sensor getName] -power [expr {$supply_volts * $sensor_amps}] -corner slow
  analyze_power_grid -net VDD_SENSOR -corner slow -vsrc $sources_file -voltage_file $voltage_file

  # READ BACK
  set lowest ""
  set csv [open $voltage_file]
  gets $csv
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    if {$inst eq [$sensor getName] && $terminal eq "VDD_SENSOR"} {
      set lowest [expr {$lowest eq "" ? $volts : min($lowest, $volts)}]
    }
  }
  close $csv
  if {$lowest eq ""} {
    error "the solver wrote no voltage for the sensor's supply pin"
  }
  set drop_mv [expr {1000.0 * ($supply_volts - $lowest)}]
  set least_mv [expr {1000.0 * $sensor_amps * $least_ohms}]
  set drop_pct [expr {100.0 * $drop_mv / (1000.0 * $supply_volts)}]
  puts [format "info  %.2f mV across the cuts alone (%.3f ohm)" $least_mv $least_ohms]
  result [expr {$drop_mv > 0.0 && $drop_mv >= 0.99 * $least_mv}] \
    [format "solver drop %.3f mV is not below the cuts' own drop" $drop_mv]
  puts [format "sensor_ir_drop_mv %.3f" $drop_mv]
  puts [format "sensor_ir_drop_pct %.3f" $drop_pct]
  result [expr {$drop_pct <= $limit_pct}] [format \
    "VDD_SENSOR drop %.3f mV at %.1f mA is %.3f%% of %.1f V (at most %g%%)" \
    $drop_mv [expr {1000 * $sensor_amps}] $drop_pct $supply_volts $limit_pct]
}

if {[catch {measure} failure]} {
  result 0 "the sensor supply could not be measured: $failure"
}
puts "$passed passed, $failed failed"
exit [expr {$failed == 0 ? 0 : 1}]
