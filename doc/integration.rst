USB3 tunnel adapter integration note
====================================

``usb3_adapter`` is delivered as one flat ASAP7 block of 266.274 x 177.39 um, with its signal pins on the west,
east and north edges and its supplies on M9 bump pads. This note gives what the chip needs to place, connect, time
and power it. The ports' behaviour is in the interface note, and the plan gives the floorplan and clocking.

Views
-----

``make handoff`` writes them to ``build/handoff``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``usb3_adapter.gds`` (SRAMs and the thermal sensor as black boxes, to be replaced by their own layouts)
   * - abstract
     - ``usb3_adapter.lef``
   * - timing
     - ``usb3_adapter_slow.lib`` (SS, 0.63 V, 100 C) and ``usb3_adapter_fast.lib`` (FF), written one corner a
       session and without input drivers
   * - netlist and parasitics
     - ``usb3_adapter.v`` and ``usb3_adapter.spef``
   * - constraints
     - ``func.sdc`` and ``shift.sdc``
   * - sensor
     - ``thermal_sensor.lef`` and ``thermal_sensor.lib``, written from the analog team's figures, and the stub
       ``rtl/thermal_sensor.sv``

The SRAM and sensor timing is typical only and stands in at every corner with a 10% derate, so every path that
touches them is an estimate.

Pins
----

Pins sit on the die edge in bit order, spread evenly along their span. The pin table (``doc/pins.rst``, written by
``flow/pin_table.tcl`` from the final DEF) gives every pin's layer and place.

.. list-table::
   :header-rows: 1

   * - edge
     - from
     - to
     - pins
     - layers
   * - west, south half
     - south end
     - middle
     - ``west_tx_*`` (149)
     - M4 and M6 alternating
   * - west, north half
     - middle
     - north end
     - ``west_rx_*`` (149)
     - M4 and M6 alternating
   * - east, south half
     - south end
     - middle
     - ``east_rx_*`` (138)
     - M4 and M6 alternating
   * - east, north half
     - middle
     - north end
     - ``east_tx_*`` (138)
     - M4 and M6 alternating
   * - north, centre
     - west
     - east
     - ``clk``, ``ring_*``, ``rst_n``, ``scan_*``, ``sensor_alarm`` (55)
     - M5 and M7 alternating

Within a group the pins go by name and then by bit, from bit 0 up.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - supply
     - pins
     - note
   * - ``VDD``
     - 28 bump pads on M9, on a 40 um array
     - core supply, 0.63 V at SS
   * - ``VSS``
     - 30 bump pads on M9, on a 40 um array offset by half a pitch
     - shared by the core and the sensor
   * - ``VDD_SENSOR``
     - one 6 x 6 um pad on M9, centred at (119.836, 62.087) um over the sensor
     - the sensor's 0.7 V, 2 mA, from its own bump, never joined to ``VDD``

Each ``VDD`` and ``VSS`` bump is one pin with 16 um pieces on three neighbouring M9 straps of its rail. The chip must
put a bump on every pad. The block's static drop is given below; the chip's share of the drop (bumps, package and
its own grid) comes on top of it, so the chip's budget for each rail is the 2% limit less the block's figure.

Sensor supply drop
------------------

The static drop on ``VDD_SENSOR`` from its pad to the sensor's pin is 1.01 mV (0.16%) in sign-off's ``ir`` check,
which feeds the net at its pad with the sensor's 1.4 mW at 0.63 V (run r008), and 0.908 mV (0.13% of 0.7 V) in the
project's ``sensor-ir`` check at 2 mA through 32 cuts on V7 and 32 on V8 (run r008). Both figures stop at the pad;
the chip's bump, package and grid come on top, and the sensor's own wiring is the analog team's.

The block's own drops on the other rails are 2.02% on ``VDD`` and 1.57% on ``VSS`` at SS with the specification's
SRAM powers (run r008). ``VDD`` is still over the 2% limit inside the block, and the chip's own drop adds to these
figures, so the limit must be shared out between the block and the chip before either is closed.

Clocks, resets and scan
-----------------------

- ``clk`` runs at 1.25 GHz and ``ring_clk`` at 100 MHz, asynchronous to it. Port budgets count from the mean clock
  arrival at the block's registers, whose insertion delay the timing views carry.
- ``rst_n`` and ``ring_rst_n`` are asynchronous and are synchronised inside. ``rst_n`` must also reset the transport
  switch's port for this adapter, as the interface note states.
- Scan has 16 chains: ``scan_in[0]`` to ``scan_in[14]`` on ``clk`` and ``scan_in[15]`` on ``ring_clk``. The scan
  flops have only an inverting output, so a chain with an odd number of flops returns its pattern inverted. ``scan_en`` and ``scan_mode`` are held at 0 in functional mode.
