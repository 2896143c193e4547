source [file join [file dirname [info script]] .. .. flow setup.tcl]

set good_def [setting GOOD_DEF $pnr_dir/final.def]
set faulty_def [setting FAULTY_DEF build/checks/utilization/fault/extra_cells.def]
set extra 1500
file mkdir [file dirname $faulty_def]

read_physical_libraries
read_def $good_def
set block [ord::get_db_block]

# 1,500 unconnected BUFx24 cells (656 um2, about 1.4% of the core) stacked at the core's corner
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set core [$block getCoreArea]
for {set i 0} {$i < $extra} {incr i} {
  set inst [odb::dbInst_create $block $master planted_extra_$i]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
puts "planted $extra cells of [um [$master getWidth]] x [um [$master getHeight]] um"

write_def $faulty_def
