Run r008: narrower SRAM stacks and a clock feed chosen for each SRAM
====================================================================

Two fixes followed run r006. The SRAM via stacks went from eight cuts across to four, which the M5 and M7 width
rules allow (commit ``bb8b1ff``, run r007). Each SRAM's clock buffer now tries the feeds one and two levels above
its leaf and three sizes, and keeps the one whose lead over the flops within 40 um is nearest 30 ps (commit
``36f60c4``). Run r007 was stopped during its drc check, after its slack check had passed, so that this run could
take the machine; it gave no other figure.

``make gds finish`` and then ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a clean checkout of
``36f60c4`` with an empty build folder. The flow took about 13 minutes, the whole ``signoff run`` 47 minutes, and
``runs/signoff.csv`` holds its figures.

Verdict
-------

``SIGNOFF FAIL``: 24 checks passed; ``ir`` failed; ``rtl`` and ``goals`` open on listed items. Lines from the
report::

    FAIL  ir           2 of 3 items passed
          fail drop/VDD: 2.0238 % (at most 2), 12.8 mV at u_down_buffer_bank1_high_u_macro_clock_buffer (119.502, 176.31)
          drop/VSS 1.571 % (at most 2), 9.9 mV at u_up_timestamps.u_sram.u_macro (90.379, 88.464)
          drop/VDD_SENSOR 0.16016 % (at most 2), 1.01 mV at u_sensor (119.836, 62.087)
    PASS  drc          3 of 3 items passed
    OPEN  rtl          6 of 7 items passed   (macros: u_up_headers.u_sram.u_macro, listed)
    OPEN  goals        7 of 8 items passed   (bench_down_gbps 159.9, listed)
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r006 (``1fdb42b``)
     - r008 (``36f60c4``)
   * - setup slack, ``func``, SS / TT / FF
     - +14.7 / +172.0 / +222.1 ps
     - +17.4 / +166.4 / +219.5 ps
   * - hold slack, ``func`` and ``shift``, SS / TT / FF
     - +31.8 / +19.3 / +9.0 ps
     - +24.7 / +11.9 / +4.4 ps
   * - setup slack, ``shift``, SS / TT / FF
     - +621.8 / +680.6 / +714.4 ps
     - +621.3 / +683.6 / +715.6 ps
   * - TNS, both modes
     - 0
     - 0
   * - clock latency, skew, port skew, clock-pin slew (TT)
     - 286, 40.7, 18.8 ps, 29.9 ps
     - 281, 48.0, 29.3 ps, 31.2 ps
   * - IR drop VDD / VSS / VDD_SENSOR
     - 1.98% / 1.46% / 0.16%
     - 2.02% / 1.57% / 0.16%
   * - power at SS (macros, leakage, clock)
     - 180.7 mW (153.1, 3.2, 4.6)
     - 180.6 mW (153.1, 3.2, 4.4)
   * - DRC markers judged (stock-rule markers not judged)
     - 378 (59,151)
     - 0 (55,213)
   * - placed cells, cell area, utilization
     - 67,386, 10,518 um2, 56.2%
     - 68,303, 10,561 um2, 56.3%
   * - wire length, vias
     - 612 mm, 723,836
     - 614 mm, 727,683

Global routing ended with no gcell edge short of tracks (157 edges over the adjusted capacity, all with free
tracks), and detailed routing with 0 markers. Coverage 100% of lines and 99.8% of branches, mutants 28 of 30 and 19
of 20, gate simulation of every run on the synthesized and the final netlist 24 of 24, crossings 6 of 6,
equivalence 6 of 6, LVS 7 of 7 with ``VDD_SENSOR`` apart from ``VDD``. The flow inserted about 7,900 hold buffers,
most on scan inputs.

Diagnosis
---------

- **drc.** The narrower stacks cleared both rules. The deck ran on 98 of the die's 486 windows, as before.
- **ir.** ``VDD`` moved from 1.98% to 2.02%. The worst point is not at an SRAM: it is the top row at x = 119.5 um,
  where the north pins stand and the pad pieces are cut back to the core's top edge, and the SRAM clock buffer that
  now sits there is a BUFx12f. The stacks themselves cost little, since each keeps one V5 cut. The next fix is in
  the grid at the top edge (a pad or strap feed over the north pin stretch), not in the stacks; it was not run.
- **SRAM clock lead.** The flow's estimate after the tree put every SRAM 14.4 to 38.4 ps ahead of its flops. On
  the extracted layout 19 SRAMs lead by 17.3 to 44.8 ps, and ``u_down_timestamps`` by 14.9 ps, just under the
  window. A third level of feed, or a smaller step in buffer size, would take it in; not run.

Own checks
----------

``make own-signoff`` ran after the sign-off: scan shift through all 16 chains of the final netlist (883 or 884
flops in chains 0 to 14, 110 in chain 15), SLVT 9.34% of 68,303 cells, the four-state reset simulation (30 checks),
floorplan and scan rules and utilization (53.04%) at placement, and the sensor supply's drop of 0.908 mV at 2 mA
pass. The clock report fails on ``u_down_timestamps`` alone (14.9 ps of lead against at least 15), where run r006
had eight SRAMs out of the window. ``clk`` flops arrive at 282 ps on average at SS, with 48.3 ps of skew.
