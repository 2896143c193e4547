source [file join [file dirname [info script]] setup.tcl]
set_thread_count [setting ECO_THREADS 4]
set started [clock seconds]

set release_dir [setting RELEASE_DIR build/pnr]
set eco_dir [setting ECO_PNR_DIR build/eco/pnr]
set cones_file [setting ECO_CONES build/eco/cones.tcl]
set new_prefix eco_
file mkdir $eco_dir

# READ
read_timing_libraries
read_db $release_dir/final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
time_scan_enable
set_dont_use $dont_use_cells
set block [ord::get_db_block]
source $cones_file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/eco_before.spef
read_spef $eco_dir/eco_before.spef

proc worst_slack_ps {kind} {
  return [expr {[sta::worst_slack_cmd $kind] * 1e12}]
}

set report_file $eco_dir/eco.rpt
set report [open $report_file w]
puts $report [format "release: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
  [worst_slack_ps max] [worst_slack_ps min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
puts $report "patch: [llength $eco_cells] cells and [llength $eco_registers] registers to add,\
[llength $eco_endpoints] endpoints to reconnect"
close $report

# FILL
# The release's fill is taken out for the changes and put back at the end, cell by cell under its own name, wherever
# no new or moved cell stands.
set release_fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_cells} {
    lappend release_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers

# ROUNDS
# Each round records the nets and places, makes its changes, legalizes the new and resized cells with every release
# cell locked, and routes the touched nets again.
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

proc end_round {round} {
  global block pins_before places_before signal_layers eco_dir platform_dir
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
    -output_drc $eco_dir/eco_${round}_drc.rpt -verbose 1

  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $eco_dir/eco_${round}.spef
  read_spef $eco_dir/eco_${round}.spef
  return [llength $touched]
}

proc router_violations {round} {
  global eco_dir
  set count 0
  set drc [open $eco_dir/eco_${round}_drc.rpt]
  while {[gets $drc line] >= 0} {
    if {[string match "violation type*" [string trim $line]]} {
      incr count
    }
  }
  close $drc
  return $count
}

proc report_round {title round routed} {
  global report_file
  set report [open $report_file a]
  puts $report [format "%s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations, %d nets routed again,\
%d router violations" $title [worst_slack_ps max] [worst_slack_ps min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] $routed [router_violations $round]]
  close $report
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "the release has no instance $name"
  }
  return $inst
}

# A cut point of the patched netlist, as a net of the database. An input port stands for the net behind its buffer,
# and an unchanged endpoint for the net ahead of its hold buffers.
proc ahead_of_hold {net} {
  while {[set driver [net_driver $net]] ne "" && [string match hold* [[$driver getInst] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc cut_net {reference} {
  global block
  lassign $reference kind name pin
  switch $kind {
    register {
      set inst [find_inst $name]
      return [output_net [$inst findITerm QN] ${name}_q]
    }
    pin {
      return [output_net [[find_inst $name] findITerm $pin] $name/$pin]
    }
    port {
      set net [[find_port $name] getNet]
      set loads [net_loads $net]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set buffer [[lindex $loads 0] getInst]
        return [output_net [$buffer findITerm Y] [$buffer getName]_y]
      }
      return $net
    }
    data {
      return [ahead_of_hold [[[find_inst $name] findITerm D] getNet]]
    }
    enable {
      return [ahead_of_hold [[[find_inst $name] findITerm ENA] getNet]]
    }
    input {
      return [ahead_of_hold [[[find_inst $name] findITerm $pin] getNet]]
    }
    output {
      return [ahead_of_hold [[[port_buffer $name] findITerm A] getNet]]
    }
  }
  error "unknown cut point $reference"
}

proc find_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "the release has no port $name"
  }
  return $bterm
}

proc port_buffer {name} {
  set driver [net_driver [[find_port $name] getNet]]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "output port $name has no buffer in the release"
  }
  return [$driver getInst]
}

# Each release net that new logic reads gets a buffer of its own beside its driver, so that the new loads and their
# wires add only one small input to the release's timing.
set taps [dict create]
set tap_places [dict create]
proc release_net {reference} {
  global block taps tap_places added new_prefix
  if {[lindex $reference 0] eq "new"} {
    set net [$block findNet [lindex $reference 1]]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [lindex $reference 1]]
    }
    return $net
  }
  set net [cut_net $reference]
  if {[dict exists $taps [$net getName]]} {
    return [dict get $taps [$net getName]]
  }
  set name ${new_prefix}tap_[dict size $taps]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  [$buffer findITerm A] connect $net
  set tapped [odb::dbNet_create $block ${name}_y]
  [$buffer findITerm Y] connect $tapped
  set driver [net_driver $net]
  if {$driver ne ""} {
    dict set tap_places $name [[$driver getInst] getLocation]
  } else {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    dict set tap_places $name [list [$box xMin] [$box yMin]]
  }
  lappend added $buffer
  dict set taps [$net getName] $tapped
  return $tapped
}

begin_round
set release_places $places_before
set added {}

# NEW CELLS
# Registers keep their names and take the scan twin of their cell, as at the floorplan. Their clocks and scan links
# are joined once they are placed.
foreach item $eco_cells {
  lassign $item name master_name
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name for $name"
  }
  lappend added [odb::dbInst_create $block $master $name]
}
set new_registers {}
foreach item $eco_registers {
  lassign $item register source
  lassign $register name master_name
  set twin [scan_twin $master_name]
  if {$twin eq ""} {
    error "register $name: $master_name has no scan twin"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
  lappend added $inst
  lappend new_registers [list $inst $source]
}

foreach item $eco_connections {
  lassign $item target reference
  lassign $target name pin
  set iterm [[find_inst $name] findITerm $pin]
  $iterm connect [release_net $reference]
}

# ENDPOINTS
set old_nets {}
foreach item $eco_endpoints {
  lassign $item target reference
  lassign $target kind name pin
  if {$kind eq "port"} {
    set iterm [[port_buffer $name] findITerm A]
  } else {
    set iterm [[find_inst $name] findITerm $pin]
  }
  set net [release_net $reference]
  lappend old_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect $net
}

# SWEEP
# Cells left with no load are removed, back through their inputs. A register goes only if the patched design lacks
# it, and then leaves its scan chain, whose next flop takes its scan input.
proc unread {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [net_loads $net] {
      if {[[$load getMTerm] getName] ne "SI" || ![string match SDFH* [[[$load getInst] getMaster] getName]]} {
        return 0
      }
    }
  }
  return 1
}

set removed {}
proc sweep {net_name} {
  global block eco_dropped_registers removed
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    return
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    return
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]] || ![unread $inst]} {
    return
  }
  set is_register [string match SDFH* [$master getName]]
  if {$is_register && [$inst getName] ni $eco_dropped_registers} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  if {$is_register} {
    set scan_in [[$inst findITerm SI] getNet]
    foreach load [net_loads [[$inst findITerm QN] getNet]] {
      $load disconnect
      $load connect $scan_in
    }
    set inputs [lsearch -all -inline -not -exact $inputs [$scan_in getName]]
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  foreach output $outputs {
    odb::dbNet_destroy $output
  }
  foreach input $inputs {
    sweep $input
  }
}

foreach name [lsort -unique $old_nets] {
  sweep $name
}

# FIRST PLACES
# Each new cell starts at the mean place of the placed cells and ports that it joins, found in a few passes, so that
# the legalizer puts it beside the logic it serves.
set places $tap_places
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $added {
    if {[dict exists $tap_places [$inst getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $places [$other_inst getName]]} {
          lassign [dict get $places [$other_inst getName]] x y
        } elseif {[$other_inst getPlacementStatus] in {PLACED LOCKED FIRM}} {
          lassign [$other_inst getLocation] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs] > 0} {
      dict set places [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
foreach inst $added {
  if {![dict exists $places [$inst getName]]} {
    error "[$inst getName] joins no placed cell or port"
  }
  $inst setLocation {*}[dict get $places [$inst getName]]
  $inst setPlacementStatus PLACED
}

# CLOCKS AND SCAN
# A new register takes the clock leaf of the nearest flop under the same port or clock gate, and enters the scan
# chain just ahead of that flop, so that no chain changes its end.
set clock_roots [dict create]
proc clock_root {net} {
  global clock_roots
  set name [$net getName]
  if {[dict exists $clock_roots $name]} {
    return [dict get $clock_roots $name]
  }
  set root $name
  set driver [net_driver $net]
  if {$driver ne ""} {
    set master [[$driver getInst] getMaster]
    set input [[$driver getInst] findITerm A]
    if {![string match ICG* [$master getName]] && $input ne "NULL" && [$input getNet] ne "NULL"} {
      set root [clock_root [$input getNet]]
    }
  }
  dict set clock_roots $name $root
  return $root
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"
      && [[$inst findITerm SI] getNet] ne "NULL"} {
    lappend flops $inst
  }
}

set report [open $report_file a]
foreach item $new_registers {
  lassign $item inst source
  lassign $source kind name
  if {$kind eq "port"} {
    set wanted [[[$block findBTerm $name] getNet] getName]
  } else {
    set wanted [[[find_inst $name] findITerm GCLK] getNet]
    set wanted [$wanted getName]
  }
  lassign [$inst getLocation] x y
  set nearest ""
  set nearest_distance Inf
  foreach flop $flops {
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $nearest_distance && [clock_root [[$flop findITerm CLK] getNet]] eq $wanted} {
      set nearest $flop
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "no flop of the release is clocked from $wanted"
  }
  [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
  set scan_in [$nearest findITerm SI]
  [$inst findITerm SI] connect [$scan_in getNet]
  $scan_in disconnect
  $scan_in connect [[$inst findITerm QN] getNet]
  puts $report "register [$inst getName]: clock [[[$inst findITerm CLK] getNet] getName], scan ahead of [$nearest getName]"
}
close $report

# The release's cells keep their sizes through the repairs, so that only new logic and new buffers change.
set held {}
foreach inst [$block getInsts] {
  if {$inst ni $added && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}

set_parasitic_estimates
estimate_parasitics -placement
set routed [end_round patch]
report_round "after the patch" patch $routed

# TIMING REPAIR
# Repairs keep to the new logic and its nets, and leave the clock tree and every release cell where it stands.
set setup_floor [setting ECO_SETUP_FLOOR 0.0]   ;# ps
set hold_floor [setting ECO_HOLD_FLOOR 2.0]     ;# ps
set setup_aim [setting ECO_SETUP_AIM 5.0]       ;# ps
set electrical_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {[worst_slack_ps max] < $setup_floor || [worst_slack_ps min] < $hold_floor || $electrical_violations > 0} {
  begin_round
  if {$electrical_violations > 0} {
    repair_design
  }
  if {[worst_slack_ps max] < $setup_floor} {
    repair_timing -setup -setup_margin $setup_aim -skip_cell_moves -skip_last_gasp \
      -skip_placing_again
  }
  if {[worst_slack_ps min] < $hold_floor} {
    repair_timing -hold -hold_margin $hold_floor -skip_cell_moves -skip_placing_again
  }
  set routed [end_round repair]
  report_round "after the timing repair" repair $routed
}
foreach inst $held {
  $inst setDoNotTouch 0
}

# FILL AGAIN
# A release filler comes back unless a cell now covers part of it. The gaps left are filled under the ECO's prefix.
set taken [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set name [$inst getName]
  if {![dict exists $release_places $name] || [lindex [dict get $release_places $name] 0] ne [list $x $y]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set restored 0
set dropped_fill 0
foreach item $release_fill {
  lassign $item name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set clash 0
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      lassign $span left_edge right_edge
      if {$x < $right_edge && $right > $left_edge} {
        set clash 1
        break
      }
    }
  }
  if {$clash} {
    incr dropped_fill
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
filler_placement -prefix ${new_prefix}FILLER_ $filler_cells
connect_supplies
check_placement -verbose

# OUTPUTS
# The DEF and the database are written before extraction, which would drop the router's patches.
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $eco_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/final.spef
read_spef $eco_dir/final.spef

# The cells that the patch added and removed, against the release.
set added_names {}
set kept [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] in $filler_cells} {
    continue
  }
  if {[dict exists $release_places $name]} {
    dict set kept $name 1
  } else {
    lappend added_names $name
  }
}
set removed_names {}
foreach name [lsort [dict keys $release_places]] {
  if {![dict exists $kept $name]} {
    lappend removed_names $name
  }
}
set added_by_repair [expr {[llength $added_names] - [llength $added]}]

set report [open $report_file a]
puts $report [format "final: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
  [worst_slack_ps max] [worst_slack_ps min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
puts $report "cells: [llength $added_names] added ([llength $eco_cells] of the cones, [llength $eco_registers] registers,\
[dict size $taps] taps, $added_by_repair by the repair), [llength $removed_names] removed as unread"
puts $report "fill: $restored release fillers kept, $dropped_fill taken out for new or moved cells"
puts $report "run time: [expr {[clock seconds] - $started}] s"
close $report

# The sign-off configuration of the ECO reads its exceptions to the frozen release from here: the new registers, which
# join the clock tree, and the release cells that the patch left unread. New cells in gaps change no release place.
# Names are written as the check prints them, without the database's escapes.
set register_names [lsort [lmap item $new_registers {[lindex $item 0] getName}]]
set frozen [open $eco_dir/frozen.toml w]
puts $frozen "\[frozen\]"
puts $frozen "except = \["
foreach name [concat $register_names $removed_names] {
  puts $frozen "  \"[string map {\\ {}} $name]\","
}
puts $frozen "\]"
close $frozen

set timing_file $eco_dir/final_timing.rpt
close [open $timing_file w]
foreach corner {slow fast} {
  set report [open $timing_file a]
  puts $report "\nCORNER $corner"
  close $report
  report_checks -path_delay max -corner $corner -digits 1 >> $timing_file
  report_checks -path_delay min -corner $corner -digits 1 >> $timing_file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_file

# FLOORS
# The stage fails when the changed layout misses a floor, after its files are written, so that they can be read.
set final_setup [worst_slack_ps max]
set final_hold [worst_slack_ps min]
set final_electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set misses {}
if {$final_setup < $setup_floor} {
  lappend misses [format "setup %.1f ps under the floor of %.1f ps" $final_setup $setup_floor]
}
if {$final_hold < $hold_floor} {
  lappend misses [format "hold %.1f ps under the floor of %.1f ps" $final_hold $hold_floor]
}
if {$final_electrical > 0} {
  lappend misses "$final_electrical slew and capacitance violations"
}
set report [open $report_file a]
if {[llength $misses] > 0} {
  puts $report "floors: missed, [join $misses {, }]"
  close $report
  error "the changed layout misses its floors: [join $misses {, }]"
}
puts $report [format "floors: met, setup %.1f ps against %.1f, hold %.1f ps against %.1f" $final_setup $setup_floor \
  $final_hold $hold_floor]
close $report
