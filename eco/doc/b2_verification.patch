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
+``test=ring_reset,seed=4`` and the thirteen retry runs. ``make bench-misses`` runs the entries of ``BENCH_MISSES``,
 checks that the RTL fails today, which stay out of sign-off's runs since the mutant check needs every run to pass
-without a mutant. It holds ``test=retry_overdue`` at present.
+without a mutant. It is empty at present.
 
 .. list-table::
    :header-rows: 1
@@ -318,12 +319,15 @@
      - short words at the east edge, then the skid FIFO's join
      - 1.0
    * - ``test=retry``
-     - the nine retry runs
+     - the thirteen retry runs
      - 3.5
 
 The seconds are those that ``make bench`` printed for the bench of commit ``1117370`` on the RTL of ``38b8e06``, on a
 loaded machine. The twelve runs took 17.3 s together, under sign-off's 40, plus about five minutes to build with four
-threads under that load.
+threads under that load. With the stall group of review row B2 (bench patch of commit ``e77b198``) on the RTL
+patched for it (commit ``e40937d``), the twelve runs took 31.2 s together and ``test=retry`` 8.9 s of them, at a load
+average of about 18 on 15 cores. With the groups of review rows E1 and E3 as well (bench patch of ``310c4e9``), the
+twelve runs took 15.7 s together and ``test=retry`` 4.3 s of them, at a load average of about 6.
 
 Each class of check was seen to fail on an injected fault in a behavioural model of the adapter used while the RTL
 was written: a flipped data bit, a word without a credit, a missing ``sof``, ``keep`` with a gap, a nonzero pad, a
@@ -460,8 +464,9 @@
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
@@ -906,8 +911,8 @@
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
@@ -933,14 +938,29 @@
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
+   * - ``test=retry_two_stalls``
+     - Two header packets of port 0 resent behind one LRTY with a ``REPLAY_TIMEOUT`` of 100 cycles, each resend
+       stalled on ``west_tx`` past both timeouts, and the host's LGOOD_n for the first resend during the second stall
+       or none. Timed reads of ``STORE_ERRORS`` give when each copy is released and whether it is counted.
+     - review row E1
+   * - ``test=retry_lrty_follower``
+     - A header packet of port 0 from the far end sent at 23 offsets around the host's LBAD, so that it waits in the
+       upstream buffer behind the stream hold or does not. The LRTY's word and the next one are checked.
+     - review row E3
+
+``test=retry`` runs the twelve above and ``test=retry_overdue`` one after the other and prints their figures once at
+its end. It is the retry's run in sign-off's list, and the thirteen runs alone are in ``BENCH_EXTRA``. Each run prints
+the figures below with those of the other runs.
 
 ``test=retry_overdue`` holds counterexamples 15 and 18, the overdue release of a retry's only copy with and without
-the other port's captures in the freed slot (no resend). It fails on the RTL today and is in ``BENCH_MISSES``, not in
-``test=retry``.
+the other port's captures in the freed slot (no resend). It failed on the RTL before commit ``4d94b8a``, as the
+Results section describes.
 
 .. list-table::
    :header-rows: 1
@@ -958,6 +978,14 @@
      - header packets that the far end resent
    * - ``other_port_words_per_cycle_N``
      - words of the other port on ``west_tx`` per cycle while the retries of port N ran
+   * - ``stall_cases``
+     - cases of the stall sweep in ``test=retry_stall``
+   * - ``stall_resent_after_release``
+     - cases of that sweep in which a copy was resent after a read of ``STORE_ERRORS`` had counted its release
+   * - ``two_stalls_cases``
+     - retries of ``test=retry_two_stalls`` whose reads fell on the edges they were placed at
+   * - ``lrty_follower_shared``
+     - cases of ``test=retry_lrty_follower`` in which the LRTY left in one word with its resend
 
 The local retry changes what some earlier runs expect:
 
@@ -1011,17 +1039,225 @@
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
+Two resends stalled past the timeout
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+``test=retry_two_stalls`` is the bench test of review row E1. In each case the far end sends two header packets of
+port 0, the host does not acknowledge them and answers with LBAD, and ``REPLAY_TIMEOUT`` is 100 cycles.
+``west_tx_ready`` falls as the LRTY's word is taken and stays low until 153 cycles after it, so both copies fall due
+while the first resend is on offer. It falls again as the first resend's last word is taken and stays low across
+the second resend's offer, so that the two resends end 220 to 270 cycles apart, or about 500 where two reads fall in
+the second stall. The bench releases the model's copies itself, as in ``test=retry_stall``, and every read is placed
+by the interface note's rule for the edge that a read samples. Edge W takes the word that ends the second resend.
+Each case is one of three:
+
+- silent, with a read sampled at the second stall's end, 3 edges before W;
+- silent, with the second stall ended so that a read samples at W + 17;
+- acknowledged, with a read 40 cycles after the first resend and, where that read shows the first copy still held,
+  the host's LGOOD_n for it, then a read at W + 17.
+
+Each kind runs with five lengths of the first stall, 153 to 165 cycles in steps of 3, which move the scan's phase
+against the resends, so the group has 15 retries. The checks are these.
+
+- A read during the first stall, 17 or more cycles after the first copy's timeout, counts no release, since a resend
+  on offer holds its port's oldest copy. The resend must be on offer on ``west_tx`` at that read's edge, and the
+  second resend at the edge of the acknowledged case's first read in the second stall.
+- A read during the second stall counts no release or one, because the release may take the first copy in the few
+  cycles between the resends. No release means that the first copy was held through the second resend's offer.
+- At W + 17, which allows the 14 cycles of the release and 3 edges into the count with no capture in between, both
+  copies are counted (two more). Where the host's LGOOD_n reached the held first copy, only the second is (one more).
+- After each retry ``STORE_ERRORS`` equals the model's count, so an LGOOD_n that releases a held copy is not counted.
+  The model checks the order, HSN and Delayed bit of both resends, and that nothing else is resent.
+- Every read falls on the edge it was placed at, and at least one LGOOD_n reaches a held copy.
+
+An LRTY with a follower
+~~~~~~~~~~~~~~~~~~~~~~~
+
+``test=retry_lrty_follower`` is the bench test of review row E3. In each case the far end sends a header packet of
+port 0 and the host answers its arrival with LBAD. The far end sends a second header packet of port 0 at one of 23
+offsets, from 10 cycles before the LBAD is queued to 12 cycles after it, and the host acknowledges both once the LRTY
+has arrived. The bench records the words of port 0 on ``west_tx`` and finds the LRTY's word, the one with
+``west_tx_sop`` and the LRTY in bytes 0 to 7.
+
+- Where that word carries more than the LRTY, it must carry 16 bytes without ``eop`` and the first resend's first 8
+  bytes in bytes 8 to 15, and the next word of the port must carry the resend's last 12 bytes with ``eop``.
+- Where the second packet's last word reached ``east_rx`` more than 12 cycles before the LRTY's word was taken and
+  the packet did not go ahead of the LRTY, it was waiting behind the hold, and the LRTY must not leave alone.
+- An LRTY alone ends its run, and at least one LRTY shares its word.
+
+Results of both groups
+~~~~~~~~~~~~~~~~~~~~~~
+
+We ran both groups alone and within ``test=retry`` on the RTL of ``611dfc5`` with ``eco/b2_resend_left.patch``
+applied, with the bench patch of ``310c4e9``, and on the RTL of the release with the same bench patch. Verilator ran
+every case.
+
+.. list-table::
+   :header-rows: 1
+
+   * - group
+     - patched RTL
+     - RTL of the release
+   * - ``test=retry_two_stalls``
+     - passes: 15 retries, the first copy held through the second resend in 6 (3 of them silent), released by the
+       LGOOD_n there in 3, in 21,945 cycles
+     - fails in its first case, whose copies are then left over, so each later case stops at its start (62 errors)
+   * - ``test=retry_lrty_follower``
+     - passes: 7 LRTYs in one word with their resend (second packet sent 2 cycles before the LBAD to 4 after it), 16
+       alone, in 7,457 cycles
+     - fails in each of the 7 shared words
+
+On the patched RTL the second packet went ahead of the LRTY and was resent when it was sent 3 or more cycles before
+the LBAD, and it reached ``east_rx`` too late to wait behind the hold when sent 5 or more cycles after. The first
+failing lines on the RTL of the release are these.
+
+- ``ERROR cycle 1217: two stalls, silent, read at 0, first stall 0 longer: STORE_ERRORS read 2 at cycle 1087, 64
+  past the timeout of hsn 0, expected 0``. The release frees both copies at their timeout while the first resend
+  waits.
+- ``ERROR cycle 995: follower sent -2 cycles after the LBAD: the word after the LRTY has byte enables ffff, sop 0 and
+  eop 0``. The release's packer does not end the run at the resend's last byte, so the follower's first 4 bytes
+  share that word.
+
+Each check was seen to fail on a scratch copy of the bench of ``310c4e9`` with one wrong expectation, on the patched
+RTL. A message that prints the expected value gives the bench's own value, not the planted one.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 35 65
+
+   * - planted expectation
+     - first failing line
+   * - one more count at W + 17
+     - ``ERROR cycle 2476: two stalls, silent, read at 17, first stall 0 longer: STORE_ERRORS read 4 at cycle 2287, 17
+       after the second resend ended, expected 5``
+   * - a release counted during the first stall
+     - ``ERROR cycle 1217: two stalls, silent, read at 0, first stall 0 longer: STORE_ERRORS read 0 at cycle 1087, 64
+       past the timeout of hsn 0, expected 0``
+   * - two more counts during the second stall
+     - ``ERROR cycle 3342: two stalls, acknowledged, read at 17, first stall 0 longer: STORE_ERRORS read 4 at cycle
+       3212 during the second stall, expected 4 or 5``
+   * - two more counts at the second stall's end
+     - ``ERROR cycle 1551: two stalls, silent, read at 0, first stall 0 longer: STORE_ERRORS read 0 at cycle 1362,
+       ahead of the second end, expected 0 or 1``
+   * - one more count after the retry
+     - ``ERROR cycle 1842: two stalls, silent, read at 0, first stall 0 longer: STORE_ERRORS reads 2 after the retry,
+       expected 3``
+   * - the host's LGOOD_n withheld from the held copy
+     - ``ERROR cycle 3676: two stalls, acknowledged, read at 17, first stall 0 longer: STORE_ERRORS read 6 at cycle
+       3487, 17 after the second resend ended, expected 5``, then ``the LGOOD_4 did not reach the copy``
+   * - the resend compared without its Delayed bit
+     - ``ERROR cycle 1040: follower sent -2 cycles after the LBAD: byte 19 of the resend beside the LRTY differs``
+   * - 8 bytes in the word after the LRTY's
+     - ``ERROR cycle 1040: follower sent -2 cycles after the LBAD: the word after the LRTY has byte enables 0fff, sop 0
+       and eop 1``
+   * - 12 bytes in the LRTY's word
+     - ``ERROR cycle 1040: follower sent -2 cycles after the LBAD: the LRTY's word has byte enables ffff and eop 0``
+   * - no allowance for the packet's way to the buffer
+     - ``ERROR cycle 1490: follower sent 5 cycles after the LBAD: the LRTY left alone at cycle 1449 although hsn 7
+       reached east_rx at 1445``
+   * - no resend on offer at the read in the first stall
+     - ``ERROR cycle 1088: two stalls, silent, read at 0, first stall 0 longer: no resend on offer at cycle 1087 in the
+       first stall``
+   * - no held copy counted as acknowledged
+     - ``ERROR cycle 16182: no LGOOD_n reached a copy held behind the second resend``
+   * - the far end's packet sent only 5 to 12 cycles after the LBAD
+     - ``ERROR cycle 898: no LRTY waited for a follower``
+
+A copy with the sign of the correction to the second stall's end inverted passed, since every read fell on its edge
+at the first attempt and the correction never ran. With the second stall also ended 3 cycles late, the reads missed
+their edges and the run ended at the watchdog (``ERROR cycle 300001: watchdog: the run passed 300000 cycles``) before
+the check of the edges printed its own line.
+Within ``test=retry`` the two groups pass as they do alone, and the run prints ``FIGURE two_stalls_cases 15`` and
+``FIGURE lrty_follower_shared 7``. Its time is given with the other runs' above.
+
+Not covered by the two groups: port 1, a capture, a second LBAD or a core reset during the stalls, an LRTY that
+starts at a byte other than 0, and an LRTY with nothing to resend that waits for the next item.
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
