USB3 tunnel adapter plan
========================

``usb3_adapter`` is the USB3 tunnel adapter of a two-port USB4 host router. It moves USB3 link-layer traffic between
the host controller (west) and the transport switch (east) at one 16-byte word per cycle each way on a 1.25 GHz core
clock, for both ports at 80 Gbps. It does not end the local USB3 link. Header packets and link commands go end to end,
and only those whose timers are too short for the tunnel are answered locally. It is one flat ASAP7 block with 20 kit
SRAMs, a black-box thermal sensor and about 48,000 standard cells.

What the ports and registers show is in the interface note, with the packet formats, credits, link command handling,
resets and the register ring. This plan covers how the block does it.

.. contents::
   :local:
   :depth: 1

Data flow
---------

Each direction is one pipeline with its own delineator, buffer and header store. The regenerator, the ring node and
the sensor controller are shared.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - instance
     - module
     - job
   * - ``u_down_delineator``
     - ``down_delineator``
     - west input register, packet starts in each word, packet kinds and lengths, CRC-5, CRC-16 and CRC-32 checks
   * - ``u_encapsulator``
     - ``encapsulator``
     - skid FIFO, replay merge, framing removal, tunneled headers, chunking at 256 bytes, lane packing
   * - ``u_down_buffer``
     - ``data_buffer``
     - 16 KB in four banks, staging registers
   * - ``u_east_transmitter``
     - ``east_transmitter``
     - credit count, buffer reads, lane parsing, ``east_tx`` output register
   * - ``u_up_delineator``
     - ``up_delineator``
     - ``east_rx`` input register, HEC, HopID and PDF checks, CRC checks per port, drop marking
   * - ``u_up_buffer``
     - ``data_buffer``
     - 16 KB in four banks, staging registers
   * - ``u_credit_grant``
     - ``credit_grant``
     - ``east_rx_credit`` pulses
   * - ``u_decapsulator``
     - ``decapsulator``
     - buffer reads, lane parsing, header removal, framing regeneration, merge of local link commands and resends,
       byte packing, ``west_tx`` output skid
   * - ``u_down_headers``, ``u_up_headers``
     - ``header_store``
     - a 16-byte copy of each header packet in flight, 256 slots
   * - ``u_down_timestamps``, ``u_up_timestamps``
     - ``timestamp_table``
     - forwarding time, port, HSN and replay count of each slot
   * - ``u_regenerator``
     - ``regenerator``
     - table scan and downstream replays, local retry toward the host, local answers to LGO_Ux, keepalives
   * - ``u_ring_node``
     - ``ring_node``
     - register ring, crossings into the core domain, configuration and status registers
   * - ``u_sensor_ctrl``
     - ``sensor_ctrl``
     - sample requests, code capture, alarm
   * - ``u_sensor``
     - ``thermal_sensor``
     - the analog team's sensor, a black box

``STARTS_PER_WORD`` is 2. Packets are at least 8 bytes long, so a 16-byte word holds at most two starts, and two start
resolvers carry back-to-back link commands at full rate. A value of 1 would halve that rate, and since east credits
cannot slow the switch, the second start of a word would have nowhere to wait. The choice by cell count is therefore
removed.

Pipelines
---------

Latency is counted as in the interface note. A 20-byte header packet is two words on each side, and its second word
leaves one cycle after the first. The stages below give 11 cycles each way, one under the limit of 12.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - stage
     - downstream
     - upstream
   * - 1
     - ``west_rx`` input register
     - ``east_rx`` input register
   * - 2
     - framing match at 16 byte positions
     - HEC at four lanes, HopID and PDF
   * - 3
     - start resolution, packet type and length
     - start resolution by length and ``sof``, drop marking
   * - 4
     - skid FIFO (falls through when empty, joins two short bursts), replay merge, framing removal, tunneled header
     - buffer write (bank select, staging)
   * - 5
     - lane packing
     - SRAM read
   * - 6
     - buffer write (bank select, staging)
     - read data register at the macro
   * - 7
     - SRAM read
     - bank mux, lane parsing
   * - 8
     - read data register at the macro
     - header removal, framing regeneration, merge
   * - 9
     - bank mux, lane parsing
     - byte packing
   * - 10
     - ``east_tx`` output register
     - ``west_tx`` output register

The CRC checkers run beside stages 2 to 5 and are pipelined as deep as they need. Their results only feed counters
and the header store's capture, so they never hold up the stream.

Lane parsing is the stage that recovers ``keep`` and ``sof`` after a buffer read. The buffers are 128 bits wide and
packet data fills all of them, so a word has no spare bits for flags. Instead, every lane that carries no packet is
written as a filler lane of four zero bytes. A tunneled header can never be all zero, because its PDF is never zero.
After a read, a chain over the four lanes, starting from the lanes still owed to the packet in progress, finds each
header by its length and each filler.

- Downstream, the packer writes filler lanes after the last packet of a partial word. ``east_tx_keep`` covers the
  lanes before the first filler, and ``east_tx_sof`` the headers found.
- Upstream, the delineator writes filler lanes over every packet that is dropped (HEC error, unknown HopID or PDF,
  LAU, LXU, LUP, LDN), over the lanes after a HEC error up to the next ``sof``, and over the lanes that ``keep`` leaves
  empty. The decapsulator skips them.

Delineation
-----------

Downstream, the delineator follows packets by length. At the start of a burst and after each packet it expects a
start. The framing at a start gives the kind (HPSTART 20 bytes, LCSTART 8 bytes, DPPSTART ``N + 12`` bytes with ``N``
from the DPH right before it). Stage 2 matches the three framings at all 16 byte positions, and stage 3 resolves up
to two starts a word from the carried offset and the matches. Framing errors are handled as the interface note states.
A burst cut short is completed by the encapsulator with zero bytes.

Upstream, starts follow from lengths too. A packet whose HEC is good is taken to run its full length, and a ``sof``
bit inside it is counted as a HEC error but not obeyed. After a HEC error, the delineator drops lanes until the next
lane with ``sof`` set, and resumes there. A lane with ``sof`` set where lengths expect a start is a start either way.
This regains alignment at the next packet even when back-to-back link commands keep every packet off lane 0.

CRC checks per direction:

- CRC-5 on each link command word (the first copy; a copy that differs counts as a CRC-5 error) and on each header
  packet's link control word.
- CRC-16 over the 12 header bytes of each header packet.
- CRC-32 over the payload of each DPP. Downstream a burst holds one port, so one CRC state serves. Upstream the chunks
  of the two ports can interleave, so the CRC-32 state is kept per port, and a chunk with ``S`` restarts it.

The CRC-32 loop over 128 bits with byte-granular ends is the deepest logic. The data term of each word is computed a
cycle ahead, and only whole words go round the loop, so the loop is the 32-bit state update alone. The last partial
word of a payload is finished outside the loop in steps of 8 and 4, then 2 and 1 bytes, so the 16-way end select
is not on the loop either.

Encapsulation and decapsulation
-------------------------------

The encapsulator takes delineated words from the skid FIFO, which holds 16 words. ``west_rx_ready`` is registered
and is high while the FIFO has at least 8 free entries, which covers the words in flight between the FIFO and the
port. Encapsulation can make more bytes than it takes in (five tunneled headers for a 1024-byte payload), and replays
add more, so the FIFO is where that backlog waits.

Per packet, the encapsulator removes the framing (LCSTART, HPSTART, DPPSTART, DPPEND), builds the 4-byte tunneled
header with the port's HopID, and cuts a DPP's payload and CRC-32 into chunks of 256 bytes. The packer then places
packets on lane boundaries in 16-byte words, with zero padding to the lane. A word is written to the buffer when it is
full, or when it is partial and the next packet is not yet there. The packer never holds a partial word back while
the FIFO is empty.

The encapsulator takes one FIFO word a cycle. A burst that ends in 8 bytes or fewer, followed by a one-word burst of
8 bytes or fewer (a lone link command), would make two half-empty words in a row, and while words wait behind them
the east edge would lose a word. The FIFO therefore joins such a pair into one word when the first word is in its
staging register and the second arrives. The second burst's bytes move to bytes 8 to 15, and its piece follows the
first word's pieces, in the lane after them and with its own port. The joined word takes the staged word's place, in
the staging register or, when the head register is free, in the head register. A pair is joined under these
conditions.

- The first word is the last of its burst and holds at most 8 bytes and no second start. Its last packet is
  complete, so no zero fill follows it.
- The second word is a whole burst of at most 8 bytes, with no fill in front of it and no DPP start in it.

A word that meets an empty FIFO still goes straight into the head register, so latency is unchanged. Such a word is
not joined. Where the west side delivers a pair that way, the packer's reserve word covers it. For one cycle after a
join, ``west_rx_ready`` counts the pair as two words.

The pattern that used to cost an east word is a burst whose last ``west_rx`` word holds 8 bytes, taken in the cycle
right before a one-word burst that holds a lone link command, on either port. A burst of one link command, a DPH and
a DPP of 1024 payload bytes is such a burst. It is 1,064 bytes long, so its last word holds only the CRC-32 and DPPEND.
Without the link command the burst is 1,056 bytes, 66 full words. Two lone link command bursts back to back, such as
LGOOD on port 0 and then on port 1, are the same case.

The join covers such a pair only when it meets words waiting behind the FIFO's head, which happens when the west side
offers bulk bursts of 1024-byte payloads back to back at full rate, since their tunneled stream is longer. A pair that
reaches the FIFO while it is empty or holds only its head goes into the head register one word after the other, and
the east edge can still lose a word a few cycles later. At commit ``b7a7386``, with the bench of commit ``aa2af9b``,
this happened at seeds 2 and 3 of the workload, which read ``down_gbps`` 159.9. The packer's reserve word, described
below, covers that case, and every seed reads 160.0 at commit ``709fd0d``.

We measured the following in the bench at commits ``b7a7386`` and ``709fd0d``, outside reset, in traffic without
replays and without bursts cut short. It is a measurement over the traffic of those runs, not a property that holds
for every input.

- Whenever ``u_encapsulator.u_skid_fifo`` held a word behind its head (``held`` not 0 or ``staged_valid`` high), and
  ``u_encapsulator.u_lane_packer.space`` was high one edge later, ``u_encapsulator.down_write_valid`` was high two
  edges later.
- With credits at hand, ``east_tx_valid`` followed ``down_write_valid`` four edges later.

Before the join, this failed at seeds 1, 4 and 5 of the workload. With the join and the packer's reserve word,
described below, it held at every edge of the workload at seeds 1 to 6 and of every bench run but one. The ring reset
run at seed 4 misses it at one edge. There the reservoir, a word ahead and nearly full, had no room for a 22-byte
offer, so the builder waited a cycle, and a burst end of 6 bytes and a lone link command followed in consecutive
cycles. Neither the join nor the reserve guarantees the property for every sequence of short words. A burst end of 8
bytes or fewer followed by a burst whose first word is full is not joined, and it can leave the packer short. A pair
with an idle ``west_rx`` cycle between its words is not joined either.

The packer keeps one full word in reserve through a stream. When a stream starts from an empty reservoir, the packer
holds one full word back for one cycle. It does so at the first lanes that hold neither the start nor the end of a
tunneled packet, and only while the builder's head word is not the last of its burst. The reservoir then stays a word
ahead until short words use the reserve, which covers up to 16 bytes of them later in the stream. The case it was made
for is a burst end of 8 bytes and a lone link command that reach an empty FIFO in consecutive cycles, so that each
goes straight to the head register and the packer takes 8 bytes in each cycle. The join cannot help there, since the
FIFO passes the words on as they arrive. The reserve is built again only after the reservoir has emptied while the
builder was idle, when the east edge has no word to send anyway.

Lanes that end a packet are never held, and in the bench's single-packet run every header packet kept its latency.
The rest of the stream behind the held word leaves one cycle later, which adds a cycle to the DPP that the word
belongs to.

A downstream replay enters at the FIFO's output at the first USB3 packet boundary, so never between the chunks of
a DPP. When one FIFO word holds the end of the packet in progress and a new start, it goes out in two passes around
the replay. The packer writes only while the buffer's free count of the cycle before is above 2, which covers the
write in flight. The replayed copy is the 16 bytes that follow
HPSTART, so it becomes a tunneled header packet exactly as at first.

The decapsulator reads the upstream buffer only while its pipeline and output skid have room for every word in
flight, so nothing inside the pipeline needs a stall. It removes each header and padding, regenerates framing
(LCSTART for a link command, HPSTART for a header packet, DPPSTART before a first chunk and DPPEND after a last chunk)
and packs the bytes of each port into ``west_tx`` words with a 16-position byte realigner.

Inside the upstream buffer, byte 0 of each tunneled header holds the port (0 or 1) in place of the HopID, which
the delineator has already matched. A link command header in lane 3 waits in the write register for the next word,
so its payload is checked before the word is written.

The adapter's own link commands and the local retry's resends merge with the stream at the realigner's input, a
packet at a time. An item for port ``p`` goes in only while port ``p`` is between USB3 packets, and a DPH with its DPP
counts as one packet. The adapter's own link commands leave one register in the order answers (LAU, LXU, LPMA), LRTY,
keepalives, and go first at the merge. Resends come next, then the stream. A port whose retry holds its stream takes
no new stream packet, and its packet in progress always finishes. An item for the other port closes the current
run.
``west_tx_ready`` drives only the load enable of the two-word output skid; the pipeline behind it stops from a
registered copy.

Buffers and credits
-------------------

Each ``data_buffer`` holds 1024 words in four banks of two ``sram_256x64`` macros, side by side for the low and high
64 bits. Word ``w`` goes to bank ``w mod 4`` at row ``w / 4``. Reads have priority. A write that meets a read of its
bank waits in that bank's one-word staging register and goes in the next cycle. Both pointers move one word at a
time, so that next cycle's read and write are both for the following bank, and the staged word's own read comes at
least four words later. No read is ever served from a staging register. Reads may follow writes in the next cycle.

Downstream, ``east_transmitter`` issues a read only while it holds a credit, so a word read is a word sent, with no
stall after the read. Upstream, ``credit_grant`` owes the switch 1024 words after a core reset and one more for each
word read. A word that arrives with the buffer full is dropped and counted.

Header store and regenerator
----------------------------

Each direction's store has 256 slots, 128 for each port, taken by each port in turn. The 16 bytes of a header
packet are in a ``sram_256x128`` slot, written with DL set and the CRC-5 recomputed, and its forwarding time (24 bits
of a free-running cycle count) and replay count are in a ``sram_256x34`` entry. Each port's head, tail and queue of
HSNs are flip-flops, so the timestamp macro is written only at capture and at replay and is otherwise free for the
scan.

Only the downstream store replays on a timer, into the tunnel. The upstream store releases an overdue copy without
sending it, and its copies are read only by the local retry, which answers the host's LBAD with an LRTY and resends.
Its writer, capture, stays at the east end beside the store. Its reader is at the west end, at the decapsulator's
merge point, and the read data crosses the block in two register stages behind the wrapper's output register. The
receive filter on the upstream path drops duplicates and gaps before they reach the host.

The regenerator's rules and its cycle-level pipeline were settled with the protocol models before the RTL. They are
given in the next two sections.

.. include:: protocol_model.rst
   :start-line: 2

.. include:: regenerator.rst
   :start-line: 2

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - scan shift
     - registers
   * - ``clk``
     - 0.8 ns
     - 10 ns
     - everything but the ring side of the ring node
   * - ``ring_clk``
     - 10 ns, asynchronous
     - 10 ns
     - ring side of the ring node

- Modes are ``func`` (``scan_en`` and ``scan_mode`` held at 0) and ``shift`` (both held at 1).
- Uncertainty is 24 ps for setup and 8 ps for hold on both clocks in both modes.
- Crossings between the clocks are a four-phase request and acknowledge handshake with two-flop synchronisers
  (``sync_2ff``). Data is held stable while the request is up. Each crossing path is bounded by one ``clk`` period with
  ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``. There are no clock groups.
- ``rst_n`` and ``ring_rst_n`` are synchronised into their domains by ``reset_sync`` and released synchronously. Core
  flops have synchronous resets, so every one can take the kit's scan flop, which has no asynchronous reset. In
  ``scan_mode`` the synchronised resets follow their ports.
- A flag in the core domain, set by reset and cleared only after the ring's acknowledgement has been seen low and
  then high since the reset, makes even a 4-cycle core reset visible to the ring. No ring request is served while it
  is set.
- The raw ``ring_rst_n`` holds the ring's request and acknowledgement low ahead of the core's synchroniser, because
  the ring side's flops keep their power-up values until its synchronised reset acts. With the flag's rule, the core
  then serves no request made of the ring side's power-up state, whichever reset ends first. The pin is asynchronous
  to ``clk``, so its path into that synchroniser is a false path.
- Clock gating uses the ``clock_gate`` wrapper around ``ICGx1_ASAP7_75t_R``, with its test enable on ``scan_en``. The
  wrapper ORs its domain's synchronised reset into the enable, so synchronous reset reaches every gated flop. Gates
  sit on each direction's pipeline register groups, the regenerator and the ring crossing registers.
- Full scan in 16 chains. Chains 0 to 14 hold the ``clk`` domain, balanced within 5%, and chain 15 the ``ring_clk``
  domain. No chain ends on a synchroniser's first stage.
- The chains are stitched by location after global placement and stitched again once the clock tree is built. The
  second order walks each tree depth first, taking the nearest flop or branch next, so that consecutive flops share
  a leaf buffer or a low branch. Chains 0 to 14 are equal runs of the ``clk`` order. Built at commit ``97e2c98`` from
  the placement of run r008, 12,456 of the 13,360 flops follow one on the same leaf, and the flow inserts 4,151 hold
  buffers where run r008 inserted 7,928.
- Each SRAM's clock pin has a buffer of its own, fed up to four levels above the nearest leaf of the register tree.
  The tree stage tries each level with every LVT buffer up to ``BUFx12f`` and keeps the pair whose lead over the
  flops around the SRAM at SS is nearest 30 ps, since one step of the coarser sizes moved a lead by up to 15 ps. Sizes
  that leave the clock pin's slew above the tree's aim are skipped. Two levels were too few in run r012, where three
  downstream SRAMs led by 8 ps or less with the strongest choice.
- Routing moves the leads by up to 20 ps from the tree stage's estimate, so the ECO stage measures them again on its
  own extraction of the routed layout, midway between early and late arrival at SS. An SRAM less than 3 ps inside the
  window gets its level and size chosen again, from every level of its branch between leaf and root, and its nets
  are routed again before the timing repair. The 3 ps cover the difference between this extraction and sign-off's.

Floorplan
---------

Downstream runs west to east across the northern half and upstream east to west across the southern half, so each
direction's 128-bit buses stay in their own band.

- The downstream buffer is a row of eight ``fakeram_256x64`` along the north edge, the upstream buffer a row along the
  south edge. A bank's two macros face each other across a pin channel of at least 12 um (orientations MY and R0), so
  a bank is 45.4 um wide. Banks stand 2 um apart, which leaves 35.4 um without pins between two banks' channels.
- ``u_down_headers`` is at the west end of the north row, near the replay merge. ``u_up_headers`` is at the east end of
  the south row, near its writer. Its reader, the local retry, feeds the merge point in the west, and the read data runs
  there through two register stages. The two ``fakeram7_256x34`` timestamp tables stand in the middle band beside the
  regenerator. A row is about 219 um with margins of at least 8 um to the edges.
- The thermal sensor is fixed with its centre at 45% of the width from the west edge and 35% of the height from the
  south edge, with a 4 um halo and no routing on M1 to M4 over it. The south row is placed so that a pinless stretch
  between two banks lies under the sensor, so no bank channel opens into the halo.
- Regenerator, timestamp tables, ring node and sensor controller sit in the west centre between the two bands. The
  ring and core control pins are on the north edge near the centre.
- Pins go in bit order, alternating M4 and M6 on the west and east edges and M5 and M7 on the north edge.
- Signals route on M1 to M7. Over the macros and the sensor only M6 runs west to east, so buses cross them on M6.

Area from the kit's LEFs and a first cell estimate:

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - 16 ``fakeram_256x64`` (16.72 x 42 um)
     - 11,236
   * - 2 ``fakeram_256x128`` (16.72 x 84 um)
     - 2,809
   * - 2 ``fakeram7_256x34`` (8.93 x 42 um)
     - 750
   * - thermal sensor (20 x 24 um)
     - 480
   * - standard cells, about 48,000 with scan
     - 6,200 to 9,000
   * - total
     - 21,475 to 24,275

At 53% utilization the core is 40,500 to 45,800 um2, from 246 x 164 um to 262 x 175 um at 3:2. The outline is taken
from the first synthesis with scan, placed, and is frozen at RTL freeze. The macro arrangement must stay legal from
20% below to 20% above that cell area.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The outline comes from the RTL frozen at commit ``5ec56d6``. Its netlist, with each flop counted at the size of the
scan flop that replaces it before placement, holds 9,272.7 um2 of standard cells. The macros and the sensor hold
15,274.9 um2.

- Core area at 53%: (9,272.7 + 15,274.9) / 0.53 = 46,316 um2.
- With 1.08 um between die and core on each side, the die height ``h`` solves (1.5 h - 2.16)(h - 2.16) = 46,316,
  so ``h`` = 177.52 um and the die width is 266.28 um.
- The core snaps to whole rows (0.27 um) and sites (0.054 um): 264.114 x 175.23 um, 46,281 um2.
- The die is therefore **266.274 x 177.39 um, 47,234 um2**, a ratio of 1.501.

The layout uses this outline from here on (``frozen_cell_area`` in the flow's settings), and the sign-off
configuration holds the die's width and height to it. Floorplans at 20% below and above the cell area (256.122 x
170.64 um and 276.048 x 184.14 um), with the same netlist placed in them, pass the floorplan check.

Power grid
----------

- M1 and M2 rails under the rows.
- Vertical M9 straps at a pitch of at most 12 um a rail, with via stacks down to the M2 rails and to the SRAMs'
  horizontal M4 supply strips wherever they cross. The rails and the SRAM strips run parallel to M8, and a 40 um feed
  pitch alone would cost about 12 mV of rail drop. Horizontal M8 straps join the M9 straps. There are no straps on M3
  to M7.
- The ``VDD`` rail on the core's top edge serves only the top row, which holds the clock root buffer and the north
  SRAMs' clock buffers. Each of its stretches between macros is crossed by only one or two ``VDD`` straps, so we lay an
  M8 strip on the stretch, joined to M9 by that strap's stack, and add stacks from the strip down to the rail every
  1.5 um. With a single stack per stretch the rail's own resistance left 12.8 mV at the clock buffers in run r008.
- ``VDD`` and ``VSS`` pins are M9 bump pads, each rail on its own 40 um array, the two arrays offset by half a pitch
  in both directions. The IR analysis feeds each rail only at its pads.
- ``VDD_SENSOR`` has one bump pad directly over the sensor and via arrays of at least 8 cuts a level down to the
  sensor's supply pin on M7, about 4 ohm and 9 mV at 2 mA. The core straps keep clear of it, and it is never joined to
  ``VDD``. ``VSS`` is shared.

Budgets
-------

Timing at SS (0.63 V, 100 C), 800 ps:

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period
     - 800
   * - uncertainty
     - 24
   * - scan flop clock to QN and setup, RVT, with 5% derate
     - about 145 (110 in LVT)
   * - logic and wire left for a stage, RVT flops
     - about 590

SLVT cells are at most 35% of all cells, so the design relies on pipelining and LVT, not on SLVT. SRAM reads carry
218 ps of access and a 10% derate for their typical-only views, which is why the read data is registered at the macro
before the bank mux. SRAM clock pins are driven from the register tree about 30 ps ahead of the flops around them,
which helps the read path and the 50 ps input hold.

Power at SS from the specification's SRAM figures is 16 x 4 + 2 x 6 + 2 x 2.5 = 81 mW, plus an estimated 50 to
80 mW of logic and clock, about 2.9 to 3.5 W/mm2 over the core. That density is why each rail has fine M9 straps and
its own bump array. The IR limit is 2% per rail, 12.6 mV at 0.63 V, ``VDD_SENSOR`` included (2 mA at 0.7 V, 1.4 mW).

The sign-off IR check counts the SRAM Liberty's own power on top of the specification's SRAM figures. In run r008
that power was 71 mW at SS, nearly all of it internal power at the SRAM clock pins, and the check's macro power was
153 mW where the specification's figures give 82 mW with the sensor. The macro power, and so the drop that the check
finds at the SRAMs, is pessimistic. We keep every rail at 1.8% or less in that check, so that later routing and ECO
changes stay under the 2% limit.

Sensor views
------------

The project writes the sensor's views from the analog team's figures. They are estimates until that team's views
arrive.

- ``views/thermal_sensor.lef``: 20 x 24 um, obstruction on M1 to M4 over the whole cell, signal pins on its north edge
  on M5, ``VDD_SENSOR`` on M7 and ``VSS``.
- ``views/thermal_sensor.lib``: one typical view used at every corner, so that sign-off's 10% derate for
  typical-only views applies. 50 ps setup and 20 ps hold on ``sample``, 150 ps clock to ``code``, ``alarm`` and
  ``valid``. No power of its own, since the 1.4 mW enters the power analysis through the specification's macro power.
- ``rtl/thermal_sensor.sv`` is a stub with ports alone, and ``tb/models/thermal_sensor_model.sv`` its behavioural
  model for simulation.
