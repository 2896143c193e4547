--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -325,6 +325,8 @@
 - A run ends when the adapter holds no further byte of that port past its buffer, or when a packet of the other
   port is next. A full word whose follower is not yet known is held until it is, so that ``eop`` is never missed.
   A gap of a few cycles in the east input can therefore split a run.
+- A run also ends at the last byte of a resend when no byte of its port is ready to follow. The retry holds the
+  port's stream until that byte has left, so the run does not wait for it.
 - ``west_tx_valid`` stays high, with data and flags unchanged, until the word is taken. ``west_tx_ready`` can change in
   any cycle.
 
@@ -548,8 +550,26 @@
   two USB3 packets of the port.
 - The adapter's own link commands leave in this order: queued answers (LAU, LXU, LPMA) in the order of their requests,
   then the LRTY, then keepalives. At the merge they go ahead of resends, and resends ahead of the stream.
-- One resend is in flight at a time. The first is offered about 5 cycles after the LRTY leaves, and each further one
-  about 5 cycles after the one before, one cycle later for each upstream capture in the way.
+- One resend is on its way at a time. A resend counts as sent once the ``west_tx`` word that holds its last byte has
+  been taken, and only then is the next one read. The retry and the hold of its port's stream also end only after
+  the last resend has been taken in this way.
+- With ``west_tx_ready`` high and no packet waiting behind the hold, the first resend begins on ``west_tx`` 5 cycles
+  after the LRTY's word is taken, and each further one 9 cycles after the word that ends the one before, so resends
+  leave about 10 cycles apart. Each upstream capture in the way adds a cycle, and after a cycle with
+  ``west_tx_ready`` low the next read waits a cycle.
+- While a packet waits in the upstream buffer behind a stream hold, as when the far end goes on sending after the
+  LBAD, the adapter holds the LRTY back for what follows it, as for any run. The LRTY then leaves in the same run as
+  the first resend, directly ahead of it. With the LRTY at byte 0, one word carries the LRTY and the resend's first 8
+  bytes, and the next word carries its last 12. An LRTY with nothing to resend waits in the same way for the next
+  item after the retry.
+- From the cycle a resend is offered at the merge until its last byte has left ``west_tx``, the overdue release of
+  its port's oldest copy waits, whichever copy the resend carries. A resend that has been offered therefore appears
+  on ``west_tx`` with its copy still held, however long ``west_tx_ready`` stays low.
+- Between two resends the overdue release is free for a few cycles only, so the oldest copy can stay held until the
+  last resend of the retry has left, and a restart's resends hold it again. A copy that is overdue when the word that
+  ends a resend is taken is released within 14 cycles after that word, one more for each upstream capture in that
+  time, unless a further resend of its port is offered first. The release is counted in ``STORE_ERRORS`` as usual.
+  An LGOOD_n from west that arrives while the copy is held releases it as usual, and nothing is counted.
 - An LBAD with nothing to resend (an empty list, no copy that has appeared on ``west_tx``, or the first cycle after a
   core reset) gives LRTY alone.
 - Upstream header packets pass a receive filter per port. A header packet is forwarded west only when its HSN is the
@@ -577,16 +597,13 @@
 - LBAD against a capture: a header packet of port ``p`` captured after the LBAD's cycle is resent only if it appears
   on ``west_tx`` ahead of the LRTY. Otherwise it appears after the resends, once. A capture of either port keeps the
   header store in its cycle, and the resend read waits a cycle, which only delays the resends.
-- LGOOD_n from west during a retry releases the oldest copy as usual. A copy released before its resend, which only
-  the overdue release can do, is not resent, and a resend of it already read is dropped. A resend that leaves in the
-  cycle its copy is released still goes out.
-- A stall of ``west_tx`` that begins after a resend has been read and lasts past its copy's ``REPLAY_TIMEOUT`` can
-  still send that resend after the copy's release at its timeout. ``REPLAY_TIMEOUT`` must therefore be set well above
-  the host's acknowledgment time with a retry included.
+- LGOOD_n from west during a retry releases the oldest copy as usual. A copy released before its resend is offered,
+  which only the overdue release can do, is not resent, and a resend of it already read is dropped. A resend that the
+  merge takes in the cycle its copy is released still goes out.
 - A second LBAD of port ``p`` before its LRTY has left has no effect of its own, since that LRTY answers it. One decoded
-  during the resends restarts the retry once the resend in flight has left. LRTY is sent again, then every copy still
-  held of a packet that appeared ahead of the new LRTY, from the oldest. The resend in flight and those sent before
-  reach the host ahead of the new LRTY, and the host drops them.
+  during the resends restarts the retry once the resend on its way has left ``west_tx``. LRTY is sent again, then
+  every copy still held of a packet that appeared ahead of the new LRTY, from the oldest. The resend that was on its
+  way and those sent before reach the host ahead of the new LRTY, and the host drops them.
 - An LBAD of the other port during a retry waits, and its retry starts in the cycle after the running one ends. Its
   port's stream is held softly from its own LBAD on, unless the port is held for low-power entry. When retries of both
   ports wait to start, the port that did not start the last retry goes first, so port 0 goes first after a core reset.
@@ -841,7 +858,8 @@
 A header packet is captured in the cycle that ends at edge N + 4, and its copy becomes overdue ``REPLAY_TIMEOUT``
 cycles after that or after its last replay read. The scan releases an overdue copy within 14 cycles. Each capture
 into the same store in that time adds at most one cycle. Downstream, a replay of the other port's copy in that time
-adds 2 cycles and every cycle in which the replay waits at the merge point.
+adds 2 cycles and every cycle in which the replay waits at the merge point. Upstream, the oldest copy of a port also
+waits while a resend of that port is on its way, as the local retry's rules state.
 
 RC counters saturate at ``0xFFFF`` and are cleared only by a write or a core reset. A read returns the register as it
 stands after the third ``clk`` edge that follows ``ring_clk`` edge e + 2, where edge e takes the request's last byte.
