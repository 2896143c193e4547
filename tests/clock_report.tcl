source [file join [file dirname [info script]] .. flow setup.tcl]
set_thread_count 2

set def_file [setting CLOCK_DEF $pnr_dir/final.def]
set spef_file [setting CLOCK_SPEF ""]
set fast_spef_file [setting CLOCK_SPEF_FAST $spef_file]
set corners {slow typical fast}
set slew_corners {typical fast}
set slew_limit 60.0           ;# ps
set window_share 0.05         ;# of the period
set window_least 30.0         ;# ps
set sram_lead {15.0 45.0}     ;# ps, least and most lead of an SRAM's clock pin at the slow corner
set sram_radius 40.0          ;# um, flops around an SRAM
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

proc average {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The register behind a net through buffers and inverters, where the net drives an output port; empty for none.
proc launching_register {net {depth 0}} {
  set driver [$net getFirstOutput]
  if {$driver in {NULL ""} || $depth > 8} {
    return ""
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] && [[$driver getMTerm] getName] in {Q QN}} {
    return $inst
  }
  if {![regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
    return ""
  }
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return ""
  }
  return [launching_register [$input getNet] [expr {$depth + 1}]]
}

# The registers whose D a net reaches through buffers and inverters.
proc capturing_registers {net {depth 0}} {
  set found {}
  if {$depth > 8} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[capturing_registers [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# {clock {early late}} of the rising edge at a pin, from the timer's arrival report.
proc rising_arrivals {pin corner} {
  set found {}
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      dict set found $clock [list $early $late]
    }
  }
  return $found
}

proc worst_slew {pin corner} {
  with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
  set worst ""
  foreach line [split $text \n] {
    if {[regexp { \^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $line -> rise fall]} {
      set worst [expr {max($rise, $fall)}]
    }
  }
  return $worst
}

proc measure {} {
  global def_file spef_file fast_spef_file corners slew_corners slew_limit window_share window_least sram_lead sram_radius \
    lib_dir views_dir macro_cells sdc_file

  # LIBRARIES
  # The SRAM and sensor views are typical only and stand in at every corner.
  read_physical_libraries
  define_corners {*}$corners
  foreach {corner code} {slow SS typical TT fast FF} {
    foreach vt {RVT LVT SLVT} {
      foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz
                     SEQ_%_220123.lib} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_[string map [list % ${vt}_${code}_nldm] $group]
      }
    }
    foreach cell $macro_cells {
      read_liberty -corner $corner $lib_dir/$cell.lib
    }
    read_liberty -corner $corner $views_dir/thermal_sensor.lib
  }

  # DESIGN
  read_def $def_file
  set block [ord::get_db_block]

  # CONSTRAINTS
  # Port delays take no part in clock arrival, so the constraints are read as before the tree, which keeps their
  # reference pins out, and the clocks are propagated here.
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]

  # PARASITICS
  # The typical corner takes the slow extraction, which gives the larger clock-pin slew.
  if {$spef_file ne ""} {
    read_spef -corner slow $spef_file
    read_spef -corner typical $spef_file
    read_spef -corner fast $fast_spef_file
    puts "info  parasitics from $spef_file (fast corner: $fast_spef_file)"
  } else {
    set_parasitic_estimates
    estimate_parasitics -placement
    puts "info  parasitics estimated from placement, with the platform's layer values"
  }

  # SINKS
  # Flops and macros by their clock pins. Clock gates are no sinks.
  set sinks [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[$inst findITerm GCLK] ne "NULL"} {
      continue
    }
    dict set sinks [$inst getName] [list flop $pin]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set kind [expr {[[$inst getMaster] getName] in $macro_cells ? "sram" : [[$inst getMaster] getName]}]
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
      dict set sinks [$inst getName] [list $kind $pin]
    }
  }
  set kinds [dict create]
  dict for {name sink} $sinks {
    dict incr kinds [lindex $sink 0]
  }
  puts "info  clock pins: [join [lmap {kind count} $kinds {string cat "$count $kind"}] {, }]"
  result [expr {[dict exists $kinds flop] && [dict exists $kinds sram] && [dict get $kinds sram] == 20}] \
    "clock pins found on flops and on all 20 SRAMs"

  # PORT REGISTERS
  set port_registers [dict create]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports || [$bterm getNet] eq "NULL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      foreach inst [capturing_registers [$bterm getNet]] {
        dict set port_registers [$inst getName] [$bterm getName]
      }
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      set inst [launching_register [$bterm getNet]]
      if {$inst ne ""} {
        dict set port_registers [$inst getName] [$bterm getName]
      }
    }
  }
  puts "info  [dict size $port_registers] port registers"
  result [expr {[dict size $port_registers] > 0}] "registers found at the ports"

  # ARRIVALS
  # A pin's arrival is taken midway between its early and late figure, where the derates cancel.
  set missing {}
  foreach corner $corners {
    dict for {name sink} $sinks {
      lassign $sink kind pin
      set found [rising_arrivals $pin $corner]
      if {[dict size $found] != 1} {
        lappend missing "$name at $corner"
        continue
      }
      dict for {clock times} $found {
        lassign $times early late
        lappend arrivals($corner,$clock,$kind) [list $name [expr {($early + $late) / 2.0}]]
      }
    }
  }
  result [expr {[llength $missing] == 0}] \
    "every clock pin has one rising clock arrival ([llength $missing] without: [join [lrange $missing 0 4] {, }])"

  # TABLE
  puts ""
  puts [format "%-8s %-9s %-15s %6s %9s %9s %9s %9s %9s" corner clock pins count min mean max skew slew]
  foreach corner $corners {
    foreach clock [lmap clock [all_clocks] {get_name $clock}] {
      if {![info exists arrivals($corner,$clock,flop)]} {
        result 0 "$clock reaches no flop at the $corner corner"
        continue
      }
      set period [get_property [get_clocks $clock] period]
      set window [expr {max($window_share * $period, $window_least)}]
      set flop_mean [average [lmap item $arrivals($corner,$clock,flop) {lindex $item 1}]]
      foreach key [lsort [array names arrivals $corner,$clock,*]] {
        set kind [lindex [split $key ,] 2]
        set times [lmap item $arrivals($key) {lindex $item 1}]
        set mean [average $times]
        set slews {}
        foreach item $arrivals($key) {
          lappend slews [worst_slew [lindex [dict get $sinks [lindex $item 0]] 1] $corner]
        }
        set unread [llength [lsearch -all -exact $slews ""]]
        if {$unread > 0} {
          result 0 "$unread $kind clock pins of $clock have no slew at the $corner corner"
          continue
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set slew [tcl::mathfunc::max {*}$slews]
        puts [format "%-8s %-9s %-15s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $corner $clock $kind [llength $times] $low \
          $mean $high [expr {$high - $low}] $slew]
        # Sign-off judges the slew; the figure is printed here beside the arrivals.
        if {$corner in $slew_corners} {
          puts [format "info  %s %s clock-pin slew %.1f ps at the %s corner (limit %g ps)" $clock $kind $slew \
            $corner $slew_limit]
        }
      }

      # Each SRAM against the flops within the radius of its clock pin.
      if {[info exists arrivals($corner,$clock,sram)]} {
        lassign $sram_lead least most
        foreach item $arrivals($corner,$clock,sram) {
          lassign $item name time
          lassign [[[$block findInst $name] findITerm clk] getAvgXY] found x y
          set near {}
          foreach flop $arrivals($corner,$clock,flop) {
            lassign [[$block findInst [lindex $flop 0]] getLocation] fx fy
            if {abs($fx - $x) + abs($fy - $y) <= [dbu $sram_radius]} {
              lappend near [lindex $flop 1]
            }
          }
          if {[llength $near] == 0} {
            result 0 "$name has no flop within $sram_radius um of its clock pin"
            continue
          }
          set lead [expr {[average $near] - $time}]
          if {$corner eq "slow"} {
            result [expr {$lead >= $least && $lead <= $most}] [format \
              "%s clock pin %.1f ps ahead of its %d flops at slow (from %g to %g ps)" $name $lead [llength $near] \
              $least $most]
          } else {
            puts [format "info  %s clock pin %.1f ps ahead of its %d flops at %s" $name $lead [llength $near] $corner]
          }
        }
      }

      # Port registers against the flops' mean, as the port budgets count from it.
      set offsets {}
      foreach item $arrivals($corner,$clock,flop) {
        lassign $item name time
        if {[dict exists $port_registers $name]} {
          lappend offsets [list [expr {abs($time - $flop_mean)}] $name $time]
        }
      }
      if {[llength $offsets] == 0} {
        result 0 "$clock has no port registers at the $corner corner"
        continue
      }
      set offsets [lsort -real -decreasing -index 0 $offsets]
      set outside {}
      foreach item $offsets {
        if {[lindex $item 0] > $window} {
          lappend outside $item
        }
      }
      # Sign-off judges the port registers' window; the figures are printed here.
      lassign [lindex $offsets 0] worst worst_name
      puts [format \
        "info  %s port registers at %s: worst %.1f ps from the mean (%s, port %s), window %.1f ps; %d of %d outside" \
        $clock $corner $worst $worst_name [dict get $port_registers $worst_name] $window [llength $outside] \
        [llength $offsets]]
      foreach item [lrange $outside 0 9] {
        lassign $item offset name time
        puts [format "      %s (port %s) at %.1f ps, %.1f ps from the mean" $name [dict get $port_registers $name] \
          $time $offset]
      }
    }
  }

  # TIMER'S SKEW
  # The skew report fails with -clocks in this release, so it covers every clock of the corner.
  foreach corner $corners {
    puts "\n$corner corner:"
    report_clock_skew -scenes $corner -digits 1
  }
}

if {[catch {measure} failure]} {
  result 0 "the clock report could not be made: $failure"
}
puts "$passed passed, $failed failed"
exit [expr {$failed == 0 ? 0 : 1}]
