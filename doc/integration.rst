USB3 tunnel adapter integration note
====================================

``usb3_adapter`` is delivered as one flat ASAP7 block of 266.274 x 177.39 um, with its signal pins on the west,
east and north edges and its supplies on M9 bump pads. This note gives what the chip needs to place, connect, power
and time it. The ports' behaviour is in the interface note, and the plan gives the floorplan and clocking.

Every figure below is release 1.3's, from run r023 (commit ``84521bc``), unless a row names another run. Figures
that rest on the typical-only SRAM and sensor views are marked as estimates.

Views
-----

``make handoff`` writes them to ``build/handoff``:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - note
   * - layout
     - ``usb3_adapter.gds``
     - the SRAMs and the thermal sensor are black boxes (empty cells of their LEF names), to be replaced by their own
       layouts
   * - abstract
     - ``usb3_adapter.lef``
     - pins, bump pads and a blockage of every layer over the die
   * - timing
     - ``usb3_adapter_slow.lib`` (SS, 0.63 V, 100 C), ``usb3_adapter_fast.lib`` (FF)
     - one corner a session, without input drivers, so the chip adds its own, and with ``VDD_SENSOR`` at 0.7 V
   * - netlist and parasitics
     - ``usb3_adapter.v``, ``usb3_adapter.spef``
     - final netlist without fill and taps, and the flow's extraction
   * - constraints
     - ``usb3_adapter_func.sdc``, ``usb3_adapter_shift.sdc``
     - one SDC a mode, standing alone
   * - sensor
     - ``thermal_sensor.lef``, ``thermal_sensor.lib``, ``thermal_sensor.sv``
     - written from the analog team's figures, and the stub with ports alone

The hand-off SDCs hold the same constraints as ``constraints/func.sdc`` and ``constraints/shift.sdc``, but they are
written by the timer after it has read the final layout, its parasitics and those files. The project's files take
the port delays from a helper of the sign-off installation, which counts them from the mean clock arrival at the
block's registers. An integrator does not have that helper, so in the hand-off SDCs each delay is a number against
the clock pin of one register at that mean arrival (``-reference_pin``), and no file is sourced. ``make handoff``
fails if a hand-off SDC holds a ``source`` line.

- The reference register of each clock is one that the clock port drives through buffers alone. Behind a clock gate
  it would lose its clock in a timer that holds the gate's test enable at 1 in shift mode, and every port delay with
  it.
- One register stands for every corner, while sign-off takes the mean at each corner. In the read-back its arrival,
  midway between its late and early values, is 1.3 ps before sign-off's mean at SS and 1.9 ps after it at FF.
- The written files carry no comments. The reasons for the case analysis, the crossing bounds and the derates are in
  ``constraints/``.

The SRAM and sensor timing is typical only and stands in at every corner with a 10% derate. Only the clock reaches
them from the block's pins. No data arc of the timing views starts or ends at an SRAM or the sensor, and ``clk``
reaches their 21 clock pins, whose typical pin capacitance loads the tree at every corner. Each timing view says so
in a comment in the cell and in the ``clk`` group, which ``flow/views.tcl`` writes from the timer's fan-in and
fan-out of every pin. Inside the block every SRAM and sensor path is an estimate.

``make handoff-readback`` reads the views back as an integrator would and compares the abstract's pins with the GDS
and the pin table (run r023, ``runs/r023_release_1_3.rst``). Two of its findings matter at the chip:

- The SS timing view gives ``clk`` a minimum period of 794.35 ps, and the FF view 474.82 ps, from the flow's own
  extraction, whose worst setup path at SS has +5.6 ps. Sign-off, on its extraction, met 800 ps with +16.6 ps. A chip
  timer that checks the view's minimum period therefore finds ``clk`` met by 5.6 ps.
- At the ``clk`` outputs the timing views read 11 to 23 ps less slack than the block's own netlist and parasitics,
  so they err on the safe side there. At the inputs both agree within 0.9 ps.

Placement and keep-outs
-----------------------

The block's origin is its south-west corner. Its abstract blocks every layer over the die, pins and pads included,
so the chip reaches the block at its pins and pads alone.

.. list-table::
   :header-rows: 1

   * - keep-out
     - extent
     - note
   * - the block
     - every layer from M1 to M9 over the whole die
     - no chip routing over the block
   * - sensor halo
     - 4 um around the sensor, (105.836, 46.087) to (133.836, 78.087) um
     - free of cells, inside the block
   * - sensor blockage
     - M1 to M4 over the sensor, (109.836, 50.087) to (129.836, 74.087) um
     - no routing, inside the block

Layers
------

.. list-table::
   :header-rows: 1

   * - layers
     - use
   * - M1, M2
     - cell rails
   * - M2 to M7
     - signal routing (82, 156, 147, 103, 146 and 34 mm from M2 to M7), clock tree on M4 to M7
   * - M4 and M6
     - west and east pins
   * - M5 and M7
     - north pins, and the sensor's signal pins (M5) and supply pin (M7)
   * - M8, M9
     - power straps, ``VDD`` and ``VSS`` bump pads and the ``VDD_SENSOR`` pad on M9

Pins
----

Pins sit on the die edge in bit order and alternate between two layers. The pin table (``doc/pins.rst``, written by
``flow/pin_table.tcl`` from the final DEF) gives every pin's layer and centre. The read-back of run r023 found the
abstract's 629 signal pins equal to it in name, layer and centre, unchanged since release 1.0. In summary, with the
span measured along the edge:

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - count
     - layers
     - span (um)
   * - west, south half
     - ``west_tx_*``
     - 149
     - M4 75, M6 74
     - y 2.268 to 86.412
   * - west, north half
     - ``west_rx_*``
     - 149
     - M4 74, M6 75
     - y 90.960 to 175.120
   * - east, south half
     - ``east_rx_*``
     - 138
     - M4 69, M6 69
     - y 2.316 to 86.416
   * - east, north half
     - ``east_tx_*``
     - 138
     - M4 69, M6 69
     - y 91.020 to 175.056
   * - north, centre
     - ``ring_clk``, ``ring_in``, ``ring_out``, ``ring_rst_n``, ``clk``, ``rst_n``, ``sensor_alarm``,
       ``scan_en``, ``scan_in``, ``scan_mode``, ``scan_out``
     - 55
     - M5 28, M7 27
     - x 119.628 to 146.652

Within a group the pins go by name and then by bit, from bit 0 up, west and east from south to north and north from
west to east.

Supplies and bumps
------------------

Each ``VDD`` and ``VSS`` bump is one pin of the block, with 16 um pad pieces on the M9 straps of its rail under the
bump. The chip must put a bump on every pad. The two arrays share a 20 um lattice on a 40 um pitch each, offset by
half a pitch in both directions.

.. list-table::
   :header-rows: 1

   * - rail
     - bumps
     - bump centres (um)
     - note
   * - ``VDD``
     - 28
     - x = 13.137 + 40 i (i = 0 to 6), y = 28.695 + 40 j (j = 0 to 3)
     - core supply, 0.63 V at SS
   * - ``VSS``
     - 30
     - x = 33.137 + 40 i (i = 0 to 5), y = 8.695 + 40 j (j = 0 to 4)
     - shared by the core and the sensor, with the pieces of the south and north rows cut back to the core edge
   * - ``VDD_SENSOR``
     - 1
     - (119.836, 62.087), a 6 x 6 um pad over the sensor
     - the sensor's 0.7 V at 2 mA from its own bump, never joined to ``VDD``

The ``VSS`` bump at (113.137, 48.695) and the ``VDD`` bump at (133.137, 68.695) stand beside the sensor pad and
keep only the pieces that clear it.

Power and IR drop
-----------------

Power is sign-off's figure at SS from the bench's workload run. The static drops are sign-off's ``ir`` check, which
feeds each rail only at its pads, and the project's ``sensor-ir`` check.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - note
   * - power at SS, whole block
     - 180.4 mW
     - estimate, through the SRAM share
   * - SRAMs and sensor
     - 153.0 mW
     - estimate, the specification's 4, 6 and 2.5 mW a macro and 1.4 mW for the sensor on top of their typical
       Liberty power
   * - standard cells
     - 27.5 mW
     - clock tree 4.6, registers 10.6, logic 12.3
   * - leakage
     - 3.1 mW
     - part of the figures above
   * - ``VDD`` drop
     - 10.3 mV, 1.64%
     - worst at (233.162, 155.472), at a downstream buffer SRAM
   * - ``VSS`` drop
     - 10.0 mV, 1.58%
     - worst at (90.379, 88.464), at an upstream timestamp SRAM
   * - ``VDD_SENSOR`` drop, sign-off
     - 1.01 mV, 0.16%
     - the sensor's 1.4 mW fed at its pad
   * - ``VDD_SENSOR`` drop, own check
     - 0.908 mV, 0.13% of 0.7 V
     - 2 mA through 32 cuts on V7 and 32 on V8

Each drop stops at the pad. The chip's bumps, package and grid come on top, and the sensor's own wiring is the
analog team's. The 2% limit must therefore be shared out between the block and the chip, and on ``VDD`` the block
takes most of it already.

Timing
------

Sign-off times both modes at SS (0.63 V, 100 C), TT and FF on extracted parasitics, with 5% OCV and 10% more on the
typical-only views. Port budgets count from the mean clock arrival at the block's port registers, and the timing
views carry that insertion delay.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max / min (ps)
     - output delay, max / min (ps)
   * - ``west_*``
     - ``clk``
     - 320 / 0
     - 320 / 0
   * - ``east_*``
     - ``clk``
     - 400 / 0
     - 400 / 0
   * - ``sensor_alarm``
     - ``clk``
     - none, an output
     - 400 / 0
   * - ``rst_n``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 320 / 0
     - 320 / 0
   * - ``ring_in``, ``ring_rst_n``, ``ring_out``
     - ``ring_clk``
     - 4000 / 0
     - 4000 / 0
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``ring_clk``
     - 320 / 0
     - 320 / 0

The table is the functional mode, at 800 ps on ``clk`` and 10 ns on ``ring_clk``. In shift mode both clocks run at
10 ns and every port has 4000 / 0. ``scan_en`` and ``scan_mode`` are held at 0 in the functional mode and at 1 in
shift, and carry no timing arc.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean arrival at port registers (ps)
     - skew at port registers (ps)
   * - ``clk``
     - SS / TT / FF
     - 287.2 / 212.9 / 170.9
     - 21.9 / 15.4 / 11.4 (24.6 at SS in shift)
   * - ``ring_clk``
     - SS / TT / FF
     - 148.2 / 111.9 / 91.0
     - 0.9 / 2.9 / 3.8

Over all 13,885 registers sign-off gives a skew of 43.9 ps, and the clock-pin slew is 31.6 ps at TT.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - asserted
     - shortest
     - released
   * - ``rst_n``
     - ``clk``
     - low, with the outputs in their reset state from edge 3 after it falls
     - 4 ``clk`` cycles
     - at edge 2 after it rises, with ``west_rx_ready`` and the 1024 credit pulses from edge 3
   * - ``ring_rst_n``
     - ``ring_clk``
     - low, with ``ring_out`` idle from edge 3 after it falls
     - 4 ``ring_clk`` cycles
     - at edge 2 after it rises

Each reset is synchronised inside and acts on clock edges, so its clock must run while it is low. The two resets are
independent and may come in any order, each alone too. A core reset however short is reported to the ring, and ring
requests end with status ``0x04`` until the ring domain has acknowledged it, for up to about 9 ``ring_clk`` cycles
after ``rst_n`` rises. While ``ring_rst_n`` is low the core takes no request from the ring side, so no request made
of the ring side's power-up state is served. ``rst_n`` must also reset the transport
switch's port for this adapter, as the interface note states.

Scan
----

Scan shifts at 100 MHz with ``scan_en`` and ``scan_mode`` at 1. Chain ``n`` runs from ``scan_in[n]`` to
``scan_out[n]``. The scan flops have an inverting output, so a chain with an odd number of inversions returns its
pattern inverted. Lengths and inversions are those of the project's scan check on the final netlist. Timing repair
can put inverters on a chain, and the inverting chains of earlier releases differ from these. The test program must take
them from the release in use.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
     - pattern at ``scan_out``
   * - 0, 1, 3, 4, 6, 7, 9, 10, 12
     - ``clk``
     - 918
     - as shifted in
   * - 13
     - ``clk``
     - 918
     - inverted
   * - 14
     - ``clk``
     - 919
     - as shifted in
   * - 2, 5, 8, 11
     - ``clk``
     - 919
     - inverted
   * - 15
     - ``ring_clk``
     - 110
     - as shifted in
