Run r014 read-back: the hand-off views of release 1.1
=====================================================

The hand-off views of release 1.1 were read back into the timer the way a chip integrator would use them, and the
abstract's pins were compared with the GDS and the pin table. The layout is run r014's final layout, and the views
and scripts are those of commit ``c94f40f``, in the run's own clean checkout. We ran ``make handoff
handoff-readback`` there, with four threads, after the run's sign-off and own checks had finished. The views took
about one minute and the read-back nine, and both read the final layout alone.

What was run
------------

- The block alone, once a mode and corner: the kit's Liberty at SS or FF, the SRAM and sensor views, the final
  netlist, its parasitics and the hand-off SDC of the mode, in one session each.
- The block as a cell: its abstract and its timing view at SS or FF, in a wrapper that ties each pin of the block
  to a port of the same name, timed in the functional mode.
- The abstract's pin shapes against the GDS's pin shapes and labels, and the signal pins against ``doc/pins.rst``.
  The abstract's pin directions against the timing view's.
- Afterwards, by hand: the flow's worst setup path at SS, reported in the read-back's timer on the same hand-off
  netlist, parasitics and functional SDC, and the pin table written again from r014's final DEF with
  ``flow/pin_table.tcl`` into a scratch file.

Lines from the logs::

    VIEW func reference for clk: u_down_delineator.s1_data[50]$_DFF_P_/CLK replaced by u_down_headers.queue[13]$_DFF_P_/CLK, 0.0 ps apart
    READBACK func slow sdc: 0 source lines, 0 warnings
    READBACK func slow check_setup: clean
    READBACK func slow reference u_down_headers.queue[13]$_DFF_P_/CLK late 321.6 early 274.9
    READBACK func fast reference u_down_headers.queue[13]$_DFF_P_/CLK late 187.5 early 162.1
    READBACK shift slow sdc: 0 source lines, 0 warnings
    READBACK shift slow check_setup: Warning: There are 18872 unconstrained endpoints.
    READBACK wrapper slow sdc: 0 warnings
    READBACK wrapper slow directions: 643 timing view pins, 0 differ
    PINS signal pins: 629 in the abstract (M4 287, M5 28, M6 287, M7 27), 629 in the pin table, 629 labelled in the GDS
    PINS supply VDD: power inout, 28 pads of 83 shapes on M9, 28 GDS labels
    PINS supply VSS: ground inout, 30 pads of 88 shapes on M9, 30 GDS labels
    PINS supply VDD_SENSOR: power inout, 1 pads of 1 shapes on M9, 1 GDS labels
    PINS 0 differences

What agreed
-----------

- Both hand-off SDCs hold no ``source`` line and read into the timer with no warning, at SS and FF. In the
  functional mode every endpoint is constrained. The abstract and both timing views read with no warning.
- Every pin shape of the abstract is in the GDS on the same layer with the same box, and every GDS pin shape is in
  the abstract. The 113 pad pieces without a label of their own belong to labelled pads.
- The 629 signal pins agree with the pin table in name, layer and centre. The pin table written again from r014's
  final DEF is the one in the repository, unchanged since release 1.0, and the abstract's list of pin shapes is
  r012's to the last digit.
- Every pin direction of the abstract is the timing view's.
- At the inputs the wrapper times within 0.9 ps of the block alone on ``clk`` and within 1.1 ps on ``ring_clk``.
- The SS timing view gives ``clk`` a ``minimum_period`` of 789.45 ps, and the FF view 469.67 ps. The view session
  times on the flow's own extraction, whose final report has +10.6 ps of setup slack at SS, which is the 800 ps
  period less that minimum period. Sign-off met 800 ps with +23.4 ps on its own extraction.

.. list-table::
   :header-rows: 1

   * - worst slack, functional mode (ps)
     - SS, block alone
     - SS, wrapper
     - FF, block alone
     - FF, wrapper
   * - ``clk`` inputs, setup
     - +63.5
     - +64.2
     - +211.4
     - +211.8
   * - ``clk`` inputs, hold
     - +59.4
     - +60.3
     - +25.8
     - +26.0
   * - ``clk`` outputs, setup
     - +112.0
     - +96.8
     - +252.1
     - +241.1
   * - ``clk`` outputs, hold
     - +129.8
     - +104.6
     - +58.7
     - +45.3
   * - ``ring_clk`` inputs, setup / hold
     - +5650.2 / +37.6
     - +5651.3 / +38.3
     - +5821.8 / +10.9
     - +5822.7 / +10.8
   * - ``ring_clk`` outputs, setup / hold
     - +5629.9 / +218.9
     - +5627.5 / +212.5
     - +5820.9 / +102.0
     - +5817.5 / +98.0

What did not agree
------------------

- At the ``clk`` outputs the wrapper reads 15.2 to 25.2 ps less slack at SS and 11.0 to 13.4 ps less at FF than the
  block alone, and 2.4 to 6.4 ps less at the ``ring_clk`` outputs. As in runs r008 and r012, we take the difference
  to be the credit for the clock path that the launching register shares with the reference register, which the
  view cannot give. It was not traced further. The view is pessimistic there, which is the safe side.
- One reference register stands for every corner. For ``clk`` it arrives at 298.3 ps (mean of early and late) at SS
  in the read-back, against sign-off's mean of 298.7 ps, and at 174.8 ps at FF against 176.6 ps. The port budgets
  therefore count from 0.4 ps earlier than sign-off's at SS and 1.8 ps earlier at FF, which tightens input hold and
  eases output hold by as much. For ``ring_clk`` the register is 0.9 ps early at SS and 0.2 ps at FF.
- The block alone reads +13.5 ps of setup slack at SS in the read-back's timer, 2.9 ps more than the flow on the
  same parasitics (0.1 ps in r012). Its worst path is another one, from
  ``u_encapsulator.u_skid_fifo.head_entry[42]`` to ``u_encapsulator.u_tunnel_builder.lanes[122]``. On the flow's
  worst path, from ``u_up_buffer.bank3_low.read_data[22]`` to ``u_decapsulator.fifo[2].stored[6]``, the read-back's
  timer finds +21.6 ps. Both timers give the same clock arrivals (within 0.1 ps), reconvergence credit and setup
  time there, and the 11.0 ps between them lies almost all in the delay of two cells, ``_080893_`` (3.9 ps) and
  ``_087131_`` (6.9 ps). Why the two timers differ at these cells was not traced. The views follow the flow's
  timer, the more pessimistic of the two.

Against r012's read-back
------------------------

The layout changed with the SRAM lead correction and the ``STORE_ERRORS`` change, so the slacks and the reference
registers moved. The SDC, ``check_setup``, direction and ``PINS`` lines are r012's, apart from the count of
unconstrained shift endpoints.

.. list-table::
   :header-rows: 1

   * - figure
     - r012 (``a286fd2``)
     - r014 (``c94f40f``)
   * - ``clk`` minimum period, SS view / FF view
     - 799.06 / 476.81 ps
     - 789.45 / 469.67 ps
   * - ``ring_clk`` minimum period, SS view
     - 731.72 ps
     - 656.10 ps
   * - setup slack at SS: flow, read-back block alone, sign-off
     - +0.9 / +1.0 / +12.4 ps
     - +10.6 / +13.5 / +23.4 ps
   * - ``clk`` reference register
     - ``u_up_delineator.u_crc32_check.state[1][20]``
     - ``u_down_headers.queue[13]``
   * - ``ring_clk`` reference register
     - ``u_ring_node.u_ring_port.frame_position[0]``
     - ``u_ring_node.u_ring_port.request_data[6]``
   * - ``clk`` reference before sign-off's mean, SS / FF
     - 3.8 / 1.7 ps
     - 0.4 / 1.8 ps
   * - wrapper against block, inputs (``clk``, ``ring_clk``)
     - within 1.0, 1.1 ps
     - within 0.9, 1.1 ps
   * - wrapper against block, ``clk`` outputs, SS / FF
     - 16.6 to 22.8 / 9.6 to 12.4 ps less
     - 15.2 to 25.2 / 11.0 to 13.4 ps less
   * - unconstrained endpoints in shift mode
     - 18,869
     - 18,872

A chip timer that checks the SS view's minimum period now finds ``clk`` met by 10.6 ps, where release 1.0 left it
less than 1 ps. The three more unconstrained shift endpoints were not traced.

What went unchecked
-------------------

- In shift mode this timer leaves 18,872 endpoints unconstrained, with the hand-off SDC. As before, we take them to
  be the pins of registers behind clock gates, which this timer stops while ``scan_en`` holds the gates' test enable
  at 1. They were not traced one by one. Sign-off times shift mode with its own timer (run r014: +619.0 ps setup at
  SS, +35.9 ps hold).
- The wrapper was timed in the functional mode only.
- The GDS was compared at its pins alone. Its black boxes, the SRAMs and the sensor, were not compared with their
  own layouts, which the chip supplies.
- The abstract blocks M1 to M9 over the whole die, over its own pins too. That the chip's router reaches the pins
  through the blockage was not tried.
- ``make handoff-readback-fault`` was not run on this layout.
- The views are release 1.1's. The functional ECO on r014's database (``runs/r014_b2_functional_eco.rst``) was not
  handed off or read back.
