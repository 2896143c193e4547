source [file join [file dirname [info script]] setup.tcl]

# One corner a session, since with both corners loaded a view takes the other corner's clock-to-output delays.
set corner [setting VIEW_CORNER slow]
set code [dict get {slow SS fast FF} $corner]
set handoff_dir [setting HANDOFF_DIR build/handoff]
file mkdir $handoff_dir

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
read_db $pnr_dir/final.odb

# CONSTRAINTS
# The driving cells at the inputs are left out, so that the view's arcs start at the pins and the level above adds
# its own drivers.
set source [open $sdc_file]
set lines [split [read $source] \n]
close $source
set view_sdc $handoff_dir/view_$corner.sdc
set copy [open $view_sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $copy
set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $pnr_dir/final.spef

# VIEWS
write_timing_model -library_name ${design}_$corner $handoff_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
}
