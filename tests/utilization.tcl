source [file join [file dirname [info script]] .. flow setup.tcl]

set def_file [setting UTILIZATION_DEF $pnr_dir/final.def]
set target_pct [expr {100.0 * $utilization}]
set tolerance_pct 1.0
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

proc measure {} {
  global def_file target_pct tolerance_pct tap_cell

  read_physical_libraries
  read_def $def_file
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

  # AREAS
  # Taps, fill and decaps carry no logic and stand outside the figure.
  set areas [dict create logic 0.0 macro 0.0 tap 0.0 fill 0.0 decap 0.0]
  set counts [dict create logic 0 macro 0 tap 0 fill 0 decap 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set kind macro
    } elseif {$name eq $tap_cell} {
      set kind tap
    } elseif {[$master isFiller] || [string match FILLER* $name]} {
      set kind fill
    } elseif {[string match DECAP* $name]} {
      set kind decap
    } else {
      set kind logic
    }
    dict set areas $kind [expr {[dict get $areas $kind] + [um [$master getWidth]] * [um [$master getHeight]]}]
    dict incr counts $kind
  }
  foreach kind {logic macro tap fill decap} {
    puts [format "%-6s %8d cells %12.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
  }
  puts [format "core   %.3f x %.3f um, %.1f um2" [um [$core dx]] [um [$core dy]] $core_area]

  # FIGURE
  set utilization_pct [expr {100.0 * ([dict get $areas logic] + [dict get $areas macro]) / $core_area}]
  puts [format "utilization_pct %.2f" $utilization_pct]
  result [expr {[dict get $counts logic] > 0 && [dict get $counts macro] > 0}] "the layout holds cells and macros"
  result [expr {abs($utilization_pct - $target_pct) <= $tolerance_pct}] [format \
    "utilization %.2f%% (cells and macros over the core, without taps, fill and decaps) is %g +- %g" \
    $utilization_pct $target_pct $tolerance_pct]
}

if {[catch {measure} failure]} {
  result 0 "utilization could not be measured: $failure"
}
puts "$passed passed, $failed failed"
exit [expr {$failed == 0 ? 0 : 1}]
