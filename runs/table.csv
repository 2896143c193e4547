run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,cell_area_um2,die_um,note
r001,aef2a44,placed and repaired,0.0,0.0,0.1,not routed,not routed,59468,9765,266.38 x 177.66,ideal clocks and estimated wires at SS; synthesis had 53608 cells
r002,f1b8067,placed and repaired,-24.1,-320.1,0.6,not routed,not routed,58945,9718,265.90 x 177.39,synthesis at high effort with zero clock latency; receive filter and credit check in the RTL
r003,9353dc8,routed and signed off (FAIL),+11.6,0.0,+1.9,0 short of tracks,2199,67393,10581,266.11 x 177.39,sign-off figures at SS and FF; netlist from a tunnel builder restructure that was not kept; IR 19.7% VDD and 10.4% VSS
r006,1fdb42b,routed and signed off (FAIL),+14.7,0.0,+9.0,0 short of tracks,378,67386,10518,266.274 x 177.39,frozen RTL and outline; make signoff from a clean checkout; IR 1.98% VDD and 1.46% VSS; drc on SRAM stacks; 1 own check fails
r007,bb8b1ff,routed; sign-off stopped during drc,slack check passed,not read,not read,not read,not read,,,266.274 x 177.39,narrower SRAM stacks; stopped once its slack check had passed so that r008 could run
r008,36f60c4,routed and signed off (FAIL),+17.4,0.0,+4.4,0 short of tracks,0,68303,10561,266.274 x 177.39,SRAM clock feed chosen per SRAM; make signoff --record; only ir fails (VDD 2.02%); rtl and goals open
r009,086174f,routed; slack and electrical only,+15.4,0.0,+10.8,not read,not run,,,266.274 x 177.39,local retry and the join of short words; scan chains restitched by clock leaf; ECO stage
r010,80a5242,routed; ir slack electrical rtl equiv only,+13.2,0.0,+10.5,not read,not run,,,266.274 x 177.39,downstream capture window; filter CRC-5; packer reserve word; top edge rail fed by M8 (IR VDD 1.64%)
r011,ec38e74,routed; sign-off stopped during drc,slack check passed,0.0,not read,0 short of tracks,not read,,,266.274 x 177.39,electrical failed on 4 pins of slew at SS; stopped so that the ECO fix could run whole
r012,a286fd2,routed and signed off (command PASS; own clock report FAIL),+12.4,0.0,+11.6,0 short of tracks,0,67008,10686,266.274 x 177.39,ECO stage repairs slew; SIGNOFF PASS 27 of 27; own checks 6 of 7 (3 SRAM leads under 15 ps); utilization 53.99% at placement
r013,35766b0,routed and signed off (command PASS; own scan walk FAIL),+23.4,0.0,+9.4,0 short of tracks,0,66147,10720,266.274 x 177.39,SRAM leads measured and corrected in the ECO stage (all 20 in 18.3 to 36.3 ps); STORE_ERRORS takes every event; own scan walk stopped at a clock inverter on chain 6
r014,c94f40f,routed and signed off (command PASS; own checks 7 of 7),+23.4,0.0,+9.4,0 short of tracks,0,66147,10720,266.274 x 177.39,release 1.1; layout equal to r013's; SIGNOFF PASS 27 of 27; utilization 53.86% at placement; clk port skew 14.0 ps at SS
r016,2dcc119,routed and signed off for release 1.1 (command PASS; own checks 7 of 7); ECO's sign-off FAIL on record only,+23.4,0.0,+9.4,0 short of tracks,0,66147,10720,266.274 x 177.39,release 1.1 rebuilt to the digit; the ECO's figures had no row in runs/signoff.csv since --record reached only the release's run
r017,1358379,routed and signed off; ECO signed off (command PASS on both; own checks 7 of 7 on both),+16.1,0.0,+9.4,0 short of tracks,0,66207,10726,266.274 x 177.39,release 1.1 (+23.4 ps setup) and the B2 functional ECO on it: 63 cells added and 3 removed; views of both read back
r018,238bbe7,the ECO's layout of r017 signed off again (command PASS 29 of 29 with the lock; own checks 7 of 7),+16.1,0.0,+9.4,0 short of tracks,0,66207,10726,266.274 x 177.39,bench groups of review rows E1 and E3 added to the ECO's bench patch; figures recorded in runs/signoff.csv; release 1.2
r019,6203ddc,release 1.2 rebuilt to its functional ECO; the ECO script run three times on it,+8.1,0.0,+10.6,not read,not judged,not counted,not counted,266.274 x 177.39,the script's own extraction; release 1.2's script with a 12 ps setup floor ended at +8.1 ps with exit 0; the mended one at +10.7 ps with exit 1 (floor missed); the mended one at its own floors +8.1 ps with exit 0
r020,74264b6,routed to GDS (flow's figures),-3459.0,-76125.5,+10.4,not read,not judged,not counted,not counted,266.274 x 177.39,CRC and ring mends; every failing path from ring_rst_n into the core's ring synchroniser under the 800 ps crossing bound; false path added in 4255697
r021,8948cdc,routed to GDS; sign-off crossings FAIL,+9.1,0.0,+13.4,not read,not judged,not counted,not counted,266.274 x 177.39,all RTL mends; flow's figures after its ECO stage; ring_rst_n traced into the ring port's registers through a consensus term of the reset bypass
r022,51b7372,routed to GDS; sign-off crossings and slack PASS; electrical FAIL,+0.8,0.0,+11.9,not read,not judged,not counted,not counted,266.274 x 177.39,flow's figures after its ECO stage; west_tx_ready lost its port buffer in the placement repair
r023,7b1b9f0,routed and signed off (command PASS 28 of 28; own checks 8 of 8),+16.6,0.0,+12.5,0 short of tracks,0,63939,10393,266.274 x 177.39,release 1.3 (recorded at 84521bc); utilization 53.29% at placement; clk port skew 21.9 ps at SS; views read back with 0 pin differences
