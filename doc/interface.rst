Interface
=========

The adapter sits between the host controller's USB3 side (west) and the USB4 transport switch (east) of a two-port
host router. It carries USB3 link-layer traffic for two ports, tagged 0 and 1, at one 16-byte word per cycle in each
direction. Downstream traffic runs from west to east, upstream traffic from east to west. Configuration and status are
reached over an 8-bit register ring on its own clock.

This note gives what is seen at the ports and in the registers. Everything a testbench needs is here or in the
packet formats below. Unit structure, pipeline and physical design are in the plan.

Conventions
-----------

- A word is 16 bytes. Byte ``i`` of a word is ``data[8*i+7:8*i]``, and byte 0 is the first in the stream.
- On the east side a word has four lanes of 4 bytes. Lane ``j`` holds bytes ``4*j`` to ``4*j+3``.
- Multi-byte fields are little-endian unless a format says otherwise.
- Cycle counts are in ``clk`` cycles unless they name ``ring_clk``.
- Every input and output is registered at the block edge. An input is taken on the rising edge of its clock.
- Edges are counted from the change of an asynchronous input: edge 1 is the first rising edge of the clock after the
  change. An output that changes "at edge n" changes just after that edge, so a receiver sampling on the same clock
  first sees the new value at edge n + 1.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 1.25 GHz
   * - ``rst_n``
     - in
     - async
     - core reset, active low, at least 4 ``clk`` cycles
   * - ``west_rx_valid``
     - in
     - clk
     - a word is offered
   * - ``west_rx_ready``
     - out
     - clk
     - the adapter takes a word on an edge where valid and ready are both high
   * - ``west_rx_data[127:0]``
     - in
     - clk
     - bytes of the USB3 stream
   * - ``west_rx_be[15:0]``
     - in
     - clk
     - byte enables, contiguous from byte 0
   * - ``west_rx_sop``, ``west_rx_eop``
     - in
     - clk
     - first and last word of a burst
   * - ``west_rx_port``
     - in
     - clk
     - port tag of the word
   * - ``west_tx_valid``
     - out
     - clk
     - a word is offered to the host controller
   * - ``west_tx_ready``
     - in
     - clk
     - the host controller takes the word on an edge where valid and ready are both high
   * - ``west_tx_data[127:0]``, ``west_tx_be[15:0]``
     - out
     - clk
     - bytes and byte enables, contiguous from byte 0
   * - ``west_tx_sop``, ``west_tx_eop``, ``west_tx_port``
     - out
     - clk
     - first and last word of a run, and its port tag
   * - ``east_tx_valid``
     - out
     - clk
     - a tunneled word is sent to the switch
   * - ``east_tx_data[127:0]``
     - out
     - clk
     - tunneled stream
   * - ``east_tx_keep[3:0]``
     - out
     - clk
     - lanes that carry packet bytes, contiguous from lane 0
   * - ``east_tx_sof[3:0]``
     - out
     - clk
     - lanes in which a tunneled packet begins
   * - ``east_tx_credit``
     - in
     - clk
     - one pulse grants the adapter one word toward the switch
   * - ``east_rx_valid``, ``east_rx_data[127:0]``, ``east_rx_keep[3:0]``, ``east_rx_sof[3:0]``
     - in
     - clk
     - tunneled stream from the switch, with the same meaning as on ``east_tx``
   * - ``east_rx_credit``
     - out
     - clk
     - one pulse grants the switch one word toward the adapter
   * - ``ring_clk``
     - in
     -
     - register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - async
     - ring reset, active low, at least 4 ``ring_clk`` cycles
   * - ``ring_in[7:0]``, ``ring_out[7:0]``
     - in, out
     - ring_clk
     - register ring bytes
   * - ``sensor_alarm``
     - out
     - clk
     - thermal alarm
   * - ``scan_en``
     - in
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     -
     - scan test mode, 0 in functional mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     -
     - scan chains 0 to 15

USB3 stream on the west side
----------------------------

The west side carries the USB3 link layer's packets as bytes, with framing ordered sets given by the byte values of
their special symbols (Universal Serial Bus 3.2 Specification, chapter 6, table of special symbols, and chapter 7,
packet framing).

.. list-table::
   :header-rows: 1

   * - symbol
     - code
     - byte
   * - SHP
     - K27.7
     - ``0xFB``
   * - SDP
     - K28.2
     - ``0x5C``
   * - END
     - K29.7
     - ``0xFD``
   * - SLC
     - K30.7
     - ``0xFE``
   * - EPF
     - K23.7
     - ``0xF7``

Three packet kinds are carried. Lengths include framing.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - packet
     - bytes
     - layout
   * - link command (LC)
     - 8
     - SLC SLC SLC EPF, link command word (2 bytes), the same word again
   * - header packet (HP)
     - 20
     - SHP SHP SHP EPF, header (12 bytes), CRC-16 (2 bytes), link control word (2 bytes)
   * - data packet payload (DPP)
     - N + 12
     - SDP SDP SDP EPF, payload (N bytes, 0 to 1024), CRC-32 (4 bytes), END END END EPF

Header packet fields used by the adapter:

- Header byte 0, bits 4:0, is the packet type. ``01000`` is a data packet header (DPH).
- Header bytes 6 and 7 of a DPH hold the data length ``N`` of the DPP that follows it.
- The link control word holds the header sequence number (HSN) in bits 2:0 and a CRC-5 in bits 15:11. Bits 10:3
  are carried unchanged.

A link command word has its CRC-5 in bits 15:11, class in bits 10:9, type in bits 8:7, bits 6:4 zero and subtype in
bits 3:0 (Universal Serial Bus 3.2 Specification, section 7.2.2, link command definitions).

.. list-table::
   :header-rows: 1

   * - command
     - class
     - type
     - subtype
   * - LGOOD_n
     - 00
     - 00
     - ``0nnn``, n is the HSN acknowledged
   * - LCRD_x
     - 00
     - 01
     - ``00xx``, x is A to D
   * - LRTY
     - 00
     - 10
     - 0000
   * - LBAD
     - 00
     - 11
     - 0000
   * - LGO_U1, LGO_U2, LGO_U3
     - 01
     - 00
     - 0001, 0010, 0011
   * - LAU
     - 01
     - 01
     - 0000
   * - LXU
     - 01
     - 10
     - 0000
   * - LPMA
     - 01
     - 11
     - 0000
   * - LUP
     - 10
     - 00
     - 0000
   * - LDN
     - 10
     - 11
     - 0000

CRCs
----

Every check is computed bit-serially over its bytes in stream order, bit 0 of each byte first. For a register ``c``
of width ``w`` and a generator ``g`` (without its top term), each data bit ``d`` gives ``f = c[w-1] ^ d`` and then
``c = (c << 1) ^ (f ? g : 0)``, truncated to ``w`` bits. The USB3 checks send the inverted register with its highest
term first, so their field holds ``~c`` with its bit order reversed, written ``rev(~c)`` below (bit ``w-1`` of ``~c``
in bit 0 of the field). The HEC field holds ``c`` as it stands.

.. list-table::
   :header-rows: 1
   :widths: 10 24 12 12 10 32

   * - check
     - generator
     - ``g``
     - start
     - field
     - covers
   * - CRC-5
     - x^5 + x^2 + 1
     - ``0x05``
     - ``0x1F``
     - ``rev(~c)``
     - bits 10:0 of a link command or link control word, bit 0 first, with the field in bits 15:11
   * - CRC-16
     - x^16 + x^12 + x^3 + x + 1
     - ``0x100B``
     - ``0xFFFF``
     - ``rev(~c)``
     - the 12 header bytes of an HP, with the field sent low byte first
   * - CRC-32
     - IEEE 802.3
     - ``0x04C11DB7``
     - ``0xFFFFFFFF``
     - ``rev(~c)``
     - the N payload bytes of a DPP, with the field sent low byte first
   * - HEC
     - x^8 + x^2 + x + 1
     - ``0x07``
     - ``0x00``
     - ``c``
     - bytes 0 to 2 of a tunneled header

The USB3 checks are those of the Universal Serial Bus 3.2 Specification, section 7.2.1 (CRC-5, CRC-16 and CRC-32), and
the HEC is the USB4 Specification's transport layer header check. The values below follow from these definitions.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - check
     - input
     - result
   * - CRC-5
     - LGOOD_0
     - word ``0x1000``
   * - CRC-5
     - LRTY
     - word ``0x3900``
   * - CRC-5
     - LGO_U1
     - word ``0xBA01``
   * - CRC-5
     - LAU
     - word ``0xF280``
   * - CRC-5
     - LXU
     - word ``0x6B00``
   * - CRC-5
     - LUP
     - word ``0xB400``
   * - CRC-16
     - header bytes ``00`` to ``0B``
     - field ``0xC8E0``, sent ``E0 C8``
   * - CRC-32
     - payload "123456789" (bytes ``31`` to ``39``)
     - field ``0xCBF43926``, sent ``26 39 F4 CB``

West receive rules
------------------

- Words are grouped in bursts from ``west_rx_sop`` to ``west_rx_eop``. A one-word burst has both flags set. A burst
  belongs to one port, taken from ``west_rx_port`` of its first word. ``west_rx_valid`` may be low between the words
  of a burst.
- A burst starts with a packet at byte 0 and ends at a packet boundary. Packets follow each other with no gap.
  Byte enables are all set except in a burst's last word, where they are contiguous from byte 0.
- A DPH is followed at once by its DPP in the same burst.
- ``west_rx_ready`` is registered. It can fall at any time, and a word is taken only on an edge where
  ``west_rx_valid`` and ``west_rx_ready`` are both high. Byte enables are read only on a burst's last word.

A burst that breaks these rules is a framing error. The adapter counts it in ``DOWN_FRAMING_ERRORS`` and treats it as
follows.

- A packet start whose framing is not one of HPSTART, DPPSTART or LCSTART, or a DPPSTART that does not directly
  follow a DPH in the same burst: the rest of the burst is dropped. A DPH whose data length exceeds 1024 is forwarded,
  and the rest of the burst after it is dropped.
- A burst that ends inside a packet: the tunneled packet in progress is completed on the east side with zero bytes to
  its length, so the tunneled stream stays whole. For a DPP that is its current chunk, and no later chunk is sent. A cut
  right after DPPSTART sends the whole first chunk as zero bytes, and a cut exactly at a later chunk boundary sends no
  further chunk. A start whose framing is cut sends nothing, and a cut header packet or link command raises no other
  count.
- A DPH followed by anything but a DPP, or at the end of its burst, is forwarded and counted.
- Each occurrence counts once: a bad end framing, a cut, a DPH without its DPP, a run of words outside a burst (up to
  its ``eop`` or the next ``sop``), and a new burst while one is still open. The new burst cuts the open one and counts
  once, whatever the cut leaves open (a cut packet, a DPH without its DPP, a DPP cut in its CRC-32 or end framing). It
  is not counted when the open burst is already being dropped after a framing error.
- A DPP whose last four bytes are not END END END EPF is forwarded, since the end framing is not carried.

West transmit rules
-------------------

- The adapter sends runs of words. A run belongs to one port, its first word has ``west_tx_sop`` and its last
  ``west_tx_eop`` (both on a one-word run). Byte enables are contiguous from byte 0 and any word may be partial.
- A run can end at any byte, because upstream data of the two ports may arrive interleaved a tunneled packet at a time.
  The host controller joins the runs of each port in order. Within a port, bytes are sent in the order of the
  USB3 stream, and a run never mixes ports.
- A run ends when the adapter holds no further byte of that port past its buffer, or when a packet of the other
  port is next. A full word whose follower is not yet known is held until it is, so that ``eop`` is never missed.
  A gap of a few cycles in the east input can therefore split a run.
- A run also ends at the last byte of a resend when no byte of its port is ready to follow. The retry holds the
  port's stream until that byte has left, so the run does not wait for it.
- ``west_tx_valid`` stays high, with data and flags unchanged, until the word is taken. ``west_tx_ready`` can change in
  any cycle.

Tunneled stream on the east side
--------------------------------

A tunneled packet is a 4-byte header followed by its payload, padded with zero bytes to a multiple of 4 (USB4
Specification, transport layer packet format, and its chapter on USB3 tunneling).

.. list-table::
   :header-rows: 1

   * - header byte
     - bits
     - field
   * - 0
     - 7
     - zero
   * - 0
     - 6:0
     - HopID
   * - 1
     - 7:4
     - PDF, the protocol-defined field
   * - 1
     - 3:0
     - zero
   * - 2
     - 7:0
     - length of the payload in bytes, padding excluded; 0 means 256
   * - 3
     - 7:0
     - HEC over bytes 0 to 2

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - PDF
     - packet
     - payload
   * - ``0001``
     - link command
     - the 4 bytes that follow LCSTART
   * - ``0010``
     - header packet
     - the 16 bytes that follow HPSTART
   * - ``01SE``
     - data chunk
     - a piece of a DPP's payload and CRC-32, up to 256 bytes. ``S`` marks the first chunk of a DPP and ``E`` the last.

A DPP of N payload bytes becomes N + 4 bytes of payload and CRC-32, cut into chunks of 256 bytes with a shorter last
chunk. A 1024-byte payload takes five chunks. Framing is removed and is regenerated by the receiving adapter. Other
PDF values are not sent, and are dropped on receipt.

Rules on both east ports:

- Tunneled packets are packed on lane boundaries across words, with no gap.
- ``keep`` marks the lanes that carry packet bytes or padding, contiguous from lane 0. A word with fewer than four
  lanes ends at a packet boundary, and the next word starts with a packet at lane 0.
- ``sof[j]`` is set when a packet begins in lane ``j``. ``sof`` is a subset of ``keep``.
- ``east_tx`` sends one word per credit. Credits count words, whatever their ``keep``.

HopID and ports:

- Downstream, a packet of port ``p`` is sent with the HopID in ``HOPID`` for that port.
- Upstream, a packet whose HopID equals port 0's or port 1's is delivered to that port. Any other HopID is dropped and
  counted in ``UP_DROPPED``. So is a link command whose length is not 4, and a header packet whose length is not 16.
  Bits 3:0 of header byte 1 are not checked.
- A word whose ``keep`` ends inside a packet still owes the packet its missing lanes. They are taken as zero bytes,
  and the packet runs its full length.
- A DPP's CRC-32 is checked only when its first chunk (``S``) was received. Downstream it is checked only when the
  whole payload and CRC are in the burst.

Credits
-------

- ``east_tx``: the adapter holds a count of granted words, raised by each ``east_tx_credit`` pulse and lowered by each
  word sent. It never sends without a credit. The count is 0 after a core reset, and at most 2047.
- ``east_rx``: the adapter grants the switch 1024 words, the size of its upstream buffer. After a core reset it pulses
  ``east_rx_credit`` in 1024 consecutive cycles, and after that once for each word that leaves its upstream buffer.
  Grants owed are queued and sent one a cycle. A word that arrives without a credit is dropped and counted in
  ``UP_DROPPED``.
- ``rst_n`` also resets the switch's port for this adapter, so both ends clear their credits together.

Link command handling
---------------------

Every link command with a good CRC-5 and two equal copies of its word is handled as in this table, in each
direction. A link command whose CRC-5 fails, or whose copies differ, is counted as a CRC-5 error and forwarded
unchanged, and takes no other part.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - command
     - downstream (west in)
     - upstream (east in)
   * - LGOOD_n
     - forwarded; releases the port's oldest upstream copy if its HSN is n
     - forwarded; releases the port's oldest downstream copy if its HSN is n; n becomes the port's last acknowledged
       HSN
   * - LBAD
     - forwarded; starts the port's local retry, LRTY and resends on ``west_tx``
     - forwarded
   * - LRTY
     - forwarded; releases every downstream copy of the port
     - consumed, since the host has had the adapter's own LRTY
   * - LCRD_x
     - forwarded
     - forwarded
   * - LGO_U1, LGO_U2, LGO_U3
     - forwarded, and answered locally with LAU or LXU
     - forwarded and not answered; the port's ``west_tx`` is held until the host answers
   * - LAU
     - forwarded; if the port is held, answered locally with LPMA and the hold ends
     - dropped, since the adapter has answered already
   * - LXU
     - forwarded; ends the hold
     - dropped
   * - LPMA
     - consumed, since it completes a handshake that the adapter answered
     - dropped
   * - LUP, LDN
     - consumed
     - consumed
   * - any other word
     - forwarded
     - forwarded

- The local answer to LGO_Ux on port ``p`` is LAU when bit ``x - 1`` of port ``p``'s field in ``LP_POLICY`` is set
  (bit 0 for U1), else LXU.
  A link command never goes inside another USB3 packet of its port, and a data packet with its header is one packet
  here. So the answer waits for the end of the packet of port ``p`` in progress on ``west_tx``. Answers and LPMAs of
  both ports leave in the order of their requests, and an item offered to the merge point, a keepalive included,
  stays there until its own port is between packets. While the far end sends without pauses, the answer is sent
  within 480 cycles of the LGO_Ux's last byte being taken, not counting cycles in which ``west_tx_ready`` is low.

  The host's PM_LC_TIMER takes its link to Recovery when no LAU or LXU has arrived 3 us after its LGO_Ux (Universal
  Serial Bus 3.0 Specification, section 7.2.4.2.1). The bound above is 384 ns, about an eighth of that, which leaves the
  rest to the host controller. It is derived from the worst interleave as follows.

  - The longest packet of a port is a DPH with a DPP of 1036 bytes. Tunneled, it is six packets of 5, 65, 65, 65,
    65 and 2 lanes, 267 lanes in all.
  - The far end may send one tunneled packet of the other port between each two of them. Five packets of one port
    in a row hold at most 265 lanes, because a DPP has at most four full chunks and a DPH stands between two DPPs.
  - The merge point passes one east word a cycle. The packet's span there, from its first lane to its last, covers
    at most 134 words, the 532 lanes and up to three lanes of the packet before it. Each of the 10 port changes
    inside the span can cost one more cycle for a word that holds both ports and one for the run that the packer
    starts. Each of the two DPPs that can end in it can cost one more, since DPPEND makes a word of 20 bytes. That
    gives 156 cycles.
  - At most two items can be ahead of the answer, each waiting for a packet of its own port: an item already on
    offer, such as a keepalive, and the other port's answer or LPMA, since the host has one LGO_Ux outstanding a
    port. Each item takes one cycle at the merge point.
  - The pipelines from ``west_rx`` to the merge point and from there to ``west_tx`` take 10 cycles.

  So the answer comes within 10 + 3 x 156 + 2 = 480 cycles.

- The host keeps at most one LGO_Ux outstanding on a port until it has the answer, as the USB3 link layer does.
  The adapter holds up to four answers or LPMAs for both ports together. An LGO_Ux that arrives while four are
  waiting is forwarded and gets no local answer.
- A port is held for low-power entry from the LGO_Ux that arrives from east until the host's answer is decoded. An
  LXU ends the hold at once. An LAU queues an LPMA, and the hold ends when the LPMA is sent, so it is the port's next
  link command. The device that sent LGO_Ux sends nothing more on that port until it has the answer (Universal
  Serial Bus 3.2 Specification, section 7.2.4.2, low-power entry), so the hold covers the port's keepalives and the
  start of its local retry, the only other items that could reach the host then. A retry that has already started
  goes on, as the next section states. The other port goes on.
- The hold does not hold back the answer to an LGO_Ux from the host, which is sent as usual, since the host's own
  timer runs. When the two ends' requests cross, each gets the other's answer and the partners resolve it by their
  own rules. The protocol models leave crossing requests out.
- Keepalives are regenerated on the west side. When no word of port ``p`` has been sent on ``west_tx`` for
  ``KEEPALIVE`` cycles, and the port is not held, the adapter sends an LUP on port ``p`` within 100 further cycles,
  not counting cycles in which ``west_tx_ready`` is low. ``KEEPALIVE`` of 0 turns this off. After a ``west_tx`` stall
  of several ``KEEPALIVE`` intervals, several LUPs of a port may follow one another.
- The adapter never answers for the far end.
- An LBAD from the host starts a local retry of its port, as the next section states, and still goes east. The far
  end then runs its own retry. Its LRTY is dropped, and its resends meet the receive filter.
- Link commands that the table drops or consumes on their way west (LRTY, LAU, LXU, LPMA, LUP and LDN from east) are
  not counted in ``UP_DROPPED``.

Header packets in flight
------------------------

A header packet is copied into the store of its direction as it is forwarded when its CRC-16 and the CRC-5 of its
link control word are both good. A packet that fails either check is forwarded without a copy. Every copy is stored
with DL (bit 9 of the link control word) set and its CRC-5 recomputed, so every replay and every resend carries DL.
The rules are settled in the plan's protocol model section, and the upstream pipeline in its regenerator section.

Downstream copies:

- A header packet of port ``p`` is copied only when its HSN is past the port's last acknowledged HSN, that is, when
  (HSN minus last acknowledged HSN minus 1) modulo 8 is below 4. The last acknowledged HSN is the n of the port's last
  LGOOD_n from east, 7 after a core reset. The host's resend of a packet whose LGOOD_n has already gone west thus gets
  no copy.
- Downstream copies are released by an LGOOD_n from east for the oldest copy of the port, and all at once by an LRTY
  from west.
- Only the oldest copy of a port is replayed, when it has been unacknowledged for ``REPLAY_TIMEOUT`` cycles. A copy
  whose replays have reached or passed ``REPLAY_LIMIT``, also after the limit is lowered, is released at its next
  timeout instead and counted in ``STORE_ERRORS``.

Upstream copies and the local retry:

- Upstream copies are released only by an LGOOD_n from west for the oldest copy of the port. An upstream copy still
  held after ``REPLAY_TIMEOUT`` is released at that timeout and counted in ``STORE_ERRORS``, because the host's
  LGOOD_n is overdue, and so that a lost LGOOD_n cannot keep the port's list full. Upstream copies are never sent on a
  timer, since every needless replay would reach the host as a duplicate.
- An LBAD of port ``p`` from west starts a local retry. The adapter sends LRTY on ``west_tx`` port ``p``, then
  again every copy still held of a header packet of port ``p`` that appeared on ``west_tx`` ahead of that LRTY, in
  HSN order, each with DL set, its CRC-5 recomputed and no DPP after a DPH. Which packets precede the LRTY depends on
  when the LBAD is decoded and on the traffic until the LRTY goes, and the rule holds in every case. A header packet
  that appears after the LRTY is not resent and follows the resends from the stream, once.
- One retry runs at a time. A retry starts at the earliest in the cycle after its LBAD is decoded, and only while no
  other retry runs and its port is not held for low-power entry. A retry that waits for the hold to end does not
  hold its port's stream, so the LGO_Ux that the host must answer can reach it. Once started, a retry ignores the
  hold, and its LRTY and resends go even if the hold begins during the retry.
- The port's stream is held softly from the LBAD until the LRTY leaves. Stream packets of port ``p`` then wait only
  while the other port has no packet in progress on ``west_tx``. While it has one, they go on, because the rest of
  that packet, or a local link command queued ahead of the LRTY, may wait behind them. Header packets of port ``p``
  that appear in that window precede the LRTY and are resent behind it.
- Between the LRTY and the last resend, no stream packet of port ``p`` appears on ``west_tx``. Port ``p``'s local
  answers and keepalives may still go, and the other port's traffic goes on. The LRTY and the resends enter between
  two USB3 packets of the port.
- The adapter's own link commands leave in this order: queued answers (LAU, LXU, LPMA) in the order of their requests,
  then the LRTY, then keepalives. At the merge they go ahead of resends, and resends ahead of the stream.
- One resend is on its way at a time. A resend counts as sent once the ``west_tx`` word that holds its last byte has
  been taken, and only then is the next one read. The retry and the hold of its port's stream also end only after
  the last resend has been taken in this way.
- With ``west_tx_ready`` high and no packet waiting behind the hold, the first resend begins on ``west_tx`` 5 cycles
  after the LRTY's word is taken, and each further one 9 cycles after the word that ends the one before, so resends
  leave about 10 cycles apart. Each upstream capture in the way adds a cycle, and after a cycle with
  ``west_tx_ready`` low the next read waits a cycle.
- While a packet waits in the upstream buffer behind a stream hold, as when the far end goes on sending after the
  LBAD, the adapter holds the LRTY back for what follows it, as for any run. The LRTY then leaves in the same run as
  the first resend, directly ahead of it. With the LRTY at byte 0, one word carries the LRTY and the resend's first 8
  bytes, and the next word carries its last 12. An LRTY with nothing to resend waits in the same way for the next
  item after the retry.
- From the cycle a resend is offered at the merge until its last byte has left ``west_tx``, the overdue release of
  its port's oldest copy waits, whichever copy the resend carries. A resend that has been offered therefore appears
  on ``west_tx`` with its copy still held, however long ``west_tx_ready`` stays low.
- Between two resends the overdue release is free for a few cycles only, so the oldest copy can stay held until the
  last resend of the retry has left, and a restart's resends hold it again. A copy that is overdue when the word that
  ends a resend is taken is released within 14 cycles after that word, one more for each upstream capture in that
  time, unless a further resend of its port is offered first. The release is counted in ``STORE_ERRORS`` as usual.
  An LGOOD_n from west that arrives while the copy is held releases it as usual, and nothing is counted.
- An LBAD with nothing to resend (an empty list, no copy that has appeared on ``west_tx``, or the first cycle after a
  core reset) gives LRTY alone.
- Upstream header packets pass a receive filter per port. A header packet is forwarded west only when its HSN is the
  expected one. Any other is dropped and counted in ``UP_DROPPED``. The expected HSN, 0 after a core reset, moves on
  with each forwarded header packet whose CRC-16 and link control CRC-5 are both good, which are the packets that get
  a copy. An LBAD from west does not change it, so the far end's resends after the forwarded LBAD are dropped, except
  the resend of a packet forwarded with a bad CRC-16 or a bad CRC-5, which passes. The data chunks that follow a
  dropped DPH are still forwarded.
- An LGOOD_n from east that finds the port's downstream list empty releases nothing and is not counted. One that finds
  a copy of another HSN at the head is counted in ``STORE_ERRORS``. The far end's local retry can acknowledge a packet
  while the host's LRTY has emptied the list and its resends are on the way, so the first case is normal. An LGOOD_n
  from west that releases no upstream copy is counted in either case.
- Each forwarded upstream header packet of a port takes the next 10-bit number, and the numbers of the packets that
  got a copy wait in a queue of 8 a port until their packets pass the merge point. A copy that finds its port's queue
  full is counted in ``STORE_ERRORS`` and is never counted as having passed the merge point. A stream header packet
  that reaches the merge point with no forwarded header packet of its port outstanding is counted too.

Outcomes where requests meet:

- LGOOD_n from east against a capture of its port, which meet on the last acknowledged HSN: a header packet whose
  last word ``west_rx`` takes at edge N is judged against an LGOOD_n whose payload ``east_rx`` takes at edge N + 1 or
  earlier, and not against one taken later.
- Capture against replay on one slot: a slot that holds a copy is never reused. Each port takes the 128 slots of its
  own half of the store in turn, and copies leave only from the oldest end, so the next slot is always free. When the
  port's list of 4 is full, the header packet is forwarded without a copy and counted in ``STORE_ERRORS``.
- An acknowledgment against the scan of the same slot: an acknowledged copy is never replayed, even when its LGOOD_n
  or an LRTY arrives in the cycle that the scan finds it overdue or while its replay waits at the merge point.
- LBAD against a capture: a header packet of port ``p`` captured after the LBAD's cycle is resent only if it appears
  on ``west_tx`` ahead of the LRTY. Otherwise it appears after the resends, once. A capture of either port keeps the
  header store in its cycle, and the resend read waits a cycle, which only delays the resends.
- LGOOD_n from west during a retry releases the oldest copy as usual. A copy released before its resend is offered,
  which only the overdue release can do, is not resent, and a resend of it already read is dropped. A resend that the
  merge takes in the cycle its copy is released still goes out.
- A second LBAD of port ``p`` before its LRTY has left has no effect of its own, since that LRTY answers it. One decoded
  during the resends restarts the retry once the resend on its way has left ``west_tx``. LRTY is sent again, then
  every copy still held of a packet that appeared ahead of the new LRTY, from the oldest. The resend that was on its
  way and those sent before reach the host ahead of the new LRTY, and the host drops them.
- An LBAD of the other port during a retry waits, and its retry starts in the cycle after the running one ends. Its
  port's stream is held softly from its own LBAD on, unless the port is held for low-power entry. When retries of both
  ports wait to start, the port that did not start the last retry goes first, so port 0 goes first after a core reset.
- A core reset ends any retry and clears the copies, the lists, the copy numbers and the waiting LBADs. An LBAD
  decoded in the first cycle after a core reset ends gives LRTY alone and is forwarded east.
- Replays, local link commands and resends enter the streams a packet at a time, never inside another packet. A
  downstream replay waits for the end of the USB3 packet being encapsulated. Upstream, an item for the other port ends
  the current run and starts a new one.

Latency and throughput
----------------------

- Latency is counted from the cycle in which a packet's first byte is taken at one edge to the cycle in which its last
  byte is presented at the other, with buffers empty and credits available. A 20-byte header packet takes at most 12
  cycles each way.
- With both sources offering more than the adapter can carry, the east edge carries one full word every cycle in each
  direction (160 Gbps at 1.25 GHz), as long as the tunneled stream is at least as long as the USB3 stream. That holds
  for bulk traffic of 1024-byte payloads. A source that sends a one-word burst holding a lone link command offers 8
  bytes in that cycle, not 16. The skid FIFO joins such a word to a short burst end ahead of it, and the lane packer
  keeps a word in reserve, so the workload's mix of bulk bursts and link commands keeps every east cycle full. Other
  sequences of short words, listed in the plan, can still leave an east word empty. The adapter never stalls a
  full-rate east stream of its own making.
- On the west receive side, bulk traffic of 1024-byte payloads is then taken at 1056/1068 of a word a cycle, about
  158 Gbps, because each payload needs five tunneled headers.
- Header packets or link commands that alternate between ports one at a time on ``west_rx`` take one burst each. The
  rate measured for that case is given in the plan.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - event
     - core reset (``rst_n`` low)
     - ring reset (``ring_rst_n`` low)
   * - takes effect
     - outputs change to their reset state at edge 3 after ``rst_n`` falls
     - ``ring_out`` changes to idle at edge 3 after ``ring_rst_n`` falls
   * - during reset
     - ``west_rx_ready``, ``west_tx_valid``, ``east_tx_valid``, ``east_rx_credit`` and ``sensor_alarm`` are low;
       buffers, stores, credits, counters and registers are cleared to their reset values
     - ``ring_out`` is idle (``0x00``); a request in progress is lost without a response
   * - other domain
     - the ring keeps running; a ring access that is pending, or arrives during the reset or while the reset is
       still reported to the ring, ends with status ``0x04``
     - the core keeps running on its current configuration
   * - ends
     - the core leaves reset at edge 2 after ``rst_n`` rises; ``west_rx_ready`` rises at edge 3, and the 1024 credit
       pulses start at edge 3
     - the ring side leaves reset at edge 2 after ``ring_rst_n`` rises; a request whose first byte ``ring_in``
       carries at edge 3 or later is served

A core reset however short is reported to the ring domain. The core sets a flag in reset and serves no ring request
while it is set. It clears the flag only after the ring's acknowledgement of the report has been seen low and then
high since the reset, which takes a full round trip of this reset's report. While ``ring_rst_n`` is low, the ring's
request and acknowledgement are held low ahead of the core's synchroniser, so the core sees neither. No request made
of the ring side's power-up state is therefore served, whichever reset ends first, and a request pending across a
core reset is never served twice or answered with reset values as good data.

A 4-cycle core reset is reported to the ring until 4.1 to 4.8 ``ring_clk`` cycles after ``rst_n`` rises. A core reset
long enough for the ring to acknowledge it before it ends leaves the acknowledgement high, which the core does not
take as the end. The report then stays up until the reset ends, drops for about 3 ``ring_clk`` cycles while the
acknowledgement falls, and is up again for about 3 more, until 7.2 to 8.2 ``ring_clk`` cycles after ``rst_n`` rises.

Register ring
-------------

The ring carries bytes on ``ring_clk``. ``0x00`` is idle. A frame is 7 bytes on consecutive cycles.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - bit 7 set (frame start), bits 6:5 operation (01 read, 10 write, 11 response), bits 4:0 node
   * - 1
     - register address
   * - 2 to 5
     - data, least significant byte first (zero in a read request)
   * - 6
     - status, zero in a request
   
- This adapter is node 1. Frames for other nodes, responses, and frames with operation 00 pass from ``ring_in`` to
  ``ring_out`` unchanged. A byte taken from ``ring_in`` at edge n changes ``ring_out`` at edge n + 1, since both
  the input and the output are registered.
- A request for node 1 is taken off the ring, and idle is sent in its place. The response (operation 11, node 1, the
  same address, the read data or the written data, and a status) starts on ``ring_out`` within 12 ``ring_clk`` cycles
  of the request's last byte.
- The ring master has one request outstanding at a time, and ``ring_in`` is idle while the response is being sent.
  A request for node 1 that arrives while another is being served is taken off the ring and gets no response.
- A write's response echoes the written data, except with status ``0x04``, which carries zero data, and the write
  then has no effect. A read of an unknown address returns zero data with status ``0x02``, and a read that ends with
  status ``0x04`` also returns zero data.
- A core reset that has just ended is reported to the ring for up to about 9 ``ring_clk`` cycles after it ends, and
  an access completing in that time gets ``0x04``.

Status values: ``0x01`` done, ``0x02`` no such register, ``0x04`` core in reset.

Registers
---------

Registers are 32 bits wide and live in the core domain. Reserved bits read as zero. A write to a read-only register
is ignored and reports ``0x01``.

.. list-table::
   :header-rows: 1
   :widths: 10 24 8 14 44

   * - address
     - name
     - access
     - reset
     - fields
   * - ``0x00``
     - ``ID``
     - RO
     - ``0x55330001``
     - block identity
   * - ``0x04``
     - ``LP_POLICY``
     - RW
     - 0
     - bits 2:0 port 0 accepts U1, U2, U3; bits 6:4 port 1
   * - ``0x08``
     - ``HOPID``
     - RW
     - ``0x00000908``
     - bits 6:0 port 0 HopID, bits 14:8 port 1 HopID
   * - ``0x0C``
     - ``KEEPALIVE``
     - RW
     - 8192
     - bits 19:0 idle cycles before an LUP
   * - ``0x10``
     - ``REPLAY``
     - RW
     - ``0x03001000``
     - bits 23:0 ``REPLAY_TIMEOUT`` in cycles, bits 27:24 ``REPLAY_LIMIT``
   * - ``0x14``
     - ``SENSOR``
     - RW
     - ``0x03FF0400``
     - bits 15:0 cycles between sensor samples (0 stops sampling), bits 25:16 alarm threshold
   * - ``0x18``
     - ``SENSOR_CODE``
     - RO
     - 0
     - bits 9:0 last code, bit 16 a code has been taken
   * - ``0x20``
     - ``DOWN_CRC5_ERRORS``
     - RC
     - 0
     - bits 15:0
   * - ``0x24``
     - ``DOWN_CRC16_ERRORS``
     - RC
     - 0
     - bits 15:0
   * - ``0x28``
     - ``DOWN_CRC32_ERRORS``
     - RC
     - 0
     - bits 15:0
   * - ``0x2C``
     - ``DOWN_FRAMING_ERRORS``
     - RC
     - 0
     - bits 15:0
   * - ``0x30``
     - ``UP_HEC_ERRORS``
     - RC
     - 0
     - bits 15:0
   * - ``0x34``
     - ``UP_CRC5_ERRORS``
     - RC
     - 0
     - bits 15:0
   * - ``0x38``
     - ``UP_CRC16_ERRORS``
     - RC
     - 0
     - bits 15:0
   * - ``0x3C``
     - ``UP_CRC32_ERRORS``
     - RC
     - 0
     - bits 15:0
   * - ``0x40``
     - ``UP_DROPPED``
     - RC
     - 0
     - bits 15:0, packets dropped for an unknown HopID or PDF or by the receive filter, and words without a credit,
       but not the link commands that the handling table drops or consumes
   * - ``0x44``
     - ``REPLAYS``
     - RC
     - 0
     - bits 15:0, header packets sent again into the tunnel
   * - ``0x48``
     - ``STORE_ERRORS``
     - RC
     - 0
     - bits 15:0, the events in the next table

``STORE_ERRORS`` counts one for each of these events, in either port.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - store
     - event
   * - downstream
     - A header packet with good CRC-16 and CRC-5, past the last acknowledged HSN, finds its port's list of 4 full
       and goes without a copy.
   * - downstream
     - A copy is released at a timeout instead of being replayed.
   * - downstream
     - An LGOOD_n from east finds a copy of another HSN at the head of the port's list. One that finds the list empty
       is not counted.
   * - upstream
     - A forwarded header packet with good CRC-16 and CRC-5 finds its port's list of 4 full and goes without a copy.
   * - upstream
     - A copy is released at its ``REPLAY_TIMEOUT`` without a resend.
   * - upstream
     - An LGOOD_n from west releases no copy, because the port's list is empty or holds a copy of another HSN at its
       head.
   * - upstream
     - A copy finds its port's queue of 8 copy numbers full.
   * - upstream
     - A stream header packet reaches the merge point with no forwarded header packet of its port outstanding.

``STORE_ERRORS`` counts every one of these events, at any rate that the ports allow, until it saturates. Up to ten
can fall in one cycle, and back-to-back LGOOD_n on both sides raise four a cycle for as long as they last. Each event
is in the count from a fixed edge. For an event raised by a packet, the edge is counted from edge N, at which
``west_rx`` or ``east_rx`` takes the last word of that packet.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - event
     - in the count after
   * - An LGOOD_n from east finds a copy of another HSN at the head.
     - edge N + 5
   * - An LGOOD_n from west releases no copy.
     - edge N + 6
   * - A header packet from either side goes without a copy.
     - edge N + 6
   * - A copy finds its port's queue of copy numbers full.
     - edge N + 7
   * - A copy is released at a timeout.
     - the third edge after the release
   * - A stream header packet reaches the merge point with no forwarded header packet of its port outstanding.
     - the fourth edge after the merge point takes it

A header packet is captured in the cycle that ends at edge N + 4, and its copy becomes overdue ``REPLAY_TIMEOUT``
cycles after that or after its last replay read. The scan releases an overdue copy within 14 cycles. Each capture
into the same store in that time adds at most one cycle. Downstream, a replay of the other port's copy in that time
adds 2 cycles and every cycle in which the replay waits at the merge point. Upstream, the oldest copy of a port also
waits while a resend of that port is on its way, as the local retry's rules state.

RC counters saturate at ``0xFFFF`` and are cleared only by a write or a core reset. A read returns the register as it
stands after the third ``clk`` edge that follows ``ring_clk`` edge e + 2, where edge e takes the request's last byte.
A write takes effect at the fourth ``clk`` edge that follows ``ring_clk`` edge e + 2.
CRC errors are counted for every packet checked, including an upstream header packet that the receive filter then
drops. Every counter but ``STORE_ERRORS`` counts at most two events a word. ``UP_HEC_ERRORS`` counts failed headers
and ``sof`` bits inside packets. A write of any value clears one. When a clear and an event fall in the same core
cycle, the clear wins and the counter reads 0 afterwards. For ``STORE_ERRORS`` the event's cycle is the one that ends
at the edge given in the table above. Each error is counted once, where it is first seen, so a packet with a bad CRC-5
in both of its words counts once.

Thermal sensor
--------------

The controller sends the sensor a one-cycle sample request every ``SENSOR`` interval and takes the code that comes
back with ``valid``. A new interval takes effect at once. ``SENSOR_CODE`` is cleared only by a core reset.
``sensor_alarm`` is high while the sensor's own alarm is high, or while the last code taken is at or above the alarm
threshold. The sensor answers a request within 64 cycles.

Scan
----

In functional mode ``scan_en`` and ``scan_mode`` are 0. ``scan_mode`` at 1 makes both synchronised resets follow
their ports directly. ``scan_en`` at 1 shifts 16 chains from ``scan_in`` to ``scan_out``. Chains 0 to 14 hold the
``clk`` domain and chain 15 the ``ring_clk`` domain. The scan flops have an inverting output, so a chain inverts
when it holds an odd number of flops. ``scan_out`` is low in the RTL, before chains are stitched.
