Runs r019 to r023: five defects of release 1.2 mended, a new full layout, and release 1.3
=========================================================================================

Release 1.3 is a new full run of ``rtl/``, not a functional ECO. The mend of the CRCs alone changes the CRC-16
matrices of every header checker and the CRC-32 checker upstream, far beyond what the ECO script's cone search is for.
Release 1.2's functional change (review row B2) was first taken into ``rtl/`` and ``tb/`` (``392c21e``), so that the
new layout carries it.

- Run r019, on a rebuild of release 1.2 at ``6203ddc`` (release 1.1's layout and its B2 ECO, 10 minutes at 4
  threads): the functional ECO script of release 1.2 and the mended one (``cc4fa43``) on the same database.
- Run r020, commit ``74264b6`` (the CRC and ring mends): the layout to GDS. Global route missed by 3.46 ns.
- Run r021, commit ``8948cdc`` (all RTL mends, the false path of ``4255697``): the layout to GDS and
  ``signoff run --only slack,electrical,clocks,crossings,sdc,exceptions``. ``crossings`` failed, and the run was
  stopped for the next layout before its other checks reported.
- Run r022, commit ``51b7372``: the same with ``constrained`` added. ``crossings`` and ``slack`` passed and
  ``electrical`` failed; the run was stopped there.
- Run r023, commit ``7b1b9f0``: ``make signoff THREADS=8 SIGNOFF_ARGS=--record``, then ``make handoff
  handoff-readback``. SIGNOFF PASS on 28 checks and the own checks 8 of 8; the views read back with 0 pin
  differences. The build folder had been filled from empty on this machine by the runs before, stage by stage.
  ``signoff run signoff/usb3_adapter.toml --release`` on that build after the figures were committed (``84521bc``):
  SIGNOFF PASS on 29 checks, ``record`` 38 of 38.

Report lines
------------

Run r023::

    PASS  crossings    6 of 6 items passed, 228 s
    PASS  electrical   13 of 13 items passed, 832 s
    PASS  slack        36 of 36 items passed, 842 s
    PASS  mutants      2 of 2 items passed, 1982 s
    PASS  drc          3 of 3 items passed, 1989 s
    PASS  ir           3 of 3 items passed, 2159 s
    PASS  clocks       16 of 16 items passed, 2367 s
    SIGNOFF PASS usb3_adapter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    8 passed, 0 failed
    PINS 0 differences

The five mends
--------------

Each mend has a test that fails on release 1.2's RTL and passes on this one.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - defect
     - cause and mend
     - test, and its first line on release 1.2
   * - CRCs not those of USB 3.2
     - ``crc_pkg`` used 1021h for CRC-16 and gave every field with the register's lowest term in bit 0. CRC-16 is
       now on 100Bh, and each field is the inverted register bit-reversed. The upstream CRC-32 check now runs its
       state over the field and compares it with the residue (C704DD7Bh advanced by the last lane's padding), which
       removes 89 registers. The bench's helpers were written again from the definition.
     - ``test=crc_values`` (in ``test=errors``): ``ERROR cycle 1181: USB 3.2 LGO_U1: west_tx port 1 did not carry
       fefefef7006b006b within 500 cycles``
   * - link command cut by a new burst lost
     - a deferred link command lost its piece when the next word began a burst. The cutting burst's first word now
       carries the command's piece with zeros for its missing bytes, and the skid FIFO gives that piece the port of
       the word written before.
     - ``test=cut_link_command``: ``ERROR cycle 1767: east_tx sent hop 8 LC LCRD_C (081004ea82c082c0), expected hop
       8 LC bad-crc word 0000 (081004ea00000000), first difference at byte 4: 82, expected 00``
   * - upstream header packet checked on unkept lanes
     - lanes outside ``keep`` were zeroed only in the buffer write. They are now zeroed right after the input
       registers, so the header assembly, the HSN compares and the link control check read the forwarded bytes.
     - ``test=short_keep_header``: ``ERROR cycle 954: keep ending inside a header packet, CRC-16 of zero bytes:
       register 38 reads 00000001, expected 00000000``
   * - ring request served from the ring side's power-up state
     - the core's reset block cleared on a level that a power-up state could give, and the ring port acted on its
       power-up state before its third edge. The block now clears only after the ring's acknowledgement has been
       seen low and then high since the reset, the port raises no request while its acknowledgement is high, and
       ``ring_rst_n`` holds the request and acknowledgement lines low ahead of the core's synchroniser.
     - ``make ring-powerup``: ``FAIL the core served a ring request at 14.800 ns, before the ring domain was reset
       and acknowledged the core reset (6 of 6 requests served early)``; ``make xcheck`` on the word-level netlist
       with ``rst_n`` first: ``FAIL both resets, core first: west_tx_valid unknown in 1568 of 1580 samples``
   * - functional ECO margins of zero
     - ``flow/functional_eco.tcl`` passed its setup aim and hold floor to the repair scaled by 1e-12, though the
       repair takes ps. It now passes ps, and the stage fails when the changed layout misses a floor.
     - run r019 below (a flow script has no bench test)

Run r019: the ECO script's margins and floors
---------------------------------------------

The B2 ECO was run again on the rebuilt release 1.1 database with a setup floor of 12 ps and an aim of 15 ps
(``ECO_SETUP_FLOOR=12 ECO_SETUP_AIM=15``), once with release 1.2's script and once with the mended one, and once more
with the mended script at its own floors. Lines of ``eco.rpt``:

.. list-table::
   :header-rows: 1

   * - script, floors
     - after the patch
     - after the repair
     - end
   * - release 1.2's, floor 12 ps, aim 15 ps
     - setup -52.5 ps
     - setup 8.1 ps
     - exit 0, no verdict on the floor
   * - mended, floor 12 ps, aim 15 ps
     - setup -52.5 ps
     - setup 10.7 ps
     - ``floors: missed, setup 10.7 ps under the floor of 12.0 ps``, exit 1
   * - mended, its floors (0 and 2 ps, aim 5 ps)
     - setup -52.5 ps
     - setup 8.1 ps
     - ``floors: met, setup 8.1 ps against 0.0, hold 10.6 ps against 2.0``, exit 0

With the aim reaching the repair, setup went 2.6 ps further (10.7 against 8.1 ps); the release's own worst path
(10.6 ps) then bounds it, since the repair keeps to the new logic. The old script ended below its floor without a
word.

Runs r020 to r022: three faults of the layout's inputs
------------------------------------------------------

- r020: global route gave ``wns max -3459.0``. Every failing path ran from ``ring_rst_n``, whose 4 ns input budget
  is on ``ring_clk``, through the new gate into ``u_ring_node.u_ring_sync.stage1`` under the crossing's 800 ps
  bound. The pin is asynchronous to ``clk`` and its synchroniser takes its changes as it takes the lines' own, so
  ``4255697`` gives that path a false path with its reason, in both modes. Global route then had -2.5 ps and the
  flow's ECO stage ended at +5.3 ps.
- r021: ``crossings`` failed on ``reset/rst_n``: ``ring_rst_n to u_ring_node.u_ring_port.access_state[0]: stage 1
  of 2 ... must feed one flip-flop of its own clock and nothing else``. Synthesis had mapped the ring reset
  synchroniser's scan bypass as an OA222 with the pin in a consensus term, ``(a | r) & (s | q) & (r | q)``, which
  ``scan_mode = 0`` does not block. The bypass is now written as two terms (``7763cc0``), which synthesis keeps as
  nets of their own (``51b7372``). Keeping the whole synchroniser instance stopped synthesis on its port nets, and
  keeping only the reset nets left the OA222 in place.
- r022: ``crossings`` passed, ``slack`` passed 36 of 36, and ``electrical`` failed on ``port_buffers: 1 ports meet
  logic with no buffer or pad between: west_tx_ready``. The placement repair's ``repair_timing`` had taken that
  port's buffer out for timing and left an OR2 on the pin. The nets from ports to their own buffers are now marked
  do-not-touch right after the buffers go in (``e1d6e5e``, ``7b1b9f0``).

Release 1.2 against release 1.3
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r017, r018)
     - release 1.3 (r023)
   * - setup slack, ``func``, SS / TT / FF
     - +16.1 / +154.6 / +210.4 ps
     - +16.6 / +151.0 / +210.4 ps
   * - setup slack, ``shift``, SS
     - +619.0 ps
     - +605.8 ps
   * - hold slack, both modes, SS / TT / FF
     - +35.9 / +16.7 / +9.4 ps
     - +38.5 / +23.2 / +12.5 ps
   * - ``clk`` port skew at SS in ``func``
     - 14.1 ps
     - 21.9 ps
   * - clock-pin slew at TT, flop skew at SS
     - 40.3 ps, 38.8 ps
     - 31.6 ps, 43.9 ps
   * - SRAM clock leads at SS
     - 18.3 to 36.3 ps
     - 18.7 to 42.4 ps
   * - hold buffers at the SRAMs' inputs
     - 144
     - 179
   * - cells synthesized, registers
     - 55,253, 13,997 (release 1.1)
     - 53,190, 13,885
   * - cells placed, cell area
     - 66,207, 10,726.2 um2
     - 63,939, 10,392.8 um2
   * - utilization at placement, routed
     - 53.86% (+0.01), 56.67%
     - 53.29%, 55.95%
   * - SLVT share of placed cells
     - 10.0%
     - 8.7%
   * - wire length
     - 677,393 um
     - 667,903 um
   * - power at SS (estimate)
     - 182.0 mW
     - 180.4 mW
   * - IR drop ``VDD`` / ``VSS`` / ``VDD_SENSOR``
     - 1.64% / 1.57% / 0.16%
     - 1.64% / 1.58% / 0.16%
   * - DRC markers judged, stock markers not judged
     - 0, 56,144
     - 0, 53,243
   * - timing exceptions
     - 12
     - 14 (the ``ring_rst_n`` false path in each mode)
   * - coverage, lines and branches
     - 100%, 99.9%
     - 100%, 99.8%
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - timing view minimum period, SS / FF
     - 791.92 / 470.31 ps
     - 794.35 / 474.82 ps

Synthesis gives 2,063 cells fewer than for release 1.1, where the upstream CRC-32 check's residue form removed 89
registers with their logic and the CRC-16 matrix of 100Bh has 847 ones against 708. Setup at SS stays at release
1.2's level. The ``clk`` port skew grew by 7.8 ps, still 18.1 ps inside its bar, and hold improved at every corner.

Not checked, and open
---------------------

- ``make mutant-proofs`` fails on the stage 1 gate mutant (106 in this draw), as listed in ``signoff/pending``: its
  three unit proofs pass on this RTL (366 s, 104 s and 316 s, with another proof running beside them), and the
  adapter step times out at 1,201 s. ``make s1-gate-compare`` on this RTL: 4 million cycles, 35,964 core resets, no
  difference; the planted fault differs at cycle 40. The other proofs pass (test plan).
- Mutant survivors are the same three as in release 1.2, renumbered 27, 91 and 106.
- Two branches are not covered: ``rtl/link_responder.sv:188`` and ``rtl/ring_node.sv:139``.
- Run r023 ran in the project folder, not in a clean checkout. Every stage of its build was made this session from
  its committed inputs, with the thread count at 8 for synthesis and layout.
