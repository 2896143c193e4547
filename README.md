# usb3_adapter

`usb3_adapter` is the USB3 tunnel adapter of a two-port USB4 host router, with a pass-through link layer. It moves
USB3 link-layer traffic between the host controller's USB3 side (west) and the USB4 transport switch (east) at one
16-byte word per cycle each way on a 1.25 GHz core clock. Header packets and link commands go end to end. Keepalives
and low-power entry answers are regenerated locally, and a header packet that the host reports bad with LBAD is
resent from the upstream header store. It is a flat ASAP7 block with 20 kit SRAMs and a black-box thermal sensor.

![placed die](doc/images/placed.png)

**State: not signed off.** Release 1.3 is commit `84521bc`, a new full layout of the RTL in which five defects of
release 1.2 are mended: the CRC-5, CRC-16 and CRC-32 are now those of USB 3.2, a link command cut by a new burst is
completed, upstream header packets whose `keep` ends inside them are judged on the bytes forwarded, the core serves
no ring request made of the ring side's power-up state, and the functional ECO script passes its repair margins in
ps and fails when its result misses a floor. `make signoff` from the project folder (run r023,
`runs/r023_release_1_3.rst`) gives SIGNOFF PASS on 28 checks, the lock included, and `make own-signoff` passes 8 of
8. `signoff run --release` on that build gives SIGNOFF PASS on 29 checks, the record included. One item stays open, so the block is not signed off: `make mutant-proofs` does not decide the proof for one
mutant survivor after three attempts (see the open items). Release 1.2 is commit `b1ed07a` (runs r017 and r018),
release 1.1 commit `c94f40f` (run r014) and release 1.0 commit `a286fd2` (run r012). What each release holds and its
known limitations are in `doc/release.rst`.

## Targets and results

Figures are those of release 1.3, from run r023 (`runs/r023_release_1_3.rst`); earlier releases' figures are in
`doc/release.rst`. Timing is at SS, TT and FF on extracted parasitics with 5% OCV; paths through the SRAMs and the
sensor rest on typical-only views and are estimates.

| target | specification | measured (release 1.3) | state |
|---|---|---|---|
| core clock, setup | 1.25 GHz at SS, 24 ps uncertainty, 5% OCV | +16.6 ps `func` at SS, +151.0 TT, +210.4 FF; `shift` +605.8 at SS; TNS 0 | met |
| hold | SS, TT and FF, 8 ps uncertainty | +12.5 ps at FF, +23.2 TT, +38.5 SS, both modes | met |
| clock tree | clock-pin slew at most 60 ps at TT; port registers within sign-off's window | slew 31.6 ps, `clk` port skew 21.9 ps at SS in `func` (at most 40), latency 287.2 ps, flop skew 43.9 ps at SS | met |
| SRAM clock lead (plan) | 15 to 45 ps ahead of the flops within 40 um, at SS | all 20 inside, 18.7 to 42.4 ps (own clock report) | met |
| latency, 20-byte header packet | at most 12 cycles each way | 10 down, 11 up | met |
| throughput at the east edge | 160 Gbps each way | 160.0 down, 160.0 up | met |
| west-edge bulk rate | about 158 Gbps (stated) | 158.3 at `west_rx` | as stated |
| alternating single packets | rate stated | 100.0 Gbps header packets, 80.0 link commands | as stated |
| local answer to LGO_Ux | within the interface note's derived bound of 480 cycles | at most 273 cycles in the bench | met |
| static IR drop | 2% a rail, sensor supply included | `VDD` 1.64% (10.3 mV), `VSS` 1.58%, `VDD_SENSOR` 0.16%; own sensor check 0.91 mV at 2 mA | met |
| power at SS | (estimate for IR) | 180.4 mW, of which 153.0 mW in the SRAMs and sensor | estimate: SRAM power is the specification's figure on top of their Liberty's, which counts their clock-pin power |
| DRC, LVS, routing | clean | 0 DRC markers judged, LVS 7 of 7, 0 router markers, no open or short | met (DRC on 98 of 486 windows) |
| outline | 3:2 at 53% utilization, frozen at RTL freeze; die area 46,990 to 47,240 um2, aspect 1.49 to 1.51 | 266.274 x 177.39 um, 47,234 um2, aspect 1.501; 53.29% at placement, 56.0% routed | met |
| SLVT share | at most 35% of cells | 8.7% of placed cells (own check) | met |
| cells | about 48,000 (estimate) | 53,190 synthesized, 13,885 registers; 63,939 placed with the clock tree and hold buffers, fill and taps aside | within the size bar |
| scan | 16 chains, 0 to 14 balanced within 5% | chains of 918 to 919 flops and 110 on `ring_clk`, each shifts a pattern (own check) | met |
| coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | met |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | met |
| gate simulation, equivalence, crossings | every bench run on both netlists | 24 of 24; equivalence 6 of 6; crossings 6 of 6 | met |
| resets | no port accepts a transfer while the logic behind it is in reset, either reset first | four-state reset simulation in both orders on the RTL and a word-level netlist, and the power-up ring test (own checks) | met |
| array reads | no read past the end of an array | three reads that synthesis warns of proved in range (`make array-proofs`) | met |
| sign-off | SIGNOFF PASS and the own scripts | SIGNOFF PASS, 28 of 28; own checks 8 of 8 | met; one mutant proof open |

The thinnest margin is the `clk` port skew at SS in `func` (21.9 ps against 40; 14.0 ps in release 1.1).

## Running

The test command, which CI runs on every landing:

    make ci

It runs the sign-off command's `lock`, `design`, `bench`, `mutants` and `coverage` checks, synthesis, the flow
through global placement, the equivalence check of the placed netlist against the RTL, the sign-off command's early
checks on the placed DEF, and the project's own checks (floorplan and scan rules, four-state reset simulation, power-up
ring handshake, SLVT share), each of which is also seen to fail on a bad input kept in `tests/cases/`.

Every view is rebuilt from a clean checkout with these targets:

| target | what it does |
|---|---|
| `make signoff` | the release's layout to GDS, the whole `signoff run` and `make own-signoff`, then, while `eco/` holds patches, the functional ECO on that layout with its proof, its own `signoff run` and `make own-signoff-eco`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make own-signoff` | the project's own checks on the final layout: scan shift through every chain, SLVT share, four-state reset simulation, power-up ring handshake, clock report, floorplan and utilization at placement, sensor supply drop |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF, one SDC a mode written by the timer, and the sensor's LEF, Liberty and stub, in `build/handoff` |
| `make handoff-readback` | the hand-off views read back into the timer with the block in a wrapper, and the LEF's pins against the GDS and `doc/pins.rst` |
| `make picture` | `doc/images/placed.png` from the placed DEF |
| `make bench`, `make bench-sim` | the twelve bench runs that sign-off runs, in Verilator or in the simulator |
| `make bench-extra` | parts of those runs alone, for debugging |
| `make synth` ... `make route`, `make eco`, `make finish`, `make gds` | the flow by stage, each saving its database under `build/` |
| `make equivalence` | placed netlist against the RTL |
| `make eco-layout`, `make eco-equivalence`, `make signoff-eco`, `make own-signoff-eco` | the functional ECO from the patches in `eco/` on the release's routed database, its proof against the patched RTL, its own sign-off and the own checks on its layout (`doc/eco.rst`) |
| `make handoff-eco`, `make handoff-readback-eco` | the hand-off views of a functional ECO's layout in `build/eco/handoff`, and their read-back |
| `make check-faults`, `make own-signoff-faults`, `make handoff-readback-fault` | the own checks on planted faults |
| `make model` | the Murphi protocol models (outside CI) |
| `make mutant-proofs` | formal proofs for the store error count and the surviving mutants (outside CI) |
| `make s1-gate-compare` | the adapter beside its stage 1 gate mutant in random traffic with frequent resets, a search for a port difference (outside CI) |
| `make array-proofs` | formal proofs that three array reads stay inside their arrays (outside CI, under a minute) |

A stage is redone when the content of its inputs changes. `build/` holds every result and can be removed.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, configured in `signoff/usb3_adapter.toml` with the specification's limits in
  `signoff/usb3_adapter.limits.toml`. Only its SIGNOFF PASS signs the design off.
- The synthesis tool, the router, the simulator and the equivalence checker named in `tools/README.rst`, which also
  gives their versions and the step each one runs.
- OpenROAD, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`).
- rumur (Debian package) for `make model`, and SymbiYosys with Yosys and Yices for `make mutant-proofs` and
  `make array-proofs`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (specification with floorplan and clocking), interface note, integration note, review table, protocol models, regenerator pipeline, test plan, release note |
| `rtl/` | hand-written SystemVerilog, one module per file |
| `tb/` | reference model and self-checking testbench; `tb/models/` simulation models of the SRAMs, clock gate and sensor |
| `model/` | Murphi protocol models |
| `constraints/` | one SDC a mode |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing, ECO, finish, GDS, view and picture scripts |
| `tools/` | everything that names the four tools |
| `views/` | the sensor's abstract and Liberty view (its stub is `rtl/thermal_sensor.sv`) |
| `signoff/` | sign-off configuration, limits and open items |
| `tests/` | the project's own checks, the mutant proofs and their bad inputs |
| `runs/` | run table and run records |

## Open items

The design is not signed off. `signoff/pending` lists the open item with its figures:

- The proof for one surviving mutant, the reset term in the enable of the down delineator's stage 1 clock gate, is
  undecided after three attempts, so `make mutant-proofs` fails on it. In the third attempt the delineator, its
  CRC-32 checker and the tunnel builder are proved under their valid bits, and the adapter step, whether the units
  behind the delineator read what a reset leaves behind, times out at 20 minutes. A side-by-side simulation of 4
  million cycles with 35,964 core resets found no difference at the ports. The mutant check's other two survivors
  are proved equal by `make mutant-proofs` (`doc/verification.rst`).

Known weaknesses that are not targets:

- Two branches stay uncovered: `rtl/link_responder.sv:188` and `rtl/ring_node.sv:139`, the second being the wait
  for a ring request that is still up when the ring acknowledges a core reset. The bench times the core reset report
  for short resets only.
- The keep-short header packet test covers one layout (port 0, header packet at lane 0, `keep` 0011), and the
  power-up ring test one power-up state (test plan).
- In the bench group of review row E1, the check that each ring read is sampled at its planned edge was not seen to
  fail on a planted fault, and the first-stall read check prints the bench's own expected value (test plan).
- The protocol models leave out Recovery, the upstream direction end to end, credits, crossing low-power requests,
  LGO_U2 and LGO_U3, and a retry that meets a low-power hold (the plan's protocol model section).
- The sensor's views and the SRAMs' timing are typical-only estimates.
- Sign-off's DRC deck runs on a sample of the die's windows (98 of 486), so a clean run does not cover every window.
