# LIBRARIES
set kit $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
  read_liberty [lsort [glob $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_SS_nldm_*.lib*]]
}
read_liberty [lmap macro {fakeram_256x64 fakeram_256x128 fakeram7_256x34} { string cat $kit/lib/NLDM/$macro.lib }]
read_liberty views/thermal_sensor.lib

read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef [lmap vt {R L SL} { string cat $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
read_lef [lmap macro {fakeram_256x64 fakeram_256x128 fakeram7_256x34} { string cat $kit/lef/$macro.lef }]
read_lef views/thermal_sensor.lef

# CELLS
# Flops map only to the rising DFFHQN family, whose SDFH twins the scan step swaps in, and never to SLVT.
# Scan flops come from that step, clock gates from the wrappers, and the platform's fractional sizes stay out.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* SDF* DFFHQN*_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# REGISTERS
# Registers keep their names, values and polarity, so that the equivalence and RTL checks pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# DESIGN
set_thread_count $::env(THREADS)
read_rtl -top $::env(DESIGN_TOP) -ignore_assertions {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
set_dont_touch [get_cells -hierarchical *u_icg]

# The two terms of each reset synchroniser's scan bypass stay nets of their own. Mapped as one function, the ring
# reset's bypass once came out with the pin in a consensus term that scan_mode = 0 does not block, and the crossing
# check then traced ring_rst_n into the ring port's registers.
set_dont_touch [get_nets {u_core_reset_sync.pin_reset u_core_reset_sync.synced_reset u_ring_reset_sync.pin_reset u_ring_reset_sync.synced_reset}]

# Port budgets count from the mean clock arrival at the registers, as sign-off reads them. A zero latency keeps the
# tool from moving port delays by its own estimate of the clock tree, which made outputs 160 ps late and inputs early.
set_clock_latency 0 [all_clocks]

# SYNTHESIS
set out $::env(SYNTH_DIR)
synthesize -effort high -stages $out/stages
write_netlist $out/$::env(DESIGN_TOP).v
write_register_record $out/registers.tsv

# REPORTS
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_checks -path_count 20 -format end >> $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_check_types -violators > $out/electrical.txt

# The threshold mix by cell count, since the specification caps SLVT at 35% of all cells.
set counts [dict create R 0 L 0 SL 0 other 0 flops 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} { set vt other }
  dict incr counts $vt
  if {[string match DFF* $master]} { dict incr counts flops }
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set mix [open $out/vt_mix.txt w]
puts $mix "standard cells $cells"
foreach vt {R L SL} {
  puts $mix [format "%-4s %7d %5.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / max($cells, 1)}]]
}
puts $mix "macros [dict get $counts other]"
puts $mix "flops [dict get $counts flops]"
close $mix
if {[dict get $counts SL] > 0.35 * $cells} {
  flow_warning "SLVT cells are [dict get $counts SL] of $cells, over the 35% cap"
}
