Run r014: the B2 patch as a functional ECO
==========================================

``eco/b2_resend_left.patch`` was taken through the functional ECO on the routed database of run r014 (commit
``c94f40f``), with ``make eco-layout eco-equivalence eco-equivalence-fault THREADS=4`` and then
``signoff run signoff/usb3_adapter_eco.toml --only frozen,equiv,slack,electrical,routing``. The release's stages were
not rebuilt. The flow that gave the figures below is that of commit ``e5e8e12``.

Changed points
--------------

The points search found 313 points that seem to differ and none undecided, and the step then stopped on a report
that had no diagnosis. The report listed all 313 points in its reason, while its diagnosis was missing on two runs
of the job and held 153 of 309 on the third. The step now reads the whole list wherever the report gives it (commit
``1b470cb``), and the tools note quotes the report.

Of the 313 points, 274 differ in function:

- 205 in the west packer, where the run end now depends on the resend mark: ``hold_data`` (192), ``hold_count``
  (5), ``hold_started``, ``run_closed``, ``skid_valid``, ``skid_eop``, ``west_tx_valid``, ``west_tx_eop`` and the
  enables of ``u_out_gate`` and ``u_skid_gate``,
- 69 in the upstream slice, which now holds an overdue release while a resend is in flight: ``u_up_headers``
  (``count``, ``head``, ``queue``, ``u_sram.read_pending`` and the macro's ``ce_in``, 46 in all),
  ``u_copy_tracker`` balances (10), ``u_local_retry`` (12) and ``error_flags[6]``.

The other 39 come from pairing by name:

- 29 clock points of ``u_up_delineator.u_crc32_check.term_value`` bits that nothing reads. Synthesis of the patched
  RTL kept 8 that the release lacks and dropped 21 that it has. Each stands against a plain flop clocked from the
  port, while the bit itself sits under a clock gate.
- 10 data and clock points of the 7 new registers (``placed_resend``, ``hold_resend``, ``hold_resend_late``,
  ``skid_resend``, ``west_tx_resend``, ``resend_left`` and ``leaving``), against plain flops with their data tied low.

Cones
-----

Cut point by point, the 274 cones came to 2,097 cells and the 7 registers, with 619 release cells at the cut. The
layout script placed them with the release locked and could not route them. The legalizer moved 1,015 new cells by
up to 21.3 um, since no place was free nearer, the incremental global route of 2,771 nets left an overflow of 5,612,
the detailed router ended with 8,124 violations, and extraction found 1,682 faults and kept no parasitics.

All 205 packer points follow from one term of the run end, and the upstream points from the release request and
the retry's term for a resend in flight. ``flow/eco_cones.py`` now simulates both netlists and mends the release at
the pins where the change enters it (commit ``e5e8e12``). With 8,192 patterns it told 270 of the 274 points apart:

::

    ECO the patched net _036688_ goes to 1 release pins, which mends 205 points, 65 left
    ECO the patched net _039749_ goes to 3 release pins, which mends 54 points, 11 left
    ECO the patched net _033170_ goes to 1 release pins, which mends 11 points, 0 left
    ECO substitutions 3, release pins changed 5, new registers 7, new cells 27, connections 118, release objects at the cut 29

The four points that no pattern told apart (``near_valid``, ``read_steps[1]`` and ``resend_valid`` of
``u_local_retry``, and ``ports[1].balance[4]`` of ``u_copy_tracker``) were left to the proofs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release (r014)
     - cones point by point
     - mended at five pins
   * - new cells
     -
     - 2,097 and 7 registers
     - 27 and 7 registers
   * - cells added, removed
     -
     - not reached
     - 63 (27 cones, 7 registers, 29 taps), 3
   * - release cells resized, moved
     -
     - not reached
     - 0, 0
   * - nets routed again
     -
     - 2,771
     - 111, then 24 in the repair round
   * - router violations
     -
     - 8,124
     - 0 after each round
   * - setup, layout script, slow corner
     - +10.6 ps
     - not reached
     - +8.1 ps (-52.5 before the repair round)
   * - setup, sign-off, ``func`` at SS / TT / FF
     - +23.4 / +155.3 / +209.9 ps
     - not reached
     - +16.1 / +154.6 / +210.4 ps
   * - hold, sign-off, ``func`` at SS / TT / FF
     - +35.9 / +16.7 / +9.4 ps
     - not reached
     - +35.9 / +16.7 / +9.4 ps
   * - wire length
     - 674,729 um
     - not reached
     - 677,393 um

The worst setup path of the layout script runs from the new ``leaving`` register through the release request into
``u_copy_tracker.ports[0].balance[4]`` (+8.1 ps). The three cells removed (``rebuffer2550``, ``remap12857`` and
``remap12858``) fed the packer's pin and were left unread.

Checks
------

- Both proofs passed, the patched netlist against the patched RTL in 40 s and the layout against the patched netlist
  in 33 s. The fault case, with the data of ``hold_resend`` tied low, ended with no proof, as it should.
- Sign-off, ``--only frozen,equiv,slack,electrical,routing``: all five passed, with 63 cells added, 3 removed, none
  resized or moved, 127 nets rerouted and 0 router violations.
- ``tests/scan_chains.py`` found every chain complete and none off a chain. The new registers joined chains 5 (926
  flops), 12 (929) and 14 (929).

Not run on the ECO: the other sign-off checks (bench, gatesim, drc, lvs, ir, power and the rest), the bench on the
patched RTL, and the own checks.
