--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -269,13 +269,14 @@
 ``make bench`` builds the bench in Verilator under ``build/bench/verilator`` and runs every entry of ``BENCH_RUNS``
 from the project's root with ``+period_ns=0.8`` last, as sign-off does. ``make bench-sim`` runs the same entries in
 the simulator. Each run leaves its log in ``build/bench/logs``. Plusargs are ``+test=NAME``, ``+seed=N`` (traffic),
-``+phase=NAME`` (one group of ``test=errors``), ``+cycle_limit=N`` (watchdog, 300,000 by default) and ``+trace``
+``+phase=NAME`` (one group of ``test=errors``), ``+cycle_limit=N`` (watchdog, 300,000 by default and 450,000 for
+``test=retry``) and ``+trace``
 (the model's store decisions). ``BENCH_RUNS`` equals the bench's list of runs in ``design.json``, which sign-off
 runs and which holds twelve at most, so some runs call two test sequences in turn. ``make bench-extra`` runs the
 entries of ``BENCH_EXTRA``, the parts of those runs alone for debugging: ``test=alternating_ports``,
-``test=ring_reset,seed=4`` and the nine retry runs. ``make bench-misses`` runs the entries of ``BENCH_MISSES``,
+``test=ring_reset,seed=4`` and the eleven retry runs. ``make bench-misses`` runs the entries of ``BENCH_MISSES``,
 checks that the RTL fails today, which stay out of sign-off's runs since the mutant check needs every run to pass
-without a mutant. It holds ``test=retry_overdue`` at present.
+without a mutant. It is empty at present.
 
 .. list-table::
    :header-rows: 1
@@ -318,12 +319,14 @@
      - short words at the east edge, then the skid FIFO's join
      - 1.0
    * - ``test=retry``
-     - the nine retry runs
+     - the eleven retry runs
      - 3.5
 
 The seconds are those that ``make bench`` printed for the bench of commit ``1117370`` on the RTL of ``38b8e06``, on a
 loaded machine. The twelve runs took 17.3 s together, under sign-off's 40, plus about five minutes to build with four
-threads under that load.
+threads under that load. With the stall group of review row B2 (bench patch of commit ``e77b198``) on the RTL
+patched for it (commit ``e40937d``), the twelve runs took 31.2 s together and ``test=retry`` 8.9 s of them, at a load
+average of about 18 on 15 cores.
 
 Each class of check was seen to fail on an injected fault in a behavioural model of the adapter used while the RTL
 was written: a flipped data bit, a word without a credit, a missing ``sof``, ``keep`` with a gap, a nonzero pad, a
@@ -460,8 +463,9 @@
   failing line followed, ``ERROR cycle 807: west_tx port 0 sent HP hsn 0 tag 00000001 DL (...) with nothing
   expected``. The LRTY and the resend had been taken by the merge while ``west_tx`` was stalled. Since ``4d94b8a`` a
   resend read waits for ``west_tx_ready``, both pass, and they run in ``test=retry``.
-- A weakness that no run covers: a stall of ``west_tx`` that begins after a resend read has issued and outlasts the
-  copy's ``REPLAY_TIMEOUT`` can still send the released copy (review table, row B2).
+- Counterexample 20, a stall of ``west_tx`` that begins after a resend read has issued and outlasts the copy's
+  ``REPLAY_TIMEOUT`` (review table, row B2), sends the released copy on the RTL without the ECO. ``test=retry_stall``
+  covers it, as the section on resends behind a stalled ``west_tx`` describes.
 
 Mutants
 -------
@@ -906,8 +910,8 @@
        far end starts 40 cycles after the reset, and both ports' traffic is then delivered in full.
      - reset, first cycle after reset
    * - ``test=retry_no_far_answer``
-     - The far end ignores the forwarded LBAD. Damage on both ports and on 5% of resends. The host recovers from the
-       adapter's retry alone.
+     - The far end ignores the forwarded LBAD. Damage on both ports and on 5% of resends, for 6,000 cycles and then
+       until each port has had five LBADs, within 30,000 cycles. The host recovers from the adapter's retry alone.
      - far end silent
    * - ``test=retry_crc16``
      - A header packet with a bad CRC-16 from east on each port, alone, behind a damaged packet with the LBAD 30
@@ -933,14 +937,20 @@
        once), an LBAD swept over 25 offsets around the pass of HSN 1, a damaged first resend, and the other port's
        captures during four resends over 16 offsets.
      - counterexamples 13, 14, 16, 17 and 19
-
-``test=retry`` runs the nine one after the other and prints their figures once at its end. It is the retry's run
-in sign-off's list, and the nine runs alone are in ``BENCH_EXTRA``. Each run prints the figures below with those of
-the other runs.
+   * - ``test=retry_stall``
+     - A lone header packet of port 0 and the host's LBAD, then ``west_tx_ready`` low from 4 to 20 cycles after the
+       LBAD is taken, for every length until the stall ends 20 cycles past the copy's ``REPLAY_TIMEOUT``. A read of
+       ``STORE_ERRORS`` at the stall's end shows whether the copy has been released, and a released copy must not be
+       resent after it.
+     - counterexample 20
+
+``test=retry`` runs the ten above and ``test=retry_overdue`` one after the other and prints their figures once at its
+end. It is the retry's run in sign-off's list, and the eleven runs alone are in ``BENCH_EXTRA``. Each run prints the
+figures below with those of the other runs.
 
 ``test=retry_overdue`` holds counterexamples 15 and 18, the overdue release of a retry's only copy with and without
-the other port's captures in the freed slot (no resend). It fails on the RTL today and is in ``BENCH_MISSES``, not in
-``test=retry``.
+the other port's captures in the freed slot (no resend). It failed on the RTL before commit ``4d94b8a``, as the
+Results section describes.
 
 .. list-table::
    :header-rows: 1
@@ -958,6 +968,10 @@
      - header packets that the far end resent
    * - ``other_port_words_per_cycle_N``
      - words of the other port on ``west_tx`` per cycle while the retries of port N ran
+   * - ``stall_cases``
+     - cases of the stall sweep in ``test=retry_stall``
+   * - ``stall_resent_after_release``
+     - cases of that sweep in which a copy was resent after a read of ``STORE_ERRORS`` had counted its release
 
 The local retry changes what some earlier runs expect:
 
@@ -1011,17 +1025,91 @@
 Not covered by these runs:
 
 - An LRTY or resends that wait during a low-power hold, and a retry that meets a copy's timeout other than in
-  counterexamples 15 and 18.
+  counterexamples 15, 18 and 20.
 - Credits around a retry (the device's resends that the filter drops and the LCRD it returns for the local resends),
   which the far end folds into its window of four.
 - Recovery, and a header packet without a copy for any reason other than a bad CRC-16 or a bad CRC-5.
 
+Resends behind a stalled ``west_tx``
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+``test=retry_stall`` is the bench test of counterexample 20. In each case the far end sends one header packet of
+port 0, and the host answers its arrival with LBAD and never acknowledges, so the copy ends at its timeout and counts
+once in ``STORE_ERRORS``. ``west_tx_ready`` falls 4 to 20 cycles after the edge that takes the LBAD and stays low for
+every length until the stall's last edge lies 20 cycles past the copy's timeout, 578 cases in all. A first retry
+with the default timeout measures the LBAD's lag behind the packet, and ``REPLAY_TIMEOUT`` is then set so that the
+copy falls due 24 cycles after the LBAD is taken. That gave 31 on both RTLs.
+
+Where the stall's last edge lies 4 or more cycles past the timeout, a ring read of ``STORE_ERRORS`` is timed so that
+the register is sampled at the stall's last edge but one, and the stall ends there. The sampled edge follows from the
+interface note's rule for a read, the third ``clk`` edge after ``ring_clk`` edge e + 2. The bench releases the model's
+copy itself at the end of each case, so each read must show the count of the earlier cases or one more. The checks
+are these.
+
+- A copy whose release the read counts must not be resent on ``west_tx`` after the sampled edge.
+- A copy that the read still counts as held 18 or more cycles after its timeout can only be held for its resend,
+  since the scan releases an overdue copy within 14 cycles otherwise. That resend must follow the stall.
+- Every length is reached, and the sweep reaches both a resend held past its timeout and a copy released before its
+  resend.
+
+The model checks the rest as in the other retry runs: the LRTY, the resend's HSN and Delayed bit, no second resend,
+and the port's stream in order. Every counter is compared after the group.
+
+On both RTLs the LRTY leaves 10 cycles after the LBAD is taken. A stall that begins 7 cycles or less after the LBAD
+holds the resend read back, and the copy is released unsent. From 8 to 16 the resend waits in the west packer, and
+from 17 on it has left before the stall.
+
+- On the RTL of the release (``rtl/``, unchanged since ``a16ea9e``) with the bench patch of ``0c8b0ca``, the group
+  fails for every start from 8 to 16 once the stall's last edge lies 8 or more cycles past the timeout, 117 cases.
+  The first failing line is ``ERROR cycle 29482: stall from 8 for 25 cycles: hsn 4 resent at cycle 29341 after
+  STORE_ERRORS counted its release at cycle 29337``, and no resend is held past its timeout.
+- With ``eco/b2_resend_left.patch`` applied as well, the group passes, 289 of its cases read at the stall's end, 18
+  resends held past their timeout and 52 copies released before their resend, in 107,520 cycles (2.3 s in
+  Verilator). The simulator printed the same lines on both RTLs.
+- The count check failed on a copy of the bench that expected two more (``STORE_ERRORS read 25 at cycle 2887,
+  expected 27 or 28``), the held copy's check on a copy that wrote ``REPLAY_TIMEOUT`` 40 cycles above the one it
+  assumes (``copy of hsn 0 held at cycle 85062, 18 past its timeout, and not resent after it``), and the check of the
+  lengths on a copy whose first guess was 3 cycles off and whose correction had its sign inverted (``a stall from 4
+  for 25 cycles was not reached``).
+
+With the bench patch of ``0c8b0ca``, ``test=retry`` on the patched RTL failed in two earlier groups, and so did the
+bench of the release. Both failures came from timing that the RTL patch changes, and the bench patch of ``e77b198``
+mends them without lowering either check.
+
+- ``ERROR cycle 72756: retries without the far end: only 4 LBAD on port 0``. The group's random damage gave 4 LBADs
+  on port 0 in its 6,000 cycles, where the check asks for 5. The traffic now goes on until each port has had five,
+  within 30,000 cycles. With the bound set back to 6,000 cycles in a scratch copy, the same line came back.
+- ``ERROR cycle 137467: a bad CRC-5 behind a damaged packet: counter 44 reads 2, expected 1``. Downstream copies left
+  by ``test=retry_no_far_answer`` are replayed about 60,000 cycles later, during ``test=retry_crc16``. The first of
+  them fell inside a counter check, after the adapter's clear of ``REPLAYS`` and before the model's, which came only
+  with the write's response. The model now clears a counter at the edge that the readings below give, keeps the
+  events counted after it and drops those counted at or before it that it learns of later. With the group's old
+  length, so that the replay fell as before, the counts agreed. With the model's clear moved back to the response,
+  the same line came back.
+
+With both changes every run of ``make bench`` passed on the patched RTL, in Verilator and in the simulator. The
+simulator printed the same lines apart from the spacing of ``bad CRC-5`` and the cycle count of
+``test=down_partial_words`` (44,120 against 44,207), which differs on the release's bench and RTL as well.
+``test=retry`` printed ``FIGURE stall_cases 578`` and ``FIGURE stall_resent_after_release 0``, and the ECO's
+sign-off configuration holds these figures to at least 578 and to 0. On the RTL of the release the same bench prints
+117 late resends. On a copy of that configuration without the layout's include, the sign-off command's ``design`` and
+``bench`` checks passed, and its ``goals`` check passed both figures. The layout's goals had no figures, since no ECO
+layout was built, and no other check was run.
+
+Not covered by the group: a resend that the merge takes in the cycle its copy is released, which the interface note
+lets go (the copy falls due 13 or more cycles after a resend is offered during a stall), port 1, a second LBAD, a
+capture or a core reset during the stall, and a host that acknowledges the resend.
+
 Readings of the specification
 -----------------------------
 
 Where the interface note leaves a choice, the bench takes the reading below.
 
 - A ring request arrives with its last byte. It is pending from then until its response.
+- A write clears a counter in the cycle after the edge that a read of it samples, so an event counted at that edge is
+  read and then cleared.
+- A replay is in ``REPLAYS`` from 4 edges before its first word at ``east_tx``, which is the RTL's measured pipeline
+  with credits at hand. The note gives no edge for it.
 - The core's report of a reset that has ended lasts at most five ring cycles, where the note gives about three.
 - A write that ends with status 0x04 may echo its data or carry zero, since the note asks for both.
 - The hold of a port ends when the word holding the host's LAU or LXU is taken.
