Releases
========

Each release is named by its commit, whose ``make signoff`` from a clean checkout gives its figures. The views of a
release are built by ``make handoff`` from that commit.

Release 1.3
-----------

Release 1.3 is commit ``84521bc``, a new full layout of ``rtl/``. Release 1.2's functional change is part of the RTL
and bench now, and ``eco/`` is empty. Its figures are those of run r023 (``runs/r023_release_1_3.rst``): ``make
signoff THREADS=8 SIGNOFF_ARGS=--record`` in the project folder, on a build folder that this layout filled from
empty, stage by stage. ``signoff run`` gave SIGNOFF PASS on 28 checks, the lock included, and ``make own-signoff``
passed 8 of 8. ``signoff run --release`` on that build, from the project folder, gives SIGNOFF PASS on 29 checks,
the lock and the record included. The views were built by ``make handoff`` and read back by ``make
handoff-readback``. The block is still not signed off, because ``make mutant-proofs`` leaves the proof for one mutant
survivor undecided after three attempts.

Changes since 1.2
~~~~~~~~~~~~~~~~~

- CRC-5, CRC-16 and CRC-32 are those of USB 3.2: CRC-16 on 100Bh, and every field the inverted register
  bit-reversed (interface note, CRCs). Release 1.2 counted good link commands, header packets and payloads as CRC
  errors, took no copy of good header packets, stalled the upstream receive filter, and made LAU, LXU, LPMA, LRTY,
  LUP and the CRC-5 of every stored copy in a form that a host rejects.
- A link command whose content runs into the next word is completed with zero bytes when that word starts a new
  burst, as at a burst's end.
- Upstream, the lanes outside ``east_rx_keep`` are zero bytes for every reader, so a header packet is checked and
  copied on the bytes that are forwarded.
- The core serves no ring request made of the ring side's power-up state, whichever reset ends first. A long core
  reset is now reported to the ring for up to about 9 ``ring_clk`` cycles after it ends (interface note, Register
  ring).
- The functional ECO script passes its repair margins in ps and fails when the changed layout misses a floor.
- New checks: the bench groups ``crc_values``, ``cut_link_command`` and ``short_keep_header`` in ``test=errors``, the
  four-state reset simulation with either reset first on the RTL and a word-level netlist, and the power-up ring test
  ``make ring-powerup``. Each fails on release 1.2.

Figures
~~~~~~~

Setup +16.6 ps at SS in ``func``, +151.0 at TT and +210.4 at FF; hold +12.5 ps at FF; ``clk`` port skew 21.9 ps at
SS; clock-pin slew 31.6 ps at TT; SRAM leads 18.7 to 42.4 ps; IR drop 1.64% on ``VDD``, 1.58% on ``VSS`` and 0.16% on
``VDD_SENSOR``; 180.4 mW at SS (an estimate for the SRAMs); 0 DRC markers judged, LVS 7 of 7, 0 router violations;
53,190 cells synthesized, 63,939 placed; utilization 53.29% at placement; chains of 918 and 919 flops. Latency,
throughput and the outline are as in 1.2.

Known limitations
~~~~~~~~~~~~~~~~~

- The SRAMs' and the sensor's timing views are typical only, so paths through them are estimates, and the ``ir``
  check's SRAM power is pessimistic.
- Sign-off's DRC deck runs on 98 of the die's 486 windows.
- A copy held for a resend through a stall of 2^24 cycles (13.4 ms) or more looks new again to the timer's modulo
  compare (regenerator note).
- The bench times the core reset report for short resets only (5 ``ring_clk`` cycles). The longer report after a
  reset that outlasts the ring's round trip is not timed by a test.
- The protocol models leave out what the plan's protocol model section lists.

Release 1.2
-----------

Release 1.2 is release 1.1's routed layout with the functional ECO for review row B2, at commit ``b1ed07a``. The
release's RTL and scripts are those of 1.1. The change is the RTL patch ``eco/b2_resend_left.patch`` and the bench patch
``eco/b2_bench.patch``, which ``make`` applies to copies, and the ECO scripts take it onto 1.1's routed database
(``doc/eco.rst``). Its figures are those of runs r017 and r018 (``runs/r017_release_1_2.rst``). Run r017 is ``make
signoff`` from a clean checkout with an empty build folder, which rebuilt release 1.1 to the digit and then the ECO.
Both ``signoff run`` calls gave SIGNOFF PASS, 27 checks for 1.1's layout and 28 for the ECO's, and both own-check runs
passed 7 of 7. Run r018 signed the same ECO layout off again with the bench groups of review rows E1 and E3 added:
SIGNOFF PASS on 29 checks, the lock included, and its figures are the ECO's rows of ``runs/signoff.csv``. ``signoff run
--release`` on r017's build, from the project folder, gives SIGNOFF PASS on 29 checks for the release's configuration
and on 30 for the ECO's, the lock and the record included. The block is still not signed off, because ``make
mutant-proofs`` leaves the proof for one mutant survivor undecided after three attempts. The views are built by ``make
handoff-eco`` and read back by ``make handoff-readback-eco``, into ``build/eco/handoff``, with the same contents as
release 1.1's.

Changes since 1.1
~~~~~~~~~~~~~~~~~

- A resend counts as sent once the ``west_tx`` word that holds its last byte has been taken, and until then the
  overdue release does not take the retrying port's oldest copy. No copy released at its ``REPLAY_TIMEOUT`` is
  resent, however long ``west_tx`` stalls, so the interface note's rule on ``REPLAY_TIMEOUT`` for this case is gone
  (review row B2, counterexample 20 of the protocol model).
- Seven registers and 56 other cells were added in gaps of 1.1's layout, three unread cells were removed, and no
  release cell moved or changed size. The clock tree, the power grid, the macros and the pins are 1.1's.
- The bench's retry run gained three groups: a sweep of 578 stalls around the copy's timeout, two resends stalled
  past the timeout (row E1), and an LRTY that waits for a packet behind it (row E3). Each fails on 1.1's RTL.
- Proofs show that mutant 91's extra loads change no output of the up delineator that the header store reads, and
  that the header store ignores those outputs while their valid is low (``make formal-hp-position``).

Figures
~~~~~~~

Setup +16.1 ps at SS in ``func`` (1.1: +23.4), +154.6 at TT and +210.4 at FF; hold +9.4 ps at FF, as in 1.1; ``clk``
port skew 14.1 ps at SS; clock-pin slew 40.3 ps at TT, at a new register; SRAM leads 18.3 to 36.3 ps; IR drop 1.64%
on ``VDD``, 1.57% on ``VSS`` and 0.16% on ``VDD_SENSOR``; 182.0 mW at SS (an estimate for the SRAMs); 0 DRC markers
judged, LVS 7 of 7, 0 router violations; 66,207 placed cells; the frozen check 11 of 11. Latency, throughput and
the outline are 1.1's.

Known limitations
~~~~~~~~~~~~~~~~~

- The SRAMs' and the sensor's timing views are typical only, so paths through them are estimates, and the ``ir``
  check's SRAM power is pessimistic, as in release 1.1.
- Sign-off's DRC deck runs on 98 of the die's 486 windows.
- A copy held for a resend through a stall of 2^24 cycles (13.4 ms) or more looks new again to the timer's modulo
  compare (regenerator note).
- Utilization at placement is 1.1's 53.86% against at most 54%, and the ECO's cells add 0.01 points.
- The protocol models leave out what the plan's protocol model section lists.

Release 1.1
-----------

Release 1.1 is commit ``c94f40f``. Its figures are those of run r014, the ``make signoff`` of that commit from a
clean checkout with an empty build folder (``runs/r014_release_1_1.rst``). Its ``signoff run`` gives SIGNOFF PASS on
27 checks, and ``make own-signoff`` passes 7 of 7. ``signoff run signoff/usb3_adapter.toml --release`` on the same
build, from the project folder, gives SIGNOFF PASS on 29 checks, the lock and the record of ``runs/signoff.csv``
among them. The block is still not signed off, because ``make mutant-proofs`` leaves the proof for one mutant
survivor undecided. The views are built by ``make handoff`` from that commit on run r014's build, and
``make handoff-readback`` reads them back (``runs/r014_handoff_readback.rst``).

Changes since 1.0
~~~~~~~~~~~~~~~~~

- SRAM clock leads. The tree stage feeds an SRAM's clock buffer up to four levels above its leaf, where two were too
  few for three downstream SRAMs in release 1.0. The ECO stage measures the leads again on its extraction of the
  routed layout and chooses the feed and buffer size again for any SRAM less than 3 ps inside the window, then routes
  the touched nets again. All 20 SRAMs lead their flops by 18.3 to 36.3 ps at SS (15 to 45 ps asked).
- ``STORE_ERRORS`` counts every event. Release 1.0 passed two events a cycle and let the rest wait in a count that
  clipped at 15, so a long run of errors lost events. The count now takes all of a cycle's events (up to 10) a cycle
  later, and a proof shows that none is lost. The interface note gives the highest rate the ports allow (4 a cycle
  sustained) and when each event is in the count.
- Tests and proofs. The retry-order check also runs each pair one idle cycle later, which catches the mutant of the
  local retry's ``last_started`` as the mutant check draws it. Proofs show that the three array reads that synthesis
  warns of stay inside their arrays (``make array-proofs``).
- The own scan chain walk follows clock inverters, which timing repair can put on a chain.

Figures
~~~~~~~

The README's table gives every target against run r014. In short: setup +23.4 ps at SS in ``func``, hold +9.4 ps at
FF, ``clk`` port skew 14.0 ps at SS in ``func`` (at most 40), latency 10 cycles down and 11 up, 160.0 Gbps each way at
the east edge, IR drop 1.64% on ``VDD``, 1.57% on ``VSS`` and 0.16% on ``VDD_SENSOR``, 181.9 mW at SS (152.9 mW of it
in the SRAMs and the sensor, an estimate), 0 DRC markers judged, LVS 7 of 7, 55,253 synthesized cells, 10.0% SLVT,
utilization 53.86% at placement (53 +- 1), and a die of 266.274 x 177.39 um.

Known limitations
~~~~~~~~~~~~~~~~~

- The SRAMs' and the sensor's timing views are typical only, so every path through them is an estimate with
  sign-off's 10% derate, and the ``ir`` check's SRAM power is pessimistic, as in release 1.0.
- Sign-off's DRC deck runs on 98 of the die's 486 windows.
- A stall of ``west_tx`` that begins after a resend read has issued and outlasts the copy's ``REPLAY_TIMEOUT`` can
  still send a copy that was released at its timeout (review row B2). The interface note asks for a
  ``REPLAY_TIMEOUT`` well above the host's acknowledgment time with a retry included.
- Utilization at placement is 53.86% against at most 54%, so the frozen outline has 0.14 points left.
- The protocol models leave out what the plan's protocol model section lists.

Release 1.0
-----------

Release 1.0 of ``usb3_adapter`` is tag ``v1.0`` on commit ``a286fd2``. Its views are built by ``make handoff`` from
that commit's clean checkout, and its figures are those of run r012, the ``make signoff`` of the same commit with an
empty build folder (``runs/r012_closing_run.rst``). Its ``signoff run`` gives SIGNOFF PASS on 27 checks, the release
bars (``signoff run --release`` on the same build) give SIGNOFF PASS on 28, and ``make own-signoff`` passes 6 of 7:
the clock report finds three SRAMs whose clock leads their flops by less than the plan's 15 ps. The block is therefore
not signed off, and the release goes out from that run's routed layout with its misses stated.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/handoff``
   * - layout, with the SRAMs and the sensor as black boxes
     - ``usb3_adapter.gds``
   * - abstract
     - ``usb3_adapter.lef``
   * - timing views at SS and FF
     - ``usb3_adapter_slow.lib``, ``usb3_adapter_fast.lib``
   * - final netlist and its parasitics
     - ``usb3_adapter.v``, ``usb3_adapter.spef``
   * - constraints, one a mode, standing alone
     - ``usb3_adapter_func.sdc``, ``usb3_adapter_shift.sdc``
   * - the sensor's abstract, timing view and stub
     - ``thermal_sensor.lef``, ``thermal_sensor.lib``, ``thermal_sensor.sv``

The integration note (``doc/integration.rst``) gives the pins, bumps, supplies, keep-outs, timing budgets, resets and
scan chains. ``make handoff-readback`` reads the views back (run ``r011``'s read-back is in
``runs/r012_closing_run.rst``).

Figures
~~~~~~~

The README's table gives every target against run r012. In short: setup +12.4 ps at SS in ``func``, hold +11.6 ps at
FF, latency 10 cycles down and 11 up, 160.0 Gbps each way at the east edge, IR drop 1.64% on ``VDD``, 1.57% on
``VSS`` and 0.16% on ``VDD_SENSOR``, 181.7 mW at SS (152.8 mW of it in the SRAMs and the sensor, an estimate),
0 DRC markers judged, LVS 7 of 7, 56,453 synthesized cells, 10.0% SLVT, and a die of 266.274 x 177.39 um.

Known limitations
~~~~~~~~~~~~~~~~~

- The SRAMs' and the sensor's timing views are typical only. Every path through them is an estimate, with sign-off's
  10% derate, and the SRAMs' power for IR is the specification's figure on top of their Liberty's, which counts
  their clock-pin power as well, so the ``ir`` check's macro power is pessimistic.
- Sign-off's DRC deck runs on a sample of the die's windows (98 of 486), so a clean run does not cover every window.
- The protocol models leave out Recovery and link resets, the upstream direction end to end, credits, crossing
  low-power requests, LGO_U2 and LGO_U3, and a retry that meets a low-power hold (the plan's protocol model section
  lists them).
- A stall of ``west_tx`` that begins after a resend read has issued and outlasts the copy's ``REPLAY_TIMEOUT`` can
  still send a copy that was released at its timeout. The interface note asks for a ``REPLAY_TIMEOUT`` well above
  the host's acknowledgment time with a retry included.
- A local answer to LGO_Ux can take up to 480 cycles under the worst interleave of both ports' DPPs (the interface
  note derives the bound), well inside the host's PM_LC_TIMER.
- The timing views are written from the flow's own extraction, whose slack differs from sign-off's by some
  picoseconds (the SS view of run r011's layout gives ``clk`` a minimum period of 799.06 ps).

Open items
~~~~~~~~~~

``signoff/pending`` lists them with their figures, and the README's open items explain them: the SRAM clock lead
of three downstream SRAMs, the undecided proof of one mutant and the survivors without a port test, the stall
weakness of the local retry, and the 0.01 points of utilization left in the frozen outline.
