Regenerator pipeline
====================

Each direction has its own slice of the regenerator, with its own header store, timestamp table, port rings and HSN
queues. Only the downstream slice replays on a timer, into the tunnel. The upstream slice takes copies by the same
rules, releases an overdue copy without replaying it, and resends its copies toward the host in the local retry that
the host's LBAD starts. The pipelines below are those of the RTL, with no stall or bypass beyond those listed here.
The regenerator model checks the scan and replay pipeline as described. The local retry departs from its model in
the points listed at the end of this section.

Tables
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 22 24 18 18

   * - table
     - kind
     - contents
     - written by
     - read by
   * - header store
     - ``sram_256x128``
     - the 16 bytes after HPSTART
     - capture
     - replay read (downstream), resend read (upstream)
   * - timestamp table
     - ``sram_256x34``
     - time (24 bits), replays (4 bits)
     - capture, replay read (renewal)
     - scan
   * - port rings
     - flip-flops, 2 ports
     - head and tail (7 bits each) in the port's half of the slots, and a count of copies up to 4
     - capture moves the tail, release moves the head
     - capture, scan, resend read
   * - HSN queues
     - flip-flops, 2 ports of 4 entries
     - HSN (3 bits) of each copy, oldest first
     - capture appends, release removes
     - LGOOD compare
   * - last acknowledged HSN
     - flip-flops, 2 ports of 3 bits, downstream only
     - n of the port's last LGOOD_n from east
     - LGOOD decode
     - capture
   * - token
     - registers
     - stage, port, slot
     - scan
     - cancel compare

Port ``p`` owns slots 128p to 128p + 127 and takes them in turn, and copies leave only from the head, so a port's
copies fill consecutive slots from its head and the slot at its tail is always free. A slot holds a copy while it lies
between its port's head and tail, and needs no flag of its own. An LGOOD releases its copy at once and cancels any
replay of it in flight, so the acknowledged flag of the first plan is not needed. The HSNs live in the queues, where
the LGOOD compare needs them every cycle, so the pipeline reads only time and replays from the timestamp entry.

Capture and release
~~~~~~~~~~~~~~~~~~~

Capture, acknowledgment and LRTY work on flip-flops in the cycle the packet is decoded, and capture also writes both
macros in that cycle. Capture never waits.

- A header packet whose CRC-16 and link control CRC-5 are good takes the slot at its port's tail, and its HSN goes to
  the tail of the port's queue. With 4 copies already held the packet goes without a copy and ``STORE_ERRORS`` counts
  it.
- The copy is written with DL (bit 9 of the link control word) set and its CRC-5 recomputed, in both stores, since
  every read of a copy sends it again. That keeps the change off the read paths.
- An LGOOD_n of port p from the receiver's side (east for the downstream slice, west for the upstream slice) releases
  the head of port p's list if its HSN is n.
- The downstream slice keeps each port's last acknowledged HSN from those LGOODs (7 after reset), and captures a
  header packet only when (HSN minus last acknowledged HSN minus 1) modulo 8 is below 4.
- An LRTY of port p from west releases all of port p's downstream list. No LRTY releases upstream copies.
- A capture and an LRTY of the same port take effect in stream order. Each event comes in the cycle of the word in
  which its packet ends, and a 20-byte header packet cannot end in the word in which an LRTY ahead of it ends. So an
  LRTY in the cycle of a capture of its port is behind the packet, and it releases that packet too, which is neither
  written nor counted.
- The store must see an LRTY before the LRTY passes the replay merge point, so that no replay of a released copy can
  follow it into the tunnel.

Scan and replay
~~~~~~~~~~~~~~~

One token walks the stages below, so a slice has at most one replay in flight. Only the oldest copy of each port is
examined, and the scan takes the two ports in turn, skipping a port whose list is empty.

.. list-table::
   :header-rows: 1
   :widths: 10 50 20 20

   * - stage
     - work
     - reads
     - writes
   * - S0
     - With the token idle and no capture in this cycle, take the head slot of the next port as it stood at the
       start of the cycle and issue a timestamp read.
     - port rings
     - timestamp address
   * - S1
     - Timestamp macro access, data into the wrapper's output register.
     - timestamp table
     -
   * - S2
     - Low 12 bits of the age (current time minus stored time), and the replays.
     - timestamp output register, time counter
     -
   * - S3
     - High 12 bits of the age.
     -
     -
   * - S4
     - Compare the age with ``REPLAY_TIMEOUT`` and the replays with ``REPLAY_LIMIT``.
     - ``REPLAY``
     -
   * - S5
     - Decide. If the copy is not overdue, the token goes idle. If it is overdue with ``REPLAY_LIMIT`` replays done,
       the head is released and counted, and the token goes idle. In the upstream slice that release waits while a
       resend of the port is offered or on its way to ``west_tx``, and the token goes idle without it, so a later
       pass finds the copy overdue again. Otherwise, with no capture in this cycle, issue the header read and write
       the current time and replays plus one back to the timestamp table.
     - time counter, release hold (upstream)
     - header address, timestamp entry, port ring on release
   * - S6
     - Header macro access, data into the wrapper's output register.
     - header store
     -
   * - S7
     - Offer the replay to the merge point with the 16 bytes in the header output register, and hold it until the
       merge point takes it. The token goes idle in that cycle and S0 may issue again in the same cycle.
     - header output register
     - merge request

S2 to S4 split the 24-bit age and its compare into 12-bit halves for timing. The age is taken at S2, three cycles
before the decision, which only delays a replay by three cycles.

Priorities at the macros are capture first, then S5's header read and renewal, then S0's timestamp read. Each macro
gets at most one access a cycle.

Stalls and cancel
~~~~~~~~~~~~~~~~~

These are the only stalls:

- S0 does not issue in a cycle with a capture.
- S5 waits a cycle when a capture takes the macros, and keeps its decision.
- S7 waits for the merge point, which takes a replay between two packets.

There is no bypass. A token only names a valid slot and a capture only takes a free one, so a read never meets a
write of the same slot.

A release cancels the token. When a slot is released in a cycle, by LGOOD, LRTY or S5 itself, a token that names the
slot (for LRTY, any token of that port) goes idle at the end of that cycle, whatever its stage. The compare uses the
released slot of the same cycle, not a registered copy. With a copy one cycle late, an LRTY that releases a slot while
its replay waits in S7 lets the replay out in the next cycle, behind the LRTY.

Two cases fall in one cycle:

- A release in the cycle in which S5 finds the same copy overdue wins. S5 then neither replays nor releases, since a
  second release would remove the next port entry.
- A replay that the merge point takes in the cycle in which its slot is released still goes out. It leaves ahead of
  the LRTY or LGOOD that released it, and the far end's receive filter drops it as a duplicate.

Timer
~~~~~

The time is a free-running 24-bit count of core cycles. Capture writes it with replays 0, and S5 writes the current
time with replays plus one when it issues a replay read. A copy is overdue when the current time minus its time,
modulo 2^24, is at least ``REPLAY_TIMEOUT``. A copy is therefore replayed ``REPLAY_LIMIT`` times, each at least
``REPLAY_TIMEOUT`` cycles after the one before, and released at the next timeout. A ``REPLAY_LIMIT`` of 0 releases a
copy at its first timeout without a replay. The upstream slice never replays, so it releases every copy at its first
timeout, whatever ``REPLAY_LIMIT`` holds. A resend of the port on its way can hold that release past the timeout.

The modulo compare goes wrong only for a copy whose age reaches 2^24 cycles (13.4 ms) without a release or a new
time. The scan reaches each port's oldest copy within a few cycles whenever S7 is not waiting, so in the downstream
slice that would need S7 to wait that long. In the upstream slice the hold on the release lasts as long as
``west_tx`` stays stalled behind a resend of the port. A copy held through a stall of 2^24 cycles or more looks new
again, and its release can then come up to about ``REPLAY_TIMEOUT`` cycles after the resend has left, unless the
host's LGOOD_n releases it first.

Local retry
~~~~~~~~~~~

The upstream slice answers the host's LBAD with its own LRTY and resends. The header store's writer stays at the
east end, with capture, and the new reader feeds the decapsulator's merge point at the west end, so the 128-bit read
data crosses the block through two register stages after the wrapper's output register. The stream path from
``east_rx`` to ``west_tx`` gets no new stage. The upstream slice adds these tables.

.. list-table::
   :header-rows: 1
   :widths: 18 22 24 18 18

   * - table
     - kind
     - contents
     - written by
     - read by
   * - copy numbers
     - flip-flops, 2 ports
     - a 10-bit forward number and merge number, and a queue of 8 forward numbers of copied packets, oldest first
     - capture pushes, merge point pops
     - merge point
   * - passed counts
     - 2 signed 5-bit registers
     - list entries from the head whose header packets have passed the merge point
     - merge point raises, release lowers
     - resend read
   * - pending retries
     - 2 flags
     - an LBAD waiting for its retry to start
     - LBAD decode
     - retry start
   * - retry
     - registers
     - running, port, LRTY taken, restart owed, offset of the next entry from the head, port of the last retry
       started
     - retry start, LRTY take, resend read, release
     - resend read, stream hold
   * - resend pipeline
     - registers
     - two read steps, the 128-bit read data in two register stages with their valid flags, and a flag for a resend
       that the merge point has taken and that has not yet left ``west_tx``
     - resend read, merge point, ``resend_left``
     - merge point, cancel compare, release hold

The passed count decides what a retry resends.

- Each forwarded upstream header packet of a port takes the port's next forward number at capture, two cycles after
  the filter's forward decision. A packet that gets a copy pushes its number onto the port's queue.
- Each stream header packet of the port that the merge point takes has the next merge number. When that number is
  at the head of the queue, the packet has a copy, the number is popped and the passed count rises.
- A release of port p's head lowers the count. It goes below zero when the overdue release takes a head whose packet
  has not passed the merge point, and that packet's pass brings it back to zero, so the count keeps naming the right
  entries. The resend read sees the count as zero while it is negative.
- A port has at most 4 copies, so 8 numbers are enough, and the upstream buffer holds fewer than 1024 header packets
  a port, so 10 bits tell the numbers apart. Numbers of packets without a copy are not queued, because a far end that
  breaks its credit limit can put many more header packets of a port in the buffer than the port has copies.
- A copy that finds its queue full, and a take at the merge point with no forwarded packet of the port outstanding,
  are counted in ``STORE_ERRORS``. A copy whose number is lost never raises the count.

A retry runs in the following steps.

- An LBAD of port p sets port p's pending flag. A pending retry starts in a cycle with no retry running and its port
  not held for low-power entry, so at the earliest in the cycle after the LBAD is decoded. When both ports' retries
  are pending and free to start, the port that did not start the last retry goes first, and port 0 after a core
  reset.
- The LRTY is owed first. It goes to the link responder, whose output register offers the adapter's own link
  commands to the merge point in this order: queued answers (LAU, LXU, LPMA), then the LRTY, then keepalives.
- Once the LRTY is taken, the resend read walks the list from the head, one resend at a time, up to the passed count.
  The offset of the next entry falls by one with each release of the head, and a resend whose copy is released
  before the merge point takes it is dropped.
- An empty list, or a passed count of zero, gives LRTY alone, and the retry ends in the cycle after the LRTY is taken.
  Otherwise it ends in the first cycle with no resend in flight, the offset at the passed count and no new LBAD of
  its port.

.. list-table::
   :header-rows: 1
   :widths: 10 50 20 20

   * - stage
     - work
     - reads
     - writes
   * - R0
     - With the LRTY taken, no restart owed, no resend in flight, the offset below the passed count, no capture in
       this cycle and ``west_tx_ready`` high in the cycle before, issue a header read of the slot at the head plus the
       offset.
     - port ring, passed count
     - header address
   * - R1
     - Header macro access.
     - header store
     -
   * - R2
     - Data in the wrapper's output register, at the macro.
     - header output register
     -
   * - R3
     - First register stage, on the way west.
     -
     -
   * - R4
     - Second register stage, at the merge point. Offer the resend, and hold it until the merge point takes it. The
       resend stays in flight until it has left ``west_tx``, and R0 may issue again in the cycle after its
       ``resend_left`` pulse.
     -
     - merge request

The copy already carries DL and its new CRC-5, so the stages only move it. The merge point marks the segment of a
resend, and the west packer carries the mark to the ``west_tx`` word that holds the resend's last byte. In the cycle
after that word is taken, the packer pulses ``resend_left``. A resend is in flight from R0 through the cycle of that
pulse, so one resend of the retry is on its way at a time, and the next read issues two cycles after the word is
taken at the earliest. A resend takes 4 cycles from R0 to its offer. With ``west_tx_ready`` high, resends therefore
leave about 10 cycles apart, and a retry of 4 copies takes about 40 cycles after the LRTY when nothing else waits.
The interface note gives the exact spacing. The read is timed for the wire from the east end to the merge point, not
for throughput.

The packer does not hold a resend's last byte for a follower, because the port's stream stays held until that byte
has left, so the resend's run ends there unless an item of its port already waits behind it. An LRTY has no such
exception. While a packet waits in the upstream buffer behind the hold, the packer keeps the LRTY back for what
follows it, and the LRTY leaves in the same run as the first resend.

At the merge point the adapter's own link commands go first, then the resends, then the stream, each only while its
port is between USB3 packets. The stream hold is registered from the retry's next state.

- From the LBAD until the LRTY is taken, the hold of port p is soft. Port p's new stream packets wait only while the
  other port has no packet in progress at the merge point. While it has one, they go on, since the rest of that packet,
  or a local link command ahead of the LRTY in the responder's register, may wait behind them. Header packets that
  pass then raise the passed count and are resent.
- A pending retry whose port is held for low-power entry does not hold the stream, so that the far end's LGO_Ux can
  reach the host, whose answer ends the hold.
- From the LRTY's take until the retry ends, the hold is firm. A held port's packet in progress always finishes.
- A running retry ignores the low-power hold. Its LRTY and resends go even when the hold begins after the start.

Stalls of the retry:

- R0 does not issue in a cycle with a capture. Capture keeps its priority at the header macro, and the retry never
  touches the timestamp macro.
- R0 does not issue before the ``resend_left`` pulse of the resend ahead of it has passed.
- R0 does not issue in the cycle after one with ``west_tx_ready`` low, so that a resend is not read into a stalled
  ``west_tx``. The hold on the overdue release does not need this wait. While R0 waits, no copy of the port is held,
  so the overdue release can take the oldest one, and a copy released before its read is skipped.
- From R4's offer through the ``resend_left`` pulse, S5 does not release the retrying port's oldest copy, whichever
  entry the resend carries. Between two resends the release is free for a few cycles only, so that copy can stay
  held until the last resend of the retry has left.
- The LRTY and R4 wait for the merge point.
- A pending retry waits for the running one to end and for its port's low-power hold to end.

Requests that meet:

- A release of the retrying port's head (LGOOD_n from west, or the overdue release at S5) lowers the offset. When the
  releases reach the entry being read, a resend from R0 to R4 that the merge point has not taken is dropped at the
  end of that cycle. A resend that the merge point has taken, in that cycle or before, still goes out and stays in
  flight until its pulse. The overdue release waits from the offer, and the host acknowledges a resend only after it
  has it, so in practice only the overdue release drops a resend, before its offer, and its packet then needs the end
  points' Recovery.
- An LBAD of the retrying port before its LRTY is taken has no effect, since that LRTY answers it. One during the
  resends owes a restart. The resend in flight finishes and leaves ``west_tx``, then the LRTY is owed again and the
  resends start again from the head, after the soft hold of the new LRTY.
- An LBAD of the other port during a retry sets its pending flag, and its retry starts in the cycle after the running
  one ends. A further LBAD of a port already pending has no other effect.
- Captures, LGOODs and overdue releases of either port go on during a retry. A new copy of the retrying port is not
  resent unless its packet passes the merge point before the LRTY.
- A core reset ends any retry and clears the pending flags, the resend pipeline, the passed counts and the copy
  numbers with the rest of the slice. An LBAD decoded in the first cycle after a core reset ends finds an empty list
  and gives LRTY alone, and the LBAD is forwarded east.

The regenerator model checks this pipeline at one port, with the merge point's grant standing for the other port's
items and the other port's retry as a state that its LBAD starts and a free input ends. The RTL departs from the
model in the points below, which the model does not check. The bench's retry runs cover the first four, except a
retry that meets a low-power hold, which no bench run drives. Of the last two, ``test=retry_stall`` covers resends
of a single copy behind a stalled ``west_tx``, ``test=retry_two_stalls`` a retry with two copies held through stalls
(design review row E1), and ``test=retry_lrty_follower`` an LRTY that waits in the packer for the first resend (row
E3).

- The model takes a snapshot of the list when the retry starts and holds the stream firmly from the LBAD. The RTL
  keeps no snapshot. It reads the live passed count and an offset from the head, holds the stream softly until the
  LRTY is taken and firmly after, and resends the header packets that passed in between.
- The model starts a retry in the LBAD's cycle and lets the resend read run ahead of the LRTY. The RTL starts it a
  cycle later, does not start it during the port's low-power hold, and reads only after the LRTY is taken.
- The model carries a copied flag with each header packet from the filter to the merge point. The RTL numbers the
  packets and queues the numbers of copied packets only, pushed at capture.
- The model restarts a retry at once on a second LBAD and drops the resend in flight. The RTL lets that resend go
  first.
- The model's packer holds one whole item and passes it on in the cycle the merge point takes it while ``west_tx``
  moves, and the hold on the overdue release ends when the item leaves. The RTL's packer joins a port's items into
  words, ends a run at a resend's last byte and keeps an LRTY back for its follower. Its ``resend_left`` pulse comes
  a cycle after the word is taken, so the hold lasts longer, and the next read issues a cycle after the pulse, where
  the model's read may issue in the cycle the item leaves.
- The packer sends ``resend_left`` with the port of ``west_tx_sent``, which the retry does not compare. Only the
  running retry has a resend in flight, and a retry does not end before the pulse of its last resend, so every pulse
  belongs to it. An assertion in the retry checks that a pulse comes only with a resend in flight.

Store error count
~~~~~~~~~~~~~~~~~

Ten flags feed ``STORE_ERRORS``. They are registered together, summed, and passed to the counter in the next cycle
as one increment of 0 to 10. Nothing waits, so every event reaches the register a fixed number of cycles after it is
raised. We sized the increment from the highest rates that the ports allow.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - flags
     - per cycle
     - limit
   * - refused capture, one a store
     - 2
     - a store captures at most one header packet a cycle
   * - LGOOD_n that releases no copy (west) or finds another HSN at the head (east)
     - 4
     - two link command starts a word on each side
   * - release at a timeout, one a store
     - 2
     - a scan decides at most once in 6 cycles
   * - full copy number queue, take at the merge point with nothing outstanding, one a port
     - 2
     - one capture and one take a cycle

The sustained rate follows from what each event needs.

- An LGOOD_n on an empty upstream list, or one that finds another HSN at the head of a downstream list, counts every
  time and leaves the list as it was, so the next one counts too. The host can send 8-byte LGOOD_n back to back, two
  a word, and the far end can send two tunneled ones a word. Four events a cycle can therefore go on without end.
- Every other event needs a header packet of its own. A 20-byte header packet never starts twice in a 16-byte word,
  and each side carries at most 0.8 of them a cycle. Downstream, a header packet raises at most one event (a refusal,
  or the release of its copy). Upstream it raises at most two (a copy that finds the queue full, and the copy's
  release). A take at the merge point with nothing outstanding needs more takes than forwarded packets, which only a
  fault gives.
- Per byte, an LGOOD_n raises one event in 8 and a header packet at most one in 10, so no mix of the two beats four a
  cycle for long. Above that rate come only short bursts, such as the releases of copies taken earlier.

Four a cycle sustained, with peaks of ten, is twice what the first counter took, so any waiting count overflows under
back-to-back LGOOD_n. The earlier count, clipped at 15, overflowed in the eighth such cycle and then lost two events
a cycle. Taking the whole sum each cycle removes the waiting count and its compare (4 flops) and widens
``store_errors`` to 4 bits (2 flops). The counter module's increment is 4 bits wide, and the other ten counters tie
the upper two bits to 0.
