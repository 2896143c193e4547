--- a/doc/design_review.rst
+++ b/doc/design_review.rst
@@ -9,8 +9,10 @@
 
 Later changes to the architecture got the same kind of review, by reviewers who had no part in them and read the
 requirements, the plan and the change. Rows C1 to C5 come from the review of the local retry toward the host, and
-rows D1 to D5 from the review of the skid FIFO's join of short words, which found no functional fault. Where a row
-says the specification had departed from the RTL, the fix is to the documents alone. The plan was fixed as the table
+rows D1 to D5 from the review of the skid FIFO's join of short words, which found no functional fault. Rows E1 to E3
+come from the review of the change for row B2, in which a resend counts as sent once its last byte has left
+``west_tx``, and their cases were simulated on the RTL of ``fe972af`` with that change applied. Where a row says the
+specification had departed from the RTL, the fix is to the documents alone. The plan was fixed as the table
 says, and each row names the test or run in this repository that covers it, with its state.
 
 Bench runs are named by their plusargs (``+test=NAME``) and run with ``make bench``. A state of "open" means the test
@@ -273,3 +275,54 @@
      - ``+test=down_partial_words``: 184 joins in the bench of ``e076eb9``, among them 16 splits of a joined head
        word, 2 joins during a split, cut, empty and header-packet second words, and fills in front of the staged
        word
+   * - E1
+     - The interface note says that a copy overdue by the time its resend has left is released within 14 cycles after
+       the word that ends the resend is taken. The RTL holds the port's oldest copy while any resend of the port is on
+       its way, as the protocol model's rule does, so that copy also waits for the next resend. With two copies of
+       port 0, a ``REPLAY_TIMEOUT`` of 100 cycles, ``west_tx_ready`` low for 153 cycles from the first resend's offer
+       and for 100 cycles from the second's, the first copy is released 114 cycles after the word that ends its resend.
+       When the host's LGOOD_n for that resend arrives during the second stall, it releases the copy, and
+       ``STORE_ERRORS`` rises by 1 in the retry where the note gives 3 (two overdue releases and the LGOOD_n that then
+       releases nothing).
+     - moderate
+     - None in the RTL, which follows the model. ``eco/doc/b2_interface.patch`` now says that the oldest copy waits
+       while any resend of its port is on its way and can stay held until the retry's last resend has left, gives
+       the 14 cycles from the word that ends a resend only when no further resend of the port is offered first, and
+       says that an LGOOD_n that arrives while the copy is held releases it without a count. Fixed in the patch,
+       which is applied when the ECO is released.
+     - ``+test=retry``, its group of two stalled resends (``+test=retry_two_stalls`` alone), with the bench patch of
+       ``310c4e9`` on the patched RTL: 15 retries, the first copy held through the second resend in 6 and released
+       there by the host's LGOOD_n without a count in 3, and both copies counted by 17 edges after the word that
+       ends the last resend otherwise. It fails on the RTL of the release.
+   * - E2
+     - The change leaves the regenerator section as it was. With ``west_tx_ready`` high, each resend begins on
+       ``west_tx`` 9 cycles after the word that ends the one before and resends leave 10 cycles apart, where R4 lets
+       R0 issue in the cycle after the take and the text gives 5 cycles. S5 still releases an overdue copy at once.
+       The retry's table has no flag for a resend between the merge point and ``west_tx``, the stall list gives a
+       reason for R0's wait after a low ``west_tx_ready`` that no longer holds, and the list of departures from the
+       model lacks those of the change: the packer's run that ends at a resend's last byte, the read that still waits
+       after a stall and so loses a copy that falls due before its read, the 10-cycle spacing and the port of
+       ``resend_left``, which the retry does not compare. The timer section's claim that the modulo compare never goes
+       wrong fails for a copy held through a stall of 2^24 cycles (13.4 ms), which then looks new again.
+     - minor
+     - ``eco/doc/b2_regenerator.patch`` adds the flag for a resend on its way to ``west_tx``, the read after
+       ``resend_left`` at R4 with the spacing of about 10 cycles, the held release at S5, the wait after a stall
+       with what it costs and without its old reason, the timer's wrap for a copy held through a long stall, and the
+       packer and the port of ``resend_left`` among the departures from the model. The wait after a stall goes with
+       the retry's stalls, not the departures, because the model's upstream runs wait the same way. Fixed in the
+       patch, which is applied when the ECO is released.
+     - none needed for the text. The spacing was measured in the cases of E1 and E3.
+   * - E3
+     - The interface note puts the first resend on ``west_tx`` 5 cycles after the word that carries the LRTY. When a
+       header packet of the retrying port waits in the upstream buffer behind the stream hold, as when the far end
+       goes on sending after the LBAD, the packer holds the LRTY for its follower. The LRTY then leaves with the
+       first 8 bytes of the resend in one word, and the resend's last 12 bytes follow in the next.
+     - minor
+     - ``eco/doc/b2_interface.patch`` now gives the 5 cycles only with no packet waiting behind the hold, and says
+       that such a packet makes the LRTY wait for what follows it and leave in the same run as the first resend,
+       with the resend's first 8 bytes in its word when the LRTY starts at byte 0. The regenerator patch says the
+       same of the packer. Fixed in the patch, which is applied when the ECO is released.
+     - ``+test=retry``, its group of an LRTY with a follower (``+test=retry_lrty_follower`` alone), with the bench
+       patch of ``310c4e9`` on the patched RTL: 23 offsets of the far end's packet around the LBAD, 7 LRTYs in one
+       word with the resend's first 8 bytes. It fails on the RTL of the release, whose word after the LRTY's carries
+       the follower's first 4 bytes behind the resend's last 12.
