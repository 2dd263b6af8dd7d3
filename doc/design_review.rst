Eltanin-LLR design review
=========================

The plan was reviewed against the requirements before design work started. Each fault below was shown with a
concrete failing case, and the plan was fixed before the RTL was begun. No requirement was eased. The
specification (Eltanin-LLR specification) holds every rule named here, and the runs named in the last column
are those of its section Verification plan.

.. list-table:: First review
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A frame holds an output entry for three cycles (read, capture, hand-off). With two entries the merge
       releases one frame every 1.5 cycles, against the required 1.3. Taking ``host_rx_ready`` straight into
       the head decision instead puts a 425 ps port path inside the one-cycle head loop.
     - serious
     - Three output entries. Room is a registered count of occupied entries plus reads in flight, so
       ``host_rx_ready`` stays out of the loop.
     - ``workload`` (release interval at most 1.3), ``backpressure``
   * - 2
     - A receiver that repeats nack(e) in every frame until e comes back makes the sender rewind about ten
       times in one round trip, so a ``retry_limit`` below ten fails the plane on one bit error.
     - serious
     - The nack goes out in one frame only, and later frames carry the state from before it. A nack of e is
       ignored while a replay from e runs. Duplicates behind the expected number are dropped without a nack.
     - ``errors`` (single CRC errors at ``RETRY_LIMIT`` 1), message model
   * - 3
     - A credit taken from a frame with a bad CRC, with bit 8 flipped, lets the far striper run 256 tags past
       the window. A new frame then lands in a reorder slot that is still held, and an acknowledged frame is
       dropped or delivered in place of another.
     - serious
     - Acknowledgements, nacks and credit are taken only at the last beat of a frame with a good CRC.
     - ``errors`` (corrupted ack, nack and credit fields)
   * - 4
     - A plane fails while ``tx_clk`` is stopped and it has taken part of a frame. If it must finish taking
       the frame before it drains, the drain never starts, and the far head, the credit and the striper stop.
     - serious
     - The drain runs on ``core_clk`` alone and never waits for ``tx_clk`` or the lanes. The top sends every
       frame as four consecutive beats, which the plane always takes, so no frame is left half taken
       (sections Drain and Ownership of a frame).
     - ``planeloss`` (``tx_clk`` stopped mid-frame)
   * - 5
     - After a drain, or a core reset at one end only, the two ends disagree on the next sequence number. The
       receiver nacks a frame that the sender no longer holds, and the plane fails again, so a failed plane
       can never come back.
     - serious
     - An init handshake carries the start sequence number after a reset or a re-enable, and no data or
       replay timeout counts before it ends. A core reset needs both ends. An init received while up is
       reported and fails the plane, unless it is a late copy.
     - ``planeloss`` (re-enable and traffic again), ``resets``, message model
   * - 6
     - A lane clock stops after two beats of a frame on ``rxf``. The top's buffer stays open, and after
       re-enable the next good frame completes it under the old frame's tag. That frame is acknowledged and
       then dropped as a duplicate, so it is lost.
     - serious
     - On lock loss or failure the plane closes an open frame with ``rxf_last`` high and ``rxf_good`` low,
       and the top frees that frame's buffer.
     - ``planeloss`` (lane clock stopped mid-frame, then re-enable)
   * - 7
     - The ``txq`` handshake and the transmit elastic buffer's pointer synchronizers formed one loop of about
       9.6 core cycles, so the transmit rate depended on ``TX_EB_DEPTH``, against the requirement that depth
       changes only wander tolerance.
     - serious
     - Credit-based ``txq`` into a transmit FIFO of four frames, a frame starts only when whole, and
       ``TX_EB_DEPTH`` is set from its own pointer loop. ``EB_DEPTH`` applies to the receive buffers alone.
     - ``workload``, derivation in section Sizing
   * - 8
     - The kit's SRAM model drives unknown read data after any cycle without a read. A replay that stalls on
       a full transmit buffer then sends a frame built from unknown data.
     - minor as found, fixed as serious
     - Read data is captured in the cycle after the read into a register that holds through stalls.
     - ``errors`` on the netlists
   * - 9
     - The ``core_clk`` trunk from the north edge to the plane pins costs about 250 ps, so a plane tree of
       450 ps breaks the 595 ps insertion target flat.
     - minor
     - Insertion is shared as 255 ps for the top's trunk and 340 ps in the plane, and as 40 ps and 310 ps for
       the lane and transmit clocks.
     - clock tree reports at each level, flat timing
   * - 10
     - The merge latency had no spare cycle. Counting the cycle in which the host port presents the frame,
       the path is six cycles, and a register after the reorder SRAMs makes it seven.
     - minor
     - The budget counts that cycle, the SRAMs feed the output stage directly, and the head frame takes its
       bank's write slot first.
     - latency assertion in every run, merge model
   * - 11
     - The top's area figures did not reproduce. The named region is 30,720 um2, not 28,900, and the storage
       alone is about 10,000 flops.
     - minor
     - One definition of the top's region and utilization, with cells planned at about 4,500 um2 (near 20,000
       cells) and 51% (section Floorplan and clocking).
     - floorplan check in CI

A second review of the plan found four more cases. Each is now settled by a rule of the specification.

.. list-table:: Second review
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Rule
     - Covered by
   * - 12
     - A lane loses lock a few cycles after a good frame's last beat, while that frame waits for its write
       slot. If the top frees all of that plane's buffers, the frame is lost, although its acknowledgement has
       already gone out and the sender has freed it.
     - serious
     - Only the buffer of the unfinished frame is freed. A buffer whose frame ended good is kept until the
       frame is written or dropped (section Top receive and merge).
     - ``failover``, merge model
   * - 13
     - ``tx_clk`` stops while a new frame is half sent. Its first beats are in the replay memory and the rest
       wait in the FIFO behind the full elastic buffer, so a drain that reads the replay memory sends a frame
       that is half old data.
     - serious
     - On failure the rest of the started frame is first copied from the FIFO into the replay memory, without
       waiting for ``tx_clk`` (section Drain).
     - ``failover``, message model
   * - 14
     - A plane is re-enabled while it still holds undrained frames. If the init carries the next new number,
       those frames are never sent and the far merge waits for them for ever.
     - serious
     - Re-enable stops the drain at a frame boundary. The init carries the oldest undrained number and the
       plane replays from it. Copies that the far end already has are dropped by tag (section Drain).
     - ``failover`` (re-enable mid-drain, all planes failed and re-enabled), message model
   * - 15
     - A plane fails while the top is part way through handing a frame over on ``txq``. If the top keeps the
       frame as its own while the plane has taken some beats, the frame is sent twice, or by neither side.
     - serious
     - The top starts a frame only with four credits and sends its four beats in consecutive cycles. The
       frame is the plane's from its first beat (section Ownership of a frame).
     - ``failover``, message model

The message model then found three cases between two ends that a loopback bench cannot show, since each
plane there is its own far end. They are covered by a second bench with two blocks linked to each other.

.. list-table:: Protocol model
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Rule
     - Covered by
   * - 16
     - The near end takes the far init and its acknowledge from one frame and is up. The far end still waits
       for the near end's acknowledge, which first comes in a data frame. The far end decides at that frame's
       first beat, while not up, and drops it without a nack, so only the replay timeout recovers it.
     - serious
     - A plane whose receive side is done treats a data frame that carries the init acknowledge of its own
       number as if it were up (section Start, failure and re-enable).
     - ``pair_handshake``, message model
   * - 17
     - An end that failed before any data is re-enabled and sends inits with the number the far end already
       holds. The far end takes them for late copies and ignores them, so neither end comes up or fails.
     - serious
     - An init while up is a late copy only if it carries an init acknowledge. Otherwise the plane reports it
       and fails, and software re-enables it.
     - ``pair_restart``, message model
   * - 18
     - A re-enabled plane keeps frames that the far end may already hold. While its handshake lasts the other
       planes carry traffic without bound, and after 65,024 tags an old tag falls inside the far reorder
       window again and is merged as new data.
     - serious
     - A handshake that has not ended ``lock_timeout`` cycles after it started fails the plane, which bounds
       the tags that pass to about 38,000.
     - ``pair_timeout``, message model

The pair bench later found a case in the RTL that the message model cannot reach, since its tag space is too
small to show a lap. It is now settled by a rule of the specification.

.. list-table:: Pair bench
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Rule
     - Covered by
   * - 19
     - A plane holds frames that the far host already has and is re-enabled before they drain. Its handshake
       runs out, software re-enables it again before the drain has taken them, and the second handshake runs
       out too. The two handshakes let the other planes carry about 76,000 frames, more than a lap, so a
       drained copy falls inside the far reorder window again and is merged in place of the new frame of
       its tag.
     - serious
     - The top gives out no tag of a quarter of the tag space while a frame of the following quarter is held
       in the block, so no held frame is more than 49,151 tags behind. While another plane is live it recalls
       a plane that holds such a frame and is not live, so the frame drains. Holding the re-enable until the
       drain instead would leave a block whose planes have all failed unable to recover without a core reset
       (section Lap bound).
     - ``lap``, ``pair_lap``, ``pair_outage``

A review of the receive elastic buffers found that a lane writer overruns its reader while ``core_clk`` is
stopped or slow, with no report. Words were lost or repeated inside a locked lane, and software could not tell
an overrun from line errors. The fix first proposed, a flag at a full view with the row overwritten and a
one-cycle lock clear, failed on the cases below. Each is now settled by a rule of the specification (sections
Lanes and alignment markers, Plane receive, Receive elastic buffer, Clocks and Resets).

.. list-table:: Receive overrun
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Rule
     - Covered by
   * - 20
     - At ``EB_DEPTH`` 6 the lane side's view reaches 6 with one late synchronizer stage or with a Gray bus at
       its 600 ps bound, and 7 with both. A flag at a view of 6 fires in normal traffic and drops lock on both
       lanes of every plane. The registered ``wr_full`` sees the read pointer one lane cycle later still.
     - serious
     - ``EB_DEPTH`` is 10, which leaves 2 words below the first drop at the worst view of 7. The lane side
       decides on the current synchronized read pointer, not on ``wr_full``.
     - ``workload`` and ``deskew`` with ``OVERFLOWS`` at 0, also with ``LLR_SYNC_JITTER``
       (``bench-jitter`` and its bad case at depth 6), ``lane-overrun`` and its bad case at depth 6
   * - 21
     - ``core_clk`` stops and the writer keeps overwriting rows. After a lap the pointers alias, the reader
       pops rows that now hold later words and then repeats words, and a row can change while the core
       samples it. These words reach a locked lane before any report.
     - serious
     - The lane side writes only while its view is below ``EB_DEPTH`` and drops the word otherwise, so no
       unread row is overwritten. After a restart the core reads the stored words in order. Every gap reaches
       the core while the lane's lock is held clear, or within ``EB_DEPTH`` words after, while the marker
       search is still far from a new lock. With the rows overwritten, the lane-level bench reads words out
       of order and gaps thousands of words after the last hold.
     - ``coreclk`` (stops of 1 to 10,000 lane cycles), ``lane-overrun``
   * - 22
     - With overwrite and a view taken modulo twice the depth, the flag returns once per lap while the writer
       is ahead. A core at 700 MHz counts about 10 million events per second, and a stop counts 1 or 2
       depending on its length.
     - serious
     - A four-phase level handshake with hysteresis. The request rises on the first drop and falls once the
       acknowledge is high and the view is at most ``EB_DEPTH - 3``. It rises again only after the
       acknowledge has fallen. The core counts the rising edge of the synchronized request. The end was
       first set at ``EB_DEPTH - 2``, but one late sample takes a slow core's view from ``EB_DEPTH`` to that
       level, and a 2 us slowdown to 0.9 of the lane rate then counted 82 episodes in the lane-level bench
       with ``LLR_SYNC_JITTER``.
     - ``coreclk`` (exact counts for each stop and slowdown), ``lane-overrun``
   * - 23
     - A one-cycle lock clear with a core only slightly slow lets the lane find two markers between drops and
       lock on a stream with holes. Every relock clears the lock timeout, so the plane flaps with CRC errors
       and never fails.
     - serious
     - The core side holds the lane's lock clear while the synchronized request is high. A core that stays
       slow keeps the lane out of lock, and the plane fails after ``lock_timeout``.
     - ``coreclk`` (core 0.1% below the lane rate)
   * - 24
     - Recovery after an overrun. Only the lane that overran loses lock, and the open frame closes as bad.
       A nack already spent on the expected number leaves the recovery to the replay timeout.
     - minor
     - The lock clear stays per lane. A held clear counts toward ``lock_timeout``, and relock needs at most
       658 core cycles, below its minimum of 1024.
     - ``coreclk``, ``errors``
   * - 25
     - A handshake half on the plane's ``core_reset`` is cleared by a core reset but not by a lane reset, which
       counts an event at release. A core reset released while ``core_clk`` is stopped lets the writer fill
       and drop, and counts an overrun at every cold start.
     - minor
     - Every handshake flop sits in the lane on its two synchronized resets (``capture_reset`` and
       ``lane_reset``). After a reset the lane side counts nothing until it has seen ``EB_DEPTH`` reads.
       Counting from the first read still drops and counts a word after a late start (53 of 200 cold starts
       in the lane-level bench with ``LLR_SYNC_JITTER``), because the view stays at full until the filled
       rows are seen read.
     - ``resets`` (each reset alone, all together, ``core_clk`` held off for 1 us at release),
       ``lane-overrun``
   * - 26
     - The read-pointer buses of the receive buffers become real crossings, and the acknowledge is the first
       single-bit crossing from ``core_clk`` to a lane clock, which the constraints did not bound.
     - minor
     - 24 Gray buses in the block, all under the 600 ps rule. Both read-pointer sources and the request and
       acknowledge flops are listed as synchronizer crossings, and a core-to-lane bound of one lane period
       with hold false is added.
     - sign-off crossing check, Gray-bus report
   * - 27
     - Scan shift with the new flops.
     - minor
     - None beyond row 25. Each new flop joins the chain of its own clock, and a functional reset follows
       every shift.
     - netlist runs from random and all-ones state
   * - 28
     - ``OVERFLOWS`` takes 0x080, which the ``apb`` run probes as an unmapped address.
     - minor
     - ``OVERFLOWS`` at 0x080 + 4P, lane 0 in [15:0] and lane 1 in [31:16], each saturating. A write clears
       both, and the clear acts first. The bench must move its probe off 0x080.
     - ``apb``
   * - 29
     - The counters show an overrun only when software polls.
     - minor
     - ``IRQ_STATUS[11:8]`` reports a receive overrun of plane P, enabled by ``IRQ_ENABLE[11:8]``.
       ``PLANE_STATUS[6:5]`` shows the level per lane.
     - ``apb``, ``coreclk``
   * - 30
     - The specification gave a receive depth of 8 where the plane uses 6, a wander margin of depth - 3, and a
       core side that simply finds the buffer empty more often.
     - minor
     - The sections named above give the lane side's margin of ``EB_DEPTH - 8`` and the overrun rule.
     - none, documents only

The top bench now holds the runs named above. ``coreclk`` checks the exact count of every stop and slowdown,
``resets`` the cold releases and ``apb`` the wider ``IRQ_ENABLE``, and ``make bench-jitter`` runs ``workload``
and ``deskew`` with ``LLR_SYNC_JITTER`` and at depth 6, where they must fail. With the option at depth 10
they kept ``OVERFLOWS`` at 0 but counted refused frames, which rows 31 to 34 settle. The sign-off crossing check and
the Gray-bus report of the new RTL have not run yet. ``lane-overrun`` is a bench of one lane, outside the
sign-off runs, and passes at ``EB_DEPTH`` 10 with and without ``LLR_SYNC_JITTER`` and at 8 with it. Its bad
case at 6 fails as it must.

A bench run with every synchronizer resolving a cycle late at random (``LLR_SYNC_JITTER``) saw the top refuse
frames with four live planes, which the plan does not allow, and a review of the first fix found the faults
below (sections Top receive and merge, Reorder write slots and frame buffers).

.. list-table:: Frame buffer handoff
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 31
     - A frame that loses its bank's first write slot to the other plane of the bank is written in cycle 5
       after its last beat, and the registered ``rxf_ready`` rose only in cycle 6. The frame after next can
       start in cycle 5, because ``rxf`` carries one beat a cycle and arrivals fall on core cycles. In
       ``workload`` one refusal cost 17 counts in ``SEQ_ERRORS`` and a replay, and ``deskew`` refused 12 frames.
     - serious
     - A buffer takes a new frame in its own write cycle, only when the other buffer is busy too. The SRAMs
       take the old beats at the edge that stores the new first beat.
     - ``workload`` and ``deskew`` with ``LLR_SYNC_JITTER`` (``bench-jitter``, which failed before)
   * - 32
     - The first fix raised the registered ``rxf_ready`` from the write decision, whose cone starts at every
       plane's ``rxf`` pins. On a trial placement of the top its endpoints fell from +255.7 to +6.5 ps of
       slack at SS.
     - serious
     - ``rxf_ready`` is the OR of the existing free register and the registered write decision of the
       plane's buffers, the one core-side port that is not a register. The cycle behaviour is the same.
     - ``bench-jitter``, top placement timing
   * - 33
     - The lap check took a tag as given out at the handshake of the next host frame. With the skid register
       a frame can be handed over while the one before it waits untagged behind the lap stall, so ``lap``
       failed on a false alarm for every seed that is 0 or 1 modulo 4 with the fix, and for every even seed
       before it.
     - serious
     - The bench judges a tag at the first cycle with ``host_tx_ready`` high after the next frame is handed
       over, when the skid register is empty. With the lap guard's stall disabled, ``lap`` still fails.
     - ``lap`` (seeds 1 to 24)
   * - 34
     - The margin argument counted the write by cycle 4 and the next frame from cycle 6, and gave no check.
       The round-robin pointer also moves when a head frame takes a slot, so a frame could lose two slots in a
       row.
     - minor
     - The section now counts cycle 5 on both sides and names the bench check. The merge model has the RTL's
       handoff and pointer rule and holds the bound only while each plane's tags come in order. The RTL's bound
       is not proven.
     - ``bench-jitter``, merge model (variants ``handoff``, ``write_by`` and ``any_tag``)
