Verification
============

The adapter is verified at its ports by one self-checking bench, ``usb3_adapter_tb``. Its reference model was written
from the interface note and the protocol model section of the plan, before the RTL, and it predicts every packet at
every output. The bench never looks inside the design. It runs in Verilator for sign-off and in the simulator for
four-state runs, from the same files.

Bench
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``tb/usb3_adapter_tb.sv``
     - clocks (``clk`` from ``+period_ns``, ``ring_clk`` at 10 ns off the core edges), resets, the design, the test
       sequences, the watchdog and the checks on outputs during reset
   * - ``tb/west_host.sv``
     - the host controller: bursts per port on ``west_rx``, bursts without ``eop`` and words outside a burst, and a
       ``west_tx`` sink with ready drops, run and byte enable checks, keepalive bounds, and the host's answers
       (LGOOD_n, LAU or LXU, LPMA)
   * - ``tb/transport_switch.sv``
     - the switch and the far end: an ``east_tx`` sink that grants 1024 credits after reset and one per word and checks
       lanes, ``keep``, ``sof`` and padding; an ``east_rx`` source that sends only with credits, tunnels each packet
       of the USB3 bytes it is given (a DPH and its DPP stay together), can set ``sof`` on lanes inside a packet and
       interleave the ports a tunneled packet at a time; far-end answers to LGO_Ux and header packets. After its own
       LGO_Ux the far end sends nothing more on that port until the host's LAU or LXU has come out of ``east_tx``, as
       a USB3 link partner does in low-power entry. The source can also send words lane by lane with their own
       ``keep`` and ``sof``, and then gives the model each packet with the lanes outside ``keep`` as zero bytes, which
       is how the adapter must take them.
   * - ``tb/ring_master.sv``
     - the ring master, one request at a time, with a response bound of 12 ``ring_clk`` cycles, checks that a write's
       response echoes its data and that a read's response beside status 0x02 or 0x04 carries zero, and a monitor of
       every frame on ``ring_out``
   * - ``tb/usb3_bench_pkg.sv``
     - the packet builder (CRC-5, CRC-16, CRC-32 and HEC by the interface note's bit-serial rule, link commands,
       header packets, DPPs, tunneled packets and chunking) and the ring mailbox
   * - ``tb/usb3_traffic.sv``
     - traffic generation with HSNs in sequence per port and direction and a unique tag in each header
   * - ``tb/usb3_adapter_model.sv``
     - the reference model
   * - ``tb/sensor_stimulus_pkg.sv``, ``tb/models/thermal_sensor_model.sv``
     - the sensor's behavioural model, which answers each sample after ``delay`` cycles (1 to 64) with the code and
       alarm held in the package

The model works at packet level. A burst is parsed when the source begins it, so the expected tunneled stream on
``east_tx`` follows the order of ``west_rx``, with framing errors, cuts and the link command table applied. A
tunneled packet is decapsulated when the switch sends its last lane, and the expected USB3 stream of each port is
kept apart. Events that depend on time (captures into the header store, LGOOD_n, LBAD, LRTY, LAU and LXU) act at the
edge at which the adapter takes the word holding the packet's last byte, on either side. The model keeps both header
stores with their port lists of 4, the receive filter of each port and the low-power hold. An upstream copy still
held ``REPLAY_TIMEOUT`` cycles after its header packet reached ``east_rx`` is released and counted in
``STORE_ERRORS``.

A header packet is copied only when both its CRC-16 and the CRC-5 of its link control word are good, and the receive
filter moves its expected HSN on for such a packet alone. A downstream copy is taken only when the packet's HSN lies
in the window of 4 past the port's last LGOOD_n from east (7 after a core reset). A packet outside the window is
neither copied nor counted when the list is full, and an LGOOD_n from east that finds the port's downstream list empty
is not counted. The downstream store acts on a capture or an LRTY from west one cycle later than on an LGOOD_n from
east, relative to the edges at which the two words are taken, so an LGOOD_n taken up to one edge after the packet's
last word comes first. This lag, ``STORE_LAG_CYCLES``, was measured on the RTL. It matters only where the bench lets
HSNs run more than 4 past the last LGOOD_n, as some groups of ``test=errors`` and the retry runs do.

The sinks compare packet by packet. ``east_tx`` is compared in order. ``west_tx`` is compared per port in order, since
the order between ports is free. Items that the adapter adds are matched by rule rather than by position:

- a good LAU or LXU answers the port's oldest LGO_Ux from west, within the interface note's bound from its last
  byte, not counting cycles with ``west_tx_ready`` low,
- from an LGO_Ux of the far end on ``west_tx`` until the host's answer is taken, nothing else may go out on that
  port but an answer to the host's own LGO_Ux where the two requests cross, and after the host's LAU a good LPMA is
  due as the port's next item,
- a good LUP is a keepalive, no sooner than ``KEEPALIVE`` cycles after the port's last word and no later than 100
  cycles after that, except while the port is held or ``west_tx_ready`` drops,
- a header packet on ``east_tx`` equal to an earlier one but with the Delayed bit set and its CRC-5 renewed is a
  replay. It must be of the oldest copy of its port, at
  least ``REPLAY_TIMEOUT`` cycles per replay after the packet's burst began, within ``REPLAY_LIMIT``, and never behind
  the LRTY that released the copy. A replay may still leave when the merge point takes it in the cycle its copy is
  released, so its first word may reach ``east_tx`` at most 9 cycles after the word holding the LGOOD_n that
  released it reached ``east_rx``.
- an LRTY and the resends behind it answer the host's LBAD, as the section on the local retry below describes.

The replay window is the RTL's own pipeline, measured on it: 3 cycles from the edge that takes the LGOOD_n's last
word on ``east_rx`` to the release of the copy, and 5 or 6 cycles from the merge point's take to the edge at which the
switch samples the replay's first word, 6 when a full word of other packets waits ahead of it in the lane packer. A
change to either pipeline must change the bench's ``EVENT_CYCLES`` or ``MERGE_CYCLES``.

Edges are counted as in the interface note, and the bench samples an output that changes at edge n at edge n + 1.
Every run also checks that ``west_tx`` words hold still until taken, runs have ``sop`` and ``eop`` and one port,
``east_tx`` never sends without a credit, the switch never holds more than 1024 ``east_rx`` credits and gets 1024
consecutive pulses after each core reset, the first sampled at edge 4 after ``rst_n`` rises, outputs are low when
sampled from edge 4 after ``rst_n`` falls to edge 3 after it rises, ``west_rx_ready`` is high at edge 4 (with
``scan_mode`` high, from edge 2 after the fall to edge 1 after the rise, and high at edge 2), ``ring_out``
is idle from edge 4 after ``ring_rst_n`` falls to edge 3 after it rises, and a byte of a frame for another node taken
at edge n is sampled on ``ring_out`` at edge n + 2. The switch's first ``east_tx`` grant is taken at edge 3 after
the reset, the first edge at which the adapter is out of it. At the end of a run all expected packets must have
arrived, all ``east_rx`` credits must have come back, and the last line is ``BENCH PASS`` or ``BENCH FAIL``.

The bench does not depend on the order in which a simulator runs processes at an edge. Its processes share the model,
one random stream and each other's queues, so every one that acts at the rising edge of ``clk`` runs from a single
block in a fixed order: reset observation, watchdog, the model's timers, the host's source and sink, then the switch's
sink and source. They sample the design's outputs at the edge and drive its inputs with nonblocking assignments. Test
sequences step on the falling edge of ``clk``, so whatever they queue or change is seen at the next rising edge. A
ring access waits for its response on the falling edge of ``ring_clk``, so the next request is never queued at a
rising ring edge. Resets change on falling edges. With this order every run prints the same lines in Verilator and
in the simulator, and the mutant check's base run on its own flattened netlist printed the same lines as the RTL.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - run
     - what it checks
     - covers
   * - ``test=workload``
     - Latency of a 20-byte header packet each way on an idle adapter, then 6,000 cycles of mixed traffic on both
       ports both ways (header packets, DPPs of 0 to 1024 bytes, link commands back to back, bursts with gaps, upstream
       chunks interleaved a packet at a time, LGO_Ux both ways), then a sustained window of DPH and 1024-byte DPP with
       link commands between, both sources offering more than the adapter carries. Prints the figures below.
     - power activity, throughput and latency goals
   * - ``test=single_packets``
     - Every link command word each way and port, header packets, DPH with a DPP of every length from 0 to 1024
       downstream and every third length upstream (every length near the chunk boundaries), with idle gaps.
       ``east_tx`` lane by lane, latency of link commands and header packets at most 12 each way. A header packet
       behind two link commands in one burst from idle, on each port, at most 12 cycles from the burst's first word.
       Then ``test=alternating_ports``.
     - review finding 1, latency behind link commands
   * - ``test=bulk_replay``
     - 10,000 cycles of bulk OUT on both ports with ``REPLAY_TIMEOUT`` 200. The far end acknowledges a header packet
       only when it comes again, so every copy is replayed exactly once. Every byte is scoreboarded and
       ``replay_down_gbps`` printed. Then 2,000 cycles of back-to-back header packets while replays are due. Then a
       replay of port 0 falls due 10 to 70 cycles into a long burst of port 1: 800 link commands in pairs, where
       every word ends a packet, and transfers whose DPP ends inside a word that starts the next packet, where the
       replay splits that word.
     - review finding 2, counterexample 12
   * - ``test=alternating_ports``
     - Single header packets, then single link commands, one burst each, alternating ports. Prints the rate at
       ``west_rx``. In sign-off's list it runs inside ``test=single_packets``.
     - review finding 3
   * - ``test=low_power``
     - LGO_U1 on port 0 while port 1 streams both ways and the far end answers every LGO_U1: exactly one LXU, then
       with the policy bit set one LAU, and the far end's answers dropped. Random LGO_Ux on port 1 while port 0
       streams. The host's LPMA is consumed. An LGO_U1 from east holds port 0 while the host delays its LAU by 400
       cycles with ``KEEPALIVE`` at 150: no keepalive goes out on port 0, port 1 keeps flowing, LPMA comes first after
       the LAU, and the far end's next header packet follows. Last, with ``west_tx_ready`` held low while port 0's
       DPP is open at the merge point, port 0's keepalive falls due and waits there, port 1's data takes every
       credit, and the far end's LGO_U1 then arrives in the DPP's last word: no keepalive may follow it.
     - review finding 4, counterexamples 1 and 3
   * - ``test=local_answers``
     - Upstream DPH and 1023-byte DPP at full rate on port 0 with LGO_Ux from west every 40 to 200 cycles. Answers
       within the bound, and keepalives on the idle port 1 with ``KEEPALIVE`` 600. Then LGO_Ux while the far end
       interleaves the ports' packets a tunneled packet at a time, first in 3,000 cycles of mixed traffic with
       ``west_tx_ready`` drops of 20%. Then port ``p``'s DPH and 1024-byte DPP go out interleaved with the other
       port's DPPs, and an LGO_U1 of port ``p`` is taken 0 to 15 cycles after they are queued, so that one answer
       comes right behind the DPP's start. The sweep is repeated with an LGO_U1 of the other port right after it,
       whose answer waits behind port ``p``'s in the answer queue, and with each port as ``p``. The sweeps must
       reach both cases. Prints ``answer_cycles``.
     - review findings 5 and B1
   * - ``test=tx_backpressure``
     - ``west_tx_ready`` drops of one cycle, bursts up to 24 cycles and a 40% rate, under mixed upstream traffic
       (DPPs of 0 to 1024 bytes, interleaved a tunneled packet at a time) and local answers, with every word held
       until taken. The host has one LGO_Ux at a time on each port. Its own LGO_Ux can cross one of the far end's
       on the same port, and its local answer then goes out during the hold. Then ``east_tx`` credits withheld for
       250 of every 400 cycles under downstream bulk.
     - review finding 6
   * - ``test=core_reset``
     - Five core resets of 4 to 23 cycles in full traffic, the switch on the same reset. Outputs low, credits at most
       1024, the first word taken and checked at edge 4 after ``rst_n`` rises, the first that ``west_rx_ready``
       allows, a ring read in the first ring cycle after the reset (reset value or status 0x04), full rate both ways
       over 800 cycles from 300 cycles later, and no word dropped for want of a credit. Downstream, one empty
       ``east_tx`` word is allowed for each lone link command from the host right behind a burst that ends in 8
       bytes, as the interface note allows. Then one reset in traffic with ``scan_mode`` high, which the adapter
       must enter and leave at edge 1. Last, the order of two local retries that become ready together, after a
       lone retry of each port and after a core reset (see Mutants).
     - review finding 7
   * - ``test=ring_vs_reset``
     - 130 ring reads and writes of ``REPLAY``, with ``rst_n`` falling from the cycle the request is issued to 320
       cycles later in steps of 5, for 4 to 30 cycles, so that the reset falls before, across and after the request's
       arrival with its last byte. A request served before the reset returns the value from before it, one that
       arrives after the reset has ended and been reported is served with the reset value, and any other ends with
       status 0x04, never done with zero, and is not carried out. A request that arrives more than five ring cycles
       after the reset ended must not get 0x04. Two cycles of margin on either side of the arrival cover the ring
       edge. No access hangs or misses the 12-cycle bound. The run prints how many accesses fell in each case.
     - review finding 9, A3
   * - ``test=errors``
     - CRC-5, CRC-16 and CRC-32 errors each way, copies that differ, HEC errors in back-to-back link commands that
       never start at lane 0 and in a length field, ``sof`` inside a packet, once and on seven lanes in a row (at
       most two counted a word), DPPs that the far end cuts into chunks of other sizes than 256 bytes, unknown HopID
       and PDF, wrong lengths, a word without a credit that holds the start of a header packet, sent wherever the
       credits run out (inside a packet in the full run, between packets with ``+phase=dropped``), every framing
       error and cut, cuts inside a CRC-32 that straddles two words, a bad end framing followed by another packet
       behind every alignment and DPPs of 0 to 3 bytes, bursts without ``eop`` cut by the next ``sop`` (at a packet
       boundary, inside a header packet, a DPP and its end framing, after a DPH, after a bad end framing with three
       counts in one word), words outside a burst, a DPH longer than 1024 bytes forwarded, replays to the limit and
       after a late acknowledgment, a full list, upstream copies released and counted at their timeout, and the
       protocol counterexamples below. Among them the stale downstream copy after the far end's local retry, with
       both LGOOD_n ahead of the host's resends (no copy, no replay) and with the second behind its resend (a copy
       that it releases), and an LGOOD_n from east on each port's empty list, none counted in ``STORE_ERRORS``.
       Last come three groups of typed-in packets: the check values of USB 3.2's CRCs, link commands cut by a new
       burst, and a header packet whose ``keep`` ends inside it. Counters are read and cleared after each group.
     - counterexamples 2, 4 to 11, stale downstream copy, USB 3.2 CRCs, cut link commands, short ``keep``
   * - ``test=registers``
     - Reset values, writable fields and reserved bits, read-only registers, unknown addresses, frames for other nodes
       and responses passing, counter clear, sensor code capture, alarm at and above the threshold and from the
       sensor, sampling interval and sampling stopped.
     - register map, sensor
   * - ``test=ring_reset``
     - Ring resets in mixed traffic with a non-default configuration. The traffic is unaffected, the configuration
       kept, a request cut by the reset gets no response, and a request in the first ring cycle after the reset is
       served. In sign-off's list it runs inside ``test=ring_vs_reset``, after the ring accesses across core resets.
     - ring reset alone
   * - ``test=down_partial_words``
     - Downstream, six bulk bursts of 1024-byte payloads in whole words keep a backlog in the skid FIFO. Then a burst
       that ends in 8 bytes (0 to 3 link commands, a DPH and a DPP) is followed by one lone link command burst, or
       by two in the next group, on random ports. The switch grants credits well ahead. From the first fall of
       ``west_rx_ready`` for 4,000 cycles, no east cycle may be empty while the skid FIFO holds a word behind its
       head, and the FIFO must be seen to hold one throughout. Prints ``down_gbps`` over that window. Then the skid
       FIFO's join at its limits. For 4,000 cycles, random pairs and triples of short bursts behind bulk, where the
       second burst is a lone link command, an LPMA that the adapter consumes, the first 8 bytes of a header packet or
       a link command cut to 4 to 7 bytes. Then 8,000 cycles of the same without cuts while the far end acknowledges
       header packets only when replayed, with ``REPLAY_TIMEOUT`` 150, so that replays split joined head words and
       joins meet a split. Then, 24 times, two or three bulk bursts, a burst without ``eop`` cut inside a header
       packet, and two lone link command bursts, so that the word in front of the join carries the fill of the cut
       packet.
     - the east-edge throughput target, the skid FIFO's join

``test=down_partial_words`` infers the skid FIFO's entries from ``west_rx`` alone, since the bench never looks
inside the design. While ``west_rx_ready`` is low the FIFO holds at least 8 entries, it gives up at most one a
cycle, and a word taken on ``west_rx`` enters it 3 cycles later. A lone burst of 8 bytes or fewer taken right behind
a burst end of 8 bytes or fewer may be joined to it, so it adds nothing. An east word follows the FIFO's state 6
cycles later. These lags are the RTL's, measured on it against the FIFO's own count, on the RTL of ``5ec56d6`` and
with the skid FIFO's join of commit ``b7a7386``. A change to either pipeline must change the bench's
``SKID_ENTRY_CYCLES`` or ``SKID_TO_EAST_CYCLES``.

``test=errors`` runs thirteen groups in this order: ``crc``, ``hec``, ``dropped``, ``framing``, ``replay``, ``list``,
``protocol``, ``cancel``, ``limit``, ``slots``, ``crc_values``, ``cut_link_command`` and ``short_keep_header``.
``+phase=NAME`` runs one of them alone. The counterexamples from the protocol models are in four of them.
``protocol`` holds 2, 4, 5, 6, 7 and 9, ``cancel`` sweeps 10 over 6 arrival times with LRTY and with LGOOD_n,
``limit`` sweeps 11 over 7 arrival times around the third timeout with each, and ``slots`` is 8.

Typed-in packets
~~~~~~~~~~~~~~~~

The last three groups of ``test=errors`` compare the ports with bytes typed into the bench, not with the bench's own
CRC functions, so a CRC that the bench and the RTL get wrong in the same way still fails. Each group starts from a
core reset, so that HSN 0 is next in both directions, and each is also a run of its own (``test=crc_values``,
``test=cut_link_command`` and ``test=short_keep_header``) in ``BENCH_EXTRA``. While a group runs, the host and the
switch log the packets they take, and the group looks for its typed bytes in those logs.

``crc_values`` first checks the bench's CRC functions against typed values: the link command words of LGOOD_0, LRTY,
LGO_U1, LAU, LXU, LUP, LPMA and LBAD, the CRC-16 field of header bytes ``00`` to ``0B`` and the CRC-32 field of
"123456789". It then sends the cases below in turn. The far end leaves the forwarded LGO_U1 unanswered, so every
LAU, LXU and LPMA on ``west_tx`` is the adapter's own. Where the table gives two bytes for a link command, they are
its word as sent, low byte first, and the packet is ``FE FE FE F7`` followed by the word twice.

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - case
     - sent
     - expected
   * - LGO_U1
     - ``FE FE FE F7 01 BA 01 BA`` on ``west_rx`` port 1
     - the LXU ``FE FE FE F7 00 6B 00 6B`` on ``west_tx`` port 1 within 480 cycles of the LGO_U1 being taken, the
       LGO_U1 tunneled east unchanged, and no CRC-5 count
   * - LGO_U1 that ``LP_POLICY`` accepts
     - the same
     - the LAU ``80 F2``
   * - LGO_U1 from east
     - ``01 BA`` on ``east_rx`` port 0, answered by the host with LAU
     - the LGO_U1 on ``west_tx`` port 0, then the LPMA ``80 DB``
   * - keepalive
     - nothing, on either port
     - the LUP ``00 B4`` on both ports
   * - header packet from west
     - header bytes ``00`` to ``0B``, CRC-16 ``E0 C8``, link control word ``00 10`` (HSN 0)
     - the packet tunneled east unchanged and replayed once from its copy with ``00 42`` (Delayed bit set), and no
       CRC-16 or CRC-5 count
   * - header packets from east
     - the same packet, then the same with HSN 1 (``01 E8``)
     - both on ``west_tx`` port 0 unchanged, both copies released by the host's LGOOD_0 and LGOOD_1 without a count in
       ``STORE_ERRORS``, no CRC count and nothing dropped
   * - DPH and DPP, each way
     - a DPP of "123456789" (bytes ``31`` to ``39``) with the CRC-32 ``26 39 F4 CB``
     - the DPP carried unchanged, and no CRC-32 count
   * - LBAD from the host
     - LBAD on port 0, with every copy released
     - the LRTY ``00 39`` alone

The group fails when a CRC is not USB 3.2's. For example, an adapter that takes the LGO_U1's CRC-5 as bad sends no
LXU, and the group's first line is then ``ERROR cycle 1181: USB 3.2 LGO_U1: west_tx port 1 did not carry
fefefef7006b006b within 500 cycles``.

``cut_link_command`` sends on port 0 a burst of three full words without ``eop``: a DPH, its DPP and the first 3 to
7 bytes of an LCRD_D (``FE FE FE F7 83 E0 83 E0``), which start at byte 13 to 9 of the third word and run to its
end. A one-word burst with an LCRD_C follows at once. The same bursts are sent again with ``eop`` on the third word,
which must give the same result. Each case gives one count in ``DOWN_FRAMING_ERRORS`` and no CRC-5 count, and
``east_tx`` must carry the DPH, the DPP's chunk, the tunneled link command below (HopID 8, PDF 0001, length 4) and
the LCRD_C, and nothing else.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bytes sent
     - ``east_tx`` between the chunk and the LCRD_C
   * - 3
     - nothing, since the LCSTART is cut
   * - 4
     - ``08 10 04 EA 00 00 00 00``
   * - 5
     - ``08 10 04 EA 83 00 00 00``
   * - 6
     - ``08 10 04 EA 83 E0 00 00``
   * - 7
     - ``08 10 04 EA 83 E0 83 00``

A lost link command shows as the LCRD_C where the model expects the cut one, for example ``ERROR cycle 1767: east_tx
sent hop 8 LC LCRD_C (081004ea82c082c0), expected hop 8 LC bad-crc word 0000 (081004ea00000000), first difference at
byte 4: 82, expected 00``.

``short_keep_header`` sends a tunneled header packet of port 0 on ``east_rx`` in two words, the first of which ends
its ``keep`` inside the packet.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 17 17 17 17

   * - word
     - ``keep``
     - ``sof``
     - lane 0
     - lane 1
     - lane 2
     - lane 3
   * - first
     - ``0011``
     - ``0001``
     - tunneled header ``08 20 10 CE``
     - header bytes ``00 01 02 03``
     - ``04 05 06 07``, outside ``keep``
     - ``08 09 0A 0B``, outside ``keep``
   * - second
     - ``0111``
     - ``0010``
     - CRC-16 and link control word (HSN 0)
     - tunneled LCRD
     - tunneled LCRD
     - ``A5 A5 A5 A5``, outside ``keep``

The adapter must take header bytes 4 to 11 as zero bytes. In the first case the CRC-16 is that of those zeros. The
packet must reach ``west_tx`` with the zeros and without a count in ``UP_CRC16_ERRORS``, the host's LBAD must bring
the LRTY and a resend of exactly the forwarded bytes, and a header packet with HSN 1 must then pass the receive
filter. In the second case the CRC-16 is that of the bytes in the lanes outside ``keep``. The packet must still
reach ``west_tx`` with zeros, be counted once in ``UP_CRC16_ERRORS`` and get no copy, so the host's LBAD brings the
LRTY alone, and the packet with HSN 1 is dropped and counted in ``UP_DROPPED``. An adapter that checks the bytes in
the lanes outside ``keep`` fails the first case, for example with ``ERROR cycle 954: keep ending inside a header
packet, CRC-16 of zero bytes: register 38 reads 00000001, expected 00000000``.

These groups leave the following open.

- ``short_keep_header`` drives one layout only: port 0, the header packet starting in lane 0 and ``keep`` 0011. Other
  alignments, port 1, and link commands or data chunks in a word with short ``keep`` are not driven.
- ``cut_link_command`` and ``short_keep_header`` take their CRC fields from the bench's functions (the DPH, the DPP
  and the LCRD_C, and the CRC-16 of each case), which ``crc_values`` checks against the typed values.
- The typed LXU is held to its 480 cycles only on an idle adapter.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - figure
     - meaning
   * - ``down_latency_cycles``, ``up_latency_cycles``
     - worst of four 20-byte header packets, from the cycle the first byte is taken to the cycle the last byte is
       presented
   * - ``down_gbps``, ``up_gbps``
     - bytes by ``keep`` at ``east_tx`` and ``east_rx`` over a 3,000-cycle window, times 8, over ``+period_ns``
   * - ``west_rx_gbps``, ``west_tx_gbps``
     - bytes by byte enables at the west edge over the same window
   * - ``replay_down_gbps``
     - ``east_tx`` rate over the 10,000 cycles of ``test=bulk_replay``
   * - ``alternating_hp_gbps``, ``alternating_lc_gbps``
     - ``west_rx`` rate with single packets alternating ports
   * - ``answer_cycles``
     - slowest local answer, not counting cycles with ``west_tx_ready`` low
   * - ``cycles``
     - cycles in the run

Running
-------

``make bench`` builds the bench in Verilator under ``build/bench/verilator`` and runs every entry of ``BENCH_RUNS``
from the project's root with ``+period_ns=0.8`` last, as sign-off does. ``make bench-sim`` runs the same entries in
the simulator. Each run leaves its log in ``build/bench/logs``. Plusargs are ``+test=NAME``, ``+seed=N`` (traffic),
``+phase=NAME`` (one group of ``test=errors``), ``+cycle_limit=N`` (watchdog, 300,000 cycles by default, 400,000 for
``test=errors`` and 450,000 for ``test=retry``) and ``+trace`` (the model's store decisions). ``BENCH_RUNS`` equals
the bench's list of runs in ``design.json``, which sign-off runs and which holds twelve at most, so some runs call
two test sequences in turn. ``make bench-extra`` runs the eighteen entries of ``BENCH_EXTRA``, the parts of those
runs alone for debugging: ``test=alternating_ports``, ``test=ring_reset,seed=4``, the thirteen retry runs and the
three groups of typed-in packets, ``test=crc_values``, ``test=cut_link_command`` and ``test=short_keep_header``.
``make bench-misses`` runs the entries of ``BENCH_MISSES``,
checks that the RTL fails today, which stay out of sign-off's runs since the mutant check needs every run to pass
without a mutant. It is empty at present.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - run
     - test sequences
     - seconds
   * - ``test=workload``
     - workload
     - 0.4
   * - ``test=single_packets``
     - single packets, then alternating ports
     - 4.1
   * - ``test=bulk_replay``
     - bulk replay
     - 0.7
   * - ``test=low_power``
     - low power
     - 0.8
   * - ``test=local_answers``
     - local answers
     - 1.2
   * - ``test=tx_backpressure,seed=2``
     - ``west_tx`` backpressure
     - 0.6
   * - ``test=core_reset,seed=3``
     - core reset
     - 1.3
   * - ``test=ring_vs_reset``
     - ring accesses across core resets, then ring resets
     - 4.1
   * - ``test=errors``
     - every group of ``test=errors``
     - 5.0
   * - ``test=registers``
     - registers and sensor
     - 0.5
   * - ``test=down_partial_words``
     - short words at the east edge, then the skid FIFO's join
     - 0.9
   * - ``test=retry``
     - the thirteen retry runs
     - 6.6

The seconds are those that ``make bench`` printed at commit ``600ef02``, with the bench built on one thread
(``BENCH_JOBS=1``) at a load average of 5 to 12 on 15 cores. The twelve runs took 26.2 s together, under sign-off's
40, and the build about 22 minutes. ``test=errors`` ends at cycle 284,620, inside its watchdog of 400,000. ``make
bench-extra`` passed its eighteen runs in 9.1 s, ``test=crc_values``, ``test=cut_link_command`` and
``test=short_keep_header`` in 0.4, 0.2 and 0.2 s of them.

Each class of check was seen to fail on an injected fault in a behavioural model of the adapter used while the RTL
was written: a flipped data bit, a word without a credit, a missing ``sof``, ``keep`` with a gap, a nonzero pad, a
lost ``eop``, ``west_tx_valid`` falling before the word was taken, byte enables with a gap, a late ring response, a
changed passing frame, a 1025th credit, a stuck alarm, a counter that never counts, the wrong local answer, a replay
not cancelled by its LGOOD_n, late answers and keepalives, and outputs high one cycle into reset. The checks on edge
counts, upstream timeouts, the replay window and ring responses were also seen to fail on copies of the RTL with one
fault each: a third reset synchroniser stage (``test=core_reset``), a passing frame one ring cycle late
(``test=registers``), an upstream copy never released at its timeout and the lane packer that took a replay before
it entered the stream (``test=errors``), ring requests served across a core reset and a reset report held 200
cycles too long (``test=ring_vs_reset``), and responses with data beside status 0x02 or 0x04 or without a write's
echo (``test=registers``, ``test=ring_vs_reset``). The replays into long bursts of ``test=bulk_replay`` failed on
copies of the tunnel builder with the packet held open after every word (a replay 330 cycles late) and with the
head word read in a split's first pass (a corrupted ``east_tx`` packet). The keepalive behind an LGO_U1 in
``test=low_power`` failed with the link responder's withdraw removed, and the reset in ``scan_mode`` of
``test=core_reset`` with the reset synchroniser's bypass removed. The count of a burst without ``eop`` at a packet
boundary failed on the RTL itself, which counted a new burst only when it cut a packet; the delineator now counts
every new burst while one is open, and the check moved into ``test=errors``.

Results
-------

At commit ``600ef02`` every run of ``make bench`` and ``make bench-extra`` passes in Verilator, with the times given
under Running. The simulator and sign-off's bench check were not run at that commit. The results below were taken
on the commits named in them.

All twelve runs pass in sign-off's bench check (``signoff run signoff/usb3_adapter.toml --only lock,design,bench``)
on the RTL of commit ``5ec56d6`` with the bench of that revision, 12 to 15 s for the runs on a loaded machine, and in
the simulator they printed the same lines as in Verilator.

Two bench faults were found and fixed in this revision. The switch tunneled only the first packet of the bytes it
was given, so every upstream DPP built with its DPH (``single_packets``, the mixed traffic of ``workload``,
``tx_backpressure`` and ``ring_reset``, the upstream CRC-32 error of ``test=errors``) left the switch as a lone
DPH, and the start flag inside a chunk was never sent. Upstream DPPs of every length, upstream CRC-32 errors and
start flags inside packets are now driven. The host also sent LGO_Ux without waiting for the answers, which lost
answers once upstream DPPs made them wait.

The one open miss of that revision was a local answer 103 to 133 cycles after its LGO_Ux, against the note's 100,
with the far end interleaving both ports' DPPs and ``west_tx_ready`` dropping in 20% of cycles. The answer waits for
the end of its port's DPP, which the other port's chunks stretch, and the answer queue, shared by both ports, can
put it behind the other port's answer too. The interface note now derives its bound from both, and the check
moved into ``test=local_answers``, one of sign-off's runs. With the bench of commit
``aa2af9b`` on the same RTL, ``test=local_answers`` gives 150 cycles behind one interleaved DPP and 273 behind the
other port's answer at seeds 1 to 6, and 101 to 147 in its random traffic.

``test=down_partial_words`` fails on the RTL of ``5ec56d6`` at seeds 1 to 6, with two or three empty east cycles in
its window while the skid FIFO held words behind its head, and ``down_gbps`` 159.9. In trial runs whose groups had
one lone link command burst only, no east word was lost. With the skid FIFO's join of short words (commit
``b7a7386``, the same bench copied onto it) the run passes at seeds 1 to 6 with 160.0, and so do the other twelve
runs. The workload's figures in Verilator with the bench of commit ``aa2af9b``:

.. list-table::
   :header-rows: 1

   * - seed
     - ``down_gbps``, ``5ec56d6``
     - ``down_gbps``, ``b7a7386``
     - ``up_gbps``, both
   * - 1
     - 159.9
     - 160.0
     - 160.0
   * - 2
     - 159.9
     - 159.9
     - 160.0
   * - 3
     - 159.9
     - 159.9
     - 160.0
   * - 4
     - 159.9
     - 160.0
     - 160.0
   * - 5
     - 159.9
     - 160.0
     - 160.0
   * - 6
     - 159.9
     - 160.0
     - 160.0

At seeds 2 and 3 the pair that costs the east word reaches the skid FIFO while it holds only its head, so it is not
joined, as the interface note allows.

With the bench of commit ``aa2af9b`` on the RTL of ``5ec56d6``, sign-off's bench check (``signoff run
signoff/usb3_adapter.toml --only lock,design,bench``) passes its twelve runs, 16 of 16 items.
``test=down_partial_words`` is not among them. In the simulator, ``test=local_answers`` and
``test=down_partial_words`` print the same lines as in Verilator, the latter on both RTLs. The other runs were not
repeated in the simulator.

Two outcomes are printed and not compared: 7 CRC-32 errors for 8 good DPPs that the far end cut into chunks of
other sizes than 256 bytes (the bytes at ``west_tx`` are right).

On the RTL of ``1dddeeb``, with the downstream copy window and the filter's CRC-5 condition, the bench of
``3d7caa1`` failed ``test=errors``, ``test=retry_interleave`` and ``test=retry_no_far_answer``. The first failing
lines were a DPP on ``west_tx`` where the model expected the DPH that the filter now drops, since its header packet
ahead had a bad CRC-5, and ``STORE_ERRORS`` reading 759 where the model expected 818, since an LGOOD_n from east on an
empty list is no longer counted. The model now follows both changes. Its first version applied the downstream
capture at the edge that took the packet's last word, and ``test=errors`` then failed in its ``slots`` group with
``STORE_ERRORS`` at 2 against 3. A scratch copy of the bench that printed the store's own events (not kept) showed the
capture 4 cycles after the west word was taken and the LGOOD_n 3 cycles after the east word, over all 224 captures
of ``test=retry_no_far_answer``, and a replay of the store's rules on those events gave the RTL's count. That lag is
``STORE_LAG_CYCLES``.

The same scratch copy counted the skid FIFO's joins in ``test=down_partial_words`` with the bench of ``e076eb9``:
184 joins, 8 of them with a fill in front of the staged word, 16 splits of a joined head word around a replay, 2
joins during a split, 14 joins of a cut second word, 40 of a consumed (empty) second word and 6 of a header packet's
first 8 bytes. Before its fill phase had bulk ahead of the cut, no join had a fill in front of it, since the FIFO was
empty and the word went straight to the head register.

With the bench of ``e076eb9`` on the RTL of ``1dddeeb``, ``make bench`` passes its twelve runs and ``make
bench-extra`` its ten, and sign-off's check (``signoff run signoff/usb3_adapter.toml --only
lock,design,bench,coverage -j 4``) passes design (14 of 14 items), bench (16 of 16) and coverage (5 of 5). The header
packet behind two link commands from idle is within its 12 cycles on both ports.

The new checks were seen to fail on the RTL of ``339f2b6``, from before both changes, with the bench of ``e076eb9``.
In ``test=errors +phase=protocol`` the stale copies were replayed three times each, ``east_tx`` sent them with nothing
expected, and ``REPLAYS`` read 6 and ``STORE_ERRORS`` 2 and then 3 where the model expected 0. The LGOOD_n on the
empty lists read 2 in ``STORE_ERRORS`` against 0. In ``test=retry_crc16`` the header packets behind the one with a bad
CRC-5 reached ``west_tx`` when the model expected the filter to drop them, the retry that followed never finished,
and the run ended with traffic that did not drain. The same bench on the RTL of ``38b8e06``, which adds the lane
packer's reserve word and the other encapsulator changes merged after ``1dddeeb``, passes all twelve runs in 23.6 s.
Sign-off's check was not run on that RTL.

With the bench of ``1117370``, which adds counterexamples 13 to 19 of the local retry, on the RTL of ``38b8e06``,
``make bench`` passes its twelve runs in 17.3 s and ``make bench-extra`` its eleven, ``test=retry_cases`` among them
in 0.8 s. ``make bench-misses`` fails its one run as below. Sign-off's check (``signoff run
signoff/usb3_adapter.toml --only lock,design,bench -j 4``) passes design (14 of 14 items) and bench (16 of 16).

Open misses: none. ``BENCH_MISSES`` is empty at commit ``600ef02``.

- Counterexamples 15 and 18, a copy released at its timeout during a retry, failed on the RTL before commit
  ``4d94b8a``. With ``REPLAY_TIMEOUT`` at 60, HSN 0 of port 0 reaches ``east_rx`` at cycle 643, the host's LBAD
  follows its arrival on ``west_tx``, and ``west_tx_ready`` is then low for 150 cycles. The model releases and counts
  the copy at cycle 704, and ``STORE_ERRORS`` agrees. The LRTY went at cycle 805 with no resend due, and the first
  failing line followed, ``ERROR cycle 807: west_tx port 0 sent HP hsn 0 tag 00000001 DL (...) with nothing
  expected``. The LRTY and the resend had been taken by the merge while ``west_tx`` was stalled. Since ``4d94b8a`` a
  resend read waits for ``west_tx_ready``, both pass, and they run in ``test=retry``.
- Counterexample 20, a stall of ``west_tx`` that begins after a resend read has issued and outlasts the copy's
  ``REPLAY_TIMEOUT`` (review table, row B2), sends the released copy when a resend counts as sent once the merge point
  has taken it. ``test=retry_stall`` covers it, as the section on resends behind a stalled ``west_tx`` describes.

Mutants
-------

In the closing run r012 (commit ``a286fd2``) the mutant check caught 28 of 30 over all modules and 17 of 20 in
control logic, against bars of 26 and 14. Its five survivors are the store error counter's compare
(``rtl/regenerator.sv``), the upstream buffer's overflow in ``UP_DROPPED`` (proved unreachable below), the load
enable of the up delineator's header position 1 (argued below), the reset term of the stage 1 clock gate (proof
undecided below), and the reset value of the local retry's ``last_started``. The bench's retry-order check
failed on a hand-made copy of that last mutant but passed on the check's own draw of it. The check's draw is not
the hand-made copy, and the phase now catches it too, as described below the table of survivors. The text below
gives each survivor's state as the earlier runs left it.

The mutant check (``signoff run signoff/usb3_adapter.toml --only mutants -j 4``, the same tree) caught 28 of
30 mutants over all modules and 19 of 20 in control logic, against bars of 26 and 14. Before this revision
it caught 28 and 17. Two of its five survivors are now caught, and three stand:

- ``rtl/tunnel_builder.sv:77`` (``chunk_at_end`` stuck at 1, so the packet stays open after every word) and
  ``:115`` (``want_split`` stuck at 0, so a split's first pass also reads the head word) are caught by the replays
  into long bursts of ``test=bulk_replay``.
- ``rtl/regenerator.sv:272``, ``errors_total >= 2`` with bit 1 of the sum stuck at 0. The compare then sees 2 as 0
  and 3 as 1, so at a total of 3 the mutant counts three errors at once where the RTL counts two and keeps one
  waiting. The analysis of this survivor showed that the waiting count clips at 15 and loses events, which
  back-to-back LGOOD_n on both sides reach in eight cycles. Since commit ``67831c1`` the regenerator passes a
  cycle's whole count on in the next cycle, and the waiting count and the mutated line are gone. The proof below
  shows that no store error is lost. On that RTL ``make bench`` passes all twelve runs in 15.7 s. The mutant check
  has not been run on it.
- ``rtl/usb3_adapter.sv:272``, the buffer's overflow stuck at 0 in ``UP_DROPPED``. We proved that the overflow is 0
  under any input and any reader that reads only while the buffer is not empty, so the mutant changes no output.
  A word without a credit is refused before the buffer, and the credits owed, granted, held by the switch and
  taken by words not yet written always add up to the buffer's free words.
- ``rtl/clock_gate.sv:13``, the stage 1 gate mutant, with the reset term stuck at 0 in the enable of
  ``u_down_delineator.u_s1_gate`` (98 in run r012's draw, 105 in the current one). The stage 1 data flops then keep
  their word through a reset instead of loading the port, and the stage 2 and stage 3 gates copy them during the
  reset. After a reset of two cycles or more with ``west_rx_valid`` low, the delineator's ``word`` and the fields of
  its events differ in cycles where their valid bits are low, and so do fields of a piece whose own valid bit is low
  in a valid word. ``make formal-s1-gate`` proves that every output of the delineator agrees with the RTL's under its
  own valid bit, and that the tunnel builder's lanes agree wherever its head words do. That the rest of the adapter
  reads what differs only where it agrees is the one step still undecided (see Proofs). A side-by-side simulation of
  4 million cycles with 35,962 core resets found no difference at the ports.

Sign-off's check on ``574190d`` passed its bars and left three more survivors. Two are now caught by new phases
of existing runs, and the third changes no output.

.. list-table::
   :header-rows: 1
   :widths: 8 40 24 28

   * - mutant
     - change
     - phase
     - on the mutant
   * - 109
     - ``rtl/local_retry.sv``, the reset value of ``last_started`` inverted (the hand-made copy)
     - ``retry_order_after_reset`` in ``test=core_reset,seed=3``
     - fails, port 1's retry went first after the reset at lead 2, where it goes second after port 1's retry
   * - 94
     - ``rtl/east_transmitter.sv:43``, bit 9 of ``credit_count - 11'd1`` inverted
     - ``credit_exhaustion`` in ``test=tx_backpressure,seed=2``
     - fails, 512 words sent without credit after the single grant
   * - 91
     - ``rtl/up_delineator.sv:523``, lane 1's condition stuck at 1 in the load enable of header position 1
     - none
     - passed all twelve runs in the check, and passes them at ``9c95f28`` with the load forced to 1

The results are from the bench of ``9c95f28``, with each mutant applied by hand to a copy of the RTL. On the RTL
the bench passes all twelve runs in 20.9 s.

Both ports' retries become ready in one cycle only where one port's low-power hold ends with the LPMA to the host
in the cycle in which the other port's LBAD, or an LXU that ends its own hold, is decoded. Two LBADs never come
together, since the link commands of one ``west_rx`` word belong to one port. The phase holds port 0 with an LGO_U1
from east, sends port 0's LBAD, then the LAU, and port 1's LBAD 0 to 19 cycles behind it. Each lead is run after a
lone retry of port 1, after a lone retry of port 0 and after a core reset, and each of these once more with one
idle cycle added ahead of the pair. At every lead the order after the reset must be the order after port 1's retry,
the order after each lone retry must not change with the added cycle, and at some lead the orders after the two lone
retries must differ, which shows that the tie was reached. The tie comes at lead 2 on the RTL.

The check's draw of mutant 109 (``rtl/local_retry.sv:160``, the value after ``if (reset) begin`` inverted in the
logic of ``last_started``) differs from the hand-made copy. Yosys folds the reset into the register's next value,
``reset | (start ? start_port : last_started)``, and the mutant inverts that whole term. In reset the register then
takes 0, on a start it takes the port that did not start, and in every other cycle it inverts itself. At a tie the
port that goes first then follows the parity of the cycles since the last start or the end of the reset. The phase
reached the tie a fixed number of cycles after each of them, and at that parity the mutant chose port 0 after port
1's retry and after the reset and port 1 after port 0's retry, as the RTL does. The added idle cycle flips the
parity, so the mutant now fails the phase on all three comparisons at lead 2:

.. code-block:: text

   ERROR cycle 30742: after port 0's retry the first retry at lead 2 changed with one more idle cycle
   ERROR cycle 30742: after port 1's retry the first retry at lead 2 changed with one more idle cycle
   ERROR cycle 30742: after a core reset and 1 added idle cycles, port 1's retry went first at lead 2
   BENCH FAIL

We ran ``test=core_reset,seed=3`` as the check does, with the bench built against the check's mutated netlist of
run r012 (the RTL has not changed since) and ``+signoff_mutant=109``, and the same run on two hand-made copies of
``rtl/local_retry.sv`` in the ordinary build. The bench of ``ccba3a1`` is the one before the added cycle, that of
``fb8d166`` the one after.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - design
     - bench of ``ccba3a1``
     - bench of ``fb8d166``
   * - RTL
     - PASS
     - PASS
   * - check's draw of mutant 109, mutated netlist
     - PASS
     - FAIL
   * - RTL copy with the next value inverted as in the draw
     - PASS
     - FAIL
   * - RTL copy with the reset value 0 (the hand-made copy)
     - FAIL
     - FAIL

On the hand-made copy the bench of ``ccba3a1`` printed ``after a core reset port 1's retry went first at lead 2,
unlike after port 1's``. The added pairs lengthen ``test=core_reset,seed=3`` from 28,607 to 37,132 cycles.

Sign-off's check on ``fb8d166`` (``--only design,bench,mutants -j 3``) drew the same mutants as run r012 and
caught 28 of 30 over all modules and 18 of 20 in control logic, against bars of 26 and 14. Mutant 109 is caught by
``test=core_reset,seed=3`` with the lines above. The four survivors are the store error counter's compare (14), the
buffer's overflow in ``UP_DROPPED`` (27), the load enable of header position 1 (91) and the reset term of the
stage 1 clock gate (105), as described above. Its bench check passed all twelve runs in 27.4 s of simulation.

Under mutant 94 each decrement that no grant offsets also inverts bit 9 of the count, and the bench's steady
traffic keeps the count near 1024, where the inversions cancel in pairs. The phase withholds grants until the
adapter stops, from above 512. A mutant that stops there at a count of 0 holds the true count, and then one grant
while words wait takes it from 1 to 512 instead of 0, so it sends 512 words without credit.

Mutant 91 changes when the register of header position 1 loads, not which lane it loads, since the lane select in the
check's netlist uses the condition without the mutant. In the mutant the register loads on every decoded word
(``tests/cases/mutant_91_hp_position_load.patch``). We proved that the up delineator and its mutated copy, on the same
inputs from a start of zeros, agree at every output in every cycle, except ``up_hp_payload`` and ``up_hp_good``, which
agree in every cycle in which ``up_hp_valid`` is high. These two do differ without their valid. The reset and
``scan_en`` also open the clock gates of the header register and of these outputs, so two such cycles pass on a packet
whose position 1 is the mutant's extra load. Bounded runs by hand that compare ``up_hp_payload`` in every cycle fail
at step 9, through ``scan_en`` and, with ``scan_en`` held at 0, through two cycles of reset. In the adapter only the
upstream header store (``u_up_headers``) reads the two outputs, and the regenerator takes ``up_hp_valid`` and
``up_hp_port`` alone. We proved that this store and a copy of it agree at every output in every cycle when the copy
takes the payload and good flag from the original while ``hp_valid`` is high and from free inputs otherwise. Its
header SRAM's data pins follow the payload while the macro does not write, so they are compared only in the cycles of
a write.

The two proofs compose. Both start from zeros, with the reset free and every other input the same in both copies, so
in the adapter with the mutant the store sees the original's fields whenever ``up_hp_valid`` is high and any values
otherwise. Its outputs and its macro's pins then agree with the original's in every cycle, so no other unit sees a
difference and no port of the adapter changes.

``make formal-hp-position`` builds the delineator pair with Yosys's ``equiv_make``, which matches the copies' wires by
name. Every matched wire of the copy is asserted equal to the original's, and the copy's own logic reads the original's
value. The two models agree up to the first cycle in which a matched pair differs, and the proof shows that there is no
such cycle, so the proof holds for the plain pair. The common logic of the copies then merges, and the solver compares
only what the mutant can change. These are the 17 wires of ``tests/formal/hp_position_differs.txt``, the fan-out of
position 1's load enable up to the next registers that always agree (``advance`` and ``up_crc16_errors``). The harness
``tests/formal/hp_position_pair.sv`` compares them where they are read:

- position 1's registers, while the word after a header in lane 0 or 1 is awaited (``filter_lanes[0]`` or
  ``filter_lanes[1]``),
- the assembled packets, while a packet is checked (``filter_check``),
- the header register and its CRC-16 flag, in the cycle after a check (``hp_checked``),
- ``up_hp_payload`` and ``up_hp_good``, while ``up_hp_valid`` is high.

While a packet is checked, the copy takes the original's CRC-16 result. Before the pair is built, Yosys's
``equiv_simple`` proves on a saved copy of the design that ``hp_crc`` and ``hp_crc_good`` are the same function of
``hp_assembled`` in both copies, and the assembled packets agree in those cycles. By hand, a copy with its CRC-16
constant inverted stops the run with 16 unproven cells.

Without the merge and the taken CRC-16 result, the solver stopped at step 7, the first in which a packet can be
checked. In a first run with both copies in full the base case stayed there until its 30-minute limit, and with the
wires merged a bounded run of the header register check alone stayed there for a minute before we stopped it. A cover
run reaches a packet with a good CRC-16 and its header in lane 0 or 1, checked after the copy's register has loaded a
word that the original's did not. A copy in which position 1 misses its load for a header in lane 1
(``tests/cases/up_delineator_position_missed_load.patch``) fails on ``position_one_same``. The check's own proof was
undecided within its minute.

The store's harness ``tests/formal/hp_store_pair.sv`` instantiates ``header_store`` twice with the parameters of
``u_up_headers``, which are the defaults, so the HSN window check is off. The harness asserts in every cycle that the
outputs agree and that the two copies hold the same rings, HSN queues and last acknowledged HSNs. The outputs show a
port's tail only while a header of that port is presented, and without the second assertion the induction fails on
``capture_slot`` through the tail of the other port. The copy's SRAM macro passes on the original's read data and checks
its own pins (``memory_pair`` of ``tests/formal/paired_boxes.sv``). The enable is compared in every cycle, the address
and write while the macro is enabled, and the data only while it writes. The wrapper does not mask the data, and a run
by hand that compares it in every cycle fails at step 0. Both stores of the planted fault capture on ``hp_good`` without
``hp_valid`` (``tests/cases/header_store_capture_without_valid.patch``), and the run fails on ``capture_write_same``.

Proofs
~~~~~~

``make mutant-proofs`` runs the proofs with SymbiYosys, Yosys with its SystemVerilog reader, and Yices or ABC. Each
harness in ``tests/formal`` instantiates the RTL's own modules. Each mutant and each planted fault is a patch in
``tests/cases``, applied to a copy of its file in the build folder. A run passes only with the status it is listed
with, so a time-out or an undecided induction fails the target. A fault must fail on the property named.

.. list-table::
   :header-rows: 1
   :widths: 14 36 14 12 24

   * - subject
     - run
     - method
     - result
     - time
   * - store errors
     - every raised error counted, one cycle later, and the register's count up to ``0xFFFF``
     - k-induction
     - proved
     - 1 s
   * - store errors
     - two taken a cycle and the rest waiting up to 15 (planted)
     - k-induction
     - fails at step 13, as it must
     - 1 s
   * - store errors
     - one flag left out of the sum (planted)
     - k-induction
     - fails at step 12, as it must
     - 1 s
   * - mutant 25
     - credit balance and no overflow
     - k-induction
     - proved
     - 4 s
   * - mutant 25
     - one credit too many after reset (planted)
     - k-induction
     - fails at step 1, as it must
     - 1 s
   * - mutant 91
     - the up delineator beside its mutated copy, every output, the header packet's payload and good flag under its
       valid
     - k-induction
     - proved
     - 12 s
   * - mutant 91
     - a good packet from lane 0 or 1 read after an extra load of the copy's position 1
     - cover, 24 steps
     - reached at step 7
     - 10 s
   * - mutant 91
     - the delineator beside a copy in which position 1 misses its load for a header in lane 1 (planted)
     - k-induction
     - fails at step 5, as it must
     - 10 s
   * - mutant 91
     - the upstream header store beside a copy whose payload and good flag are free while their valid is low, every
       output and the SRAM macro's pins
     - k-induction
     - proved
     - 2 s
   * - mutant 91
     - the same pair with both stores capturing on the good flag without its valid (planted)
     - k-induction
     - fails at step 0, as it must
     - under 1 s
   * - stage 1 gate
     - the delineator beside its mutated copy, every bit of ``word``
     - bounded, 6 steps
     - fails at step 2, as it must
     - 2 s
   * - stage 1 gate
     - the delineator beside its mutated copy, each output under its own valid, CRC-32 checker cut
     - ABC pdr
     - proved
     - 366 s
   * - stage 1 gate
     - the same with stage 1 taken without an offered word, in both copies (planted)
     - bounded, 8 steps
     - fails at step 3 on ``word_valid_same``, as it must
     - 3 s
   * - stage 1 gate
     - the CRC-32 checker beside itself, its inputs agreeing as the delineator gives them
     - ABC pdr
     - proved
     - 104 s
   * - stage 1 gate
     - the same with the start length read in a word without a start (planted)
     - bounded, 6 steps
     - fails at step 3 on ``term_same``, as it must
     - 4 s
   * - stage 1 gate
     - the tunnel builder beside itself, its head words agreeing as the skid FIFO keeps them
     - ABC pdr
     - proved
     - 316 s
   * - stage 1 gate
     - the same with the tunnel builder taking an empty head (planted)
     - bounded, 4 steps
     - fails at step 1 on ``lanes_same``, as it must
     - 3 s
   * - stage 1 gate
     - the adapter beside itself, delineators and tunnel builders cut to outputs that agree as proved, every port and
       register
     - k-induction, 1 step
     - undecided, time-out at the 20-minute limit
     - 1,201 s
   * - stage 1 gate
     - the same with the skid FIFO loading its head from an empty queue (planted)
     - bounded, 6 steps
     - fails at step 5 on ``head_same``, as it must
     - 58 s

Every run is on the RTL of commit ``600ef02`` and ended with the status listed. The times of the stage 1 gate's
three proofs and of the adapter's run are from one run of ``make formal-s1-gate`` with another proof running beside
it. The other times are from runs held to one CPU, with other jobs on the machine: ``make formal-store-errors``,
``make formal-up-buffer`` (the rows of mutant 25) and ``make formal-hp-position`` (those of mutant 91) took 62 s
together with ``make array-proofs``, and the stage 1 gate's bounded runs and planted faults 107 s. A step is a
cycle, except in the runs of mutant 91, where the clock changes in every step and a cycle takes two.

The stage 1 gate mutant (``rtl/clock_gate.sv:13``) changes only what the delineator's stage flops hold when a reset
ends, since its gate opens on ``west_rx_valid`` alone after the reset as before it. The runs set out to show that
nothing a reset leaves behind is read, in four parts.

- The delineator beside its mutated copy. Each output is compared under its own valid bit, each piece's fields under
  the piece's valid bit, and the error counts always. The kind of the first start's piece is compared in every valid
  word, since the skid FIFO reads it to decide a join. Harness flags record whether stage 1, stage 2 and stage 3
  have loaded a taken word since the reset, and the stage registers must agree once loaded. The CRC-32 checker is cut,
  and its inputs are compared under ``processed`` and the start under ``dpp_start``. A delineated word must also
  follow a cycle with ``west_rx_ready`` high by two cycles.
- The CRC-32 checker beside itself, on inputs that agree only where the first proof shows. Its running state may
  differ after a reset until a payload's first word has stepped it.
- The tunnel builder beside itself, on head words that agree while ``head_valid`` is high, in the fields that the
  first proof shows to agree. Its output lanes must agree while ``lanes_valid`` is high.
- The adapter beside itself, with its delineators and tunnel builders cut to free outputs that agree as the first
  three proofs show, the delineated words coming two cycles after ``west_rx_ready`` was high. The skid FIFO's
  entries, staging and head register, the packer's reservoir and write register and the down buffer's staged words
  must agree where they are read, the queue must hold at most 8 words while ``west_rx_ready`` is high, and the
  tunnel builders' inputs must agree as the builder's proof assumes.

In each harness ``tests/formal/reg_pairs.py`` asserts every other register of the first copy equal to the second's,
481 in the adapter, and ``tests/formal/*_qualified.txt`` lists the registers left to the harness. The delineator's
proof assumes ``west_rx_ready`` equal in both copies, which the adapter's asserts. The adapter's assumes the
delineators' outputs, whose CRC-32 error count the checker's proof covers, and the tunnel builders' outputs, and it
asserts the builders' inputs. ``west_rx_ready`` reaches the delineator only through a flop, and the
only path from a builder's outputs back to its inputs within a cycle starts at its flop ``lanes_valid``, so at the
first cycle where an assertion of any run failed, that run's assumptions would still hold up to that cycle.
Together the four cover the two complete adapters.

The first three parts are proved. The adapter's step is undecided, so ``make formal-s1-gate`` and
``make mutant-proofs`` fail, and the proof stays listed as an open item of sign-off. Its k-induction of one step ran
into its 20-minute limit in the table's run. By hand, on
the same harness, a second k-induction and ABC's pdr each ran into a 20 minute limit, pdr in frame 11. With the
tunnel builders left in, the step's k-induction ran 21 minutes by hand, and pdr reached frame 25 in 25 minutes with
29 of its properties proved. Before this harness, induction steps of 2 to 3 minutes each gave counterexamples, each
fixed by a harness invariant (the queue's pointers, its bound from ``west_rx_ready``, and the kind of the first
start's piece). What remains unproved is therefore that the units behind the delineator other than the tunnel
builder (skid FIFO, lane packer, down buffer, east transmitter, header stores and regenerator) never read a value
that a reset left in them, or a field that the delineator leaves free, in a way that reaches a port. With
``scan_en`` free, as the earlier adapter pair had it, every gate opens on it, and the induction found a state in
which one cycle of ``scan_en`` reloads the tunnel builder's lanes from an empty head. Functional mode holds
``scan_en`` at 0.

``make s1-gate-compare`` simulates the adapter beside its copy with the mutated delineator
(``tests/s1_gate_compare_tb.sv``) and compares every output port in every cycle. The stimulus is random west bursts
from the bench's packet builders, with junk bursts of framing symbols, cut bursts and words outside a burst, random
east traffic with credits, random ``west_tx_ready`` and ``east_tx_credit``, and ring reads and writes every 20 to 40
ring cycles. Core resets of 1 to 20 cycles start at random, with ``west_rx_valid`` high in 30% of their cycles and
random data. It is evidence, not a proof.

Each run compares 200,000 cycles, at the files of commit ``b5f151a``.

.. list-table::
   :header-rows: 1
   :widths: 16 8 14 14 16 18 14

   * - resets in 10,000 cycles
     - runs
     - cycles
     - core resets
     - with ``west_rx_valid`` low in 2 or more of their cycles
     - west words taken within 20 cycles after a reset
     - differences
   * - 10
     - 5
     - 1,000,000
     - 1,037
     - 913
     - 14,206
     - 0
   * - 30
     - 5
     - 1,000,000
     - 2,966
     - 2,593
     - 39,976
     - 0
   * - 100
     - 5
     - 1,000,000
     - 9,185
     - 7,914
     - 115,019
     - 0
   * - 300
     - 5
     - 1,000,000
     - 22,774
     - 19,785
     - 238,162
     - 0

The planted copy, with stage 1 taken without an offered word, differs at cycle 40, 34 cycles after the first reset
ends.

The harnesses simplify the design as follows. Each simplification either allows more behaviour than the design has,
which keeps a proof sound, or is named here.

- The runs of mutant 25 and of the stage 1 gate hold ``scan_en`` at 0, and the adapter's also ``scan_mode``, which is
  functional mode. With ``scan_en`` high every gate opens, so flops behind a gate load in cycles where they otherwise
  hold. The store error proof leaves ``scan_en`` free. The pair of mutant 91 leaves ``scan_en`` and
  ``east_rx_allowed`` free, the same in both copies, and its header store pair leaves every input but the two fields
  free, ``retry`` included, which the adapter ties to 0.
- Kit memories and the sensor are empty boxes whose outputs are free. In the adapter's stage 1 gate run each box of
  the second copy takes the first copy's outputs and checks that its own pins agree while the macro is enabled. The
  copy's header SRAM in the store pair of mutant 91 does the same.
- In the store error proof and the runs of mutant 25 every flop behind a clock gate is cut to a free value. In the
  stage 1 gate runs ``tests/formal/gate_enables.py`` makes each gate's enable the enable of its flops, which is what
  the kit cell's latch gives when the enable comes from flops and inputs of the same clock. The runs of mutant 91 use
  the project's model of the kit cell, a latch open while the clock is low, with the clock changing in every step.
- In the adapter's stage 1 gate run ``ring_clk`` and ``clk`` step together. No register of the ring domain is left to
  the harness, so each is asserted equal, and an edge of one clock alone keeps every assertion that both together
  keep.
- The regenerator's error flags are cut. Any set of the ten is allowed in any cycle, including sets that the header
  stores never raise, so the proof covers the count from the flags to the register and not the raising of the
  flags. The counter is the ring node's own module, driven by the regenerator, with a free clear.
- The reader of the upstream buffer is any reader that reads only while the buffer is not empty. The RTL's own
  assertion ``read_when_empty`` checks the decapsulator for that in simulation.
- The store error proof and the runs of mutant 25 start from any state with the reset high in the first cycle. The
  stage 1 gate runs start from zeros, as the mutant check does, and a read past the end of a small memory reads 0 in
  both copies. The runs of mutant 91 also start from zeros, with the reset free.
- The stage 1 gate runs remove the RTL's own assertions, which rely on traffic that the harnesses leave free. The
  bench checks them.
- In the delineator runs of mutant 91 the copy reads the original's value of every wire that the proof shows equal,
  and the original's CRC-16 result while a packet is checked, as described above.

Array reads
-----------

Synthesis warns of three reads whose index can pass the end of the array. Past the end the simulator reads x and a
netlist reads any value, so the RTL and the gates could differ in a case that the bench never drives.
``make array-proofs`` shows at each unit's ports that the index stays inside the array whenever the read is used. It
is not part of ``make mutant-proofs``.

.. list-table::
   :header-rows: 1
   :widths: 30 12 30 28

   * - read
     - array
     - what bounds the index
     - assertion
   * - ``s2_end_match[16 + next_index]``, ``rtl/down_delineator.sv`` line 555
     - 20 bits
     - ``late_end``, which is part of the same term, holds ``next_index`` at 3 or less
     - ``end_match_in_range`` while ``late_end`` and ``end_due_next`` are set
   * - ``entry[read_pointer]``, ``rtl/skid_fifo.sv`` line 213
     - 14 entries
     - ``read_pointer`` is reset to 0 and wraps from 13 to 0
     - ``entry_in_range``, ``read_pointer`` below 14 in every cycle
   * - ``aligned[4 * index[2:0] + b]``, ``rtl/tunnel_builder.sv`` line 315
     - 24 bytes
     - the read sits under ``index < 6``, and ``b`` is at most 3
     - ``4 * index[2:0] + b < 24`` on the line after the read

The proofs are set up as follows.

- Each harness in ``tests/formal`` holds one unit with every input free, ``scan_en`` and ``reset`` included. No
  assumption was needed, so the proofs rely on no rule of the interface note and on no driving unit.
- The tunnel builder's index is a variable of its lane loop, which a harness cannot reach, so
  ``tests/formal/aligned_read_assert.patch`` adds the assertion to a copy of the file in the build folder. The patch
  must apply exactly, so a change to the read's line stops the target.
- Clock gates are the project's model of the kit cell, and both clock edges are steps (``multiclock on``), so a core
  cycle takes at least two steps and a flop behind a gate keeps its value.
- The runs start from zeros, so that a fault's trace runs from the ports. The delineator's and the tunnel builder's
  bounds hold in any state, because the guard is part of the read's own expression. The skid FIFO's bound holds from
  its first reset on.
- The tunnel builder's read is checked in every cycle, whether or not its lanes load. The other two are checked
  where the table says.

Each planted fault is a patch in ``tests/cases`` applied to a copy of the unit, and must fail on the assertion of its
read.

.. list-table::
   :header-rows: 1
   :widths: 36 34 18 12

   * - run
     - method
     - result
     - time
   * - delineator
     - k-induction
     - proved
     - 2 s
   * - delineator, ``late_end`` by byte count alone, without its index bound (planted)
     - k-induction
     - fails at step 5, as it must
     - 2 s
   * - skid FIFO
     - k-induction
     - proved
     - under 1 s
   * - skid FIFO, ``read_pointer`` wrapping at 14 (planted)
     - k-induction
     - fails at step 33, as it must
     - 2 s
   * - tunnel builder
     - k-induction
     - proved
     - 2 s
   * - tunnel builder, guard ``index <= 6`` (planted)
     - k-induction
     - fails at step 0, as it must
     - 1 s

The times are from ``make array-proofs`` at commit ``600ef02``, held to one CPU with other jobs on the machine, which
took 15 s in all. The three units share no files, so ``make -j3 array-proofs`` can run them side by side. In the
delineator's trace a DPH is followed by a DPP start, and the late end is judged in the DPP's word with ``next_index``
at 11, so bit 27 is read. The skid FIFO's trace reads fourteen words from its entries. The tunnel builder's fails on
its head inputs alone.

Coverage
--------

``signoff run signoff/usb3_adapter.toml --only coverage -j 4`` on the same tree, over the twelve runs:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - before this revision
     - after
   * - lines
     - 97.6% (1,880 of 1,927)
     - 100% (1,919 of 1,919)
   * - branches
     - 95.6% (807 of 844)
     - 99.8% (836 of 838)

The new stimulus covers bursts without ``eop`` and words outside a burst, the fill in front of a cut burst's next
word, a bad end framing followed by another packet, cuts inside a CRC-32, a replay that splits a word, a
keepalive withdrawn at a hold's start, the reset in ``scan_mode``, more than two start flags inside a packet in one
word, DPP lengths not a multiple of 4 upstream, and chunks that end inside a lane.

Two exclusions stand in ``signoff/usb3_adapter.toml``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - code
     - reason
   * - ``header_checker``, ``else if (check_found[2])`` (two places)
     - A link command at the second start is complete only behind a complete one at the first. After a DPP of at
       most 3 bytes the second start lies at byte 9 or later and waits for the next word, so ``check_found[2]``
       never comes without ``check_found[1]``.
   * - ``ring_port``, the wait for ``acknowledge_sync`` to fall
     - The acknowledge falls two core cycles after the request and is seen about three ring cycles after a
       finish, while ``WAITING`` is entered no sooner than seven ring cycles after it.

Two branches stay uncovered:

- ``link_responder.sv:181``, a keepalive timer held at its maximum. It takes 2^20 idle cycles, more than all
  twelve runs together.
- ``regenerator.sv:274``, more than 17 store errors pending at once. It takes four store errors in every word for
  seven words, and the count then depends on how the words of the two streams line up. Commit ``67831c1`` removes
  that branch with the waiting count.

In the closing run r012 (commit ``a286fd2``) the twelve runs reach 99.8% of the lines (2,083 of 2,087) and 99.7%
of the branches (887 of 890). The lines not reached are a resend cancelled when its copy is released
(``rtl/local_retry.sv``), and the branches that and the two noted below.

With the bench of ``e076eb9`` on the RTL of ``1dddeeb`` the twelve runs reach 99.8% of the lines (2,068 of 2,072)
and 99.5% of the branches (881 of 885), with the same two exclusions. The two branches above are now
``link_responder.sv:188`` and ``regenerator.sv:329``. Two more are not reached, both in the local retry.

- ``local_retry.sv:80``, both ports' LBADs pending when a retry starts. A second port's LBAD always came while the
  first port's retry ran.
- ``local_retry.sv:186`` to ``189``, a resend in flight whose copy is released in the same cycles, which needs a
  copy's timeout or the host's LGOOD_n during its own retry. The local retry's section lists it as not covered.

Local retry toward the host
---------------------------

The adapter answers the host's LBAD itself, with an LRTY on ``west_tx`` and resends from the upstream store, and
still forwards the LBAD east. The bench expects it as follows.

- An LBAD from west with a good CRC-5 and two equal copies is forwarded east and owes exactly one LRTY on ``west_tx``
  of its port, unless an LRTY of the port is owed already, which answers both. No LRTY may go out without an LBAD
  owed, nor while the other port's resends are still due, since one retry runs at a time. The LRTY must come within
  200 cycles of the LBAD's last byte being taken, not counting cycles in which ``west_tx_ready`` is low or the other
  port's retry runs.
- Behind the LRTY come the port's resends, and no item of the port's stream until the last of them. The resends are
  the port's upstream copies still held whose header packets reached ``west_tx`` ahead of the LRTY, oldest first,
  each with the Delayed bit (bit 9 of the link control word) set and its CRC-5 renewed. A resent DPH comes without its
  DPP, and a copy released before its resend is skipped. The interface note states the rule in this form at the
  ports, whatever the cycle in which the LBAD is decoded and whatever passes while the stream is held softly, so the
  bench needs no figure for when a retry starts.
- A second LBAD during the resends owes a second LRTY, and the resends behind it are taken afresh from the list when
  that LRTY goes out. A retry's LRTY and resends may go during a low-power hold, since a retry that has started goes
  on through it.
- The receive filter has no freeze, and LBAD does not move its expected HSN. The far end's LRTY is consumed like LAU
  and LXU and releases nothing. Upstream copies are released only by the host's LGOOD_n and at their timeout.
- A downstream timer replay is its copy with the Delayed bit set and its CRC-5 renewed.

In the retry runs the host is a USB3 receiver on each port. It takes header packets in HSN order and answers each
with LGOOD_n. It answers a damaged one with LBAD and then ignores the port's header packets until an LRTY. Damage on
the host's link comes at random gaps or on named packets, on first arrivals or on resends, and a header packet with a
bad CRC-16 or CRC-5 counts as damaged too. LGOOD_n and LBAD go out in the order the receiver makes them, ahead of
other bursts. The receiver checks that each header packet it takes has the next HSN.

The far end is then a USB3 sender with at most four header packets unacknowledged on a port, the host's credits. It
acts on LGOOD_n and LBAD 120 cycles after they leave ``east_tx``, which stands for the tunnel and the device behind
the far router, and each LGOOD_n must acknowledge its oldest header packet. It answers a forwarded LBAD with LRTY and
resends of every header packet not yet acknowledged, with the Delayed bit set and a DPH without its DPP, or it does
not answer at all. A packet that it sends with a bad CRC-16 is resent in its good form. At the end of each retry run
the tags that the host took must equal, in order, the tags of the header packets that the far end sent, resends
aside, and the host must have had one LRTY for each LBAD. Every counter, ``STORE_ERRORS`` and ``REPLAYS`` included, is
compared with the model after each group, so a fault of the copied flags that the adapter counts in ``STORE_ERRORS``
shows too.

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - run
     - what it checks
     - covers
   * - ``test=retry_streams``
     - Upstream header packets, DPPs and link commands on one port, one header packet in 8 damaged on the host's
       link, while the other port streams bulk both ways, then the ports swapped. Delivery at the host, one LRTY for
       each LBAD, the resends, and at least 0.1 word a cycle of the other port on ``west_tx`` while the retries run.
     - LBAD in mid-traffic
   * - ``test=retry_interleave``
     - Mixed upstream traffic on both ports, interleaved a tunneled packet at a time, with ``west_tx_ready`` low in
       10% of cycles so that copies still wait in the upstream buffer when a retry starts. Damage on port 0, then
       port 1, then both, and 8% of resends damaged, which restarts a retry.
     - LBAD mid-interleave, second LBAD
   * - ``test=retry_full_list``
     - Four header packets back to back on one port, the first damaged and its LBAD 80 cycles later, so the list is
       full and every copy has reached ``west_tx``. Exactly four resends follow the LRTY. Also with a DPH among them,
       with resend k damaged (a second LRTY with 4 - k resends), and with the other port streaming. A fifth packet
       waits at the far end for the host's credit.
     - full list
   * - ``test=retry_after_reset``
     - Four core resets of 4 to 11 cycles in traffic with retries, one of them while a retry runs. An LBAD on one
       port or both is the first word taken after the reset, at edge 4, and gets an LRTY with nothing to resend. The
       far end starts 40 cycles after the reset, and both ports' traffic is then delivered in full.
     - reset, first cycle after reset
   * - ``test=retry_no_far_answer``
     - The far end ignores the forwarded LBAD. Damage on both ports and on 5% of resends, for 6,000 cycles and then
       until each port has had five LBADs, within 30,000 cycles. The host recovers from the adapter's retry alone.
     - far end silent
   * - ``test=retry_crc16``
     - A header packet with a bad CRC-16 from east on each port, alone, behind a damaged packet with the LBAD 30
       cycles later or at once, and followed by another retry. It reaches the host with the far end's resend, the
       far end's resends of packets that the host already has are dropped (``UP_DROPPED`` compared), and the later
       retry resends only copied packets. Then on each port a header packet with a good CRC-16 and a bad CRC-5 in its
       link control word, second of four behind a DPP of 1 to 600 bytes, alone and behind a damaged packet with
       another retry after it. The host answers it with LBAD and the far end answers the forwarded LBAD. The host
       must get every header packet once and in order, the bad one with the far end's resend.
     - packet without a copy
   * - ``test=retry_latency``
     - 20-byte header packets each way on an idle adapter, also right after a retry, at most 12 cycles, and an LBAD on
       an idle adapter.
     - latency
   * - ``test=retry_crossed``
     - The far end interleaves the ports. The host damages a DPH, so that its LBAD comes while the rest of the DPP is
       still to come, and damages one of the other port's four header packets that arrive during the DPP, or none.
       Every packet must be delivered.
     - two retries at once
   * - ``test=retry_cases``
     - The bench tests of the protocol models' counterexamples 13, 14, 16, 17 and 19, as written there: the host's
       resends after the far end's retry (no copy, no replay), the overdue release of HSN 0 before its pass (HSN 1
       once), an LBAD swept over 25 offsets around the pass of HSN 1, a damaged first resend, and the other port's
       captures during four resends over 16 offsets.
     - counterexamples 13, 14, 16, 17 and 19
   * - ``test=retry_stall``
     - A lone header packet of port 0 and the host's LBAD, then ``west_tx_ready`` low from 4 to 20 cycles after the
       LBAD is taken, for every length until the stall ends 20 cycles past the copy's ``REPLAY_TIMEOUT``. A read of
       ``STORE_ERRORS`` at the stall's end shows whether the copy has been released, and a released copy must not be
       resent after it.
     - counterexample 20
   * - ``test=retry_two_stalls``
     - Two header packets of port 0 resent behind one LRTY with a ``REPLAY_TIMEOUT`` of 100 cycles, each resend
       stalled on ``west_tx`` past both timeouts, and the host's LGOOD_n for the first resend during the second stall
       or none. Timed reads of ``STORE_ERRORS`` give when each copy is released and whether it is counted.
     - review row E1
   * - ``test=retry_lrty_follower``
     - A header packet of port 0 from the far end sent at 23 offsets around the host's LBAD, so that it waits in the
       upstream buffer behind the stream hold or does not. The LRTY's word and the next one are checked.
     - review row E3

``test=retry`` runs the twelve above and ``test=retry_overdue`` one after the other and prints their figures once at
its end. It is the retry's run in sign-off's list, and the thirteen runs alone are in ``BENCH_EXTRA``. Each run prints
the figures below with those of the other runs.

``test=retry_overdue`` holds counterexamples 15 and 18, the overdue release of a retry's only copy with and without
the other port's captures in the freed slot (no resend). It failed on the RTL before commit ``4d94b8a``, as the
Results section describes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - figure
     - meaning
   * - ``retries``, ``resends``
     - LRTY and resends on ``west_tx`` over the run
   * - ``lrty_cycles``
     - slowest LRTY after its LBAD, counted as above
   * - ``idle_lrty_cycles``
     - the same on an idle adapter
   * - ``far_resends``
     - header packets that the far end resent
   * - ``other_port_words_per_cycle_N``
     - words of the other port on ``west_tx`` per cycle while the retries of port N ran
   * - ``stall_cases``
     - cases of the stall sweep in ``test=retry_stall``
   * - ``stall_resent_after_release``
     - cases of that sweep in which a copy was resent after a read of ``STORE_ERRORS`` had counted its release
   * - ``two_stalls_cases``
     - retries of ``test=retry_two_stalls`` whose reads fell on the edges they were placed at
   * - ``lrty_follower_shared``
     - cases of ``test=retry_lrty_follower`` in which the LRTY left in one word with its resend

The local retry changes what some earlier runs expect:

- ``test=single_packets`` also sends LBAD from west, which gets an LRTY alone, and no longer times the far end's
  LRTY, which is consumed.
- In ``test=errors``, counterexample 5 now has the host get HSN 0 from the local resend behind the local LRTY, while
  the far end's HSN 0 and HSN 1 behind its own LRTY are dropped as duplicates. So ``west_tx`` carries HSN 0, LRTY,
  HSN 0 with the Delayed bit, and HSN 1, and ``UP_DROPPED`` counts two.
- ``test=bulk_replay`` and the replay groups of ``test=errors`` expect the Delayed bit in every replay.
- The groups of ``test=bulk_replay`` and ``test=errors`` that rely on downstream copies start their HSNs just past
  the port's last acknowledged one, since copies that ended at a limit or an LRTY would otherwise leave the next
  packets outside the window and without a copy. The fifth packet of the full list in ``test=errors`` takes the
  fourth's HSN again, since only a packet within the window finds the list full.

Where the rules leave a choice, the bench reads them as follows.

- No bound is given for the LRTY. It waits at the merge point like a local answer, for the end of its port's packet
  in progress, which the far end may interleave with the other port's packets. We hold it to 200 cycles, about 10 for
  the pipelines, up to about 160 for a DPH with a DPP of 1036 bytes interleaved a tunneled packet at a time, and a few
  for items already on offer at the merge point.
- A copy whose header packet already had the Delayed bit set is resent with the same bytes.
- The far end's delay of 120 cycles, its four header packets in flight and the other port's 0.1 word a cycle are the
  bench's choices.
- ``test=retry_interleave`` and ``test=retry_no_far_answer`` leave ``STORE_ERRORS`` and ``REPLAYS`` out, since the
  host's random downstream bursts hold more than four header packets at times.

On the RTL of ``main`` (``fe91321``), where the far end's LRTY is forwarded and LBAD freezes the filter, the
first eight retry runs all fail, as do ``test=single_packets`` (no LRTY for the host's LBAD), ``test=bulk_replay`` and
``test=errors`` (replays without the Delayed bit). Their first failing lines include an LRTY 204 cycles after its
LBAD (it is the far end's), ``UP_DROPPED`` reading 2 where the model expects 5, a DPP without its DPH where the frozen
filter dropped the DPH, and a forwarded link command where a resend was due. In earlier versions of these runs the
host's receiver also got HSN 7 where it expected 6, and the far end got LGOOD_n out of order. So each class of the new
checks was seen to fail.

On the retry RTL at its commit ``5bb06a1``, every run of ``make bench`` passed before ``test=retry_cases`` was added,
the eight retry runs also with seeds 2 to 12, and they printed the same lines in the simulator as in Verilator.

On ``main`` at ``80a5242`` (the retry RTL at ``568f8a6`` with the downstream capture and filter changes), merged with
this bench, every run passed but ``test=retry_cases`` and so ``test=retry``, which then held counterexamples 15 and 18
and failed on them alone. Those two now run alone in ``test=retry_overdue``, an open miss described under Results. The
retry RTL's own commit ``568f8a6`` fails counterexample 13 as well, since it copies the host's resends after the far
end's retry, which the capture rule on ``main`` stops.

At the retry RTL's earlier commits ``9345570`` and ``7e02f54``, ``test=retry_crossed`` failed, and so did
``test=retry_interleave`` with seeds 5 and 7, on one fault. When the port whose DPP was open had taken its LBAD and
the other port's LBAD followed, the other port's held stream stopped the buffer's read in front of the rest of the
DPP, and the first retry waited for that DPP for ever. ``west_tx`` then stayed idle, and the first failing line was a
missing keepalive (``west_tx port 1 idle for 8293 cycles without a keepalive``) followed by ``traffic did not drain
within 20000 cycles``.

Not covered by these runs:

- An LRTY or resends that wait during a low-power hold, and a retry that meets a copy's timeout other than in
  counterexamples 15, 18 and 20.
- Credits around a retry (the device's resends that the filter drops and the LCRD it returns for the local resends),
  which the far end folds into its window of four.
- Recovery, and a header packet without a copy for any reason other than a bad CRC-16 or a bad CRC-5.

Resends behind a stalled ``west_tx``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``test=retry_stall`` is the bench test of counterexample 20. In each case the far end sends one header packet of
port 0, and the host answers its arrival with LBAD and never acknowledges, so the copy ends at its timeout and counts
once in ``STORE_ERRORS``. ``west_tx_ready`` falls 4 to 20 cycles after the edge that takes the LBAD and stays low for
every length until the stall's last edge lies 20 cycles past the copy's timeout, 578 cases in all. A first retry
with the default timeout measures the LBAD's lag behind the packet, and ``REPLAY_TIMEOUT`` is then set so that the
copy falls due 24 cycles after the LBAD is taken, which gives 31.

Where the stall's last edge lies 4 or more cycles past the timeout, a ring read of ``STORE_ERRORS`` is timed so that
the register is sampled at the stall's last edge but one, and the stall ends there. The sampled edge follows from the
interface note's rule for a read, the third ``clk`` edge after ``ring_clk`` edge e + 2. The bench releases the model's
copy itself at the end of each case, so each read must show the count of the earlier cases or one more. The checks
are these.

- A copy whose release the read counts must not be resent on ``west_tx`` after the sampled edge.
- A copy that the read still counts as held 18 or more cycles after its timeout can only be held for its resend,
  since the scan releases an overdue copy within 14 cycles otherwise. That resend must follow the stall.
- Every length is reached, and the sweep reaches both a resend held past its timeout and a copy released before its
  resend.

The model checks the rest as in the other retry runs: the LRTY, the resend's HSN and Delayed bit, no second resend,
and the port's stream in order. Every counter is compared after the group.

The LRTY leaves 10 cycles after the LBAD is taken. A stall that begins 7 cycles or less after the LBAD holds the
resend read back, and the copy is released unsent. From 8 to 16 the resend waits in the west packer, and from 17 on
it has left before the stall.

- The group passes, 289 of its cases read at the stall's end, 18 resends held past their timeout and 52 copies
  released before their resend, in 107,520 cycles (2.3 s in Verilator). The simulator prints the same lines.
- With a resend counted as sent once the merge point has taken it, the group fails for every start from 8 to 16 once
  the stall's last edge lies 8 or more cycles past the timeout, 117 cases, and no resend is held past its timeout. The
  first failing line is then ``ERROR cycle 29482: stall from 8 for 25 cycles: hsn 4 resent at cycle 29341 after
  STORE_ERRORS counted its release at cycle 29337``.
- The count check failed on a copy of the bench that expected two more (``STORE_ERRORS read 25 at cycle 2887,
  expected 27 or 28``), the held copy's check on a copy that wrote ``REPLAY_TIMEOUT`` 40 cycles above the one it
  assumes (``copy of hsn 0 held at cycle 85062, 18 past its timeout, and not resent after it``), and the check of the
  lengths on a copy whose first guess was 3 cycles off and whose correction had its sign inverted (``a stall from 4
  for 25 cycles was not reached``).

Two earlier groups of ``test=retry`` depend on the resend timing, and the bench allows for it without lowering
either check.

- ``test=retry_no_far_answer`` goes on until each port has had five LBADs, within 30,000 cycles, since its random
  damage can give fewer than five in 6,000 cycles. With the bound at 6,000 cycles it fails with ``ERROR cycle 72756:
  retries without the far end: only 4 LBAD on port 0``.
- Downstream copies left by ``test=retry_no_far_answer`` are replayed about 60,000 cycles later, during
  ``test=retry_crc16``, and one can fall inside a counter check. The model therefore clears a counter at the edge
  that the interface note gives for a write, keeps the events counted after it and drops those counted at or before
  it that it learns of later. With the model's clear at the write's response, the group fails with ``ERROR cycle
  137467: a bad CRC-5 behind a damaged packet: counter 44 reads 2, expected 1``.

The simulator prints the same lines as Verilator apart from the spacing of ``bad CRC-5`` and the cycle count of
``test=down_partial_words``. ``test=retry`` prints ``FIGURE stall_cases 578`` and ``FIGURE
stall_resent_after_release 0``, and the block's sign-off configuration holds these figures to at least 578 and to 0.

Not covered by the group: a resend that the merge takes in the cycle its copy is released, which the interface note
lets go (the copy falls due 13 or more cycles after a resend is offered during a stall), port 1, a second LBAD, a
capture or a core reset during the stall, and a host that acknowledges the resend.

Two resends stalled past the timeout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``test=retry_two_stalls`` is the bench test of review row E1. In each case the far end sends two header packets of
port 0, the host does not acknowledge them and answers with LBAD, and ``REPLAY_TIMEOUT`` is 100 cycles.
``west_tx_ready`` falls as the LRTY's word is taken and stays low until 153 cycles after it, so both copies fall due
while the first resend is on offer. It falls again as the first resend's last word is taken and stays low across
the second resend's offer, so that the two resends end 220 to 270 cycles apart, or about 500 where two reads fall in
the second stall. The bench releases the model's copies itself, as in ``test=retry_stall``, and every read is placed
by the interface note's rule for the edge that a read samples. Edge W takes the word that ends the second resend.
Each case is one of three:

- silent, with a read sampled at the second stall's end, 3 edges before W;
- silent, with the second stall ended so that a read samples at W + 17;
- acknowledged, with a read 40 cycles after the first resend and, where that read shows the first copy still held,
  the host's LGOOD_n for it, then a read at W + 17.

Each kind runs with five lengths of the first stall, 153 to 165 cycles in steps of 3, which move the scan's phase
against the resends, so the group has 15 retries. The checks are these.

- A read during the first stall, 17 or more cycles after the first copy's timeout, counts no release, since a resend
  on offer holds its port's oldest copy. The resend must be on offer on ``west_tx`` at that read's edge, and the
  second resend at the edge of the acknowledged case's first read in the second stall.
- A read during the second stall counts no release or one, because the release may take the first copy in the few
  cycles between the resends. No release means that the first copy was held through the second resend's offer.
- At W + 17, which allows the 14 cycles of the release and 3 edges into the count with no capture in between, both
  copies are counted (two more). Where the host's LGOOD_n reached the held first copy, only the second is (one more).
- After each retry ``STORE_ERRORS`` equals the model's count, so an LGOOD_n that releases a held copy is not counted.
  The model checks the order, HSN and Delayed bit of both resends, and that nothing else is resent.
- Every read falls on the edge it was placed at, and at least one LGOOD_n reaches a held copy.

An LRTY with a follower
~~~~~~~~~~~~~~~~~~~~~~~

``test=retry_lrty_follower`` is the bench test of review row E3. In each case the far end sends a header packet of
port 0 and the host answers its arrival with LBAD. The far end sends a second header packet of port 0 at one of 23
offsets, from 10 cycles before the LBAD is queued to 12 cycles after it, and the host acknowledges both once the LRTY
has arrived. The bench records the words of port 0 on ``west_tx`` and finds the LRTY's word, the one with
``west_tx_sop`` and the LRTY in bytes 0 to 7.

- Where that word carries more than the LRTY, it must carry 16 bytes without ``eop`` and the first resend's first 8
  bytes in bytes 8 to 15, and the next word of the port must carry the resend's last 12 bytes with ``eop``.
- Where the second packet's last word reached ``east_rx`` more than 12 cycles before the LRTY's word was taken and
  the packet did not go ahead of the LRTY, it was waiting behind the hold, and the LRTY must not leave alone.
- An LRTY alone ends its run, and at least one LRTY shares its word.

Results of both groups
~~~~~~~~~~~~~~~~~~~~~~

Both groups run alone and within ``test=retry``, every case in Verilator. The last column gives the RTL rule whose
absence makes each fail.

.. list-table::
   :header-rows: 1

   * - group
     - result
     - fails when
   * - ``test=retry_two_stalls``
     - passes: 15 retries, the first copy held through the second resend in 6 (3 of them silent), released by the
       LGOOD_n there in 3, in 21,945 cycles
     - the overdue release takes a copy while a resend of its port is on its way. Both copies are then freed at
       their timeout while the first resend waits, the first case fails with its copies left over, and each later
       case stops at its start (62 errors).
   * - ``test=retry_lrty_follower``
     - passes: 7 LRTYs in one word with their resend (second packet sent 2 cycles before the LBAD to 4 after it), 16
       alone, in 7,457 cycles
     - the packer does not end the run at a resend's last byte. The follower's first 4 bytes then share the word
       after the LRTY's, and each of the 7 shared words fails.

The second packet goes ahead of the LRTY and is resent when it is sent 3 or more cycles before the LBAD, and it
reaches ``east_rx`` too late to wait behind the hold when sent 5 or more cycles after. Without those two rules the
first failing lines are these.

- ``ERROR cycle 1217: two stalls, silent, read at 0, first stall 0 longer: STORE_ERRORS read 2 at cycle 1087, 64
  past the timeout of hsn 0, expected 0``.
- ``ERROR cycle 995: follower sent -2 cycles after the LBAD: the word after the LRTY has byte enables ffff, sop 0 and
  eop 0``.

Each check was seen to fail on a scratch copy of the bench with one wrong expectation. A message that prints the
expected value gives the bench's own value, not the planted one.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - planted expectation
     - first failing line
   * - one more count at W + 17
     - ``ERROR cycle 2476: two stalls, silent, read at 17, first stall 0 longer: STORE_ERRORS read 4 at cycle 2287, 17
       after the second resend ended, expected 5``
   * - a release counted during the first stall
     - ``ERROR cycle 1217: two stalls, silent, read at 0, first stall 0 longer: STORE_ERRORS read 0 at cycle 1087, 64
       past the timeout of hsn 0, expected 0``
   * - two more counts during the second stall
     - ``ERROR cycle 3342: two stalls, acknowledged, read at 17, first stall 0 longer: STORE_ERRORS read 4 at cycle
       3212 during the second stall, expected 4 or 5``
   * - two more counts at the second stall's end
     - ``ERROR cycle 1551: two stalls, silent, read at 0, first stall 0 longer: STORE_ERRORS read 0 at cycle 1362,
       ahead of the second end, expected 0 or 1``
   * - one more count after the retry
     - ``ERROR cycle 1842: two stalls, silent, read at 0, first stall 0 longer: STORE_ERRORS reads 2 after the retry,
       expected 3``
   * - the host's LGOOD_n withheld from the held copy
     - ``ERROR cycle 3676: two stalls, acknowledged, read at 17, first stall 0 longer: STORE_ERRORS read 6 at cycle
       3487, 17 after the second resend ended, expected 5``, then ``the LGOOD_4 did not reach the copy``
   * - the resend compared without its Delayed bit
     - ``ERROR cycle 1040: follower sent -2 cycles after the LBAD: byte 19 of the resend beside the LRTY differs``
   * - 8 bytes in the word after the LRTY's
     - ``ERROR cycle 1040: follower sent -2 cycles after the LBAD: the word after the LRTY has byte enables 0fff, sop 0
       and eop 1``
   * - 12 bytes in the LRTY's word
     - ``ERROR cycle 1040: follower sent -2 cycles after the LBAD: the LRTY's word has byte enables ffff and eop 0``
   * - no allowance for the packet's way to the buffer
     - ``ERROR cycle 1490: follower sent 5 cycles after the LBAD: the LRTY left alone at cycle 1449 although hsn 7
       reached east_rx at 1445``
   * - no resend on offer at the read in the first stall
     - ``ERROR cycle 1088: two stalls, silent, read at 0, first stall 0 longer: no resend on offer at cycle 1087 in the
       first stall``
   * - no held copy counted as acknowledged
     - ``ERROR cycle 16182: no LGOOD_n reached a copy held behind the second resend``
   * - the far end's packet sent only 5 to 12 cycles after the LBAD
     - ``ERROR cycle 898: no LRTY waited for a follower``

A copy with the sign of the correction to the second stall's end inverted passed, since every read fell on its edge
at the first attempt and the correction never ran. With the second stall also ended 3 cycles late, the reads missed
their edges and the run ended at the watchdog (``ERROR cycle 300001: watchdog: the run passed 300000 cycles``) before
the check of the edges printed its own line.

Within ``test=retry`` the two groups pass as they do alone, and the run prints ``FIGURE two_stalls_cases 15`` and
``FIGURE lrty_follower_shared 7``. Its time is given with the other runs' above.

Not covered by the two groups: port 1, a capture, a second LBAD or a core reset during the stalls, an LRTY that
starts at a byte other than 0, and an LRTY with nothing to resend that waits for the next item.

Readings of the specification
-----------------------------

Where the interface note leaves a choice, the bench takes the reading below.

- A ring request arrives with its last byte. It is pending from then until its response.
- A replay is in ``REPLAYS`` from 4 edges before its first word at ``east_tx``, which is the RTL's measured pipeline
  with credits at hand. The note gives no edge for it.
- The core's report of a reset that has ended is allowed five ring cycles, which covers the note's 4.1 to 4.8 for a
  4-cycle reset. The longer report of a reset that the ring acknowledges before it ends is not checked.
- The hold of a port ends when the word holding the host's LAU or LXU is taken.
- Where the host's LGO_Ux crosses the far end's, the answer to the host may go out ahead of the LPMA that the host's
  LAU makes due, since the note sends the answer as usual and makes the LPMA the port's next link command.
- The first keepalive after ``KEEPALIVE`` changes may follow either setting.
- No keepalive goes inside a packet of its port, so a port whose packet is open on ``west_tx`` is not idle. A
  keepalive that fell due while ``west_tx_ready`` was held low may wait for the port's packet to close and then
  follow its last word closely, once after each stop.
- A host has one LGO_Ux at a time on a port and sends the next only once it has the answer, as a USB3 link partner
  does. The adapter's answer queue holds four, and more requests than that would lose answers.
- In ``scan_mode`` the adapter enters and leaves a core reset at edge 1, the note giving no edge counts there.
- A DPP that the far end cuts into chunks other than 256 bytes is outside the note's format, though the PDF table
  allows any piece up to 256 bytes. The bench checks its bytes at ``west_tx`` and only prints ``UP_CRC32_ERRORS``.

Not covered
-----------

- Counter saturation at 0xFFFF and a clear and an event in the same cycle. The limit of two events a word is
  reached only by start flags inside a packet (``UP_HEC_ERRORS``) and by framing errors. More than two store errors
  in one cycle are not driven. The store error proof covers any number.
- A word on ``east_rx`` whose ``keep`` ends inside a packet, except in the one layout of ``short_keep_header``, a
  start without ``sof``, HopID bit 7 and the bits of header byte 1 that are not checked.
- Byte enables of words other than a burst's last are always set.
- A full store of 256 slots. The lists of 4 fill first, and counterexample 8 wraps the allocation pointer with at
  most 3 copies in flight.
- Recovery and a hold that the host never answers. LGO_Ux from both ends at once occurs only as random traffic
  in ``test=tx_backpressure``.
- Scan. ``scan_en`` stays 0 and ``scan_out`` is not checked. ``scan_mode`` is raised only around one core reset.
- Periods other than the one given by ``+period_ns``.
- Counterexample 12 relies on the SRAM wrappers' own check of one access a cycle.
- The margins are the bench's: 200 cycles of slack for a replay to come, 8 cycles for the
  sensor alarm to follow its causes, and two cycles either side of a ring request's arrival. The replay window after
  an LGOOD_n is the RTL's measured pipeline, not a figure of the note.
- The upstream model releases a copy at its timeout, counted from the edge its header packet reached ``east_rx``,
  while the adapter stamps it a few cycles later and finds it at its next scan. An LGOOD_n from the host in between
  leaves the lists alike but the counts apart, so ``STORE_ERRORS`` is compared only where no acknowledgment comes
  near a timeout.
- ``down_gbps`` of the workload depends on the traffic in its window: the host's LGOOD_n for upstream header
  packets go as one-word bursts of 8 bytes, and those right behind a bulk burst that ends in an 8-byte word can
  leave the lane packer a word short. On the RTL of ``5ec56d6`` such a pair can do so anywhere. With the skid FIFO's
  join of commit ``b7a7386``, only a pair that meets an empty FIFO still does (seeds 2 and 3, see Results).
- The third case of the local answer's bound, an answer behind both a keepalive still on offer and the other port's
  answer, is not driven. Nor is a far end that pauses inside a DPP, which the bound leaves out.
- Gate-level runs. Sign-off runs the bench on the netlists; we have not.
- The order between sequences that run in parallel at one falling edge is not fixed. In the forks of
  ``test=core_reset``, ``test=ring_vs_reset`` and ``test=ring_reset`` only one branch draws traffic, so no run
  depends on it.

Own checks
----------

Short scripts of our own hold the design to the targets that the sign-off command does not measure. ``make checks``
runs the four that CI needs, on the RTL and the placed netlist. ``make own-signoff`` runs all of them on the final
layout (``build/pnr/final.def``, ``final.v`` and ``final.spef``), each with its log under ``build/checks/signoff``,
and then lists every check as PASS or FAIL. It runs every check before it fails. ``make check-faults`` and
``make own-signoff-faults`` run the checks on planted faults, which ``tests/cases/check_faults.rst`` lists.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - target
     - script
     - holds
   * - ``scan-sim``
     - ``tests/scan_shift_tb.sv``
     - every one of the 16 chains shifts a pattern from ``scan_in`` to ``scan_out`` through the netlist
   * - ``xcheck``
     - ``tests/reset_xcheck_tb.sv``
     - no control output is unknown after each reset, and each with a stated reset value holds it during the reset,
       in four-state runs of the RTL and of a flat word-level netlist of it, each with either reset released first
       at power-up
   * - ``ring-powerup``
     - ``tests/ring_powerup_tb.sv``
     - from a power-up state whose ring side holds a write of ``HOPID``, with ``rst_n`` released first, the core
       serves no ring request before the ring domain has been reset and has acknowledged the core reset, and every
       configuration register then reads its reset value through the ring
   * - ``vt-share``
     - ``tests/vt_share.py``
     - at most 35% of the cells are SLVT, taps, fill and decaps aside
   * - ``clock-report``
     - ``tests/clock_report.tcl``
     - every clock pin has an arrival at every corner, and each SRAM's clock pin arrives 15 to 45 ps ahead of the
       flops within 40 um of it at the slow corner. It prints insertion delay and skew per corner and clock, the
       clock-pin slew and the port registers' spread, which sign-off's ``clocks`` check judges.
   * - ``floorplan-check``
     - ``flow/check_floorplan.tcl``
     - the floorplan and scan rules of CI, on the placed DEF, where the outline is set
   * - ``utilization``
     - ``tests/utilization.tcl``
     - cells and macros cover 53 +- 1% of the core at placement, taps, fill and decaps aside
   * - ``sensor-ir``
     - ``tests/sensor_ir.tcl``
     - the static drop on ``VDD_SENSOR`` from its pad to the sensor's pin at 2 mA is at most 2% of 0.7 V, through at
       least 8 cuts a via level

Each four-state run of ``make xcheck`` starts every variable unknown and has three phases: power-up with both
resets held from time zero, a core reset alone and a ring reset alone, each followed by 1,500 core cycles, longer
than the 1,024 credit pulses after a core reset. Ten outputs are judged in each phase, 30 checks a run. The two
orders of release at power-up are these.

- Ring first. ``ring_rst_n`` is released after 6 ring cycles and ``rst_n`` at the next falling ``clk`` edge.
- Core first. ``rst_n`` is released after 5 core cycles. The first ``ring_clk`` edge comes at 12 ns, after the core
  has left reset, and ``ring_rst_n`` is released after 6 ring cycles.

Each order runs on the RTL and on a flat netlist of word-level cells that synthesis writes from the RTL, four runs in
all. The netlist runs are needed because the RTL simulation takes an unknown if-condition as false and keeps the
flop's value, which hides the unknown. The netlist's multiplexer passes it on, as it should, since a real flop's
power-up value can go either way.

``make ring-powerup`` forces the power-up state listed in ``tests/ring_powerup_tb.sv`` for 10 ps: the core's reset
synchroniser in reset, the ring port waiting with a write of 0x2A15 to ``HOPID`` and its copy of the core's reset
report set, and the core's ring synchroniser showing that report. It releases ``rst_n`` after 5 core cycles and
``ring_rst_n`` after 6 ring cycles, with the first ring edge at 12 ns. It then reads ``LP_POLICY``, ``HOPID``,
``KEEPALIVE``, ``REPLAY`` and ``SENSOR`` back through the ring, with up to four tries for a read whose answer has
status 0x04. The run fails when the core serves a request before the ring domain has been reset and has
acknowledged the core reset, or when a register does not read its reset value.

``make ring-powerup-fault`` and the netlist case of ``make xcheck-fault`` plant
``tests/cases/ring_report_from_power_up.patch`` in copies of the ring node and port. With it the core ends its reset
block on an acknowledgement held from power-up, and the ring port raises a request while it holds one. Both checks
are seen to fail on it. The netlist run in the core-first order finds ``west_tx_valid``, ``west_tx_sop`` and
``west_tx_eop`` unknown after both resets. The power-up test prints ``FAIL the core served a ring request at 14.800
ns, before the ring domain was reset and acknowledged the core reset (6 of 6 requests served early)`` and ``FAIL
HOPID (08) reads 00002a15 with status 01, reset value 00000908``.

At commit ``600ef02`` the four runs of ``make xcheck`` pass their 30 checks each and ``make ring-powerup`` its six,
and ``make xcheck-fault`` and ``make ring-powerup-fault`` see every fault as planted. The four targets took 21 s
together on one CPU.

These two checks leave the following open.

- The power-up test checks one power-up state of the handshake.
- Whether a request was served and whether the ring domain acknowledged the core reset are judged from signals
  inside the design (the ring node's ``execute`` strobe, the ring port's reset and its copy of the core's report),
  not at the ports.
- The word-level netlist gives an unknown for a read past an array's end, where gates give some value. The array
  proofs show that the three such reads that synthesis warns of stay inside their arrays wherever they are used.

The clock report also prints, for each corner and clock, the insertion delay (least, mean and largest arrival) and
skew of the flops, of the SRAMs and of the sensor, how far the SRAM clock pins run ahead of the flops, and the
timer's own ``report_clock_skew``. A pin's arrival is taken midway between its early and late figure, where the
derates cancel. Port registers are those whose D is fed by an input port, or whose output drives an output port,
through buffers and inverters alone. The clocks are propagated after the constraints are read, so the port delays'
reference pins play no part. With a SPEF the typical corner takes the slow extraction. Without one, wires are
estimated from placement with the platform's values, whose clock wires are far more resistive than M5, where the
flow's clock tree estimate puts them, so a tree before routing reads slower here than in the flow's reports.

The sensor's figure comes from the grid analysis of ``VDD_SENSOR`` alone, fed at its pad, with the sensor drawing
1.4 mW at 0.7 V. Cuts and wires take the platform's resistances (8.2 ohm a V7 cut and 6.3 ohm a V8 cut) and the
flow's values for M8 and M9. As a bound, the script also divides the current evenly over the cuts of each via level,
and fails when the analysis gives less. The figure covers the block's part from the pad to the pin. The bump, the
package and the sensor's own wiring lie outside it, and the sign-off command's ``ir`` check judges the same net with
its own resistances.

On the final layout of run r008 (commit ``36f60c4``), ``make own-signoff`` gave the results below. Run r006
(``1fdb42b``) gave the same except for the clock report, where eight SRAMs led by 49.2 to 68.0 ps before each
SRAM's feed was chosen by its lead.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - check
     - result
     - figures
   * - ``scan-sim``
     - PASS
     - 16 chains whole, 883 or 884 flops in chains 0 to 14, 110 in chain 15
   * - ``vt-share``
     - PASS
     - 9.34% SLVT of 68,303 cells
   * - ``xcheck``
     - PASS
     - 30 checks, in the one RTL run that the check then made
   * - ``clock-report``
     - FAIL
     - 19 of 20 SRAMs lead the flops within 40 um of them by 17.3 to 44.8 ps at SS; ``u_down_timestamps`` leads by
       14.9 ps, against 15 to 45. ``clk`` flops arrive at 267 to 315 ps (mean 282, skew 48.3) at SS, 198 to 228 ps
       at typical and 157 to 182 ps at FF; clock-pin slew at most 32.7 ps on flops and 44.0 ps on SRAMs at typical;
       port registers at most 25.1 ps from the mean.
   * - ``floorplan-check``
     - PASS
     - every floorplan and scan rule at placement
   * - ``utilization``
     - PASS
     - 53.04% at placement
   * - ``sensor-ir``
     - PASS
     - 0.908 mV (0.13% of 0.7 V) through 32 cuts on V7 and 32 on V8, equal to the cuts' own drop

Not covered by these checks:

- The fast corner with its own extraction. Until a fast SPEF is written, it takes the slow one.
- Clock gates as sinks. Their clock pins are left out of the figures, and the flops behind them are in.
- Dynamic drop on ``VDD_SENSOR``, and the sensor's current at any figure but 2 mA.
