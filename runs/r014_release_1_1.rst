Runs r013 and r014: the SRAM leads on the routed layout, and release 1.1
========================================================================

Both runs are ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean checkout with an empty build folder.

- Run r013, commit ``35766b0``: the lead correction in the ECO stage, the ``STORE_ERRORS`` fix and the new retry-order
  pairs. Flow 13 minutes, ``signoff run`` 52 minutes, then ``make own-signoff``. The sign-off command passed and the
  own scan shift simulation failed on a walk of the netlist.
- Run r014, commit ``c94f40f``, with the walk fixed. The flow's outputs repeat r013's exactly (the ECO stage's report
  is the same to the digit). The whole target took 76 minutes. Release 1.1 is this commit.

Report lines
------------

Run r013::

    SIGNOFF PASS usb3_adapter: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    FAIL  scan-sim (exit 2, build/checks/signoff/scan-sim.log)
    6 passed, 1 failed

    chain 6 flops 237 inversions 256 complete 0 stop net2444
    FAIL chain 6: the netlist walk stops 237 flops back from scan_out, 256 of 256 bits wrong
    FAIL 689 flops are on no chain

Timing repair had put a ``CKINVDCx16`` on chain 6 (``rebuffer2444``), and the project's walk of the chains followed
only ``INV``, ``BUF`` and ``HB`` cells, so it stopped there and expected the wrong polarity for the rest of the chain.
The chain itself shifts through the clock inverter like any other. Commit ``c94f40f`` lets the walk and the clock
report's port register walk follow ``CKINV`` cells. On r013's netlist the walk then finds all 16 chains whole and
the simulation passes 17 of 17.

Run r014::

    SIGNOFF PASS usb3_adapter: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    PASS  scan-sim
    PASS  vt-share
    PASS  xcheck
    PASS  clock-report
    PASS  floorplan-check
    PASS  utilization
    PASS  sensor-ir
    7 passed, 0 failed

``signoff run signoff/usb3_adapter.toml --release`` on r014's build, from the project folder, is recorded below.

SRAM clock leads
----------------

In release 1.0 three downstream SRAMs missed the plan's 15 to 45 ps already at the tree stage, where the strongest
choice two levels above the leaf gave 0.4, 7.6 and 8.2 ps. The tree stage now looks up to four levels above the
leaf. Routing then moved the leads by up to 20 ps from the tree stage's estimate (``u_down_buffer.bank0_high`` from
30.3 to 10.5 ps), so the ECO stage measures them again on its own extraction and corrects those less than 3 ps inside
the window. In r014 six SRAMs were corrected in the first round and one, the downstream header store, in the second,
after another SRAM had joined its feed and slowed it (13.7 ps after round 1). No timing repair round was needed.

The table gives the lead at SS in ps: for r012 at the tree stage (placement estimate), routed (the ECO stage's
own measurement, run again on r012's routed database) and final (the own clock report), and for
r014 at the tree stage, routed, after the ECO stage's correction, and final at SS, TT and FF (the own clock report;
TT and FF are for information).

========================  ======  ======  ======  ======  ======  ======  ======  ======  ======
SRAM                      tree    routed  final   tree    routed  ECO     final   TT      FF
========================  ======  ======  ======  ======  ======  ======  ======  ======  ======
down buffer.bank0_high      29.4    27.9    27.3    30.3    10.5    35.5    35.5    25.2    19.5
down buffer.bank0_low        0.4    -1.0    -0.9    26.5    10.8    35.5    35.5    25.0    19.1
down buffer.bank1_high       7.6     8.6    10.6    29.6    11.7    35.1    36.3    24.0    17.3
down buffer.bank1_low        8.2    10.6    12.8    32.1    21.9    20.1    21.5    13.3     8.1
down buffer.bank2_high      33.3    31.6    35.8    28.7    24.9    29.3    29.4    20.3    14.6
down buffer.bank2_low       27.4    24.8    27.9    26.2    25.4    29.2    28.7    19.9    14.4
down buffer.bank3_high      27.8    26.0    26.0    32.4    17.1    25.3    25.3    16.3    10.6
down buffer.bank3_low       28.4    24.9    24.2    33.5    31.9    26.3    25.7    16.6    10.9
down headers                30.8    29.9    29.2    45.0    44.0    35.8    35.8    25.3    19.5
down timestamps             34.6    27.5    27.5    28.1    23.2    24.7    24.7    16.6    11.5
up buffer.bank0_high        27.5    25.1    25.1    29.3    15.7    28.5    28.4    21.4    17.9
up buffer.bank0_low         32.1    31.8    31.3    29.3    19.0    18.3    18.3    15.3    13.9
up buffer.bank1_high        33.3    24.5    24.5    32.1    30.6    30.0    30.1    22.3    18.4
up buffer.bank1_low         27.6    19.1    19.2    28.7    25.8    25.2    25.1    17.8    14.4
up buffer.bank2_high        32.5    19.9    19.9    30.9    30.5    30.5    30.5    22.3    17.5
up buffer.bank2_low         28.2    27.3    27.3    30.3    31.1    31.1    31.1    23.0    18.2
up buffer.bank3_high        27.0    23.9    23.9    26.2    21.2    21.2    21.2    17.2    14.8
up buffer.bank3_low         27.7    24.8    24.9    32.5    29.0    29.0    28.9    21.5    17.3
up headers                  28.6    25.2    25.3    26.7    21.3    21.4    21.4    16.6    14.2
up timestamps               29.3    23.0    23.1    27.7    27.7    27.6    27.6    19.3    14.2
========================  ======  ======  ======  ======  ======  ======  ======  ======  ======

The first three columns are r012, the rest r014. All 20 lead by 18.3 to 36.3 ps at SS in the final layout. The
hold buffers in front of the SRAMs' inputs are 257 in r012's final layout and 144 in r014's, where the ECO stage
added none (144 before and after its correction).

Worst paths
-----------

- Setup, ``func`` at SS: ``u_down_delineator.start_onehot[7]`` to ``u_down_delineator.framing_found[2]``, +23.4 ps.
- Hold, both modes at FF: ``ring_in[2]`` to ``u_ring_node.u_ring_port.in_byte[2]``, +9.4 ps, an input port against
  the ring's 4 ns budget.
- Output setup, ``func`` at SS: ``u_up_buffer.bank3_low.read_data[38]`` to ``scan_out[5]``, +119.5 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r012 (``a286fd2``)
     - r014 (``c94f40f``)
   * - setup slack, ``func``, SS / TT / FF
     - +12.4 / +150.6 / +207.0 ps
     - +23.4 / +155.3 / +209.9 ps
   * - setup slack, ``shift``, SS
     - +616.7 ps
     - +619.0 ps
   * - hold slack, both modes, SS / TT / FF
     - +37.4 / +23.4 / +11.6 ps
     - +35.9 / +16.7 / +9.4 ps
   * - ``clk`` port skew at SS in ``func`` (sign-off, at most 40 ps)
     - 36.5 ps
     - 14.0 ps
   * - clock latency and flop skew at SS (own report)
     - 308 ps, 53.8 ps
     - 298.4 ps, 38.8 ps
   * - clock-pin slew at TT
     - 32.6 ps
     - 31.8 ps
   * - SRAM leads at SS (own report)
     - -0.9 to 35.8 ps, 3 outside
     - 18.3 to 36.3 ps, all inside
   * - IR drop ``VDD`` / ``VSS`` / ``VDD_SENSOR``
     - 1.64 / 1.57 / 0.16%
     - 1.64 / 1.57 / 0.16%
   * - power at SS (SRAM share an estimate)
     - 181.7 mW
     - 181.9 mW
   * - synthesized cells, registers
     - 56,453, 13,995
     - 55,253, 13,997
   * - placed cells, cell area
     - 67,008, 10,686 um2
     - 66,147, 10,720 um2
   * - utilization at placement (53 +- 1%), routed
     - 53.99%, 56.6%
     - 53.86%, 56.7%
   * - hold buffers, of them at SRAM inputs
     - 3,392, 257
     - 4,146, 144
   * - SLVT share
     - 10.0%
     - 10.0%
   * - mutants caught, all and control
     - 28 of 30, 17 of 20
     - 29 of 30, 18 of 20
   * - coverage, lines and branches
     - 99.8%, 99.7%
     - 99.8%, 99.8%
   * - own checks
     - 6 of 7
     - 7 of 7

The synthesized cell count fell by 1,200 with the ``STORE_ERRORS`` change, which removed four flops and a compare.
More of the count moves with any RTL edit, as it did in earlier runs. The mutant survivors in r014 are the buffer
overflow term (proved equal by ``make mutant-proofs``), the up delineator's header position load enable and the
reset term of the stage 1 clock gate's enable.

What was not checked
--------------------

- Sign-off's DRC deck ran on 98 of the die's 486 windows. Another seed draws others, and none was run. 56,362
  markers in 17 rules that stock blocks break too were not judged.
- The kit has no antenna rules, so ``antenna`` is not applicable.
- The SRAMs and the sensor are black boxes in DRC and LVS, and their timing views are typical only, so paths through
  them are estimates with sign-off's 10% derate. Their power is the specification's figure on top of their Liberty.
- ``rtl`` leaves 168 of 43,793 compare points to 20,000 random cycles, and both ``rtl`` and ``equiv`` compare with
  ``scan_en`` and ``scan_mode`` at 0.
- Power activity comes from a run without cell delays, so glitch power is left out.
- The lock check is not applicable in a checkout outside the project folder, where these runs ran. The release
  bars were run from the project folder.

Release bars
------------

``signoff run signoff/usb3_adapter.toml --release`` on r014's build, from the project folder::

    SIGNOFF PASS usb3_adapter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The two checks beyond the 27 of ``make signoff`` are the lock, which compares the limits with the specification's,
and the record, whose 34 figures lie within 2% of ``runs/signoff.csv`` from r014.
