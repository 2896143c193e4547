Run r006: the frozen RTL to GDS, and the whole sign-off
=======================================================

``make signoff`` ran from a clean checkout of commit ``1fdb42b`` (the RTL frozen at ``5ec56d6``, the outline at
266.274 x 177.39 um) with an empty build folder, 8 threads. It built the netlist, the layout and the GDS in about 10
minutes, ran the whole ``signoff run`` in 46 minutes and then the project's own checks. Both modes and the slow,
typical and fast corners were timed on extracted parasitics.

Verdict
-------

``SIGNOFF FAIL``: 24 checks passed; ``rtl``, ``drc`` and ``record`` failed; ``goals`` open. Own checks: 6 passed,
``clock-report`` failed. Lines from the report::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           3 of 3 items passed
          drop/VDD 1.977 % (at most 2), 12.5 mV at _067999_ (119.232, 175.77)
          drop/VSS 1.4616 % (at most 2), 9.21 mV at output7261 (1.323, 46.98)
          drop/VDD_SENSOR 0.16016 % (at most 2), 1.01 mV at u_sensor (119.836, 62.087)
    FAIL  drc          3 of 5 items passed
          fail rule/M5.W.3: 44 of 'M5 horizontal width may not be an even integer multiple of its minimum width' ...
          fail rule/M7.W.2: 334 of 'Max. horizontal width of M7 : 640nm' at (72.79, 108.43) ...
    FAIL  rtl          6 of 7 items passed
          fail macros: only in the final netlist: u_up_headers.u_sram.u_macro (fakeram_256x128)
    ERROR record       runs/signoff.csv has no row for usb3_adapter

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r003 (``9353dc8``, first routed layout)
     - r006 (``1fdb42b``)
   * - setup slack, ``func``, SS / TT / FF
     - +11.6 / +174.3 / +235.6 ps
     - +14.7 / +172.0 / +222.1 ps
   * - hold slack, ``func`` and ``shift``, SS / TT / FF
     - +21.3 / +8.4 / +1.9 ps
     - +31.8 / +19.3 / +9.0 ps
   * - setup slack, ``shift``, SS
     - +618.0 ps
     - +621.8 ps
   * - clock latency, skew, port skew, clock-pin slew (TT)
     - 291, 48.9, 35.9 ps, 31.6 ps
     - 286, 40.7, 18.8 ps, 29.9 ps
   * - IR drop VDD / VSS / VDD_SENSOR
     - 19.73% / 10.37% / 0.16%
     - 1.98% / 1.46% / 0.16%
   * - power at SS (macros)
     - 177.2 mW (152.8)
     - 180.7 mW (153.1)
   * - DRC markers judged (stock-rule markers not judged)
     - 2,199 (54,206)
     - 378 (59,151)
   * - placed cells, cell area, utilization
     - 67,393, 10,581 um2, 56.4%
     - 67,386, 10,518 um2, 56.2%
   * - synthesized cells, registers
     - 52,572, 13,387
     - 53,786, 13,360
   * - wire length, vias
     - 617 mm, 733,928
     - 612 mm, 723,836

Global routing ended with no gcell edge short of tracks; 121 edges stay over the capacity that the layer
adjustments leave, all with free tracks. Detailed routing ended with 0 markers. Coverage 100% of lines and 99.8% of
branches, mutants 28 of 30 and 19 of 20, gate simulation 24 of 24, crossings 6 of 6, equivalence 6 of 6.

The project's own checks (``make own-signoff``): scan shift through all 16 chains of the final netlist (chains 0 to
14 of 883 to 884 flops, chain 15 of 110), SLVT 9.10% of 67,386 cells, the four-state reset simulation (30 checks),
floorplan and scan rules, utilization 53.04% at placement, and the sensor supply's drop of 0.908 mV at 2 mA (0.13%
of 0.7 V) pass. The clock report fails: eight SRAMs lead the flops within 40 um of them by 49.2 to 68.0 ps at SS,
against a window of 15 to 45 ps; the other twelve lead by 26.0 to 43.7 ps.

Diagnosis and fixes
-------------------

- **drc.** Every marker lies on an SRAM via stack of eight cuts across: its M5 landing is 480 nm wide (an even
  multiple of M5's 24 nm width) and its M7 landing 830 nm (over 640). Stacks of four cuts give 366 and 374 nm, which
  both rules allow. Fixed in ``bb8b1ff`` and run as r007.
- **rtl, macros.** The upstream header store's read data is unused, since upstream replays are off. Listed in
  ``signoff/pending``; not a layout fault.
- **record.** Renewed with ``make signoff SIGNOFF_ARGS=--record`` in r007.
- **SRAM clock lead.** Feeding each SRAM's buffer two levels above the nearest leaf gives 26 to 68 ps; one level
  gave about 3. The lead depends on the tree's depth at each SRAM, so the level should be chosen for each SRAM by its
  measured arrival. Not done in this pass; listed in ``signoff/pending``.
- **Hold buffers.** The flow inserted about 7,300 hold buffers (1,047 at placement, 4,240 after the tree, 1,987 at
  global routing), most of them on the scan inputs of flops whose neighbours in a chain sit on another leaf of the
  tree. Stitching the chains after the tree, by leaf, would save most of them.
