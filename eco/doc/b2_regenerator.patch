--- a/doc/regenerator.rst
+++ b/doc/regenerator.rst
@@ -117,9 +117,11 @@
      -
    * - S5
      - Decide. If the copy is not overdue, the token goes idle. If it is overdue with ``REPLAY_LIMIT`` replays done,
-       the head is released and counted, and the token goes idle. Otherwise, with no capture in this cycle, issue
-       the header read and write the current time and replays plus one back to the timestamp table.
-     - time counter
+       the head is released and counted, and the token goes idle. In the upstream slice that release waits while a
+       resend of the port is offered or on its way to ``west_tx``, and the token goes idle without it, so a later
+       pass finds the copy overdue again. Otherwise, with no capture in this cycle, issue the header read and write
+       the current time and replays plus one back to the timestamp table.
+     - time counter, release hold (upstream)
      - header address, timestamp entry, port ring on release
    * - S6
      - Header macro access, data into the wrapper's output register.
@@ -169,10 +171,14 @@
 modulo 2^24, is at least ``REPLAY_TIMEOUT``. A copy is therefore replayed ``REPLAY_LIMIT`` times, each at least
 ``REPLAY_TIMEOUT`` cycles after the one before, and released at the next timeout. A ``REPLAY_LIMIT`` of 0 releases a
 copy at its first timeout without a replay. The upstream slice never replays, so it releases every copy at its first
-timeout, whatever ``REPLAY_LIMIT`` holds.
+timeout, whatever ``REPLAY_LIMIT`` holds. A resend of the port on its way can hold that release past the timeout.
 
-The modulo compare goes wrong only for a copy not examined for 2^24 cycles (13.4 ms). The scan reaches each port's
-oldest copy within a few cycles whenever S7 is not waiting, so that does not happen.
+The modulo compare goes wrong only for a copy whose age reaches 2^24 cycles (13.4 ms) without a release or a new
+time. The scan reaches each port's oldest copy within a few cycles whenever S7 is not waiting, so in the downstream
+slice that would need S7 to wait that long. In the upstream slice the hold on the release lasts as long as
+``west_tx`` stays stalled behind a resend of the port. A copy held through a stall of 2^24 cycles or more looks new
+again, and its release can then come up to about ``REPLAY_TIMEOUT`` cycles after the resend has left, unless the
+host's LGOOD_n releases it first.
 
 Local retry
 ~~~~~~~~~~~
@@ -214,9 +220,10 @@
      - resend read, stream hold
    * - resend pipeline
      - registers
-     - two read steps, and the 128-bit read data in two register stages with their valid flags
-     - resend read
-     - merge point, cancel compare
+     - two read steps, the 128-bit read data in two register stages with their valid flags, and a flag for a resend
+       that the merge point has taken and that has not yet left ``west_tx``
+     - resend read, merge point, ``resend_left``
+     - merge point, cancel compare, release hold
 
 The passed count decides what a retry resends.
 
@@ -242,8 +249,8 @@
 - The LRTY is owed first. It goes to the link responder, whose output register offers the adapter's own link
   commands to the merge point in this order: queued answers (LAU, LXU, LPMA), then the LRTY, then keepalives.
 - Once the LRTY is taken, the resend read walks the list from the head, one resend at a time, up to the passed count.
-  The offset of the next entry falls by one with each release of the head, and a resend in flight whose copy is
-  released is dropped.
+  The offset of the next entry falls by one with each release of the head, and a resend whose copy is released
+  before the merge point takes it is dropped.
 - An empty list, or a passed count of zero, gives LRTY alone, and the retry ends in the cycle after the LRTY is taken.
   Otherwise it ends in the first cycle with no resend in flight, the offset at the passed count and no new LBAD of
   its port.
@@ -275,15 +282,25 @@
      -
      -
    * - R4
-     - Second register stage, at the merge point. Offer the resend, and hold it until the merge point takes it. R0 may
-       issue again in the cycle after the take.
+     - Second register stage, at the merge point. Offer the resend, and hold it until the merge point takes it. The
+       resend stays in flight until it has left ``west_tx``, and R0 may issue again in the cycle after its
+       ``resend_left`` pulse.
      -
      - merge request
 
-The copy already carries DL and its new CRC-5, so the stages only move it. A resend takes 4 cycles from R0 to its
-offer and the next read issues in the cycle after the take, so resends leave about 5 cycles apart, and the first
-about 5 cycles after the LRTY. A retry of 4 copies passes the merge point in about 20 cycles after the LRTY when
-nothing else waits. The read is timed for the wire from the east end to the merge point, not for throughput.
+The copy already carries DL and its new CRC-5, so the stages only move it. The merge point marks the segment of a
+resend, and the west packer carries the mark to the ``west_tx`` word that holds the resend's last byte. In the cycle
+after that word is taken, the packer pulses ``resend_left``. A resend is in flight from R0 through the cycle of that
+pulse, so one resend of the retry is on its way at a time, and the next read issues two cycles after the word is
+taken at the earliest. A resend takes 4 cycles from R0 to its offer. With ``west_tx_ready`` high, resends therefore
+leave about 10 cycles apart, and a retry of 4 copies takes about 40 cycles after the LRTY when nothing else waits.
+The interface note gives the exact spacing. The read is timed for the wire from the east end to the merge point, not
+for throughput.
+
+The packer does not hold a resend's last byte for a follower, because the port's stream stays held until that byte
+has left, so the resend's run ends there unless an item of its port already waits behind it. An LRTY has no such
+exception. While a packet waits in the upstream buffer behind the hold, the packer keeps the LRTY back for what
+follows it, and the LRTY leaves in the same run as the first resend.
 
 At the merge point the adapter's own link commands go first, then the resends, then the stream, each only while its
 port is between USB3 packets. The stream hold is registered from the retry's next state.
@@ -301,21 +318,27 @@
 
 - R0 does not issue in a cycle with a capture. Capture keeps its priority at the header macro, and the retry never
   touches the timestamp macro.
-- R0 does not issue in the cycle after one with ``west_tx_ready`` low. The packer takes segments while ``west_tx``
-  is stalled and can't drop them, so a resend read then could still leave after its copy's overdue release.
+- R0 does not issue before the ``resend_left`` pulse of the resend ahead of it has passed.
+- R0 does not issue in the cycle after one with ``west_tx_ready`` low, so that a resend is not read into a stalled
+  ``west_tx``. The hold on the overdue release does not need this wait. While R0 waits, no copy of the port is held,
+  so the overdue release can take the oldest one, and a copy released before its read is skipped.
+- From R4's offer through the ``resend_left`` pulse, S5 does not release the retrying port's oldest copy, whichever
+  entry the resend carries. Between two resends the release is free for a few cycles only, so that copy can stay
+  held until the last resend of the retry has left.
 - The LRTY and R4 wait for the merge point.
 - A pending retry waits for the running one to end and for its port's low-power hold to end.
 
 Requests that meet:
 
 - A release of the retrying port's head (LGOOD_n from west, or the overdue release at S5) lowers the offset. When the
-  releases reach the entry being read, the resend in flight is dropped at the end of that cycle, whatever its stage. A
-  resend that the merge point takes in the cycle its slot is released still goes out. The host acknowledges a resend
-  only after it has it, so in practice only the overdue release drops one, and its packet then needs the end points'
-  Recovery.
+  releases reach the entry being read, a resend from R0 to R4 that the merge point has not taken is dropped at the
+  end of that cycle. A resend that the merge point has taken, in that cycle or before, still goes out and stays in
+  flight until its pulse. The overdue release waits from the offer, and the host acknowledges a resend only after it
+  has it, so in practice only the overdue release drops a resend, before its offer, and its packet then needs the end
+  points' Recovery.
 - An LBAD of the retrying port before its LRTY is taken has no effect, since that LRTY answers it. One during the
-  resends owes a restart. The resend in flight finishes and is offered, then the LRTY is owed again and the resends
-  start again from the head, after the soft hold of the new LRTY.
+  resends owes a restart. The resend in flight finishes and leaves ``west_tx``, then the LRTY is owed again and the
+  resends start again from the head, after the soft hold of the new LRTY.
 - An LBAD of the other port during a retry sets its pending flag, and its retry starts in the cycle after the running
   one ends. A further LBAD of a port already pending has no other effect.
 - Captures, LGOODs and overdue releases of either port go on during a retry. A new copy of the retrying port is not
@@ -326,8 +349,10 @@
 
 The regenerator model checks this pipeline at one port, with the merge point's grant standing for the other port's
 items and the other port's retry as a state that its LBAD starts and a free input ends. The RTL departs from the
-model in the points below, which the model does not check. The bench's retry runs cover them, except a retry that
-meets a low-power hold, which no bench run drives.
+model in the points below, which the model does not check. The bench's retry runs cover the first four, except a
+retry that meets a low-power hold, which no bench run drives. Of the last two, ``test=retry_stall`` covers resends
+of a single copy behind a stalled ``west_tx``. No bench run yet drives a retry with two copies held through stalls or
+an LRTY that waits in the packer for the first resend (design review rows E1 and E3).
 
 - The model takes a snapshot of the list when the retry starts and holds the stream firmly from the LBAD. The RTL
   keeps no snapshot. It reads the live passed count and an offset from the head, holds the stream softly until the
@@ -338,6 +363,14 @@
   packets and queues the numbers of copied packets only, pushed at capture.
 - The model restarts a retry at once on a second LBAD and drops the resend in flight. The RTL lets that resend go
   first.
+- The model's packer holds one whole item and passes it on in the cycle the merge point takes it while ``west_tx``
+  moves, and the hold on the overdue release ends when the item leaves. The RTL's packer joins a port's items into
+  words, ends a run at a resend's last byte and keeps an LRTY back for its follower. Its ``resend_left`` pulse comes
+  a cycle after the word is taken, so the hold lasts longer, and the next read issues a cycle after the pulse, where
+  the model's read may issue in the cycle the item leaves.
+- The packer sends ``resend_left`` with the port of ``west_tx_sent``, which the retry does not compare. Only the
+  running retry has a resend in flight, and a retry does not end before the pulse of its last resend, so every pulse
+  belongs to it. An assertion in the retry checks that a pulse comes only with a resend in flight.
 
 Store error count
 ~~~~~~~~~~~~~~~~~
