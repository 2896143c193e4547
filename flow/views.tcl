source [file join [file dirname [info script]] setup.tcl]

# One corner a session, since with both corners loaded a view takes the other corner's clock-to-output delays.
set corner [setting VIEW_CORNER slow]
set code [dict get {slow SS fast FF} $corner]
set handoff_dir [setting HANDOFF_DIR build/handoff]
set work_dir [setting VIEW_WORK_DIR build/views]
set layout_dir [setting VIEW_LAYOUT_DIR $pnr_dir]
file mkdir $handoff_dir $work_dir

# READ
read_physical_libraries
define_corners $corner
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${vt}_${code}_nldm] $group]
  }
}
foreach cell $macro_cells {
  read_liberty $lib_dir/$cell.lib
}
read_liberty $views_dir/thermal_sensor.lib
read_db $layout_dir/final.odb
set ::clock_tree_built 1

# MODE CONSTRAINTS
# With VIEW_MODE set, the session writes that mode's constraints as the timer holds them. Each port delay then counts
# from the clock pin of one register at the mean arrival, so the written file needs none of the Tcl that the project's
# constraints source. The parasitics go in first, since that register is chosen by its extracted arrival.
set mode [setting VIEW_MODE ""]
if {$mode ne ""} {
  read_spef $layout_dir/final.spef
  read_sdc constraints/$mode.sdc
  set mode_sdc $handoff_dir/${design}_$mode.sdc
  write_sdc -digits 3 $mode_sdc

  # REFERENCE REGISTERS
  # Arrivals are read once the timing is up to date.
  report_worst_slack -max

  # A timer that holds a clock gate's test enable at 1 passes no clock through the gate, and then drops every port
  # delay that counts from a register behind it. Each reference register is therefore replaced by the register that
  # its clock port drives through buffers alone, whose mean of early and late arrival is nearest.
  set stream [open $mode_sdc]
  set text [read $stream]
  close $stream
  set block [ord::get_db_block]
  set registers {}
  foreach pin [get_pins -hierarchical */CLK] {
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    lappend registers [list [get_full_name $pin] [get_name [get_property $pin clocks]] $arrival]
  }
  set references [lsort -unique [lmap {match name} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    set name
  }]]
  foreach old $references {
    set old_pin [get_pins $old]
    set clock [get_property $old_pin clocks]
    set port [get_full_name [get_property $clock sources]]
    set aim [expr {([get_property $old_pin arrival_max_rise] + [get_property $old_pin arrival_min_rise]) / 2}]
    set ranked [lsort -real -index 1 [lmap register $registers {
      lassign $register name register_clock arrival
      if {$register_clock ne [get_name $clock]} continue
      list $name [expr {abs($arrival - $aim)}]
    }]]
    foreach candidate $ranked {
      set name [lindex $candidate 0]
      set instance [$block findInst [file dirname $name]]
      if {[buffer_root [[$instance findITerm CLK] getNet]] eq $port} {
        break
      }
    }
    set text [string map [list "{$old}" "{$name}"] $text]
    puts "VIEW $mode reference for [get_name $clock]: $old replaced by $name, [format %.1f [lindex $candidate 1]] ps apart"
  }
  set stream [open $mode_sdc w]
  puts -nonewline $stream $text
  close $stream
  exit
}

# CONSTRAINTS
# The driving cells at the inputs are left out, so that the view's arcs start at the pins and the level above adds
# its own drivers.
set source [open $sdc_file]
set lines [split [read $source] \n]
close $source
set view_sdc $work_dir/view_$corner.sdc
set copy [open $view_sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $copy
read_sdc $view_sdc
read_spef $layout_dir/final.spef

# VIEWS
set liberty_file $handoff_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $liberty_file
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
}

# TYPICAL-ONLY ARCS
# A pin whose paths start or end at an SRAM or the sensor rests on their typical views, which serve every corner. Each
# such pin gets a comment in its group, and the cell a list of them.
set typical_cells [concat $macro_cells thermal_sensor]
set marked {}
foreach port [get_ports *] {
  if {[get_property $port direction] eq "input"} {
    set reached [get_fanout -from $port -endpoints_only -flat]
  } else {
    set reached [get_fanin -to $port -startpoints_only -flat]
  }
  set counts [dict create]
  foreach pin $reached {
    set instance [get_property $pin instance]
    if {$instance ne "" && [get_property $instance ref_name] in $typical_cells} {
      dict incr counts [get_property $instance ref_name]
    }
  }
  if {[dict size $counts] > 0} {
    set parts [lmap {cell count} $counts {format "%s %d" $cell $count}]
    set total [tcl::mathop::+ {*}[dict values $counts]]
    dict set marked [get_full_name $port] "$total pins of typical-only views ([join $parts {, }])"
  }
}

# Each note goes on the line after the group opens.
proc add_note {text opening note} {
  set at [string first $opening $text]
  if {$at < 0} {
    error "no group $opening in the timing view"
  }
  set end [string first \n $text $at]
  return [string replace $text $end $end "\n$note\n"]
}

set stream [open $liberty_file]
set text [read $stream]
close $stream
set summary [expr {[dict size $marked] ? [join [lsort [dict keys $marked]] ", "] : "none"}]
set text [add_note $text "cell (\"$design\")" \
  "    /* Pins that reach the typical-only SRAM and sensor views, whose timing there is an estimate: $summary. */"]
dict for {name description} $marked {
  set text [add_note $text "pin(\"$name\")" "      /* Reaches $description. */"]
}

# The sensor's supply is its own 0.7 V at every corner, not the core's.
regsub {voltage_map\("VDD_SENSOR", [0-9.]+\)} $text {voltage_map("VDD_SENSOR", 0.70)} text
set stream [open $liberty_file w]
puts -nonewline $stream $text
close $stream
puts "VIEW $corner: [dict size $marked] pins reach typical-only views: $summary"
