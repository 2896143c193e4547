Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and read only the requirements and
the plan. They worked concrete cases by hand, recomputed its budgets and reported only faults they could show, each
with its failing case. A second reading of the plan and the requirements later added cases A1 to A5. Nothing was
simulated or run in those two reviews. Rows B1 and B2 are faults that the bench found, in the interface note and in
the RTL.

Later changes to the architecture got the same kind of review, by reviewers who had no part in them and read the
requirements, the plan and the change. Rows C1 to C5 come from the review of the local retry toward the host, and
rows D1 to D5 from the review of the skid FIFO's join of short words, which found no functional fault. Rows E1 to E3
come from the review of the change for row B2, in which a resend counts as sent once its last byte has left
``west_tx``, and their cases were simulated on the RTL with that change. Where a row says the specification had
departed from the RTL, the fix is to the documents alone. The plan was fixed as the table says, and each row names
the test or run in this repository that covers it, with its state.

Bench runs are named by their plusargs (``+test=NAME``) and run with ``make bench``. A state of "open" means the test
or run exists but has not passed yet, or has not been run; the README's table of open items gives the figures.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - A lone 8-byte link command leaves bytes 8 to 15 of its east word undefined. Held, it waits for the next packet;
       sent, the far delineator reads junk as a header.
     - serious
     - ``east_*_keep[3:0]`` marks the lanes in use, so a word ends early when nothing follows. Latency is counted to
       a packet's last byte.
     - ``+test=single_packets``: every kind and length with idle gaps, ``east_tx`` checked lane by lane, latency to
       the last byte at most 12
   * - 2
     - Encapsulation makes more bytes than it takes (five tunneled headers for a 1024-byte payload) and replays add
       words, but nothing ahead of the buffer could hold words once the registered ``west_rx_ready`` fell.
     - serious
     - Skid FIFO of 16 words at the encapsulator's input, ``west_rx_ready`` from its free count. Throughput counted
       at the east edge; the west-edge bulk rate (about 158 Gbps) is stated.
     - ``+test=bulk_replay``: 10,000 cycles of bulk OUT on both ports with forced replays, every byte scoreboarded,
       ``down_gbps`` printed
   * - 3
     - One port tag a word halves the byte rate when single header packets or link commands alternate between ports.
     - serious
     - None to the interface, which has one port tag a word. The rate for alternating single packets is measured and
       stated; the 160 Gbps target is for bursts.
     - ``+test=alternating_ports`` prints the rate
   * - 4
     - Local answers were doubled: an LGO_U1 forwarded east and answered locally also gets the far end's LAU.
     - serious
     - A link command handling table per direction; the far end's answers to locally answered requests are dropped.
     - ``+test=low_power``: one LAU per LGO_U1 at ``west_tx`` while the other port streams; the message model shows
       the duplicate with the table switched off (``make model-negative``)
   * - 5
     - Upstream replays and local link commands merged after the packer, where packet boundaries fall mid-word, so an
       answer could wait hundreds of cycles or land inside the other port's burst.
     - serious
     - Merge at the upstream realigner's input, a packet at a time; an item for the other port closes the run.
     - ``+test=local_answers``: upstream 1023-byte bulk with forced local answers, request to ``west_tx`` within 100
       cycles
   * - 6
     - A registered ``west_tx_ready`` cannot hold the output word, so a one-cycle drop loses or repeats a word.
     - serious
     - ``west_tx_ready`` drives only the output register pair's load enable; the pipeline stops from a registered
       copy.
     - ``+test=tx_backpressure``: random single-cycle and burst drops, order scoreboarded; sign-off port timing on
       ``west_tx_ready``
   * - 7
     - East credits were lost or over-granted on a core reset alone.
     - serious
     - ``rst_n`` also resets the switch's port; both ends clear credits together; the adapter grants 1024 words after
       reset and waits for the switch's grant.
     - ``+test=core_reset``: mid-traffic core reset with the switch model on the same reset, credits never above 1024,
       full rate after, first word after reset correct
   * - 8
     - Synchronous reset did not reach flops behind clock gates whose enable is 0 in reset.
     - serious
     - The ``clock_gate`` wrapper ORs the synchronised reset into the enable; resets last at least 4 cycles.
     - four-state reset simulation in the simulator; gate simulation from all ones and random starts (sign-off
       gatesim)
   * - 9
     - A ring read racing a core reset could complete as done with zeroed data, or hang.
     - serious
     - The core's reset state crosses into ``ring_clk``; an access during core reset ends with an error; held read
       data is not cleared by ``rst_n``.
     - ``+test=ring_vs_reset``: ``rst_n`` swept against ring reads and writes in small steps
   * - 10
     - The stage budget counted 60 ps of flop overhead against 120 to 147 ps for the scan flop, leaving no room for
       the CRC-32 loop.
     - serious
     - 145 ps of flop overhead, about 590 ps of logic a stage; the CRC-32 loop in LVT.
     - placed timing at SS with scan flops, clock gates, 5% OCV and uncertainty, the worst path into each unit
       (``make place-repair``): WNS -24.1 ps at the trial netlist, within 5% of the period, CRC-32 loops +25.4 and
       +39.1 ps (run r002); routed and extracted, sign-off's setup slack +14.7 ps at SS (run r006)
   * - 11
     - The floorplan fitted only at the estimated cell area; at the kit's cell area the rows overran and the header
       stores overlapped.
     - serious
     - Timestamp tables in the middle band, header stores at opposite ends, margins of 8 um, outline from the first
       synthesis, legal from -20% to +20% cell area.
     - floorplans at the frozen outline and at 20% less and more cell area (256.122 x 170.64 um and 276.048 x
       184.14 um, the same netlist placed in each): the project's floorplan check and sign-off's placement and
       macros checks pass (run r006)
   * - 12
     - The sensor halo covered the mouth of an upstream bank's pin channel, and only M6 crosses the macros west to
       east.
     - serious
     - A pinless stretch between two banks lies under the sensor; upstream logic passes north of it; buses cross on
       M6.
     - global route of run r006 with no gcell edge short of tracks (121 edges over the adjusted capacity, all with
       free tracks), map in ``doc/images/congestion_sensor.png``; sign-off's routing check 6 of 6
   * - 13
     - The grid could not reach the SRAMs or the rails, since SRAM strips, rails and M8 all run horizontally.
     - serious
     - Vertical M9 straps at 12 um a rail, via stacks to the rails and SRAM strips, M8 straps joining them.
     - sign-off's grid and ir checks with the bump pads as sources: ``VDD`` 19.7% in run r003, 1.98% after the
       grid rework (run r006), 2.02% with stacks narrowed for the layout rules (run r008), 1.64% with the top edge
       rail fed through an M8 strip (run r010)
   * - 14
     - Bumps too sparse for the power density, which was also understated.
     - serious
     - Each rail on its own 40 um array, offset by half a pitch; density corrected.
     - the same ir runs as 13: ``VSS`` 10.4% in run r003, 1.46% in run r006, 1.57% in run r008
   * - 15
     - The sensor supply through a single-cut via stack drops about 10%, and a pin on M4 would sit under the sensor's
       own obstruction.
     - serious
     - ``VDD_SENSOR`` pin on M7, via arrays of at least 8 cuts a level from its own bump.
     - sign-off's ir on ``VDD_SENSOR`` fed at its bump, 0.16% (1.01 mV), and the project's ``sensor-ir`` check,
       0.908 mV at 2 mA through 32 cuts a level (run r006), quoted in the integration note; sign-off's lvs (0
       shorts) keeps it apart from ``VDD``
   * - 16
     - Sensor Liberty at three corners copying the typical figures would escape the 10% derate for typical-only views.
     - minor
     - One typical view used at every corner.
     - sign-off's sdc check holds the 10% derate on the typical-only instances in both modes at every corner, and
       its slack check lists the SRAMs and the sensor as typical-only (run r006)
   * - A1
     - Upstream chunks of the two ports arrive interleaved, so a burst that must hold one USB3 packet deadlocks or
       mixes ports, and one CRC-32 state mixes them.
     - serious
     - ``west_tx`` runs may end at any byte and change port between tunneled packets; CRC-32 state per port.
     - ``+test=workload`` interleaves the ports' chunks upstream; per-port scoreboard
   * - A2
     - The buffers had no storage for ``keep`` or ``sof``, and flags in flip-flops would take 10,240 flops.
     - serious
     - Filler lanes of zero bytes in every lane without a packet; a lane parsing stage recovers ``keep`` and ``sof``
       after the read (11 of 12 cycles).
     - ``+test=single_packets`` (partial words east); ``+test=errors`` (dropped packets upstream)
   * - A3
     - A 4-cycle core reset can fall between two ring clock edges, so a pending ring access is served twice or with
       reset values.
     - serious
     - A core flag set in reset and cleared only after the ring domain's acknowledgement has been seen low and then
       high since the reset; no ring request served while it is set.
     - ``+test=ring_vs_reset`` down to 4-cycle resets, and the ring power-up check (``make ring-powerup``) from a
       ring side that holds a request at power-up
   * - A4
     - With ``STARTS_PER_WORD`` at 1, the second start of a word has nowhere to wait, since credits cannot slow the
       switch.
     - serious
     - ``STARTS_PER_WORD`` fixed at 2; the choice by cell count is removed.
     - ``+test=workload`` back-to-back link commands at full rate on both sides
   * - A5
     - After a HEC error, alignment returns only at a packet on lane 0, which back-to-back link commands never give.
     - serious
     - ``east_*_sof[3:0]`` marks each lane where a packet begins; the delineator realigns at the next set bit.
     - ``+test=errors``: HEC error inside back-to-back link commands at lanes 1 and 3
   * - B1
     - The interface note bounded a local answer to LGO_Ux at 100 cycles, counting one DPP of 1036 bytes ahead of it
       on ``west_tx``. The far end may put the other port's tunneled packets between that DPP's chunks, which
       nearly doubles the wait, and answers of both ports leave one queue in request order, so an answer can also
       wait behind the other port's answer and that port's packet. The bench found answers of up to 133 cycles under
       interleaved upstream DPPs.
     - minor
     - None in the RTL. The answer cannot go inside its port's packet, and the wait stays far inside the host's
       PM_LC_TIMER. The bound is derived again in the interface note from the worst interleave, the queue and the
       pipeline.
     - ``+test=local_answers``: ``west_tx_ready`` drops under interleaved traffic, and sweeps that put an
       answer right behind an interleaved DPP (150 cycles) and behind the other port's answer (273 cycles), every
       answer within the note's bound
   * - B2
     - A copy released at its timeout while the LRTY and its resend waited in the west packer behind a stalled
       ``west_tx`` still went out after the release, since the retry counted a resend as sent once the merge had
       taken it. The bench found it with the protocol model's counterexamples 15 and 18 and a ``REPLAY_TIMEOUT`` of
       60 cycles.
     - moderate
     - A resend counts as sent only once the ``west_tx`` word that holds its last byte has been taken, and until then
       the overdue release does not take the port's oldest copy, as the protocol model's rule says. The resend read
       also waits after a cycle with ``west_tx_ready`` low.
     - ``+test=retry``, its overdue groups (``test=retry_overdue``), which fail when a resend read into a stall
       counts as sent once the merge point has taken it, and its stall group (``test=retry_stall``, 578 stall lengths
       and starts), which fails in 117 cases when any resend counts as sent there. ``make model-negative`` shows
       counterexample 20 under that rule, and ``make model`` passes the rule above.
   * - C1
     - A header packet from east with a good CRC-16 and a bad CRC-5 in its link control word was forwarded without a
       copy but moved the receive filter's expected HSN on. The host answers it with LBAD, the local retry has no copy
       to resend, and the filter drops the far end's resend as a duplicate, so the packet is lost.
     - serious
     - Commit ``1dddeeb`` moves the expected HSN on only when the CRC-16 and the CRC-5 are both good, which is the
       capture's condition, so the far end's resend passes.
     - ``+test=retry``, its bad CRC-5 group (on each port, second of four behind a DPP, alone and behind a damaged
       packet), which fails when the expected HSN moves on with a good CRC-16 alone
   * - C2
     - The specification had a retry's LRTY and resends wait during the port's low-power hold and its stream held
       firmly from the LBAD. The RTL starts no retry during the hold, ignores a hold that begins after the start, and
       holds the stream softly until the LRTY leaves, resending the header packets that pass in that window.
     - moderate
     - The interface note, the regenerator section and the protocol rules describe the RTL and name where it departs
       from the regenerator model.
     - ``test=retry_crossed`` and ``test=retry_interleave`` for the soft hold. No run drives a retry that meets a
       low-power hold.
   * - C3
     - The specification kept a copied flag for each forwarded header packet and listed three kinds of event in
       ``STORE_ERRORS``. The RTL numbers the packets, queues the numbers of copied ones at capture, and counts eight
       kinds of event, among them both faults of that queue and an LGOOD_n from west on an empty list.
     - moderate
     - The interface note lists every event in a table, and the regenerator section gives the numbers and the queue.
     - every retry run compares ``STORE_ERRORS`` with the reference model after each group
   * - C4
     - The specification put the LRTY behind keepalives, read resends ahead of the LRTY 4 cycles apart, set DL at a
       register stage of the resend read, and left open whether the far end's LRTY counts in ``UP_DROPPED``. The RTL
       sends the LRTY after the queued answers and ahead of keepalives, reads only after the LRTY, one resend about
       every 5 cycles, writes every copy with DL set in both stores, and does not count the far end's LRTY.
     - minor
     - The interface note and the regenerator section describe the RTL.
     - ``test=retry_full_list`` for four resends behind the LRTY, ``test=bulk_replay`` and ``test=errors`` for DL on
       replays, and ``UP_DROPPED`` compared in every retry run. The LRTY's order against a queued answer is not
       checked on its own.
   * - C5
     - The plan described the upstream store as never read, and its floorplan had no reader for it.
     - minor
     - The plan's store and floorplan sections give the reader at the west merge point and its two register stages.
     - the retry runs, whose resends are read from the store
   * - D1
     - The plan said that the east edge loses a word only while words wait behind the skid FIFO's head. A burst end of
       8 bytes and a lone link command that reach an empty FIFO are not joined and also lose one, as at seeds 2 and 3
       of the workload (``down_gbps`` 159.9 at commit ``b7a7386``).
     - moderate
     - The plan states the loss with an empty FIFO. Commit ``709fd0d`` then adds the lane packer's reserve word,
       which covers that case, and every seed of the workload reads 160.0.
     - ``+test=workload`` at seeds 1 to 6, and ``+test=down_partial_words``
   * - D2
     - The plan's example of a burst with an 8-byte last word was a DPH and its DPP of 1024 payload bytes. That burst
       is 1,056 bytes, 66 full words, and its last word holds 8 bytes only with one link command ahead in it.
     - minor
     - The example in the plan has the link command.
     - none needed, the arithmetic is in the plan
   * - D3
     - The plan offered the bench a condition on the skid FIFO and the packer as watchable at every edge, then listed
       sequences of short words that break it.
     - moderate
     - The plan gives it as a measurement at commit ``b7a7386`` with its preconditions, and says which sequences an
       assertion must exclude.
     - ``test=down_partial_words``, which checks the east edge and not the internal condition
   * - D4
     - A reserve word in the lane packer at the start of a long burst, proposed to recover the loss of D1, raises
       some latencies from 10 to 11 cycles, which the plan must then state.
     - minor
     - Commit ``709fd0d`` holds the reserve word only at lanes inside a long packet, so header packets keep their
       latency and only the DPP that the word belongs to leaves a cycle later. The plan gives the rule.
     - ``+test=single_packets``: every header packet within 12 cycles, and a header packet behind two link commands
       from idle
   * - D5
     - No bench run reaches the join at its limits: a joined head word split around a replay, a join during a split,
       a cut second word, a second word that holds a header packet or a consumed link command, and a fill in front of
       the staged word.
     - moderate
     - New phases of the bench for each case.
     - ``+test=down_partial_words``: 184 joins in the bench of ``e076eb9``, among them 16 splits of a joined head
       word, 2 joins during a split, cut, empty and header-packet second words, and fills in front of the staged
       word
   * - E1
     - The interface note says that a copy overdue by the time its resend has left is released within 14 cycles after
       the word that ends the resend is taken. The RTL holds the port's oldest copy while any resend of the port is on
       its way, as the protocol model's rule does, so that copy also waits for the next resend. With two copies of
       port 0, a ``REPLAY_TIMEOUT`` of 100 cycles, ``west_tx_ready`` low for 153 cycles from the first resend's offer
       and for 100 cycles from the second's, the first copy is released 114 cycles after the word that ends its resend.
       When the host's LGOOD_n for that resend arrives during the second stall, it releases the copy, and
       ``STORE_ERRORS`` rises by 1 in the retry where the note gives 3 (two overdue releases and the LGOOD_n that then
       releases nothing).
     - moderate
     - None in the RTL, which follows the model. The interface note says that the oldest copy waits while any resend
       of its port is on its way and can stay held until the retry's last resend has left, gives the 14 cycles from
       the word that ends a resend only when no further resend of the port is offered first, and says that an
       LGOOD_n that arrives while the copy is held releases it without a count.
     - ``+test=retry``, its group of two stalled resends (``+test=retry_two_stalls`` alone): 15 retries, the first
       copy held through the second resend in 6 and released there by the host's LGOOD_n without a count in 3, and
       both copies counted by 17 edges after the word that ends the last resend otherwise. It fails when the
       overdue release takes a copy while a resend of its port is on its way.
   * - E2
     - The change leaves the regenerator section as it was. With ``west_tx_ready`` high, each resend begins on
       ``west_tx`` 9 cycles after the word that ends the one before and resends leave 10 cycles apart, where R4 lets
       R0 issue in the cycle after the take and the text gives 5 cycles. S5 still releases an overdue copy at once.
       The retry's table has no flag for a resend between the merge point and ``west_tx``, the stall list gives a
       reason for R0's wait after a low ``west_tx_ready`` that no longer holds, and the list of departures from the
       model lacks those of the change: the packer's run that ends at a resend's last byte, the read that still waits
       after a stall and so loses a copy that falls due before its read, the 10-cycle spacing and the port of
       ``resend_left``, which the retry does not compare. The timer section's claim that the modulo compare never goes
       wrong fails for a copy held through a stall of 2^24 cycles (13.4 ms), which then looks new again.
     - minor
     - The regenerator note gives the flag for a resend on its way to ``west_tx``, the read after ``resend_left`` at
       R4 with the spacing of about 10 cycles, the held release at S5, the wait after a stall with what it costs,
       the timer's wrap for a copy held through a long stall, and the packer and the port of ``resend_left`` among
       the departures from the model. The wait after a stall goes with the retry's stalls, not the departures,
       because the model's upstream runs wait the same way.
     - none needed for the text. The spacing was measured in the cases of E1 and E3.
   * - E3
     - The interface note puts the first resend on ``west_tx`` 5 cycles after the word that carries the LRTY. When a
       header packet of the retrying port waits in the upstream buffer behind the stream hold, as when the far end
       goes on sending after the LBAD, the packer holds the LRTY for its follower. The LRTY then leaves with the
       first 8 bytes of the resend in one word, and the resend's last 12 bytes follow in the next.
     - minor
     - The interface note gives the 5 cycles only with no packet waiting behind the hold, and says that such a
       packet makes the LRTY wait for what follows it and leave in the same run as the first resend, with the
       resend's first 8 bytes in its word when the LRTY starts at byte 0. The regenerator note says the same of the
       packer.
     - ``+test=retry``, its group of an LRTY with a follower (``+test=retry_lrty_follower`` alone): 23 offsets of the
       far end's packet around the LBAD, 7 LRTYs in one word with the resend's first 8 bytes. It fails when the
       packer holds a resend's last byte for a follower, since the word after the LRTY's then carries the follower's
       first 4 bytes behind the resend's last 12.
