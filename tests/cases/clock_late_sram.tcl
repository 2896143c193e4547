source [file join [file dirname [info script]] .. .. flow setup.tcl]

set good_def [setting GOOD_DEF $pnr_dir/final.def]
set faulty_def [setting FAULTY_DEF build/checks/clock_report/fault/late_sram.def]
set stages 12
set buffer_master BUFx2_ASAP7_75t_R
file mkdir [file dirname $faulty_def]

read_physical_libraries
read_def $good_def
set block [ord::get_db_block]

# SRAM
set sram [$block findInst [setting FAULT_SRAM u_down_buffer.bank0_low.u_macro]]
if {$sram eq "NULL"} {
  error "no SRAM to plant the fault at"
}

# BUFFER CHAIN
# Twelve buffers between the SRAM's clock pin and its net, stacked at the SRAM's place.
set clock_pin [$sram findITerm clk]
set leaf [$clock_pin getNet]
set master [[ord::get_db] findMaster $buffer_master]
lassign [$sram getLocation] x y
$clock_pin disconnect
set driving $leaf
for {set stage 0} {$stage < $stages} {incr stage} {
  set buffer [odb::dbInst_create $block $master planted_clock_delay_$stage]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $driving
  set driving [odb::dbNet_create $block planted_clock_delay_net_$stage]
  $driving setSigType CLOCK
  [$buffer findITerm Y] connect $driving
}
$clock_pin connect $driving
puts "planted $stages buffers before [$sram getName]/clk"

write_def $faulty_def
