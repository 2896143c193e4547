source [file join [file dirname [info script]] setup.tcl]

proc macros_of {name_pattern master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $name_pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc on_grid {value step mode} {
  set steps [expr {double($value) / $step}]
  switch $mode {
    floor { set steps [expr {floor($steps + 1e-6)}] }
    ceil { set steps [expr {ceil($steps - 1e-6)}] }
    round { set steps [expr {round($steps)}] }
  }
  return [expr {$steps * $step}]
}

# Macros go on the site grid across and on the M4 track pitch upward, so that the SRAM pins meet their tracks.
# The west edge rounds up, so that channels and gaps never come out narrower than asked.
proc place_fixed {name x y orient} {
  global site_width macro_y_grid core_left
  set x [expr {$core_left + [on_grid [expr {$x - $core_left}] $site_width ceil]}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  return [um [[$inst getBBox] xMax]]
}

# Ports come in the order of the prefixes given, then by name, then by bit.
proc ports_with_prefix {prefixes} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach prefix $prefixes {
      if {[string match $prefix $name]} {
        set base [regsub {\[[0-9]+\]$} $name ""]
        set bit [expr {[regexp {\[([0-9]+)\]$} $name -> number] ? $number : 0}]
        lappend ports [list [lsearch -exact $prefixes $prefix] $base $bit $name]
        break
      }
    }
  }
  set ports [lsort -integer -index 2 $ports]
  set ports [lsort -dictionary -index 1 $ports]
  set ports [lsort -integer -index 0 $ports]
  return [lmap port $ports {lindex $port 3}]
}

# Pins are spread evenly from one end of the span to the other, in bit order, on alternating layers.
# The layer alternation carries on from the group before, whose next layer index is returned.
proc place_edge_pins {ports edge from to layers {index 0}} {
  global die_width die_height
  set count [llength $ports]
  if {$count == 0} {
    error "no ports for the $edge edge"
  }
  set pitch [expr {($to - $from) / $count}]
  set first $index
  foreach port $ports {
    set position [expr {$from + ($index - $first + 0.5) * $pitch}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $die_width $position] }
      north { set location [list $position $die_height] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  return $index
}

# READ
read_physical_libraries
read_timing_libraries
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

# OUTLINE
# Flops are counted at the size of their scan twin, since the swap follows the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The outline is frozen with the RTL: it follows the cell area of the frozen netlist, not of the one read here.
puts [format "OUTLINE netlist cells %.1f um2, frozen at %.1f um2" $cell_area $frozen_cell_area]
set cell_area $frozen_cell_area
set core_area [expr {($cell_area * $cell_area_scale + $macro_area) / $utilization}]

# The die height h solves (r h - 2 s) (h - 2 s) = core area, for aspect r and core space s.
set r $aspect_ratio
set s $core_space
set height [expr {(2*$s*($r + 1) + sqrt(4*$s*$s*($r + 1)**2 - 4*$r*(4*$s*$s - $core_area))) / (2*$r)}]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ni {NULL ""}} {
    set site_master [$lib findSite $site]
  }
}
set site_width [um [$site_master getWidth]]
set row_height [um [$site_master getHeight]]
set core_width [expr {round(($r*$height - 2*$s) / $site_width) * $site_width}]
set core_height [expr {round(($height - 2*$s) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2*$s}]
set die_height [expr {$core_height + 2*$s}]
set core_left $s
set core_bottom $s
set core_right [expr {$s + $core_width}]
set core_top [expr {$s + $core_height}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "OUTLINE die %.3f x %.3f um, cells %.1f um2 (scale %.2f), macros %.1f um2, core %.1f um2" \
  $die_width $die_height $cell_area $cell_area_scale $macro_area [expr {$core_width * $core_height}]]

# SENSOR
set sensor [sensor_instance]
set sensor_name [$sensor getName]
set sensor_width [um [[$sensor getMaster] getWidth]]
set sensor_height [um [[$sensor getMaster] getHeight]]
# The abstract's signal pins sit on the M5 pitch, so the sensor goes on the M5 track grid across.
set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0]
set m5_origin [um [lindex $m5_tracks 0]]
set m5_pitch [um [lindex $m5_tracks 2]]
set sensor_x [expr {[lindex $sensor_centre 0] * $die_width - $sensor_width / 2}]
set sensor_x [expr {$m5_origin + [on_grid [expr {$sensor_x - $m5_origin}] $m5_pitch round]}]
set sensor_y [expr {[lindex $sensor_centre 1] * $die_height - $sensor_height / 2}]
place_macro -macro_name $sensor_name -location [list $sensor_x $sensor_y] -orientation R0 -exact
$sensor setPlacementStatus FIRM

set halo_box [list [expr {$sensor_x - $sensor_halo}] [expr {$sensor_y - $sensor_halo}] \
  [expr {$sensor_x + $sensor_width + $sensor_halo}] [expr {$sensor_y + $sensor_height + $sensor_halo}]]
create_blockage -region $halo_box -inst $sensor_name
foreach layer $sensor_blocked_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [dbu $sensor_x] [dbu $sensor_y] [dbu [expr {$sensor_x + $sensor_width}]] [dbu [expr {$sensor_y + $sensor_height}]]
}

# The sensor's own halo keeps rows, and so taps, out of the keep-out; the SRAMs take the narrower default below.
set halo [dbu $sensor_halo]
odb::dbBox_create $sensor $halo $halo $halo $halo

# MACRO GROUPS
set down_banks [macros_of u_down_buffer* fakeram_256x64]
set up_banks [macros_of u_up_buffer* fakeram_256x64]
set down_headers [macros_of u_down_headers* fakeram_256x128]
set up_headers [macros_of u_up_headers* fakeram_256x128]
set down_timestamps [macros_of u_down_timestamps* fakeram7_256x34]
set up_timestamps [macros_of u_up_timestamps* fakeram7_256x34]
foreach {group count} {down_banks 8 up_banks 8 down_headers 1 up_headers 1 down_timestamps 1 up_timestamps 1} {
  if {[llength [set $group]] != $count} {
    error "expected $count macros in $group, found [llength [set $group]]"
  }
}

set bank_master [[$block findInst [lindex $down_banks 0]] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set header_master [[$block findInst $down_headers] getMaster]
set header_width [um [$header_master getWidth]]
set header_height [um [$header_master getHeight]]
set table_master [[$block findInst $down_timestamps] getMaster]
set table_width [um [$table_master getWidth]]
set table_height [um [$table_master getHeight]]

# A bank is two macros facing each other across a pin channel, the west one mirrored (pins east), the east one as drawn (pins west).
set bank_span [expr {2 * $bank_width + $pin_channel}]
set bank_step [expr {$bank_span + $bank_gap}]
set row_length [expr {$header_width + $pin_channel + 4 * $bank_span + 3 * $bank_gap}]
set row_room [expr {$core_width - 2 * $edge_margin - $row_length}]
if {$row_room < 0} {
  error [format "the macro rows need %.2f um more width" [expr {-$row_room}]]
}

# NORTH ROW
set x [expr {$core_left + $edge_margin + $row_room / 2}]
set header_top_y [on_grid [expr {$core_top - $header_height}] $macro_y_grid floor]
set bank_top_y [on_grid [expr {$core_top - $bank_height}] $macro_y_grid floor]
set x [place_fixed $down_headers $x $header_top_y MY]
set x [expr {$x + $pin_channel}]
foreach {west east} $down_banks {
  set x [place_fixed $west $x $bank_top_y MY]
  set x [place_fixed $east [expr {$x + $pin_channel}] $bank_top_y R0]
  set x [expr {$x + $bank_gap}]
}

# SOUTH ROW
# The row slides so that the pinless stretch between two banks (back of one, gap, back of the next) lies under the sensor and its halo.
set sensor_centre_x [expr {$sensor_x + $sensor_width / 2}]
set halo_half [expr {$sensor_width / 2 + $sensor_halo}]
set lowest_start [expr {$core_left + $edge_margin}]
set highest_start [expr {$core_right - $edge_margin - $row_length}]
set south_start ""
for {set stretch 0} {$stretch < 3} {incr stretch} {
  set stretch_from [expr {$stretch * $bank_step + $bank_width + $pin_channel}]
  set stretch_to [expr {$stretch_from + 2 * $bank_width + $bank_gap}]
  set start [expr {$sensor_centre_x - ($stretch_from + $stretch_to) / 2}]
  set start [expr {min(max($start, $lowest_start), $highest_start)}]
  if {$sensor_centre_x - $halo_half >= $start + $stretch_from && $sensor_centre_x + $halo_half <= $start + $stretch_to} {
    set south_start $start
    break
  }
}
if {$south_start eq ""} {
  error "no pinless stretch of the south row can lie under the sensor"
}
set south_top [expr {[on_grid $core_bottom $macro_y_grid ceil] + $bank_height}]
if {$sensor_y < $south_top} {
  error [format "the sensor overlaps the south row by %.2f um" [expr {$south_top - $sensor_y}]]
}
set bottom_y [on_grid $core_bottom $macro_y_grid ceil]
set x $south_start
foreach {west east} $up_banks {
  set x [place_fixed $west $x $bottom_y MY]
  set x [place_fixed $east [expr {$x + $pin_channel}] $bottom_y R0]
  set x [expr {$x + $bank_gap}]
}
place_fixed $up_headers [expr {$x - $bank_gap + $pin_channel}] $bottom_y R0

# MIDDLE BAND
# The timestamp tables face each other across a channel for the regenerator, in the west-centre of the band.
set band_centre [expr {($core_bottom + $bank_height + $core_top - $bank_height) / 2}]
set table_y [on_grid [expr {$band_centre - $table_height / 2}] $macro_y_grid round]
set table_centre [expr {$timestamp_centre * $die_width}]
place_fixed $down_timestamps [expr {$table_centre - $pin_channel / 2 - $table_width}] $table_y MY
place_fixed $up_timestamps [expr {$table_centre + $pin_channel / 2}] $table_y R0

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# PINS
set pin_gap 2.0
set middle [expr {$die_height / 2}]
set next [place_edge_pins [ports_with_prefix west_tx_*] west $pin_gap [expr {$middle - $pin_gap}] {M4 M6}]
place_edge_pins [ports_with_prefix west_rx_*] west [expr {$middle + $pin_gap}] [expr {$die_height - $pin_gap}] {M4 M6} $next
set next [place_edge_pins [ports_with_prefix east_rx_*] east $pin_gap [expr {$middle - $pin_gap}] {M4 M6}]
place_edge_pins [ports_with_prefix east_tx_*] east [expr {$middle + $pin_gap}] [expr {$die_height - $pin_gap}] {M4 M6} $next

set north_ports [ports_with_prefix {ring_* clk rst_n sensor_alarm scan_*}]
set north_pitch 0.5
set north_from [expr {$die_width / 2 - [llength $north_ports] * $north_pitch / 2}]
place_edge_pins $north_ports north $north_from [expr {$north_from + [llength $north_ports] * $north_pitch}] {M5 M7}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}

# SCAN FLOPS
source [file join [file dirname [info script]] scan_swap.tcl]

write_db $pnr_dir/1_floorplan.odb
