source [file join [file dirname [info script]] setup.tcl]

set placed_def [setting PLACED_DEF $pnr_dir/3_place.def]
set misses 0

proc expect {condition message} {
  global misses
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $message"
  } else {
    puts "MISS  $message"
    incr misses
  }
}

proc rect {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc box_of {object} {
  return [rect [$object getBBox]]
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 - 1e-6 && $ax2 > $bx1 + 1e-6 && $ay1 < $by2 - 1e-6 && $ay2 > $by1 + 1e-6}]
}

proc covers {outer inner} {
  lassign $outer ox1 oy1 ox2 oy2
  lassign $inner ix1 iy1 ix2 iy2
  return [expr {$ox1 <= $ix1 + 1e-6 && $oy1 <= $iy1 + 1e-6 && $ox2 >= $ix2 - 1e-6 && $oy2 >= $iy2 - 1e-6}]
}

proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver in {NULL ""}} {
    return ""
  }
  set inst [$driver getInst]
  set through [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [single_input $inst]}]
  if {$through eq "" || [$through getNet] in {NULL ""}} {
    return ""
  }
  return [clock_port [$through getNet]]
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

# Data source seen through buffers and inverters: {port NAME}, {flop INST} or {}.
proc source_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver in {NULL ""}} {
    return {}
  }
  set inst [$driver getInst]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    return [list flop $inst]
  }
  set input [single_input $inst]
  if {$input eq "" || [$input getNet] in {NULL ""}} {
    return {}
  }
  return [source_of [$input getNet]]
}

# The net itself and those behind it through buffers and inverters, as repair leaves them.
proc buffered_nets {net {depth 0}} {
  set nets [list $net]
  if {$depth > 8} {
    return $nets
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [single_input $inst] ne "" && ![[$inst getMaster] isSequential] \
        && ![[$inst getMaster] isBlock] && ![string match SDFH* [[$inst getMaster] getName]]} {
      set output [$inst getFirstOutput]
      if {$output ni {NULL ""} && [$output getNet] ni {NULL ""}} {
        lappend nets {*}[buffered_nets [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $nets
}

# The scan flop whose scan input this net reaches, through buffers; empty for none.
proc next_in_chain {net} {
  foreach reached [buffered_nets $net] {
    foreach iterm [$reached getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        return [$iterm getInst]
      }
    }
  }
  return ""
}

proc run_checks {} {
  global placed_def utilization aspect_ratio cell_area_scale sensor_centre sensor_halo sensor_blocked_layers \
    edge_margin pin_channel signal_layers clock_layers scan_chains ring_chain asynchronous_inputs tap_distance tap_cell

  # SETTINGS
  expect {$utilization == 0.53} "utilization setting is 53%"
  expect {$aspect_ratio == 1.5} "outline setting is 3:2"
  expect {$sensor_halo == 4.0} "sensor halo setting is 4 um"
  expect {$sensor_centre eq {0.45 0.35}} "sensor centre setting is 45% across, 35% up"
  expect {[lsort $sensor_blocked_layers] eq {M1 M2 M3 M4}} "routing is blocked on M1 to M4 over the sensor"
  expect {$edge_margin >= 8.0} "row margins are at least 8 um"
  expect {$pin_channel >= 12.0} "pin channels are at least 12 um"
  expect {$tap_distance <= 30.0} "tap distance is at most 30 um"
  foreach {name range} [list signal $signal_layers clock $clock_layers] {
    regexp {^M([0-9])-M([0-9])$} $range -> low high
    expect {$low >= 1 && $high == 7} "$name routing layers $range end on M7"
  }
  expect {$scan_chains == 16 && $ring_chain == 15} "16 scan chains, chain 15 on ring_clk"

  # DESIGN
  read_physical_libraries
  read_def $placed_def
  set block [ord::get_db_block]
  lassign [rect [$block getDieArea]] die_left die_bottom die_right die_top
  lassign [rect [$block getCoreArea]] core_left core_bottom core_right core_top
  set core [list $core_left $core_bottom $core_right $core_top]
  set die_width [expr {$die_right - $die_left}]
  set die_height [expr {$die_top - $die_bottom}]
  set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

  # OUTLINE AND UTILIZATION
  expect {abs($die_width / $die_height - 1.5) < 0.01} [format "outline %.2f x %.2f um is 3:2, long side west to east" $die_width $die_height]
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set macros {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    } elseif {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      lappend macros $inst
    } elseif {[$master getName] eq $tap_cell} {
      set tap_area [expr {$tap_area + $area}]
      lappend cells $inst
    } else {
      set cell_area [expr {$cell_area + $area}]
      lappend cells $inst
    }
  }
  set planned [expr {100 * ($cell_area * $cell_area_scale + $macro_area) / $core_area}]
  expect {abs($planned - 53.0) <= 1.0} [format "utilization %.2f%% (cells at scale %.2f and macros over the core) is 53 +- 1" $planned $cell_area_scale]
  puts [format "info  utilization with taps, as placed: %.2f%%" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

  # MACROS
  set loose {}
  set outside {}
  foreach inst $macros {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend loose [$inst getName]
    }
    if {![covers $core [box_of $inst]]} {
      lappend outside [$inst getName]
    }
  }
  expect {[llength $loose] == 0} "all [llength $macros] macros are fixed ([join $loose {, }])"
  expect {[llength $outside] == 0} "all macros lie inside the core ([join $outside {, }])"
  set clash 0
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      if {[overlap [box_of [lindex $macros $i]] [box_of [lindex $macros $j]]]} {
        puts "      [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        incr clash
      }
    }
  }
  expect {$clash == 0} "no two macros overlap"

  # SENSOR
  set sensor [sensor_instance]
  set sensor_box [box_of $sensor]
  lassign $sensor_box sx1 sy1 sx2 sy2
  expect {[$sensor getPlacementStatus] eq "FIRM"} "sensor is FIXED"
  set cx [expr {($sx1 + $sx2) / 2}]
  set cy [expr {($sy1 + $sy2) / 2}]
  expect {abs($cx - 0.45 * $die_width) <= 0.05 && abs($cy - 0.35 * $die_height) <= 0.05} \
    [format "sensor centre (%.3f, %.3f) is at 45%% and 35%% of the outline (%.3f, %.3f)" $cx $cy [expr {0.45 * $die_width}] [expr {0.35 * $die_height}]]
  set halo [list [expr {$sx1 - 4}] [expr {$sy1 - 4}] [expr {$sx2 + 4}] [expr {$sy2 + 4}]]
  set blocked 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [rect [$blockage getBBox]] $halo]} {
      set blocked 1
    }
  }
  expect {$blocked} "a hard placement blockage covers the sensor and its 4 um halo"
  set intruders 0
  foreach inst $cells {
    if {[$inst isPlaced] && [overlap [box_of $inst] $halo]} {
      incr intruders
    }
  }
  expect {$intruders == 0} "no cell lies in the sensor or its halo ($intruders found)"
  foreach layer {M1 M2 M3 M4} {
    set found 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer && [covers [rect $box] $sensor_box]} {
        set found 1
      }
    }
    expect {$found} "routing is blocked on $layer over the sensor"
  }

  # SRAM ROWS
  set rams [dict create]
  set turned {}
  set open_channels {}
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    if {[string match fakeram* $master]} {
      if {[$inst getOrient] ni {R0 MY}} {
        lappend turned [$inst getName]
      }
      # The kit puts every SRAM pin on the cell's west edge, so MY turns them east.
      lassign [box_of $inst] x1 y1 x2 y2
      set mouth [expr {[$inst getOrient] eq "MY" ? [list $x2 $y1 [expr {$x2 + $pin_channel}] $y2] : [list [expr {$x1 - $pin_channel}] $y1 $x1 $y2]}]
      if {[overlap $mouth $halo]} {
        lappend open_channels [$inst getName]
      }
    }
    foreach group {u_down_buffer u_up_buffer u_down_headers u_up_headers u_down_timestamps u_up_timestamps} {
      if {[string match $group* [$inst getName]]} {
        dict lappend rams $group $inst
      }
    }
  }
  expect {[llength $turned] == 0} "every SRAM is R0 or MY ([join $turned {, }])"
  expect {[llength $open_channels] == 0} "no SRAM pin channel opens into the sensor halo ([join $open_channels {, }])"
  foreach {group count} {u_down_buffer 8 u_up_buffer 8 u_down_headers 1 u_up_headers 1 u_down_timestamps 1 u_up_timestamps 1} {
    expect {[dict exists $rams $group] && [llength [dict get $rams $group]] == $count} "$group has $count macros"
  }
  foreach {group edge} {u_down_buffer north u_up_buffer south} {
    set row [lsort -real -index 1 [lmap inst [dict get $rams $group] {list $inst [lindex [box_of $inst] 0]}]]
    set row [lmap item $row {lindex $item 0}]
    set aligned 1
    foreach inst $row {
      lassign [box_of $inst] x1 y1 x2 y2
      if {($edge eq "north" && $core_top - $y2 > 0.3) || ($edge eq "south" && $y1 - $core_bottom > 0.3)} {
        set aligned 0
      }
    }
    expect {$aligned} "$group is one row along the $edge edge"
    for {set i 0} {$i < 8} {incr i 2} {
      set west [lindex $row $i]
      set east [lindex $row [expr {$i + 1}]]
      set channel [expr {[lindex [box_of $east] 0] - [lindex [box_of $west] 2]}]
      expect {[$west getOrient] eq "MY" && [$east getOrient] eq "R0" && $channel >= 12.0} \
        [format "%s bank %d faces across a %.3f um channel (MY, R0)" $group [expr {$i / 2}] $channel]
      if {$i < 6} {
        set gap [expr {[lindex [box_of [lindex $row [expr {$i + 2}]]] 0] - [lindex [box_of $east] 2]}]
        expect {$gap >= 2.0 && $gap <= 2.1} [format "%s banks %d and %d stand back to back %.3f um apart" $group [expr {$i / 2}] [expr {$i / 2 + 1}] $gap]
      }
    }
  }
  set down_row [dict get $rams u_down_buffer]
  set up_row [dict get $rams u_up_buffer]
  set down_header [lindex [dict get $rams u_down_headers] 0]
  set up_header [lindex [dict get $rams u_up_headers] 0]
  set first_down [lindex [lsort -real [lmap inst $down_row {lindex [box_of $inst] 0}]] 0]
  set last_up [lindex [lsort -real [lmap inst $up_row {lindex [box_of $inst] 2}]] end]
  expect {[$down_header getOrient] eq "MY" && $first_down - [lindex [box_of $down_header] 2] >= 12.0 && $core_top - [lindex [box_of $down_header] 3] <= 0.3} \
    "downstream header store heads the north row at its west end, pins east into its channel"
  expect {[$up_header getOrient] eq "R0" && [lindex [box_of $up_header] 0] - $last_up >= 12.0 && [lindex [box_of $up_header] 1] - $core_bottom <= 0.3} \
    "upstream header store ends the south row at its east end, pins west into its channel"
  foreach {row_name members} [list north [concat $down_row $down_header] south [concat $up_row $up_header]] {
    set lefts [lsort -real [lmap inst $members {lindex [box_of $inst] 0}]]
    set rights [lsort -real [lmap inst $members {lindex [box_of $inst] 2}]]
    set west_margin [expr {[lindex $lefts 0] - $core_left}]
    set east_margin [expr {$core_right - [lindex $rights end]}]
    expect {$west_margin >= 8.0 && $east_margin >= 8.0} [format "%s row margins %.2f and %.2f um are at least 8" $row_name $west_margin $east_margin]
  }
  set band_bottom [expr {[lindex [box_of [lindex $up_row 0]] 3]}]
  set band_top [expr {[lindex [box_of [lindex $down_row 0]] 1]}]
  foreach group {u_down_timestamps u_up_timestamps} {
    lassign [box_of [lindex [dict get $rams $group] 0]] x1 y1 x2 y2
    expect {$y1 >= $band_bottom && $y2 <= $band_top} "$group stands in the middle band"
  }

  # PINS
  set sides {west_rx_* {west north} west_tx_* {west south} east_tx_* {east north} east_rx_* {east south}}
  set edge_pins [dict create west {} east {} north {}]
  set buses [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      expect 0 "port $name has a pin"
      continue
    }
    set pin [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$pin getTechLayer] getName]
    lassign [rect $pin] x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    set edge [expr {$x1 <= 0.001 ? "west" : $x2 >= $die_width - 0.001 ? "east" : $y2 >= $die_height - 0.001 ? "north" : "other"}]
    set half [expr {$y >= $die_height / 2 ? "north" : "south"}]
    set wanted {north {}}
    foreach {pattern side} $sides {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
    if {[lindex $wanted 0] eq "north"} {
      set right [expr {$edge eq "north" && $layer in {M5 M7}}]
    } else {
      set right [expr {$edge eq [lindex $wanted 0] && $half eq [lindex $wanted 1] && $layer in {M4 M6}}]
    }
    if {!$right} {
      expect 0 "port $name is on its edge and layer (found $edge edge, $half half, $layer)"
    }
    if {$edge in {west east north}} {
      dict lappend edge_pins $edge [list [expr {$edge eq "north" ? $x : $y}] $layer $name]
    }
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
      dict lappend buses $base [list $bit [expr {$edge eq "north" ? $x : $y}]]
    }
  }
  foreach edge {west east north} {
    set pins [lsort -real -index 0 [dict get $edge_pins $edge]]
    set repeats 0
    for {set i 1} {$i < [llength $pins]} {incr i} {
      if {[lindex $pins $i 1] eq [lindex $pins [expr {$i - 1}] 1]} {
        incr repeats
      }
    }
    expect {$repeats == 0} "pins on the $edge edge alternate their layers ($repeats neighbours share one)"
  }
  set disordered {}
  dict for {base bits} $buses {
    set positions [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
    if {$positions ne [lsort -real $positions]} {
      lappend disordered $base
    }
  }
  expect {[llength $disordered] == 0} "every bus is pinned in bit order ([join $disordered {, }])"

  # SCAN CHAINS
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set chained [dict create]
  set lengths {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    set domains {}
    set last ""
    while {1} {
      set next [next_in_chain $net]
      if {$next eq "" || [dict exists $chained [$next getName]] || $length > [llength $flops]} {
        break
      }
      dict set chained [$next getName] $chain
      lappend domains [clock_port [[$next findITerm CLK] getNet]]
      set last $next
      incr length
      set net [[$next findITerm QN] getNet]
      if {$net in {NULL ""}} {
        break
      }
    }
    set out [[$block findBTerm scan_out\[$chain\]] getNet]
    set reaches [expr {$net ni {NULL ""} && $out in [buffered_nets $net]}]
    expect {$reaches} "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] ($length flops)"
    set domain [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
    expect {[llength [lsearch -all -exact -not $domains $domain]] == 0} "chain $chain holds $domain flops alone"
    if {$last ne ""} {
      lassign [source_of [[$last findITerm D] getNet]] kind what
      set synchroniser [expr {($kind eq "port" && $what in $asynchronous_inputs) || \
        ($kind eq "flop" && [clock_port [[$what findITerm CLK] getNet]] ne $domain)}]
      expect {!$synchroniser} "chain $chain does not end on a synchroniser's first stage ([$last getName])"
    }
    if {$chain != $ring_chain} {
      lappend lengths $length
    }
  }
  expect {[dict size $chained] == [llength $flops]} "every scan flop is on a chain ([dict size $chained] of [llength $flops])"
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  expect {$longest > 0 && ($longest - $shortest) <= 0.05 * $longest} "chains 0 to 14 balance within 5% ($shortest to $longest flops)"
  set enabled 0
  foreach inst $flops {
    set source [source_of [[$inst findITerm SE] getNet]]
    if {$source eq {port scan_en}} {
      incr enabled
    }
  }
  expect {$enabled == [llength $flops]} "every scan flop shifts on scan_en ($enabled of [llength $flops])"

  # SUPPLY LAYERS
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] in {M3 M4 M5 M6 M7} && max([$sbox getDX], [$sbox getDY]) > [dbu 2.0]} {
          lappend straps "[$net getName] on [[$sbox getTechLayer] getName]"
        }
      }
    }
  }
  expect {[llength $straps] == 0} "no supply straps on M3 to M7 ([llength [lsort -unique $straps]] kinds found)"
}

if {[catch {run_checks} failure]} {
  puts "MISS  the check could not run: $failure"
  exit 2
}
puts [expr {$misses == 0 ? "floorplan check passed" : "floorplan check: $misses misses"}]
exit [expr {$misses == 0 ? 0 : 1}]
