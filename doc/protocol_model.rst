Protocol models
===============

The adapter carries header packets and link commands end to end, so the USB3 link layer (Universal Serial Bus 3.2
Specification, chapter 7) still runs between the host and the device. The header stores, the replays, the local
retry and the local answers sit in the middle of that protocol, and none of them may change what either end sees. We
settled their rules with two Murphi models before the regenerator's RTL. The rules below are the result. Each is
written for one adapter, with west as its local USB3 partner and east as the tunnel, and the adapter at the device
end obeys the same rules.

Link command handling
~~~~~~~~~~~~~~~~~~~~~

Every link command has one handling in each direction.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - command
     - from west (local partner)
     - from east (tunnel)
   * - LGOOD_n
     - forwarded, and releases the port's oldest copy in the east-to-west store if its HSN is n
     - forwarded, releases the port's oldest copy in the west-to-east store if its HSN is n, and n becomes the port's
       last acknowledged HSN
   * - LBAD
     - forwarded, and starts the port's local retry
     - forwarded
   * - LRTY
     - forwarded, and releases every copy of the port in the west-to-east store
     - consumed
   * - LCRD_x
     - forwarded
     - forwarded
   * - LGO_U1, LGO_U2, LGO_U3
     - forwarded, and answered locally with LAU or LXU from ``LP_POLICY``
     - forwarded and not answered, and the port's ``west_tx`` is held until the partner answers
   * - LAU
     - forwarded, and if the port is held, answered locally with LPMA and the hold ends
     - dropped
   * - LXU
     - forwarded, and ends the hold
     - dropped
   * - LPMA
     - consumed
     - dropped
   * - LUP, LDN
     - consumed
     - consumed

- An LGO_Ux from east makes the adapter the initiator of low-power entry on its local link. From forwarding it
  until the partner's LAU or LXU, nothing else is sent on that port's ``west_tx``, and on LAU the adapter sends LPMA
  first. In USB3 the initiator sends LPMA right after LAU, so the models treat anything else that reaches a partner
  waiting for LPMA as an error.
- The host's LPMA completes the handshake that the adapter answered, so it goes no further.
- The far end's LAU and LXU are dropped because the local answer has been given already. With both adapters built
  alike, the far adapter forwards its partner's answer and this adapter drops it.
- The far end's LRTY is dropped for the same reason. The local partner has had this adapter's own LRTY.
- Keepalives are consumed, and each adapter sends the one its partner expects on an idle ``west_tx`` (LUP toward a
  host, LDN toward a device), but not while the port is held.

Local retry
~~~~~~~~~~~

The store whose copies go toward the local partner (in this adapter the upstream store) answers the partner's LBAD
itself, so a header packet hit on the local link is resent within the adapter instead of across the tunnel.

- An LBAD of port p from west starts a retry of port p. The adapter sends LRTY on port p, then sends again, in list
  order, every copy of port p whose header packet passed the merge point toward the partner ahead of that LRTY.
- From the LRTY until the last resend has passed the merge point, no header packet of port p's stream passes it.
  Copies whose packets were still in the buffer then are not resent, since they follow the resends by themselves.
- Between the LBAD and the LRTY the stream of port p is held only while the other port has no packet in progress at
  the merge point. Otherwise the other port's packet, or a local link command ahead of the LRTY, could wait behind
  port p's next packet for ever. Header packets that pass in that window are ahead of the LRTY and are resent. The
  model takes the set as a snapshot at the start and holds the stream from the LBAD, so it checks the rule without
  that window.
- Each resent header packet has the Delayed bit (DL, bit 9 of the link control word) set and its CRC-5 recomputed,
  as the link layer requires of a resent header packet (Universal Serial Bus 3.2 Specification, section 7.2.4.1).
  A resent DPH goes without its DPP.
- The LBAD is forwarded as well. A header packet that reached the adapter with a bad CRC-16, or a bad CRC-5 in its
  link control word, has no copy, and only the far end can send it again. Its resend passes the receive filter, and
  the far end's other resends are dropped.
- An LBAD that finds no copy to resend (an empty list, or nothing past the merge point) is answered by LRTY alone.
- A release during a retry removes the copy from the list as usual. A copy released before it was resent is
  skipped. The partner acknowledges a resend only after it has it, so only the overdue release can skip one.
- A second LBAD of port p during its resends restarts the retry, with LRTY again and the resends taken again from the
  head. The model restarts after the item that the merge point is passing. The RTL first lets the resend in flight go,
  and a second LBAD that comes before the LRTY has left needs no restart. Resends sent before the restart reach the
  partner while it waits for LRTY, and it drops them.
- One retry runs at a time. An LBAD of the other port waits, with that port's stream held as above.
- A retry does not start while its port is held for low-power entry, and its stream is not held while it waits, so
  that the far end's LGO_Ux can reach the partner, whose answer ends the hold. Once started, a retry goes on through a
  hold that begins later.

The far end is left to run its own retry on the forwarded LBAD, so it learns of the error as the link layer
expects. It sends LRTY and its resends, which the local adapter drops, and then receives the partner's LGOODs for
the local resends. Those LGOODs can reach it before it has sent again the packets they acknowledge. A USB3 sender
removes an acknowledged packet from its buffer whenever the LGOOD comes, so it then sends fewer.

Resends behind a stalled ``west_tx``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The west packer sits between the merge point and ``west_tx``. It goes on taking what the merge point passes while
``west_tx`` is stalled, holds it for as long as the stall lasts, and cannot drop it. If a resend counted as sent once
the merge point had taken it, a copy that the overdue release takes while its resend waits in the packer would still
reach the partner after its release (design review row B2, counterexample 20). The resend read waits after a cycle
with ``west_tx_ready`` low, which covers a stall that begins before the read but not one that begins after it. The
packer's own latency of about 4 cycles leaves the same window without any stall, only shorter.

We settled the following rule, which the RTL follows. The regenerator model checks it with ``SENT_REPORT`` set, and
the count at the merge point with it cleared.

- The segment of a resend is marked at the merge point, and the packer carries the mark with its bytes to the
  ``west_tx`` word that holds the resend's last byte. In the cycle after that word is taken the packer pulses
  ``resend_left``, with the port, as it does ``west_tx_sent``.
- The retry keeps a resend in flight from its read until that pulse. The next read, the end of the retry and a
  restart owed by a second LBAD all wait for it, so at most one resend of the port is on its way at a time and one
  flag in the retry is enough.
- From the cycle a resend is offered to the merge point until the pulse, the overdue release does not take the
  retrying port's oldest copy. The scan finds the copy overdue again on a later pass and releases it then, counted in
  ``STORE_ERRORS`` as before. A release while the read is in its first three stages still drops the resend.
- A resend that the merge point has taken is therefore always sent, with its copy still held. No resend is dropped in
  the packer. The partner acknowledges a resend only once it has it, so no LGOOD_n from west can release the copy in
  the meantime either.

The partner then sees the LRTY and the resend after the stall and acknowledges the resend. After a stall past
``REPLAY_TIMEOUT`` the scan usually releases the copy before that LGOOD_n arrives, so the LGOOD_n releases nothing,
and both events are counted as for any overdue release.

The rule meets the other events of a retry as follows.

- A core reset during the stall clears the packer with the rest of the core domain, so the LRTY and the resend in it
  are lost with every other word there. The retry, its flag and the copies are cleared in the same cycle, so nothing
  waits for a pulse afterwards, and an LBAD in the first cycle after the reset gives LRTY alone.
- A second LBAD during the resends owes a restart, which begins after the pulse. The partner waits for LRTY then and
  drops the resend that was in the packer. The LRTY and the resends from the head follow. The copy whose resend was
  in the packer is still held when the restart begins, but the overdue release may take it before its new read, and
  it is then skipped. That is the known limit of the overdue release.
- The other port's stream goes on through the packer. Its words can delay the pulse but cannot bring it early, since
  the pulse follows the resend's own mark. An empty packer would be a smaller condition than the mark, but it does
  not occur while the other port streams, and the retry could then wait without bound. A pending retry of the other
  port starts after the pulse of the running retry's last resend.

The rule costs the packer's latency on each resend. Resends leave about 9 cycles apart instead of 5, and a retry of
4 copies passes in about 36 cycles after its LRTY.

The other way to close the case is to check the copy again as its resend leaves ``west_tx`` and to drop the resend
there. That needs the slot of each resend and a compare against releases in every stage of the packer, and a way to
take its bytes out of words that also hold the LRTY or the next item. A word already offered on ``west_tx`` must stay
as it is until taken, so its release would still have to wait. The partner would also find a gap after the LRTY. The
next resend or stream packet would carry an HSN that it does not expect, so it would answer LBAD, and the packet
would be lost to the adapter until Recovery. The rule above needs a mark bit at each stage from the merge point to
``west_tx``, the position of the resend's last byte in the hold register, the pulse register, one flag in the retry
and a hold term on each port's overdue release. It is the smaller of the two, and the partner gets the packet.

Header store
~~~~~~~~~~~~

Both stores keep copies by the same rules. They differ in what releases them and in what they send again.

- A forwarded header packet whose CRC-16 and link control CRC-5 are good takes a free slot, which goes to the tail of
  its port's list. A packet that fails either check gets no copy. The model takes the first free slot at or after an
  allocation pointer. The RTL gives each port 128 slots of its own, taken in turn, and copies leave only from the
  head, so the next one is always free.
- A full list (4 copies, the sender's credit limit) leaves the packet without a copy, counted in ``STORE_ERRORS``.
  This never happens while the sender keeps its credits.
- LGOOD_n from the receiver's side releases the port's oldest copy when that copy's HSN is n. Otherwise nothing is
  released. The LGOOD is counted in ``STORE_ERRORS`` when the list holds a copy of another HSN. The west-to-east
  store does not count it when the list is empty, because after an LRTY that list is empty until the resends are
  captured. The east-to-west store counts it then too.

The west-to-east store (downstream in this adapter) replays into the tunnel.

- LRTY of port p from west releases every copy of port p. The sender resends its unacknowledged packets behind the
  LRTY, in order, and they are captured again.
- A header packet is captured only when its HSN is past the port's last acknowledged HSN, that is, when (HSN minus
  last acknowledged HSN minus 1) modulo 8 is below 4. The last acknowledged HSN is 7 after reset. A resend whose
  LGOOD this adapter has already forwarded would otherwise leave a copy that no later LGOOD releases, because the far
  end's local retry acknowledges packets that the sender may still be resending.
- LBAD leaves the copies alone.
- Only the oldest copy of a port is replayed. When its time is older than ``REPLAY_TIMEOUT`` it is sent again east,
  with DL set as for any resent header packet, and its time is renewed. At the next timeout after ``REPLAY_LIMIT``
  replays it is released and counted. A later copy is replayed only once it has become the oldest.

The east-to-west store (upstream in this adapter) serves the local retry and never replays on a timer. Its receiver
is the local partner, with no filter in front of it, so every replay that is not needed reaches it as a duplicate.

- Only LGOOD_n from west releases its copies. No LRTY releases them.
- A copy still held after ``REPLAY_TIMEOUT`` is released and counted in ``STORE_ERRORS``, because the partner's LGOOD
  is overdue, and so that a lost LGOOD cannot keep the list full. A copy released this way is not resent, so
  ``REPLAY_TIMEOUT`` must be well above the partner's acknowledgment time, a retry included.
- Each port counts the entries of its list, from the head, whose header packets have passed the merge point. A header
  packet forwarded without a copy must not be counted, so a copied flag is kept for each forwarded header packet from
  the filter to the merge point. The RTL gives each forwarded header packet of a port a number instead and queues only
  the numbers of those with a copy, pushed at capture. The count goes up when a packet with the flag passes, and down at
  each release of the head. It goes below zero when the overdue release takes a head whose packet has not passed yet,
  and that packet's pass brings it back.

Receive filter
~~~~~~~~~~~~~~

Each port has a receive filter on the header packets that come from east. It holds the expected HSN, 0 after reset.

- A header packet is forwarded west when its HSN is the expected one. The expected HSN then moves on by one if the
  CRC-16 and the link control word's CRC-5 are both good, which is exactly when the packet gets a copy. A packet that
  fails either check is forwarded so that the receiver answers LBAD, and the HSN does not move. The model's packet
  with a bad CRC-16 stands for both.
- Any other header packet is dropped and counted. That covers a duplicate from a replay, the far end's resends after
  a forwarded LBAD, and a packet behind one that the tunnel lost.
- An LBAD from west does not change the filter. The far end's resend of a packet forwarded with a bad CRC-16 or CRC-5
  has the expected HSN and passes.
- The decision needs the link control word, which ends the header packet, so it is made before the packet's first
  byte is read from the upstream buffer.

What the rules guarantee
~~~~~~~~~~~~~~~~~~~~~~~~

With one fault in a run (a tunneled packet lost, other than LGOOD, LBAD or LRTY, or one header packet hit by a CRC
error on either USB3 link), the message model shows that:

- the device delivers exactly the host's header packets, each once and in order, and every one is acknowledged,
  without the end points' timers or Recovery,
- a replay or a local resend never makes the receiver deliver a header packet twice or out of order, and the
  receiver never sees an HSN other than the one it expects,
- the receiver gets exactly one LRTY for each LBAD, from the adapter next to it, and no resend ahead of that LRTY,
  and the sender never gets an LRTY from the receiver's side,
- the host gets exactly one answer to its LGO_U1, and the device's keepalive never reaches the host,
- a copy is held only for a header packet that its sender still holds unacknowledged, once, in sending order.

With up to two faults (a header packet from the far end with a bad CRC-16, or a hit on the partner's link), the
regenerator model shows the same order at the partner for the local retry, cycle by cycle, including a second LBAD.
With ``west_tx`` stalled at any point and for any number of cycles, it shows that a resend leaves ``west_tx`` only
while its copy is held.

The filter tells a duplicate from a new packet only while the sender's window is smaller than the HSN range. USB3 has
4 credits against 8 numbers. With the model's window of 2 and HSN modulo 2, a replay of HSN 0 that follows HSN 1 is
taken as new and delivered twice. The capture rule of the west-to-east store needs the HSN range to be twice the
window, which USB3's 4 and 8 meet.

Message model
~~~~~~~~~~~~~

``model/messages.m`` has the host, the adapter (near), the tunnel, the far adapter and the device on port 0, with
in-order channels of 4 entries between each pair. The near adapter stands for this adapter's downstream side and the
far adapter for its upstream side, with the device as its local partner.

- The host sends header packets with a window of 2 and HSN modulo 4, starting at HSN 2 so that the HSN wraps, and one
  LGO_U1 when nothing is outstanding. It resends with DL set after LRTY, and drops from its resends a packet whose
  LGOOD has come. The policy bit is either value.
- The device takes header packets with the USB3 receiver's rules, answers LGO_U1 with LAU or LXU by its own choice,
  and sends one LUP. Its PM_ENTRY_TIMER may expire at any time.
- The near adapter has a store of 3 slots, a replay limit of 1 and the last acknowledged HSN. The other port is
  present only as a second list in the same store, holding at most 1 copy, taken and released at any time.
- The far adapter has the receive filter, a buffer of 2 items between the filter and its merge point, the upstream
  copies with the passed count and the copied flag, the local retry, and sends one LDN.
- One fault is spent at any point: the tunnel loses a packet, or a header packet gets a bad CRC-16 on the host's link
  or on the device's link. A packet hit on the device's link has a copy at the far adapter, and one with a bad
  CRC-16 from the host's link has none.
- Any message that a party's state does not expect is an error. The checks are assertions where messages are taken,
  four invariants on the stores and a liveness property that every header packet can still be delivered and
  acknowledged from every reachable state.

The model runs at two sizes. ``messages`` has 3 header packets, with low-power entry and keepalives and without the
other port. ``messages_retry`` has 5 header packets and the other port's copies, without low-power entry and
keepalives. Together they took 2 minutes where one model with all of them passed 10 minutes unfinished.

``LC_TABLE`` switches off the handling table in both adapters. Every link command is then forwarded both ways while
the local answers stay, as in the plan before the design review (row 4). The far end's LRTY stays consumed.

Regenerator model
~~~~~~~~~~~~~~~~~

``model/regenerator.m`` is one slice's store at one port, cycle by cycle, with the pipelines that the next section
describes. It has 4 slots, 2-bit time with a timeout of 2, a list of 2, and a sender of 4 header packets with a window
of 2 and HSN modulo 3. One rule is one clock cycle. ``UPSTREAM`` selects the slice.

The downstream slice (``regenerator``) has the scan and replay pipeline and a replay limit of 2. The inputs of each
cycle are chosen freely among a capture (good or bad CRC-16), an LGOOD for the oldest packet the device has received,
an LRTY ahead of or behind the cycle's capture, a grant from the merge point and a tick of time.

- When the merge point takes a replay, the slot is still valid, the copy is the one that was read, and its header
  packet was not acknowledged in an earlier cycle.
- Each macro is accessed at most once a cycle, and a good header packet always gets a copy.
- Every valid slot is on the list once, in sending order, and holds only a packet that the host still holds.
- A token in the pipeline always names a valid slot.
- From every reachable state, all packets can be acknowledged with the pipeline idle.

The upstream slice (``regenerator_upstream``) has the capture with the copied flag, 2 header packets in flight
between the capture and the merge point, the passed count, the scan that releases an overdue copy, the snapshot and
the resend read with its two register stages, the west packer, and a receiver that follows the USB3 rules and may
be hit twice on its link. The inputs of each cycle are a header packet from the filter (good, or bad with no copy),
the receiver's LGOOD and LBAD in link order, a grant from the merge point, ``west_tx_ready``, a hit on the item that
leaves ``west_tx``, a tick of time, and the other port's LBAD or the end of its retry. The other port's retry is only
a state, which makes this port's LBAD wait.

In ``regenerator_upstream`` the packer passes each item on in the cycle the merge point takes it. ``STALL`` lets
``west_tx_ready`` fall in any cycle and stay low for any number of cycles, and the packer then holds one item
(``PACKER``). A low ``west_tx_ready`` stands for the other port's words ahead in the packer as well as for the
partner's stall, and one cycle of it for the packer's own latency. The stall run (``regenerator_stall``) has 3 header
packets and leaves out the other port's retry (``OTHER_RETRY``). In both runs the resend read waits after a cycle with
``west_tx_ready`` low, as in the RTL, and ``SENT_REPORT`` is set. Cleared, it gives the rule under which a resend
counts as sent when the merge point takes it.

- The receiver sees no gap or duplicate, no LRTY without an LBAD waiting for it, and no resend ahead of its LRTY. A
  resend that the merge point took before an LBAD reached the adapter may reach the receiver after it, while the
  receiver waits for LRTY, and is dropped there.
- A resend leaves ``west_tx`` only while its copy is held, and is the copy as captured.
- When the merge point takes a resend, the slot is still valid, the data is the copy of its slot as captured and the
  HSN is the snapshot's, the copy's packet had passed the merge point, and the resends of one retry come in list
  order.
- No stream header packet passes the merge point from the LBAD until the retry's last resend has passed, and no two
  retries run at once.
- Each macro is accessed at most once a cycle, a good header packet always gets a copy, and a copy is held only for a
  packet the receiver has not acknowledged.
- From every reachable state, all packets can be acknowledged with the pipelines idle and no retry running.

The timer runs freely, so the overdue release can take a copy that the receiver still lacks. That packet is then
lost to the adapter and only the end points' Recovery brings it, so after such a release the model stops checking the
receiver's order and asks only for idle pipelines and no LBAD waiting.

Results
~~~~~~~

``make model`` builds five verifiers from the two models with rumur 2025.02.02 and ``cc -O2 -mcx16`` (GCC 12.4),
each with 4 threads, and fails a run that reports an error or passes 300 s. At commit eecbbca it took 10 minutes 9 s
with the builds, on a machine shared with other jobs (load average about 20 on 15 cores). In a quieter run of the
same downstream model the regenerator took 107 s.

``make model-negative`` makes two runs. The first runs the message model with the table off, collecting failures up
to 1,000,000, and passes only when the duplicate answer is among them. The share of each failure in that count can
change from run to run. The second runs the stall model with ``SENT_REPORT`` cleared and passes only when the verifier
stops at a resend of a released copy on ``west_tx``. Its log keeps the trace, whose first steps can differ between
runs because the threads race. At eecbbca the two took 41 s with the builds. The table gives the runs at eecbbca.
``regenerator_upstream`` has 1,248 states fewer than at 085f867, where the overdue release could still drop a resend
on offer.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time (4 threads)
     - result
   * - messages
     - 1,183,630
     - 5,170,798
     - 30 s
     - no error
   * - messages_retry
     - 1,661,010
     - 7,671,090
     - 45 s
     - no error
   * - regenerator
     - 1,520,680
     - 17,879,400
     - 179 s
     - no error
   * - regenerator_upstream
     - 534,904
     - 7,872,304
     - 175 s
     - no error
   * - regenerator_stall
     - 515,096
     - 5,956,040
     - 132 s
     - no error
   * - messages, table off
     - 1,367,190, all explored
     - 5,653,028
     - 13 s
     - 596,073 errors: 249,784 second LAU or LXU at the host, 293,306 keepalives crossing to the host, 22,024
       messages other than LPMA during the device's U1 entry, 30,360 LPMA the device did not expect
   * - regenerator_stall, ``SENT_REPORT`` cleared
     - 111,993 at the error
     - 802,894
     - 4 s
     - resend of a released copy on ``west_tx`` (counterexample 20)

Counterexamples
~~~~~~~~~~~~~~~

Each rule above that differs from the plan's first rules was found by a counterexample, in a run of the model with
the first rule in place. The pipeline's rules were checked the same way, by removing each one. Each trace is written
as a bench test for this adapter, so the far end is a bench model.

#. Duplicate answer (table off). The host sends LGO_U1, the adapter answers LXU and forwards it, the device answers
   LXU, and the far LXU comes back to the host as a second answer. Bench test: ``LP_POLICY`` rejects U1 on port 0,
   port 1 streams, and the far-end model answers every LGO_U1. Send LGO_U1 on port 0. Exactly one LXU appears on
   ``west_tx`` port 0 and the far end's answer from ``east_rx`` is dropped. Repeat with the policy bit set and LAU.
#. Keepalive across the tunnel (table off). The device's LUP is forwarded by both adapters to the host. Bench test:
   ``KEEPALIVE`` is 0. An LUP and an LDN on ``east_rx`` port 0, and an LDN on ``west_rx`` port 0, produce nothing on
   the other side.
#. Traffic during the partner's U1 entry (first rules, with LPMA forwarded and no hold). The adapter rejects the
   host's LGO_U1 locally, the device accepts the forwarded one, and the far adapter's LDN reaches the device while it
   waits for LPMA. Bench test: an LGO_U1 arrives on ``east_rx`` port 0 and is forwarded on ``west_tx``. Until the
   host model answers, an LUP due and an upstream header packet of port 0 wait, and port 1 keeps flowing. On LAU the
   next item on ``west_tx`` port 0 is LPMA. An LPMA from the host on ``west_rx`` is not forwarded east.
#. Gap at the receiver (no receive filter). The tunnel loses HSN 0 and HSN 1 reaches the device. Bench test: the
   far-end model sends upstream HSN 1 without HSN 0, then HSN 0 and HSN 1. HSN 0 and HSN 1 appear on ``west_tx`` in
   that order, each once, and one drop is counted. A second copy of HSN 0 sent after them is dropped too.
#. Resend taken as a duplicate (filter without the LBAD rule). HSN 0 is forwarded, hit on the device's link and
   answered with LBAD. The host sends LRTY and resends HSN 0, which the filter drops because it expects HSN 1, so the
   device gets HSN 1 first. The filter's LBAD rule and its freeze have since given way to the local retry. Bench
   test: HSN 0 on ``east_rx`` is forwarded and the host model answers LBAD on ``west_rx``. ``west_tx`` carries LRTY
   and HSN 0 with DL set, and the LBAD appears on ``east_tx``. Then ``east_rx`` carries the far-end model's LRTY,
   HSN 0 and HSN 1, all with DL set. Only HSN 1 appears on ``west_tx``, and the LRTY and HSN 0 are dropped.
#. Stale copy after a retry (no release on LRTY). HSN 0 has a bad CRC-16 on the host's link and gets no copy, HSN 1
   does. After LBAD the host resends HSN 0 and HSN 1, and HSN 0's new copy lands behind the old HSN 1. Bench test:
   ``west_rx`` carries HSN 0 with a bad CRC-16 and HSN 1, ``east_rx`` LBAD, then ``west_rx`` LRTY, HSN 0 and HSN 1.
   LGOOD_0 and LGOOD_1 on ``east_rx`` release both copies, ``STORE_ERRORS`` stays at 0 and no replay follows.
#. Lost packet never recovered (any copy replayed). The tunnel loses HSN 0, the one replay of HSN 1 goes before
   HSN 0's replay and is dropped as a gap, and HSN 1 reaches the limit. The host waits for LGOOD_1 forever. Bench
   test: HSN 0 and HSN 1 on port 0 with no acknowledgment, ``REPLAY_LIMIT`` 1 and a short ``REPLAY_TIMEOUT``. HSN 0 is
   replayed first, and HSN 1 is replayed only after LGOOD_0 has arrived.
#. Packet without a copy (slot at the pointer only). Port 0's copy is in the slot the pointer comes back to, after
   the other port has used the rest, so port 0's next packet gets no copy and the tunnel then loses it. Bench test:
   with ``REPLAY_TIMEOUT`` long enough to keep its copy, port 0 leaves HSN 0 unacknowledged while port 1 sends and
   completes 255 header packets. Port 0's next packet takes the next free slot, ``STORE_ERRORS`` stays at 0, and
   when the far-end model drops it, its replay arrives at the next timeout.
#. Duplicate toward the local receiver (timer replay of the upstream store). HSN 0 reaches the device, and a replay
   toward the device follows before LGOOD_0 gets back. Bench test: upstream HSN 0 on port 0 is forwarded on
   ``west_tx`` and the host model holds its LGOOD past ``REPLAY_TIMEOUT``. Nothing more appears on ``west_tx``.
#. Replay after LRTY (cancel one cycle late). A replay of slot 0 has been read when an LRTY releases the slot, and the
   merge point takes it in the next cycle. Bench test: HSN 0 on port 0 is due for a replay, the skid FIFO holds a
   long packet so the replay waits at the merge point, and an LRTY arrives. No replay appears on ``east_tx`` after the
   LRTY. The same with LGOOD_0 in place of the LRTY.
#. Double release (the overdue check ignores a release in the same cycle). The scan finds slot 0 at the limit in the
   cycle that an LRTY releases the list, and releases the oldest copy a second time. Bench test: ``REPLAY_LIMIT`` 2,
   HSN 0 and HSN 1 outstanding, and an LGOOD_0 or LRTY swept over the cycles around HSN 0's third timeout. Each copy
   is released once, and HSN 1 is kept until its own LGOOD.
#. Two accesses to a macro in one cycle (scan read or replay read during a capture). Bench test: back-to-back header
   packets while replays are due, with the SRAM wrapper's check of one access a cycle on.
#. Stale copy after the far end's local retry (downstream store unchanged, as first decided for the local retry).
   The host sends HSN 0, which is hit on the device's link. The far adapter sends LRTY and resends HSN 0, and forwards
   the LBAD. The host takes the LBAD and sends LRTY, which releases its copies, and its resend of HSN 0. The device's
   LGOOD_0 passes the near adapter before that resend, which is then captured as a copy of a packet the host has had
   acknowledged. No LGOOD would release it. Fixed by capturing only past the last acknowledged HSN, which needs HSN
   modulo 4 in the model. Bench test: ``west_rx`` carries HSN 0 and HSN 1 of port 0, ``east_rx`` LBAD, LGOOD_0 and
   LGOOD_1, then ``west_rx`` LRTY and HSN 0 and HSN 1 with DL set. No copy is taken and nothing is replayed after
   ``REPLAY_TIMEOUT``. Again with LGOOD_1 on ``east_rx`` after the resend of HSN 1: HSN 0 gets no copy, HSN 1 gets one
   and LGOOD_1 releases it. ``STORE_ERRORS`` stays at 0 in both.
#. Resend of a packet still in the buffer (passed count held at zero). The overdue release takes the copy of HSN 0
   while HSN 0 and HSN 1 wait in the upstream buffer. HSN 0 then passes the merge point with its copied flag and the
   count covers HSN 1's copy, so an LBAD sends HSN 1 again ahead of its own pass, and the host gets it twice. Fixed by
   letting the count go below zero. Bench test: ``REPLAY_TIMEOUT`` short and ``west_tx_ready`` low while HSN 0 and
   HSN 1 of port 0 arrive on ``east_rx``, until HSN 0's copy is released and counted. Then ready rises and the host
   model answers LBAD to HSN 0 before HSN 1 has been taken. ``west_tx`` carries HSN 0, LRTY and HSN 1, once each.
#. Copy released by the timer during a retry (first liveness run of the upstream slice). The host's LBAD starts a
   retry whose only copy the overdue release then takes. The resend is cancelled in the register stages, the retry
   ends after its LRTY, and the host never gets the packet from the adapter. This is the stated limit of the overdue
   release. Bench test: ``REPLAY_TIMEOUT`` set just above the LBAD's arrival, the host model answers LBAD to HSN 0 and
   ``west_tx_ready`` is held low after the LRTY. HSN 0 is not resent, ``STORE_ERRORS`` counts 1, and no read of the
   released slot is seen at the header macro after the release.
#. LBAD in the cycle a header packet passes the merge point (a detail to decide). The packet counts as passed and is
   in the snapshot. Bench test: the host model sends LBAD for an earlier packet timed so that it is decoded from 3
   cycles before to 3 cycles after HSN 1's first word is taken at the merge point. After the LRTY the resends are
   exactly the header packets that appeared on ``west_tx`` before it, and the stream then goes on with no HSN twice.
#. Second LBAD during a retry (a detail to decide). Resends that leave before the second LBAD is decoded reach the
   host while it waits for LRTY, and it drops them. A resend in the register stages is dropped when the retry
   restarts. Bench test: HSN 0 and HSN 1 of port 0 are forwarded, the host model answers LBAD, and answers LBAD again
   to the resent HSN 0. ``west_tx`` carries LRTY, HSN 0, possibly HSN 1, then LRTY, HSN 0 and HSN 1.
#. Resend of a released or reused slot (no cancel of the resend read, no skip of a released snapshot entry). The
   overdue release frees a slot whose resend is in the register stages, or that is next in the snapshot, and a capture
   reuses it. Bench test: as in the previous timer case, with back-to-back header packets of port 1 arriving during
   the retry so that the released slot is taken again. No resend carries port 1's header, and port 1's packets go on.
#. Resend read during a capture (capture's priority). Bench test: back-to-back header packets of port 1 arrive while
   port 0 resends 4 copies, with the SRAM wrapper's check of one access a cycle on.
#. Released copy sent after a stall (resend counted as sent at the merge point, design review row B2). In the trace
   below the timeout is 2 ticks and each step is one cycle. We took it from a copy of the stall model at eecbbca
   whose overdue release also waits in the cycles a resend is offered and taken, so that the release falls inside
   the stall. The verifier's own shortest trace releases the copy in the cycle the merge point takes its resend
   (step 6) and lets the resend leave in the next cycle.

   1. HSN 0 is captured, and its copy is stamped at time 0.
   2. HSN 0 passes the merge point and leaves ``west_tx``, and is hit on the link. The receiver answers LBAD. Time 1.
   3. The LBAD arrives and the retry starts. The resend read of HSN 0 issues, since ``west_tx_ready`` was high in
      step 2, and ``west_tx`` stalls. Time 2, so the copy is due.
   4. The stall goes on.
   5. ``west_tx`` moves for one cycle. The merge point takes the LRTY, which leaves ``west_tx``, and the resend is
      offered.
   6. The merge point takes the resend into the packer, and ``west_tx`` stalls again.
   7. The stall goes on, and the scan releases HSN 0's copy as overdue.
   8. ``west_tx`` moves, and the resend of HSN 0 leaves it with its copy released.

   Bench test: port 0, with ``REPLAY_TIMEOUT`` set so that HSN 0's copy falls due about 100 cycles after the LRTY
   leaves. The host model answers LBAD to HSN 0. Once the LRTY has been taken on ``west_tx``, the host model drops
   ``west_tx_ready`` k cycles later, for k from 0 to 12, and holds it low for 2,000 cycles while the bench reads
   ``STORE_ERRORS`` over the ring. No resend of HSN 0 may appear on ``west_tx`` after ``STORE_ERRORS`` has counted
   its copy's release. HSN 0 is resent after the stall and counted only once it has left, or is not resent when
   the stall begins before its read, or leaves ahead of the stall and is released by its LGOOD. With the resend
   counted as sent at the merge point, the test fails for the values of k at which the stall begins after the read
   and before the resend has left. The bench's ``test=retry_stall`` holds this case within its sweep of stall starts
   and lengths.

Every check was seen to fail once, on a copy of its model with one rule broken. Where an earlier check would have
stopped the run first, that check was taken out of the copy as well. The rows above the local retry's were seen on
the models as they stood before it. The check that no LGOOD comes for a header packet not yet resent was dropped with
the local retry, whose LGOODs reach the sender ahead of its own resends.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - check
     - broken rule that made it fail
   * - second LAU or LXU at the host
     - table off (counterexample 1)
   * - keepalive crossed the tunnel to the host
     - table off (counterexample 2)
   * - message other than LPMA during U1 entry at the device
     - first low-power rules (counterexample 3)
   * - LPMA not expected at the device
     - table off
   * - HSN not the expected one at the device
     - no receive filter, filter without the LBAD rule, timer replay toward the device (4, 5, 9)
   * - header packet delivered twice or out of order
     - HSN modulo 2 with a window of 2
   * - LGOOD out of order at the host
     - the near adapter forwards each LGOOD twice
   * - LBAD with nothing outstanding at the host
     - the near adapter adds an LBAD behind each LGOOD
   * - LRTY without LBAD at the device
     - the near adapter forwards each LRTY twice
   * - LGO_U1 outside U0 at the device
     - the near adapter forwards each LGO_U1 twice
   * - unexpected message at the host, at the device
     - the near adapter answers LPMA for LAU, the far adapter sends LUP for LDN
   * - channel overflow
     - replays without a check for room
   * - copy held only for a packet the host still holds (both models)
     - LGOOD releases nothing
   * - at most one copy of a header packet
     - each packet captured twice
   * - every copy on its port's list, in sending order
     - no release on LRTY (counterexample 6)
   * - every valid slot on the list once, in sending order
     - LRTY releases only the oldest slot
   * - delivered and acknowledged (liveness, messages)
     - any copy replayed, slot at the pointer only (7, 8)
   * - replay of a released slot
     - no cancel, cancel only ahead of the header read, cancel one cycle late (10)
   * - replay of an acknowledged header packet
     - no cancel, with the released-slot check taken out
   * - replay of an overwritten slot
     - no cancel, with the released-slot and acknowledged checks taken out
   * - token always names a valid slot
     - no cancel
   * - expired slot is not the oldest
     - the overdue check ignores a release in the same cycle (11)
   * - two accesses to the timestamp macro, to the header macro
     - scan read or replay read during a capture (12)
   * - header packet left without a copy
     - a list one entry short
   * - acknowledged with the pipeline idle (liveness, regenerator)
     - a token that never leaves S1, with no cancel
   * - resent header packet before the LRTY at the device
     - the far adapter's resends not held back until its LRTY has gone
   * - LRTY without LBAD at the device
     - a local retry on every LGOOD from the device
   * - second LRTY for one LBAD at the device
     - the LRTY not retired once sent
   * - the host's LRTY crossed the tunnel to the device
     - the far end's LRTY forwarded
   * - LRTY from the device side at the host
     - the far adapter's LRTY sent into the tunnel as well, and the far end's LRTY forwarded
   * - HSN not the expected one at the device, with the local retry
     - every copy resent, those still in the buffer too, the stream let go once the LRTY has gone
   * - a copy is held only for a header packet that the host still holds, with the local retry
     - every good header packet captured (13)
   * - the far adapter's copies in sending order, and the passed ones among them
     - no receive filter, every passed header packet counted without the copied flag
   * - delivered and acknowledged (liveness, messages), with the local retry
     - LBAD not forwarded
   * - gap or duplicate at the receiver (upstream)
     - the snapshot in reverse order
   * - LRTY at the receiver without an LBAD waiting for it
     - the LRTY not retired once sent
   * - resend ahead of its LRTY at the receiver
     - a resend offered ahead of the LRTY, a second LBAD ignored during a retry (17), the latter also in the stall
       model
   * - resend of a released slot
     - no cancel of the resend read and no skip of a released entry, with the token check taken out (15, 18)
   * - resend of an overwritten slot
     - the read addressed to the next slot
   * - resend of another header packet than the snapshot's
     - the snapshot's HSN taken from the head
   * - resend of a copy that had not passed the merge point
     - a snapshot of the whole list, the passed count held at zero (14)
   * - resends out of list order
     - the snapshot in reverse order, with the receiver's order check taken out
   * - stream item passed during a retry
     - the stream let go once the LRTY has gone
   * - two retries at once
     - an LBAD that starts its retry while the other port's runs
   * - two accesses to the header macro (upstream)
     - a resend read during a capture (19)
   * - token always names a valid slot (upstream)
     - no cancel of the resend read
   * - header packet left without a copy (upstream)
     - a list one entry short
   * - copy held only for a packet the receiver has not acknowledged
     - LGOOD releases nothing
   * - acknowledged with the pipelines idle (liveness, upstream)
     - no LRTY for an LBAD with nothing to resend
   * - resend of a released copy on ``west_tx``
     - a resend counted as sent at the merge point (20), the report kept but no hold on the overdue release

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Recovery and link resets. A lost LGOOD, LBAD or LRTY, or two faults in one run of the message model, is left to the
  end points' timers and Recovery. The filter's expected HSN after Recovery, where the resends come without LRTY, is
  still to be settled. A proposal is to set it one past the receiver's HSN advertisement (the LGOOD_n after
  Recovery).
- A header packet without a copy for any reason other than a bad CRC-16 or CRC-5. That happens only when the far end
  breaks its credit limit (a full list), and the local resend then leaves a gap that the end points' Recovery must
  close.
- The local retry's soft stream hold before its LRTY, its start a cycle after the LBAD and never during the port's
  low-power hold, the resend read only after the LRTY, the restart after the resend in flight, and the copy numbers
  in place of the copied flags. The regenerator section lists these. The bench's retry runs cover them, except a
  retry that meets a low-power hold, which no bench run drives.
- The upstream direction end to end. The far adapter stands for this adapter's upstream side, and the message
  model's near store for the far adapter's downstream store. The timer-replay rule for the upstream store rests on
  counterexample 9 alone.
- The overdue release in the message model. It is in the upstream slice's model, where the timer runs freely.
- LCRD_x, which both adapters forward unchanged, so credits are folded into the window. The local retry keeps them
  balanced as follows. The partner returns one LCRD for each header packet it accepts, so it returns one for each
  local resend that it accepts, and none for the copy it rejected. The far end's resends after the forwarded LBAD
  are dropped by the filter and never reach the partner, so they take none of its buffers. The far end therefore
  receives exactly one LCRD for each header packet that it sent once and the partner accepted, as without the retry.
- Data packet payloads. A resent DPH goes without its DPP, as in the link layer's own retry.
- The second port end to end. Its link is independent of port 0 and meets it in the store and at the merge point. A
  first version of the message model with two full ports had passed 70 million states after 15 minutes without
  finishing. In the regenerator model the grant input stands for the other port's items at the merge point, a low
  ``west_tx_ready`` for its words in the packer, and the other port's retry is a state without copies of its own.
- The packer's depth, latency and packing. In the stall run the packer holds one item, a whole header packet or LRTY,
  and passes it on in the cycle it is taken while ``west_tx`` moves, so its latency is a stall of the model. With one
  item, two resends never meet in the packer, and the model takes the hold on the overdue release from the packer's
  contents. It therefore does not check that the next read and the end of the retry wait for the pulse. Copies of the
  stall model at eecbbca without either wait passed. The RTL needs both, so that one flag in the retry marks the
  resend on its way. A stall run with a packer of 2 items passed at eecbbca (794,500 states, 213 s at a load average
  of about 20), too close to the limit for ``make model``.
- The hold on the overdue release from the resend's offer. The model's scan sees the merge point's take in the same
  cycle, and a copy at eecbbca that held the release only while a resend was in the packer passed as well. The RTL's
  scan sees registered state only, so the rule starts the hold at the offer. The pulse, a cycle after the word is
  taken, only makes the hold longer and is not modelled.
- The stall run's size. It has 3 header packets and no retry of the other port, which ``regenerator_upstream``
  checks without a stall. With 4 header packets it passed at eecbbca (838,648 states, 216 s at the same load).
- The resend read's wait after a cycle with ``west_tx_ready`` low stays in both upstream runs, as in the RTL. With the
  report it is not needed. A copy of the stall model at eecbbca without it passed (403,768 states).
- Low-power entry crossing a retry. The message model's host sends LGO_U1 only with nothing outstanding, and the run
  with five header packets has no low-power entry.
- The host's LDN, which the adapter consumes by the same rule as the device's LUP.
- LGO_U2 and LGO_U3, an LGO_Ux from the device, LGO_Ux from both ends at once, and the hold's end when the partner
  never answers. The hold needs a time-out of its own.
- Time. Replays, time-outs, keepalives and the local retry may happen at any point, which covers every timing but
  says nothing about rates. The window of 2 and HSN modulo 4 (modulo 3 in the regenerator model) stand for USB3's
  4 and 8.
