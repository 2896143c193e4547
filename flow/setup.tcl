proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# DESIGN AND RUN
set design usb3_adapter
set netlist [setting NETLIST build/synth/usb3_adapter.v]
set sdc_file [setting SDC_FILE constraints/func.sdc]
set views_dir [setting VIEWS_DIR views]
set pnr_dir [setting PNR_DIR build/pnr]
file mkdir $pnr_dir

set_thread_count 8

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set macro_cells {fakeram_256x64 fakeram_256x128 fakeram7_256x34}

# FLOORPLAN
set utilization 0.53
set frozen_cell_area 9272.7  ;# um2, standard cells of the netlist at RTL freeze, flops at their scan twins' size
set aspect_ratio 1.5        ;# width over height
set core_space 1.08
set edge_margin 8.0         ;# core edge to the rows' end macros, west and east
set pin_channel 12.0
set bank_gap 2.0
set sensor_halo 4.0
set sensor_centre {0.45 0.35}
set timestamp_centre 0.30   ;# fraction of the die width
set cell_area_scale [setting CELL_AREA_SCALE 1.0]
set tap_distance 25.0
set macro_row_halo 1.0
set macro_y_grid 0.048     ;# M4 track pitch

# PLACEMENT
set placement_density 0.60

# CLOCK TREE
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set sram_clock_buffers {BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set sram_clock_levels 4        ;# most levels above the leaf buffer's input
set sram_lead_aim {15 45}      ;# ps at the slow corner, least and most
set sram_lead_radius 40.0      ;# um, flops around an SRAM
set clock_cluster_size 24
set clock_cluster_diameter 40
set clock_slew_aim 60          ;# ps at the slow corner, for 60 ps at typical
set hold_margin 10             ;# ps, for the change from estimated to extracted wires

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set sensor_blocked_layers {M1 M2 M3 M4}
set filler_cells [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
set routing_adjustments {M2 0.45 M3 0.35 M4 0.25 M5 0.2 M6 0.2 M7 0.2}

# SCAN
set scan_chains 16
set ring_chain 15
set asynchronous_inputs {rst_n ring_rst_n}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Plain flops map to the scan flop of the same drive and Vt.
proc scan_twin {master_name} {
  if {[regsub {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name {SDFHx\1_ASAP7_75t_\2} twin]} {
    return $twin
  }
  return ""
}

proc read_physical_libraries {} {
  global lef_dir views_dir macro_cells
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach cell $macro_cells {
    read_lef $lef_dir/$cell.lef
  }
  read_lef $views_dir/thermal_sensor.lef
}

# The SRAM and sensor views are typical only, so the same file serves both corners.
proc read_timing_libraries {} {
  global lib_dir views_dir macro_cells
  define_corners slow fast
  foreach {corner code} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
      foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
        set name asap7sc7p5t_[string map [list % ${vt}_${code}_nldm] $group]
        read_liberty -corner $corner $lib_dir/$name
      }
    }
    foreach cell $macro_cells {
      read_liberty -corner $corner $lib_dir/$cell.lib
    }
    read_liberty -corner $corner $views_dir/thermal_sensor.lib
  }
}

# The platform leaves M8 and M9 without resistance, which the grid's drop analysis needs.
proc set_parasitic_estimates {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# The one instance of the thermal sensor, wherever synthesis has put it.
proc sensor_instance {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "thermal_sensor"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one thermal_sensor instance, found [llength $found]"
  }
  return [lindex $found 0]
}

# The flow times shift paths at the functional period too, so that the scan inputs of the flops get hold repair.
# scan_mode stays at 0, since the reset bypass that it opens has no functional timing.
proc time_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

# The net at the top of a chain of buffers, where a port or a clock gate drives it.
proc buffer_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Every LVT buffer of the kit up to the largest listed for the SRAM clock pins.
proc sram_lead_buffers {} {
  global sram_clock_buffers
  set drives [lmap name $sram_clock_buffers {regexp -inline {^BUFx([0-9]+)} $name}]
  set most_drive [tcl::mathfunc::max {*}[lmap match $drives {lindex $match 1}]]
  set found {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set name [$master getName]
      if {[regexp {^BUFx([0-9]+)f?_ASAP7_75t_L$} $name -> drive] && $drive <= $most_drive} {
        lappend found $name
      }
    }
  }
  return $found
}

proc connect_supplies {} {
  set sensor_pattern ^[regsub -all {[\[\]\\.$^*+?(){}|]} [[sensor_instance] getName] {\\&}]$
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD_SENSOR -inst_pattern $sensor_pattern -pin_pattern {^VDD_SENSOR$} -power
  global_connect
}
