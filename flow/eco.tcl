source [file join [file dirname [info script]] setup.tcl]

# READ
read_timing_libraries
read_db $pnr_dir/7_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
time_scan_enable
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# EXTRACTED SLACK
# The timer reads the extraction back from SPEF, as the finish stage does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/8_eco_before.spef
read_spef $pnr_dir/8_eco_before.spef

proc worst_slack_ps {kind} {
  return [expr {[sta::worst_slack_cmd $kind] * 1e12}]
}

set setup_floor [setting ECO_SETUP_FLOOR 0.0]   ;# ps
set hold_floor [setting ECO_HOLD_FLOOR 2.0]     ;# ps, against the change from extraction to sign-off's
set setup_aim [setting ECO_SETUP_AIM 5.0]       ;# ps, since one round of repair stops short of its aim
set setup_slack [worst_slack_ps max]
set hold_slack [worst_slack_ps min]
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]
set electrical_violations [expr {$slew_violations + $capacitance_violations}]

# SRAM CLOCK LEADS
# The tree stage sets each SRAM's lead over the flops around it from estimated wires, and routing moves it by up to
# 15 ps. Here it is measured on the extracted wires, as the plan defines it: the mean arrival of the flops within the
# radius of the SRAM's clock pin, less the pin's own, each taken midway between its early and late figure at the slow
# corner.
proc slow_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

set flop_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[$inst findITerm GCLK] eq "NULL"} {
    lappend flop_clock_pins [list $pin {*}[$inst getLocation]]
  }
}

set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_cells} {
    lappend sram_clock_pins [$inst findITerm clk]
  }
}

proc near_flops {iterm} {
  global flop_clock_pins sram_lead_radius
  lassign [$iterm getAvgXY] found x y
  set near {}
  foreach item $flop_clock_pins {
    lassign $item pin fx fy
    if {abs($fx - $x) + abs($fy - $y) <= [dbu $sram_lead_radius]} {
      lappend near $pin
    }
  }
  return $near
}

proc measure_leads {} {
  global sram_clock_pins
  set leads [dict create]
  foreach iterm $sram_clock_pins {
    set name [[$iterm getInst] getName]
    set arrivals [lmap pin [near_flops $iterm] {slow_arrival $pin}]
    set lead [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - [slow_arrival [get_pins $name/clk]]}]
    dict set leads $name $lead
  }
  return $leads
}

proc report_leads {title leads} {
  global report_file sram_lead_aim
  lassign $sram_lead_aim least most
  set report [open $report_file a]
  puts $report "$title: SRAM clock leads at the slow corner (from $least to $most ps)"
  dict for {name lead} $leads {
    puts $report [format "  %-36s %6.1f ps%s" $name $lead [expr {$lead < $least || $lead > $most ? "  outside" : ""}]]
  }
  close $report
}

# The correction keeps a guard inside the window for the difference between this extraction and sign-off's, which
# read leads up to 2 ps apart in run r012.
set lead_guard 3.0   ;# ps
proc outside_leads {leads} {
  global sram_lead_aim lead_guard
  lassign $sram_lead_aim least most
  return [dict filter $leads script {name lead} {expr {$lead < $least + $lead_guard || $lead > $most - $lead_guard}}]
}

# Hold buffers in front of the SRAMs' inputs, which the leads decide.
proc sram_input_hold_buffers {} {
  global sram_clock_pins
  set count 0
  foreach clock_pin $sram_clock_pins {
    foreach iterm [[$clock_pin getInst] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND} || $iterm eq $clock_pin
          || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      while {[set driver [net_driver $net]] ne "" && [string match hold* [$driver getName]]} {
        incr count
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  return $count
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set report_file $pnr_dir/8_eco.rpt
set report [open $report_file w]
puts $report [format "before: setup %.1f ps, hold %.1f ps (floors %.1f and %.1f ps), %d slew and %d capacitance\
violations" $setup_slack $hold_slack $setup_floor $hold_floor $slew_violations $capacitance_violations]
close $report
set leads_before [measure_leads]
report_leads before $leads_before
set report [open $report_file a]
puts $report "before: [sram_input_hold_buffers] hold buffers at the SRAMs' inputs"
close $report
set leads_outside [outside_leads $leads_before]

if {$setup_slack >= $setup_floor && $hold_slack >= $hold_floor && $electrical_violations == 0
    && [dict size $leads_outside] == 0} {
  set report [open $report_file a]
  puts $report "no change: the routed layout meets both floors, every slew and capacitance limit and every SRAM lead"
  close $report
  write_db $pnr_dir/8_eco.odb
  exit
}

# CHANGE ROUNDS
# Each round records the nets and places, makes its changes, legalizes the new and resized cells with every other
# cell locked, routes the touched nets again and extracts. The leads are corrected first, so that the timing repair
# sees the final clock arrivals.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc begin_round {} {
  global block pins_before places_before signal_layers clock_layers
  set pins_before [dict create]
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
  }
  set places_before [dict create]
  foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -start_incremental
}

# A net whose pins changed, or that reaches a new or moved cell, loses its wires and is routed again.
proc end_round {round} {
  global block pins_before places_before signal_layers pnr_dir platform_dir
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places_before $name]
        && [lindex [dict get $places_before $name] 1] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  connect_supplies
  check_placement -verbose

  set touched {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      lappend touched $net
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![dict exists $places_before $inst_name]
          || [dict get $places_before $inst_name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        lappend touched $net
        break
      }
    }
  }
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $pnr_dir/8_eco_${round}_drc.rpt -verbose 1

  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $pnr_dir/8_eco_${round}.spef
  read_spef $pnr_dir/8_eco_${round}.spef
  return [llength $touched]
}

proc report_slack {title routed} {
  global report_file
  set report [open $report_file a]
  puts $report [format "%s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations, %d nets routed again" \
    $title [worst_slack_ps max] [worst_slack_ps min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] $routed]
  close $report
}

# LEAD CORRECTION
# Each SRAM outside the window gets its feed level and its buffer's size chosen again, from the levels of its branch
# between the leaf and the root and every LVT size up to the largest listed. The placement estimate gives each
# choice's change of the pin's arrival, which is added to the extracted lead.
set lead_buffers [sram_lead_buffers]

# The tree's nets above a feed up to the root, and below it towards the SRAM down to a leaf.
proc feed_levels {feed iterm} {
  lassign [$iterm getAvgXY] found x y
  set levels [list $feed]
  set net $feed
  while {[set driver [net_driver $net]] ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
    set levels [linsert $levels 0 $net]
  }
  set net $feed
  while 1 {
    set nearest ""
    set nearest_distance 1e30
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {![$sink isInputSignal] || ![string match clkbuf* [$inst getName]]} {
        continue
      }
      lassign [$sink getAvgXY] found bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $inst
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} {
      break
    }
    set net [[$nearest findITerm Y] getNet]
    lappend levels $net
  }
  return $levels
}

# Further rounds take the SRAMs that the estimate missed, or that a shared feed moved.
set aim_middle [expr {([lindex $sram_lead_aim 0] + [lindex $sram_lead_aim 1]) / 2.0}]
for {set round 1} {$round <= 3 && [dict size $leads_outside] > 0} {incr round} {
  begin_round
  set_parasitic_estimates
  estimate_parasitics -placement
  set report [open $report_file a]
  puts $report "lead correction, round $round:"
  dict for {name lead} $leads_outside {
    set iterm [[$block findInst $name] findITerm clk]
    set pin [get_pins $name/clk]
    set buffer [net_driver [$iterm getNet]]
    set feed [[$buffer findITerm A] getNet]
    set estimate_before [slow_arrival $pin]
    $buffer setDoNotTouch 0
    set choices {}
    foreach level [feed_levels $feed $iterm] {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $level
      estimate_parasitics -placement
      foreach master_name $lead_buffers {
        $buffer swapMaster [[ord::get_db] findMaster $master_name]
        if {[get_property $pin slew_max] > $clock_slew_aim} {
          continue
        }
        set expected [expr {$lead - ([slow_arrival $pin] - $estimate_before)}]
        lappend choices [list [expr {abs($expected - $aim_middle)}] $level $master_name $expected]
      }
    }
    if {[llength $choices] == 0} {
      error "no feed of $name keeps the clock slew aim"
    }
    lassign [lindex [lsort -real -index 0 $choices] 0] distance level master_name expected
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $level
    $buffer swapMaster [[ord::get_db] findMaster $master_name]
    $buffer setDoNotTouch 1
    puts $report [format "  %s: %.1f ps, fed from %s through %s, expected %.1f ps" $name $lead [$level getName] \
      $master_name $expected]
  }
  close $report
  estimate_parasitics -placement
  set routed [end_round leads$round]
  set leads_after [measure_leads]
  set leads_outside [outside_leads $leads_after]
  report_leads "after round $round of the lead correction" $leads_after
  report_slack "after round $round of the lead correction" $routed
  set setup_slack [worst_slack_ps max]
  set hold_slack [worst_slack_ps min]
  set electrical_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# TIMING REPAIR
if {$setup_slack < $setup_floor || $hold_slack < $hold_floor || $electrical_violations > 0} {
  begin_round
  if {$electrical_violations > 0} {
    repair_design
  }
  if {$setup_slack < $setup_floor} {
    repair_timing -setup -setup_margin $setup_aim
  }
  if {$hold_slack < $hold_floor} {
    repair_timing -hold -hold_margin $hold_floor
  }
  set routed [end_round timing]
  report_slack "after the timing repair" $routed
  report_leads "after the timing repair" [measure_leads]
}

set report [open $report_file a]
puts $report "after: [sram_input_hold_buffers] hold buffers at the SRAMs' inputs"
close $report

# OUTPUTS
write_db $pnr_dir/8_eco.odb
