Eltanin-LLR specification
=========================

Eltanin-LLR is the link-layer retry and sequence merge block of a NIC that stripes its traffic over four
switch planes. Each plane is a hardened partition, ``llr_plane``, placed four times along the south edge of
the top, ``llr_top``. A plane runs a go-back-N link over two 53.125 Gb/s lanes. The top gives every host
frame a 16-bit global tag, stripes frames over the live planes, puts received frames back in tag order, and
moves the unacknowledged frames of a failed plane onto the survivors.

Ports and registers are listed in the interface document (Eltanin-LLR interface, sections Top ports, Plane
ports and Registers). This document fixes the behaviour behind them.

Frames
------

Every transfer is a 64-byte frame of four 128-bit beats. Frame bit ``128*k + i`` is bit ``i`` of beat ``k``,
and beat 0 is sent first. Byte ``n`` of the frame is frame bits ``[8n+7:8n]``. Lane 0 of a plane carries bits
[63:0] of each beat and lane 1 carries bits [127:64], one 64-bit word per lane clock.

.. list-table:: Frame fields
   :header-rows: 1

   * - Frame bits
     - Field
     - Written by
   * - [1:0]
     - kind: 0 idle, 1 data, 2 init; 3 is invalid and the frame is treated as bad
     - plane
   * - [7:2]
     - reserved, sent as 0, ignored on receive
     - plane
   * - [15:8]
     - sequence number (data), start sequence number (init), 0 (idle)
     - plane
   * - [17:16]
     - acknowledgement kind: 0 none, 1 ack, 2 nack, 3 init acknowledge
     - plane
   * - [23:18]
     - reserved, sent as 0, ignored on receive
     - plane
   * - [31:24]
     - acknowledgement sequence number
     - plane
   * - [47:32]
     - global tag (data frames; 0 in idle and init frames)
     - top
   * - [63:48]
     - credit: the sender's own merge head tag
     - plane
   * - [479:64]
     - payload (416 bits)
     - host
   * - [511:480]
     - CRC-32 over bytes 0 to 59
     - plane

The CRC is the IEEE 802.3 CRC-32: polynomial 0x04C11DB7 reflected (0xEDB88320), initial value and final XOR
all ones, bits taken LSB first from byte 0 on. It equals ``zlib.crc32`` of the first 60 bytes. The 32-bit
result is stored with its bit 0 at frame bit 480 (bytes 60 to 63, little-endian).

On transmit the block writes every header field but the tag, and the CRC, and ignores what the host put
there. The tag is written by the top. On receive the host gets the frame exactly as it arrived, header and CRC
included.

Lanes and alignment markers
---------------------------

Each lane carries a continuous stream of 64-bit words, already word aligned by the PHY. After every 64
frames, of any kind, the transmitter sends one marker beat: the word ``0xB3C15A960FE47D28`` on both lanes.
The marker period is therefore 257 words. A frame starts at the first beat after a marker.

The receiver of each lane searches for the marker word. It declares lock after two markers 257 words apart,
and keeps lock while markers stay in place. Three missed markers in a row, no word from the lane's elastic
buffer for 8 core cycles (a stopped lane clock), a reset of the lane, or an overrun of the lane drop lock
and restart the search. Deskew aligns the two lanes on their markers. It absorbs up to 4 words of skew in
either direction (4.8 ns at the lane rate). A marker that waits in its deskew buffer with six words behind it
makes both lanes drop lock. The two crossings into ``core_clk`` and the pairing stage add up to two words to
that count, and the crossings can also take one off (section Deskew buffer), so lanes more than 4 words apart
may still lock, and lanes 8 or more words apart never do. Beats are formed only while both lanes are locked and aligned.

The search keeps a match flag for each of the last 257 words and counts only the words received since it
started, so any number of payload words equal to the marker word may lie between two markers, and lock comes
at the second marker after the start. Two payload words of the marker's value exactly 257 words apart look
like markers to the search and can take lock in their place.

A lane overruns when its elastic buffer has no room for a word, which happens only while ``core_clk`` is
stopped or runs slower than the lane (a core PLL that relocks or is set wrong). The lane side then drops the
word and never overwrites a row that has not been read, so every word that reaches the core is one that
arrived, in order. The rules are:

- The lane reports an overrun episode, which starts with the first dropped word. Later drops belong to the
  same episode until it ends.
- The episode ends once the core side has seen it and the lane side's view of the buffer has fallen to
  ``EB_DEPTH - 3`` words or fewer. A new episode can start only after the core side has seen the end of the
  last one.
- While the core side sees an episode, the lane's lock is held clear, as a lane reset holds it. An open frame
  is closed as bad, and the marker search starts again once the episode ends.
- Each episode counts once in the lane's half of ``OVERFLOWS`` and sets the plane's receive overrun bit of
  ``IRQ_STATUS``.
- After a reset nothing counts until the lane side has seen ``EB_DEPTH`` words read. Words dropped while
  ``core_clk`` is still late after a reset are lost before any lock and are not reported.

Link protocol
-------------

The link is symmetrical, and each plane runs its own with the plane at the far end. Sequence numbers are 8
bits and compare modulo 256. The replay window is 64 frames.

Normal operation
~~~~~~~~~~~~~~~~

- Transmit gives each new data frame the next sequence number and holds it in the replay memory until it is
  acknowledged. At most 64 frames are unacknowledged.
- Every frame sent, data, idle or init, carries the current acknowledgement state and the credit. When
  nothing can be sent, the plane sends an idle frame, so acknowledgements and credit always flow. A new
  acknowledgement state, a nack included, is carried by every frame whose first beat leaves the transmit pins
  more than 150 ns after the last beat of the frame that caused it reached the receive pins.
- Receive accepts a data frame only when its CRC is good, the plane is up, its sequence number is the expected
  one, and the top took the frame (``rxf_ready`` high at its first beat). The expected number then advances and
  the acknowledgement state becomes ack of that number.
- An acknowledgement of ``n`` (ack, nack of ``n+1`` or init acknowledge of ``n+1``) means that every frame up
  to ``n`` is delivered. It frees those frames from the replay memory. A value outside the outstanding frames
  is ignored.
- Acknowledgements, nacks and credit are taken only from frames with a good CRC, at their last beat.

Errors and replay
~~~~~~~~~~~~~~~~~

- A data frame with a bad CRC, a frame of invalid kind, a data frame ahead of the expected number (a gap),
  or a data frame that the top refused is an error. Every frame with a bad CRC or of invalid kind counts in
  ``CRC_ERRORS``, whatever the plane's state. A sequence error counts, and a nack is raised, only while the
  plane is up or for a data frame taken as if up (section Start, failure and re-enable). The first error after
  the expected number last changed
  makes the next frame sent carry a nack of the expected number, in that one frame only. Later frames carry
  the acknowledgement state from before the nack. Further errors for the same expected number send no nack,
  and the replay timeout covers a lost nack or a lost replay.
- A data frame behind the expected number (up to 128 behind) is a duplicate. It is dropped without a nack.
- A nack of ``e`` rewinds the send pointer to ``e``, unless a replay that started at ``e`` is still running. A
  replay runs from its rewind until the send pointer reaches the next new sequence number again. A nack of the
  next new number (nothing outstanding after it) acts as an ack of the number before it, with no rewind and no
  replay counted.
- The replay timeout counts core cycles while frames are outstanding and the plane is up. Ack progress (the
  oldest outstanding frame is freed) and every rewind clear it. When it reaches ``replay_timeout`` the send
  pointer rewinds to the oldest outstanding frame.
- Every rewind, by nack or timeout, counts one replay. Ack progress clears the count. A rewind that would make
  the count exceed ``retry_limit`` fails the plane instead, and is not counted. A lost frame whose nack
  arrives after its timeout replay has ended takes two rewinds, so a ``retry_limit`` of 1 can fail the plane
  there, and 2 recovers a single error. A timeout rewind counts in both ``REPLAYS`` and
  ``TIMEOUTS``. Duplicates are not counted. A frame of invalid kind counts in ``CRC_ERRORS``.
- Frames lost to a lane overrun are recovered like any other error. The open frame closes as bad, the lane
  relocks and deskew aligns both lanes again (the other lane drops words up to its next marker), and the first data
  frame after relock is a gap that sends the nack. If the nack for that expected number has already gone out,
  the replay timeout recovers the frames. Relock takes at most 658 core cycles, below the smallest
  ``lock_timeout``. The time that an episode holds the lock clear counts toward ``lock_timeout`` like any
  other time out of lock, so a core that stays slow fails the plane.

Start, failure and re-enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- After a core reset, and after re-enable, a plane runs an init handshake. It sends init frames carrying its
  start sequence number ``S`` until, with its receive side done, it receives a good frame with an init
  acknowledge of ``S``. That ends its transmit side of the handshake. An acknowledge that arrives before the
  receive side is done can be left from before a restart, and is ignored.
- A plane that is not up takes no acknowledgement or nack, apart from the init acknowledge that ends its
  transmit side. Acknowledgements still arriving from before a failure would otherwise free frames behind the
  number that its init announced.
- An init frame always carries an init acknowledge or none. When the acknowledgement state has moved on to an
  ack or a nack before the transmit side ends, the frame goes out as an idle frame instead.
- A receiver in its handshake (not up and not failed) takes a good init frame's ``S`` as its expected number.
  Its acknowledgement state becomes init acknowledge of ``S`` until it accepts a data frame. The receive side
  of the handshake is then done.
- The plane is up when both sides of the handshake are done. No data frame is sent, and no replay timeout is
  counted, before that. Until then the plane sends init frames while its transmit side is not done, and idle
  frames after.
- The far end can be up one frame before this end. Its first data frame then carries the init acknowledge that
  ends this end's transmit side. So a plane whose receive side is done and that is not failed treats a data
  frame whose header carries an init acknowledge of its own ``S`` as if it were up: the frame is forwarded and
  accepted under the usual rules, and its acknowledgement then makes the plane up.
- A good init frame received while the plane is up is an error of the far end. It is a late copy of the
  handshake, and is ignored, only if it carries an init acknowledge, its ``S`` equals the number taken at the
  handshake, and no data frame has been accepted since. Late copies always carry the acknowledge, because the
  far end sent the acknowledge that made this end up before them and lanes keep order. An init without one
  comes from a far end that has restarted: the plane reports it by interrupt and fails, and software
  re-enables it.
- A plane fails on a rewind past ``retry_limit``, on a lane out of lock for more than ``lock_timeout`` core
  cycles while the plane is up or in its handshake, on a handshake that has not ended ``lock_timeout`` core
  cycles after it started, on an init frame as above, when software forces it, or when the top recalls it.
  A failed plane stays failed until software re-enables it. A re-enable of a plane that is not failed does
  nothing. A core reset needs both ends of the link to be reset. After a core reset of one end, the other
  end's core is reset too, and no plane of either end is re-enabled until both resets have been released. A
  plane that comes up in between keeps the far end's tags and credit from before its reset, and host traffic
  can then stop or take old frames.
- The handshake bound does not limit how far the tags move while a plane holds frames that it will replay
  or drain, because software can re-enable the plane again before each drain. The limit is a tag distance
  instead. The top gives out no tag of a quarter of the tag space while a frame of the following quarter is
  still held anywhere in the block, and while another plane is live it recalls a plane that holds such a
  frame and is not live, so that the frame drains. Section Top transmit derives the margins.
- A failed plane sends idle frames with no acknowledgement, takes no acknowledgement, credit or data from
  received frames, closes any open ``rxf`` frame as bad, and drains. Data frames that the plane is sending
  when it fails are cut and leave with their CRC inverted, so the far end drops them as bad. Idle frames
  follow.

Drain
~~~~~

- On failure the plane first completes its replay copy of a new frame that it has started to send: the
  remaining beats of that frame move from the transmit FIFO into the replay memory without waiting for the
  transmit elastic buffer or ``tx_clk``.
- The plane then sends its unacknowledged frames, oldest first, out of the ``drain`` port, followed by the
  whole frames in its transmit FIFO. Drain runs on ``core_clk`` alone. Each frame goes out as four beats in four
  consecutive cycles, one frame for each ``drain_ready`` grant of the top. The top grants only while the
  plane shows ``sts_draining``, and gives no further grant until the granted frame's last beat has arrived or
  8 cycles have passed. The plane starts the frame within 4 cycles of the grant, and ignores a grant when it
  has nothing left to drain.
- Frames that reach the FIFO after the failure (sent by the top before it saw the failure) are drained too.
- The top re-stripes drained frames, with their own tags, over the surviving planes ahead of host frames,
  followed by any frame still queued for the failed plane. When no plane is live, the top grants nothing and
  the frames stay in the plane.
- Re-enable stops the drain at a frame boundary. The undrained frames stay in the plane. The init then carries
  the sequence number of the oldest undrained frame, and once up the plane replays from it before it sends new
  frames. When only FIFO frames are left undrained, the init carries the next new number. The replay after
  re-enable counts no replay. A frame that was drained, or that the far end already has, is dropped there as a
  duplicate by tag.

Ownership of a frame
~~~~~~~~~~~~~~~~~~~~

Every frame is held wholly by exactly one side. A host frame belongs to the top until the top sends its first
beat on ``txq``. The top starts a frame only when it holds four credits, and then sends the four beats in four
consecutive cycles, so the plane always receives whole frames and the top frees the queue entry after the
last beat. The entry is refilled in the cycle after its last beat, which keeps a plane at line rate (one frame
every 5 cycles against the 5.14 needed). From its first beat the frame belongs to the plane, which delivers it, or drains it back to the top
if it fails. A drained frame belongs to the top again from its last drain beat.

Plane receive
-------------

Per lane, capture registers on the lane clock sit right behind the pins and write an elastic buffer of
``EB_DEPTH`` entries (10 in the plane, legal 8 to 12 and even) with Gray-coded pointers. The core side reads
each buffer whenever it holds a word. Because the core side reads 1.28 times faster than the lane writes,
the buffer runs near empty. The lane side writes a word only while its own view of the buffer, taken from the
synchronized read pointer, is below ``EB_DEPTH``, and reports the overrun of section Lanes and alignment
markers otherwise.

The overrun request and its acknowledge are levels of a four-phase handshake between the two sides of each
lane, and each crosses through a two-stage synchronizer. Both sides of it are reset by the lane's combined
reset, like the elastic buffer. The core side counts the rising edge of the synchronized request as one
event (``sts_overflow``) and shows the level as ``sts_overrun``.

In ``core_clk``: marker search and lock per lane, a deskew buffer of 8 words per lane that holds the early
lane until both markers line up, pairing into 128-bit beats, frame alignment, CRC check, header decode,
sequence check and the acknowledgement state. A data frame that will be accepted if its CRC is good (right
kind, expected number, plane up) is forwarded on ``rxf`` beat by beat as it arrives, and its last beat is
marked good or bad. Other frames are not forwarded. On lock loss or failure an open frame is closed at once
with ``rxf_last`` high and ``rxf_good`` low.

Plane transmit
--------------

The ``txq`` port fills a transmit FIFO of four frames (16 beats). Each beat that leaves the FIFO returns one
``txq_credit`` pulse. A new data frame starts only when all four of its beats are in the FIFO, the plane is
up, no replay is running and fewer than 64 frames are outstanding. It takes its sequence number as it leaves
the FIFO, is written into the replay memory beat by beat, and is sent from the same beat, so the replay
memory is read only to replay or drain. A replayed frame is read from the replay memory. Its read data is
captured in the cycle after the read into a register that holds through stalls.

Header fill writes kind, sequence number, acknowledgement and credit (``head_tag``) into beat 0, CRC
insertion writes the CRC into beat 3, and marker insertion adds a marker beat after every 64 frames. One
128-bit elastic buffer of ``TX_EB_DEPTH`` entries carries the beats into ``tx_clk``, where each beat is split
over the two lanes and leaves from output registers at the pins. While the buffer is full, the core side
stalls. While the transmit elastic buffer is empty, as when ``core_clk`` stops, both lanes send words of 0. When there is no data frame to start, an idle frame (or an init frame during the handshake) goes out.
The payload of idle and init frames is sent as 0 and ignored on receive.

The replay read pointer's next value, rewind on nack or timeout or the next address, is one core cycle of
logic.

Top transmit
------------

Host frames enter through two 512-bit host transmit entries, which are written and read in turn. A frame
is taken at the port in a cycle with ``host_tx_valid`` and ``host_tx_ready`` high and goes into the entry
after the one last written. The striper takes the frames in the same order, so frames leave in the order the
host gave them.

``host_tx_ready`` is a register at the pin, and the striper's take reaches only its input. It is low in a
cycle when the next frame would have no entry:

- both entries hold a frame, or
- one entry holds a frame and ``t - C`` (below) is 510 or more, so the window has no room for a second
  untagged frame.

Ready therefore falls in the cycle after a frame is left waiting behind another, or after the window closes
to within two tags, and rises in the cycle after the striper takes the oldest frame. At line rate the
striper takes a frame in every cycle that one waits, no frame waits behind another and the port takes one
frame per cycle. With the window closed the block holds one untagged frame, as it would with one entry.

The striper gives the frame that it takes from the host transmit entries the next tag ``t``, but only while
``t - C`` is below 512 (modulo 2^16), where ``C`` is the newest credit received from any live plane. Credits
compare modulo 2^16: a credit replaces ``C`` when it is ahead of it by less than 32768. Every frame in flight
then has a free slot in the far reorder buffer. After a core reset the next tag, ``C`` and the merge head
are 0.

Frames are striped in strict round-robin over the live planes. Each plane has one 512-bit queue entry that
feeds ``txq``. Drained frames take the queue entries ahead of host frames. When a plane fails, a frame in its
queue entry that has not started is moved to a survivor after the drained frames.

Lap bound
~~~~~~~~~

A frame that the far host has already taken can still be held in the block, because its acknowledgement
was on the way when its plane failed. After a drain or a re-enable it is sent again with its own tag, and
the far merge drops it only while its tag lies behind the far head. Once the tags have moved 65,024 past it
(a lap of 65,536 less the reorder window of 512), the old tag falls inside the window again and the frame is
merged as new data. A frame that the far end has not received cannot cause this, because the far head
stops at it and the credit window stops the tags 512 past it.

We therefore split the tag space into four quarters by tag bits [15:14]. A host frame takes a tag of
quarter ``q`` only while no frame with a tag of quarter ``q + 1`` (modulo 4) is held in the block. A frame
is held from its tag until its plane frees it by acknowledgement, and again while it is in the drain
buffer, in a queue entry or in another plane after a drain.

- A tag given out is at most 49,151 ahead of any held frame. The remaining 15,873 tags of the lap cover
  copies that the far plane has acknowledged but not yet written into its reorder memory.
- The stall begins no earlier than 32,769 tags past the held frame. In normal operation a held frame is
  within about one reorder window of the next tag, so host traffic waits only when a plane holds frames
  through failures.

The top needs no tag from inside a plane. A plane frees its frames in the order in which they came on
``txq``, by acknowledgement or by drain. The top counts the frames that it starts on each plane's ``txq``
and the drained frames that reach its drain buffer, and the plane counts the frames freed by
acknowledgement (``sts_ack_count``). A quarter is held by a plane until the newest frame of that quarter
sent to it is freed.

While at least one plane is live, the top recalls every plane that is not live and holds a frame of
quarter ``q + 1``, where ``q`` is the quarter of the next tag. A recall fails the plane as a forced failure
does, and it lasts while the plane holds such a frame. The recalled plane drains onto the live planes, the
far end drops the copies as duplicates and acknowledges them, and the stall ends.

- A re-enable of a recalled plane acts at a drain frame boundary, and the plane fails again in the next
  cycle and drains on. Software that re-enables the plane again and again can slow the drain, but the stall
  keeps the tags within the bound meanwhile, and host traffic resumes once the frames have drained.
- With no plane live no tag is given out and no plane is recalled. The planes can then come up and replay
  their frames, which the far end drops by tag, so a block whose planes have all failed recovers without a
  core reset.

Top receive and merge
---------------------

Each plane has two 512-bit frame buffers. A frame takes a free buffer at its first beat, or the buffer that is
written or dropped in that cycle. ``rxf_ready`` is the OR of two registers of the top, one high when a buffer
was free at the end of the previous cycle and one high when a buffer is written or dropped in this one. The
plane samples it at its port in the cycle of the frame's first beat. If it is low, the frame
is refused, and the plane treats it as an error and counts it in ``SEQ_ERRORS``. With four live planes no
frame should be refused (section Reorder write slots and frame buffers). A refusal is allowed by design when
three or four planes write one bank (a degraded mode, re-striping, or a plane coming back), and the frame is
replayed. When ``rxf_last`` comes with ``rxf_good`` low, only the buffer of
that unfinished frame is freed. A buffer whose frame ended good is kept until the frame is written or dropped.

The reorder memory holds 512 frames in two banks by tag bit 0. SRAM ``k`` of a bank holds beat ``k`` at
address tag [8:1], so one access moves a whole frame. A free-running phase bit splits the cycles: bank ``b``
is read in cycles of phase ``b`` and written in the others. In each write slot of a bank, one waiting frame
buffer of that bank is written, the frame at the merge head first, then round-robin over the planes. A frame
whose tag is behind the head, 512 or more ahead of it, or whose valid bit is already set is dropped and its
buffer freed. A written frame sets its bit in the 512-bit valid bitmap in the write cycle.

The merge head advances by one in a cycle when the bit at the head is set, the cycle is the read slot of the
head's bank, and the output stage has room. It then reads the frame and clears the bit. The output stage
has three entries. Its room is a registered count of occupied entries plus reads in flight, so
``host_rx_ready`` stays out of the head loop. The read data is captured in the cycle after the read, straight
from the SRAMs, and the entry is presented on the host receive port from the next cycle.

Latency. A frame at the merge head leaves within 6 core cycles of its last beat reaching the top's plane port
(with the host port ready): one cycle to capture the beat, at most one to wait for the write slot, one to
write and set the bit, one to see the bit and read, one to capture the read data, and the cycle in which the
host port presents the frame. An assertion in the top holds this.

Configuration and status
------------------------

Registers sit on APB in ``apb_clk``. A single request/acknowledge handshake carries every configuration value
into ``core_clk`` and a snapshot of status and events back. It repeats continuously, so a write takes effect
in the core within two handshake rounds, and a read returns status at most two rounds old. A round takes at
most 8 ``apb_clk`` cycles (32 ns). The planes see only the top's ``core_clk`` copies. A plane's timeout acts
once its count has reached its limit or passed it, so a ``REPLAY_TIMEOUT`` or ``LOCK_TIMEOUT`` lowered below a
count that is already running acts as soon as the write takes effect.

The error counters count in ``core_clk``, one for each event, so they are exact up to saturation. Writes to
read-only registers are ignored without ``apb_pslverr``, and ``apb_paddr[1:0]`` is ignored.

The core side acknowledges every round, in reset as well, and marks each round that it serves in reset. The
APB side takes no status or event from a marked round and sends the round's force fail, re-enable and counter
clear bits again in the next command. During a core reset ``PLANE_STATUS`` and the error counters therefore
show the last snapshot, and for up to two rounds after it, and ``IRQ_STATUS`` takes no new event. A
``CONTROL`` command written during a core reset acts in the first round after it. A round that the core
serves in the cycle in which its reset is asserted counts as served before the reset, and its force fail,
re-enable and counter clear bits are cleared with the rest of the core. After its own reset the APB side
launches a round before it takes status, so the first snapshot that it takes was served after that reset.
Until then the counters and ``PLANE_STATUS`` read 0, and then the values kept in the core. A command written
less than two rounds before an APB reset may be lost.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ps)
     - Reaches
   * - ``core_clk``
     - NIC core PLL, top north edge
     - 941.18
     - top and all planes
   * - ``laneN_rx_clk`` (8)
     - PHY CDR, forwarded with the data
     - 1204.70
     - one plane each
   * - ``planeP_tx_clk`` (4)
     - the plane's TX PLL
     - 1204.70
     - one plane each
   * - ``apb_clk``
     - SoC fabric
     - 4000
     - top registers

Every clock is asynchronous to every other. The two modes are functional (``func``) and scan shift
(``scan``, 200 MHz on every clock, ``scan_en`` high). Scan chains never mix clock domains. Clock gates test
their enable on ``scan_en``.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released through a synchronizer in its
domain. Logic behind the synchronizer uses synchronous resets. The synchronizer's output falls at any phase of
its clock, so it never reaches the data or enable of a register that the reset does not clear, other than the
stages of a retimed copy of it. The registers that it clears can take the assertion at different edges, and
they still feed, one register later, registers that the reset leaves alone. Every such path of each level is
listed with the reason why a value taken in the assertion cycle can neither last past the reset nor be seen,
and the list is checked against the synthesized netlist. Where such a value could last or be seen, the
registers concerned take the reset from one copy, so that they are cleared at the same edge:

- In a plane, the core side of the transmit path holds on a copy of the transmit elastic buffer's write-side
  reset retimed by two more ``core_clk`` stages, which is asserted and released two cycles later. A full flag
  made from a partly cleared write count then only holds the pipeline for a cycle, or lets it write one more
  beat into the buffer that the reset clears. The lock and overrun logic of each receive lane are cleared by
  such a copy of the lane's core-side reset, so the marker search pairs no flag from before its search began.
- The core side of the configuration handshake takes a copy of the core reset registered once. That register
  marks the rounds served in reset, and it alone clears every register whose value the snapshot carries (the
  status inputs, the events and the error counters), so a round whose snapshot holds a value changed by the
  reset is always marked.
- The top's output stage takes the core reset through a register of its own, so that the count behind
  ``host_rx_valid`` and the read selects behind ``host_rx_data`` are cleared together.
- On the APB side the request, the round launch, ``apb_pready`` and the read data take a copy of the APB reset
  registered once, so that the command is back at its reset value before the reset can toggle the request, and
  a read that completes as the reset is asserted returns the value from before it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears alone
   * - ``core_rst_n``
     - 32 core cycles
     - all core logic of the top and the planes: link state, replay pointers, transmit FIFOs, frame buffers,
       bitmap, head, tags, credit, queues; the core side of every elastic buffer and, through synchronizers, its
       lane side; the core's copies of the configuration. APB registers keep their values and are sent
       again.
   * - ``laneN_rx_rst_n``
     - 16 lane cycles
     - the lane's capture registers and elastic buffer, both sides, and both sides of its overrun
       handshake. The lane loses lock.
   * - ``planeP_tx_rst_n``
     - 16 lane cycles
     - the transmit elastic buffer, both sides, and the lane output registers. Beats in the buffer are lost and
       recovered by replay at the far end's request, and so are up to three beats that the core side writes
       before its hold takes effect.
   * - ``apb_rst_n``
     - 8 APB cycles
     - APB registers to their reset values and the APB side of the handshake. The core takes the reset values at
       the next round.

A core reset also resets every lane's elastic buffer and overrun handshake on both sides, since each lane
takes the AND of its own reset and ``core_rst_n``. Note that the synchronizers have no reset, so they flush
only while their clock runs. The core side reports nothing while it is in reset, and the lane side counts no
drop until it has seen ``EB_DEPTH`` reads, so a core reset released while ``core_clk`` is still stopped
reports no overrun.

While a domain is in reset, its ports accept nothing: ``host_tx_ready`` and ``host_rx_valid`` are low during a
core reset, and ``apb_pready`` is low during an APB reset. Each comes from registers that the synchronized
reset clears at one edge of its clock, so none of them changes between edges. ``host_tx_ready`` falls at the
first edge after the reset falls. The output stage behind ``host_rx_valid`` and ``host_rx_data``, and the APB
side's ``apb_pready`` and read data, take the reset through one more register, so that each group is cleared
at one edge, and ``host_rx_valid`` and ``apb_pready`` fall at the second edge. ``host_tx_ready`` rises at the
third ``core_clk`` edge after ``core_rst_n`` rises. A frame handed over at the first edge is lost with the
other frames that the reset clears, a frame taken from ``host_rx_data`` at either edge is delivered whole, an
APB read that completes at either edge returns the register's value from before the reset, and an APB write
that completes at either edge is lost with the registers.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Use
   * - ``fakeram_256x64``
     - 2 per plane
     - replay memory, side by side as one 256x128 array at address {sequence number [5:0], beat}
   * - ``fakeram_256x128``
     - 8 at the top
     - reorder memory, two banks of four by tag bit 0, SRAM ``k`` holds beat ``k`` at tag [8:1]

Every SRAM sits behind a wrapper. Read data is valid for exactly the cycle after a read.

Sizing
------

Every size below follows from the clock ratio. ``core_clk`` is the lane rate divided by 50 and the lane and
transmit clocks are the lane rate divided by 64, so the core side runs 1.28 times faster than any lane side
(941.18 ps against 1204.70 ps).

Receive elastic buffer
~~~~~~~~~~~~~~~~~~~~~~

The lane side writes one word every lane cycle. The write pointer reaches ``core_clk`` through two
synchronizer stages, and the core side reads the word in the next cycle, so every word is read within three
core cycles (2.82 ns, or 2.34 lane cycles) of being written. At most three words are in the buffer in steady
state. The frequency offset (±200 ppm at each end) can't build up occupancy, because the core side is 28%
faster.

The lane side decides on each write from its own view, the write count less the read pointer after two
lane-clock synchronizer stages. That view lags the reads by the whole pointer loop, so it is larger than the
true occupancy. The loop below is taken at the nominal phase, for word ``k`` written at lane edge ``k``.

.. list-table::
   :header-rows: 1

   * - Step
     - Delay from the write
   * - write pointer sampled by the first ``core_clk`` stage
     - up to 0.78 lane cycles
   * - synchronized, ``rd_valid`` set and the word read
     - 3 core edges later, 2.34 to 3.13 lane cycles
   * - read pointer sampled by the first lane-clock stage
     - lane edge ``k+3`` or ``k+4``
   * - synchronized and used for the write decision
     - lane edge ``k+5`` or ``k+6``

At lane edge ``e`` the lane side therefore counts words ``e-1`` to ``e-4``, and sometimes ``e-5``, as unread,
so its view before a write is at most 5. A synchronizer stage that resolves late, or either Gray bus at its
600 ps bound, adds one word, and both together add two, for a worst view of 7. A write is dropped at a view of
``EB_DEPTH``, so the margin that matters is on the lane side, ``EB_DEPTH - 8`` words below the first false
drop.

.. list-table::
   :header-rows: 1

   * - ``EB_DEPTH``
     - Margin at the worst view
     - Flops per plane
   * - 8
     - 0 words
     - 1,024
   * - 10 (plane)
     - 2 words (2.4 ns)
     - 1,280
   * - 12
     - 4 words (4.8 ns)
     - 1,536

Depth 6 would drop words in normal traffic at nominal phase plus one late stage. The registered ``wr_full``
flag sees the read pointer one lane cycle later than the view and would cost two more words, so the lane side
uses the view itself. When the core side stops, the lane side fills every row and then drops. The rows keep
the words from before the stop, and the core side reads them after it restarts, followed by a single gap.

The end of an episode needs the view at ``EB_DEPTH - 3`` or below (7 in the plane), which is the worst view
at speed, so a core that runs at speed again always ends it. A core below the lane rate reads at most one word
a lane cycle and keeps the view at ``EB_DEPTH - 1`` or ``EB_DEPTH``. One late synchronizer sample followed by
one on time shows two reads at once and takes the view to ``EB_DEPTH - 2``, but never lower, so the episode
stays open while the core is slow.

After a reset with ``core_clk`` late, the lane side fills every row and its view stays at ``EB_DEPTH`` until
it has seen those rows read. Once the core starts, a cycle without a visible read in that time drops a word.
The lane side therefore counts drops only after it has seen ``EB_DEPTH`` reads, which is still long before a
lane can lock.

The depth is even because the Gray sequence of a depth that is not a power of two only closes for an even
count. No rate in the design depends on ``EB_DEPTH``.

Transmit elastic buffer
~~~~~~~~~~~~~~~~~~~~~~~

The ``tx_clk`` side reads one 128-bit beat every cycle, one word per lane, and must never find the buffer
empty while ``core_clk`` runs. The core side can write one beat every core cycle, so the buffer runs near full and the core side
stalls on it. What matters is the pointer loop from a read that frees an entry to the read of the beat that
refills it. Both flags are registered: ``wr_full`` on the core side and ``rd_valid`` on the ``tx_clk`` side.

.. list-table::
   :header-rows: 1

   * - Step
     - Bound
   * - read pointer through two ``core_clk`` stages, the registered full flag, and the write one core cycle
       later
     - 4 core cycles, 3.76 ns, 3.1 tx cycles
   * - write pointer through two ``tx_clk`` stages and the registered valid flag
     - 3 tx cycles
   * - the refilled entry is read
     - 1 tx cycle
   * - loop, worst phase
     - 7 tx cycles

A synchronizer stage that resolves late adds up to one cycle on each crossing, so the loop can take 9
``tx_clk`` cycles, and the buffer needs 9 entries. ``TX_EB_DEPTH`` is 10, the next even depth, which leaves
about one cycle spare. In simulation at line rate, depth 6 ran dry, 8 and 10 held, and the fill seen by the
reader never fell below 3 of 8 or 5 of 10. Depth 8 holds at the nominal phase but has no margin when both
crossings sample late.

Transmit FIFO and the txq credit loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A plane sends 0.78125 beats per core cycle, one in 257 of them a marker, so at line rate it takes one frame
from its FIFO every 5.14 core cycles. The credit loop runs through five registers: the plane's credit pulse
register, the top's credit counter, the top's ``txq`` register, the plane's input register and the FIFO.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - a beat leaves the FIFO and sets the credit pulse register
   * - 1
     - ``txq_credit`` is at the ports and the top's counter counts it
   * - 2
     - with four credits, the top loads beat 0 into its ``txq`` register
   * - 3
     - beat 0 is at the ports and the plane's input register takes it
   * - 4
     - beat 0 is written into the FIFO
   * - 5 to 7
     - beats 1 to 3 follow, one per cycle
   * - 8
     - the new frame is whole in the FIFO and can start

A freed slot therefore holds a new beat five cycles later, and the frame that replaces a departing one can
start eight cycles after that frame's last beat left. By then the FIFO of four frames still has three frames
to send, which take 15.4 cycles at line rate, or 12 cycles even at the core side's full rate of one beat per
cycle. Three frames would be the least that works (10.3 cycles against 8), and the fourth is our margin.

On the top's side, one 512-bit queue entry per plane is loaded in cycle ``e``, sends its beats in cycles
``e+1`` to ``e+4`` and takes the next frame in ``e+5``. It frees every 5 cycles against the 5.14 that the
plane needs, a headroom of 2.8%. The entry must be refilled in the cycle after its last beat, because one lost
cycle there (6 cycles a frame) would hold the plane below line rate.

Reorder write slots and frame buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four planes at line rate deliver 0.778 frames per core cycle, 0.389 to each bank, against one write slot per
bank every second cycle. Each bank's write port is therefore 78% busy, and its read port too.

With four live planes the tags go round-robin, so every plane keeps one tag parity and exactly two planes
write each bank. A plane's next frame ends four cycles after its last one at the earliest, so at every write
slot each plane has at most one good frame waiting for it.

Counting the cycle in which a frame's last beat is at the port as cycle 0, the frame takes part in the choice
from cycle 1, and the choice is made in the read slot before the write. Its bank's first such slot is cycle 1
or 2, and the frame can lose it only to the other plane of its bank, whose one waiting frame is then written.
The frame is written at its next slot, two cycles later, unless the other plane's next frame is waiting by
then and wins that slot too. That needs the two planes' frames to end within a cycle or two of each other, and
the round-robin pointer to favour the other plane, which can happen because the pointer also moves when a head
frame takes a slot. No bench run has refused a frame with four live planes, including the runs at line rate
with synchronizer jitter.

A buffer takes a new frame in its own write cycle, because the SRAMs take the old beats at the edge that
stores the new first beat, and ``rxf_ready`` is high in that cycle through its second register, the write
decision. The buffer therefore takes a frame from cycle 5. The plane's next frame meanwhile fills the second
buffer, and the frame after that starts after the next frame's four beats. ``rxf`` carries one beat a cycle, so
its first beat is at the port in cycle 5 at the earliest. Two buffers per plane cover the wait exactly, with no
cycle to spare, whatever the synchronizers do.

Note that the lane rate adds no cycle here. Five words take 6.4 core cycles, but each arrival falls on a core
cycle, so the gap is 6 cycles without jitter and 5 with one cycle of synchronizer jitter. The bench must
therefore see no refusal, and ``SEQ_ERRORS`` at 0, with four live planes, also with every synchronizer
resolving a cycle late at random (``make bench-jitter``).

The merge model (section Protocol models) has the RTL's handoff and pointer rule, with the two planes of one
bank each sending every fourth tag in order. With reorder buffers of 16 and 24 slots it writes every frame by
cycle 5 and refuses none. The tag order matters. When a plane may send any tag of its bank, a frame loses its
first slot to the other plane and its second to a head frame that its own plane sent after it, while the
pointer passes to the other plane, and the frame is still waiting in cycle 6. The model's result covers only
its own sizes and inputs, so the bound is not proven for the RTL.

Note that with three live planes, or while drained frames are being re-striped, a plane carries both tag
parities and every live plane can write one bank. While a plane comes back, frames tagged before its return
still arrive on the other three, so all four planes can write one bank. A frame can then be written after cycle 5 and a
following frame can be refused, which the plane recovers by go-back-N.

Deskew buffer
~~~~~~~~~~~~~

The early lane waits in its deskew buffer until the late lane's marker arrives. At the required 4 words of
skew (4.8 ns, 5.1 core cycles) it holds 4 words. The two lanes cross into ``core_clk`` through separate
synchronizers, which adds up to one word of difference, and one more word sits in the pairing stage. That is
6 of the 8 words, leaving 2 words (2.4 ns) for wander beyond the required skew. Each lane has its own buffer,
so the skew may go either way.

Throughput
~~~~~~~~~~

- Each plane delivers 0.78125 beats per core cycle, less one marker beat in 257, which is 0.778 beats or
  0.195 frames per core cycle.
- Four planes deliver one frame every 1.285 core cycles. The requirement is one every 1.3, so the margin is
  1.2%, and neither the transmit path nor the merge can afford a regular bubble.
- The host transmit port takes up to one frame per cycle, and the four queue entries together take 0.8
  frames per cycle against the 0.778 that the planes send.
- The merge head can advance every cycle, because consecutive tags alternate banks and the banks' read slots
  alternate with them. A frame holds an output entry for three cycles (read, capture, hand-off), so three
  entries let the merge release one frame every cycle. The gap between 1 and 0.778 lets the merge catch up
  after a replay.

Windows
~~~~~~~

- The replay window of 64 frames lasts 329 core cycles (310 ns) at a plane's line rate. A plane keeps line
  rate only while its acknowledgement round trip, link and far end included, stays below that.
- The reorder window of 512 frames lasts 658 core cycles (619 ns) at the full rate of four planes, which
  bounds the round trip from giving out a tag to its credit coming back.
- A lane locks after two markers, so from a reset or a cut it needs up to 514 words (619 ns, 658 core cycles)
  to lock.

Merge latency
~~~~~~~~~~~~~

The head frame's path from the plane port to the host port is exactly six cycles, so no stage can be added
to it. The reorder SRAMs feed the output stage with no register between.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 1
     - the last beat is at the plane port and is captured
   * - 2
     - wait for the bank's write slot, at most one cycle
   * - 3
     - the frame is written and its valid bit set
   * - 4
     - the head sees the bit, advances and reads the frame
   * - 5
     - the read data is captured in the output stage
   * - 6
     - the host receive port presents the frame

Floorplan and clocking
----------------------

The sizes in this section are plan figures from estimated cell areas (scan flop 0.36 um2, average gate 0.08
um2). They are reset from the first synthesis, and the runs record the real ones.

Size after the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis replaced the plan's sizes, and the planned size of the block is corrected to these
figures. ``EB_DEPTH`` was 6, the accepted depth that came nearest to the planned total. The overrun rule
later raised it to 10 (section Receive elastic buffer).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells synthesized
     - Flops
     - Placed cells (no taps)
     - Outline
   * - ``llr_plane``
     - 25,341
     - 7,590
     - 26,001
     - 64 x 182 um at 54%
   * - ``llr_top`` (own logic)
     - 42,775
     - 11,367
     - 50,214
     - 300 x 356 um, notch 90 x 142.4 um
   * - block
     - 144,139
     -
     - 154,218
     -

The block is therefore about 144,000 cells at synthesis, not 112,000. The plane's storage alone (transmit
FIFO, transmit elastic buffer of 10, deskew and receive buffers) is over 5,000 flops, and the top's own
logic is mostly 512-bit multiplexers around 11,400 flops of frame storage. The plan figures below are kept
for the record of how the floorplan was first cut.

Plane
~~~~~

- About 24,000 cells, of them 5,000 flops (1,800 um2) and 19,000 gates (1,520 um2), and two SRAMs of 702 um2.
  That is 4,720 um2, or 8,750 um2 of core at 54%. We plan 64 x 138 um (8,832 um2).
- The plane is tall and narrow, so the 84 um reorder SRAMs fit in the top's region above the planes.
- Note that the arrays named in this specification (transmit FIFO 2,048 flops, transmit elastic buffer
  1,024, receive elastic buffers 1,024, deskew buffers 1,024) already come to 5,120 flops before any pipeline
  or port register. We expect the first synthesis to raise the flop count, and the plane's height with it.
- The lane-clock logic (capture registers, elastic buffer write sides, the transmit read side and the output
  registers) fills the south band. The two replay SRAMs sit side by side near the north edge, flush with the
  core edges, pins facing the middle.
- The 262 lane pins sit on the south edge in the order of the committed pin-order file, which both levels'
  scripts read. The core-side pins, about 500, sit on the north edge. Both edges use the vertical layers, and M5
  alone has 1,333 tracks across the plane.

Top
~~~

- The die is 300 x 280 um with the northeast corner notched, 90 x 112 um (x from 210 to 300 um, y from 168
  to 280 um), for the NIC's management controller.
- The four planes sit 10 um apart above a 6 um strip for the top's port buffers, so they span 286 um and y
  from 6 to 144 um. Channels may not exceed 12 um.
- The top's own region is the west 210 um above the planes (210 x 136 um) and the strip under the notch (90 x
  24 um), 30,720 um2 in all. Utilization at the top is counted over this region.
- The top holds about 10,000 flops (frame buffers 4,096, queue entries 2,048, output stage 1,536, host
  transmit register 512, bitmap 512, control). With about 10,000 gates its cells come to about 4,500 um2,
  near 20,000 cells, which is above the 16,000 first estimated. With the eight SRAMs (11,236 um2) that is 51%,
  inside the starting 52%.
- The eight reorder SRAMs stand in one row across the west region (134 um of its 210), back to back in pairs
  with pins facing the logic channels. Frame buffers and the write path sit below the row, close to the
  planes' north edges. The bitmap, merge head, read mux and host receive registers sit above the row, under
  the host pins.
- Host ports (1,028 pins) are placed on the north edge west of the notch, with ``core_clk``. Host transmit
  runs down over the SRAMs on M5 to M7, which the SRAMs leave free. APB (84 pins) is placed on the west edge.
  Each plane's 262 lane pins are placed on the south edge under it, in the pin-order file's order.

Routing and power
~~~~~~~~~~~~~~~~~

- Signals route on M1 to M6 in the planes and on M1 to M7 at the top. M8 and M9 carry power only.
- Planes have M1/M2 rails and M5/M6 straps, with their supply pins on M6. SRAM power pins on M4 are joined by
  M5 straps.
- The top adds M7 straps at a coarse pitch, which also join the planes' M6 pins, and an M8/M9 mesh of 2 um
  straps, each rail every 8 um on both layers. The mesh is fed at bumps on a 40 um grid, and the IR analysis
  takes those bumps as its sources.
- Static IR drop may not exceed 3% per rail. The drops of the two levels add, so we share it as 1% in the
  plane and 2% at the top.
- For IR analysis a ``fakeram_256x64`` counts 2.5 mW and a ``fakeram_256x128`` 4 mW, so 5 mW per plane and 32
  mW in the top's SRAM row.

Clocks
~~~~~~

- ``core_clk`` enters at the north edge west of the notch and runs as a trunk to the four planes'
  ``core_clk`` pins and to the top's flops, balanced against the planes' own insertion. Insertion may not
  exceed 595 ps flat, shared as 255 ps for the top's trunk to the plane pins and 340 ps inside the plane.
  Skew may not exceed 80 ps within a plane and 100 ps across the hierarchy.
- Lane and transmit clocks have local trees in the plane's south band, with insertion up to 350 ps and skew
  up to 80 ps. The insertion is shared as 40 ps for the top's port buffer and 310 ps inside the plane.
- The Gray-coded pointer buses are the only Gray-coded crossings. There are 24, the write and read
  pointers of the three elastic buffers of each plane. None is removed in synthesis, because the lane side
  of each receive buffer decides every write on its synchronized read pointer. Each pointer bit gets a
  data-path-only maximum delay of 600 ps, and the routed Gray-bus report holds bit-to-bit skew to 150 ps.
- The overrun request and acknowledge of each receive lane are the only single-bit crossings inside a
  plane. The request is bounded by the lane-to-core bound of one core period, and the acknowledge by a
  core-to-lane bound of one lane period (1204 ps), both with hold false.
- Clock gates sit on the storage arrays (elastic buffer rows, frame buffers, queue entries).
- Targets apply at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, and hold also at the fast corner. At
  most 32% of cells may be SLVT.

Interface timing
~~~~~~~~~~~~~~~~

Setup uncertainty is 3% of each period (28.2 ps on ``core_clk``, 36.1 ps on the lane clocks, 120 ps on
``apb_clk``, 150 ps in scan) and hold uncertainty is 8 ps.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
     - Reference
   * - receive lane data
     - input 520 ps max, 60 ps min
     - its lane clock at the pin
   * - transmit lane data
     - output 480 ps, 40 ps hold at the PHY (min -40 ps)
     - ``tx_clk`` at the pin
   * - host ports
     - 425 ps in and out, min 0
     - mean ``core_clk`` arrival
   * - APB
     - 2 ns in and out, min 0
     - mean ``apb_clk`` arrival
   * - every port in scan shift
     - 1.5 ns in and out, min 0
     - mean arrival of its clock
   * - plane core-side pins
     - registered on both sides, 565 ps (60%) outside, 376 ps (40%) inside
     - mean ``core_clk`` arrival

Both lane interfaces are timed against the clock at the pin, so the lane trees' insertion counts in full.
Receive hold then needs about the tree's insertion (up to 350 ps) as data delay in front of the capture
registers. Transmit setup leaves 689 ps for insertion, clock to output and wire.

The kit's SRAM views are typical only, so SRAM timing carries a 10% derate and its figures are estimates.

Verification plan
-----------------

The self-checking testbench of ``llr_top`` is written from this specification and the interface document
alone, independently of the RTL. Every plane's transmit lanes are looped back to its own receive lanes,
with per-lane delay, skew, clock offset, wander and injected faults, so every plane is its own far end and
every host frame comes back in the order it was sent. The scoreboard checks that each frame arrives exactly
once, in tag order, with its payload, kind, tag and CRC intact, and the end of each run checks that all sent
frames came back and that every ``OVERFLOWS`` register reads 0. Each lane channel also checks that no init
frame with a good CRC carries an ack or a nack. Every run has a watchdog.

The bench also keeps its own count of held frames for each tag quarter, from the ports alone. A data frame
counts from the time it leaves on a lane with a good CRC until a good frame that acknowledges it reaches the
receive pins of the same plane, or until its drained copy leaves on another plane. The block holds each of
these frames at least as long, so in every run no tag of quarter ``q`` may be taken while the count has a
frame of quarter ``q + 1``. The port does not show when the striper takes a frame from the host transmit
entries. In a cycle with ``host_tx_ready`` high at most one entry holds a frame, so every frame handed over
before that cycle but the last has its tag. The bench therefore judges a tag in the cycle before the first
such cycle after the next frame is handed over. That is the cycle of the take while the host offers a frame
in every cycle and the credit window is open, and a later one otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``workload``
     - all four planes at line rate for a sustained window. It prints ``FIGURE release_interval``, measured
       at the host receive port, which may not exceed 1.3 core cycles per frame, and gives the activity for
       power.
   * - ``deskew``
     - 4 words of skew each way on every plane
   * - ``errors``
     - single CRC errors with ``RETRY_LIMIT`` at 1, corrupted ack, nack and credit fields, and a lost nack
       caught by the replay timeout. Replays here meet transmit backpressure.
   * - ``planeloss``
     - a plane cut under load, ``tx_clk`` stopped mid-frame, a lane clock stopped mid-frame, then re-enable
       through ``CONTROL`` and traffic again, with no frame lost or duplicated, and the handshake bound. A
       nack raised in the handshake must leave in an idle frame, and ``tx_clk`` is stopped at each beat of a
       replayed frame before a failure. Data frames on the lanes are checked for their own payload. Last, a
       good data frame without the init acknowledge arrives after the receive side of a handshake is done,
       once with the expected number and once one ahead of it. Neither may be taken or counted as an error,
       and no nack may leave. Then all planes are failed, each receives an init frame while failed and is
       re-enabled once it has arrived, and no good frame may carry an init acknowledge of that frame's number.
   * - ``failover``
     - the four cases added to the design review: lock loss a few cycles after a good frame's last beat
       while that frame waits for its write slot, ``tx_clk`` stopped with a new frame half sent, re-enable
       before the drain has finished (and all planes failed, then re-enabled), and a plane failing while the
       top hands a frame over on ``txq``; drains cut short by re-enable
   * - ``backpressure``
     - ``host_rx_ready`` random and held low for long stretches, then held low while the host fills the
       window to 490 frames past the credit and hands frames over one at a time. In the cycle after each
       handover ``host_tx_ready`` must be high exactly while fewer than 510 frames are past the credit, and
       the window must close with 513.
   * - ``resets``
     - each reset alone in mid-traffic at its minimum length, an access in the first cycle after each
       reset, all resets together from a random start state, relock after lane resets, also with a
       word slip of two words either way between the first two markers, and the core reset alone and all
       resets together released with ``core_clk`` held off for 1 us, with ``OVERFLOWS`` at 0 after each.
       A lane reset released one lane edge before a marker must lock at the third marker, and two edges
       before at the second. A lane reset half a lane cycle after the other lane took the last word of a
       frame must keep that frame unacknowledged until the reset lane can lock again. A lane moved two words
       while locked must keep lock through two missed markers, lose it at the third and lock at the next.
   * - ``resetsweep``
     - the APB and core resets swept over each cycle of a configuration round
   * - ``apb``
     - every register's reset value, read and write (``IRQ_ENABLE`` 12 bits wide), write-1-to-clear,
       counters and their clears, an unmapped address with ``apb_pslverr``, and the outcomes of the interface
       document, section Requests that meet
   * - ``refail``
     - 32 cycles of fail, re-enable mid-drain, up, fail and re-enable under full load, with re-enables at
       every offset to the drain grants; every good data frame on a lane must carry its own payload
   * - ``lap``
     - the lap bound. A plane whose lanes are cut keeps frames that the host already has through its
       handshake, while the other planes carry the tags three quarters of a lap on. Once the top recalls the
       plane, it is re-enabled at every configuration round and must fail again each time until its frames of
       the lapped quarter have drained. The next plane loses its acknowledgements meanwhile (one bit of every
       frame flipped), so it is the last to free its share of the drained copies. The first tag of the next
       quarter must be taken within 32 core cycles after the bench's count of held frames of the lapped
       quarter falls to zero, and the host must keep its rate in the quarters before. Every plane is first
       failed and drained once.
   * - ``coreclk``
     - ``core_clk`` stopped mid-frame under load, while the lane, transmit and APB clocks run on, for 1, 5, 12,
       13, 257 and 10,000 lane cycles. The stops of 1 and 5 lane cycles leave ``OVERFLOWS`` at 0 and every
       plane up. Every longer stop counts exactly 1 per lane, and every lane must lose lock and lock again.
       ``core_clk`` then runs below the lane word rate, at 0.9 of the lane rate for 2 us with no plane failed
       and every lane locked again after it, and with ``LOCK_TIMEOUT`` at 1024 at 0.9 of the lane rate for
       3 us and 0.1% below it for 10 us, where every plane must fail with its interrupt. Each slow phase
       counts exactly 1 per lane, and ``PLANE_STATUS[6:5]`` must show every lane's overrun while it lasts
       and read 0 once the lanes have locked again. Each episode sets
       ``IRQ_STATUS[11:8]``, whose bits are cleared one at a time with ``apb_irq`` checked against
       ``IRQ_ENABLE[11:8]``, and a write to ``OVERFLOWS`` clears its own plane only. The link must recover
       the lost frames by replay, or by re-enable after a failure, with no frame lost, duplicated or delivered
       wrong. Every plane is its own far end here, so the stop reaches both ends of each link at once.

The sign-off bench takes twelve runs at most, so the exact overrun counts are checked in ``coreclk`` and no
run of their own. Three more runs of the same bench stand as a second bench entry at both levels, which the
coverage and mutant checks run (``corereset`` at the top only):

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``limits``
     - ``REPLAY_TIMEOUT`` lowered below the running count of a plane whose far end holds its acknowledgement,
       ``LOCK_TIMEOUT`` lowered while two lanes are out of lock and while two re-enabled planes wait for a far
       end that never answers, and ``RETRY_LIMIT`` lowered below the rewinds already counted. Each must act
       within two handshake rounds and the path to the pins or to ``IRQ_STATUS``.
   * - ``corereset``
     - ``CONTROL`` force fails written 26 to 99 core cycles before the release of a 100-cycle core reset,
       one after an APB reset too and one with a re-enable, each acting in the first round after the reset,
       and ``PLANE_STATUS`` read through core resets, which must show the last snapshot.
   * - ``markers``
     - lane resets under host frames that carry the marker word on both lanes, and with marker words also
       in idle payload between every two markers. Each lane must lock at the second real marker after the
       release, within the relock bound of 658 core cycles.

Every other run expects ``OVERFLOWS`` at 0 on every lane. The synchronizer has a simulation-only option,
``LLR_SYNC_JITTER``, that lets every sample resolve one cycle late at random, so that the runs see the pointer
loops and the frame buffers at their worst. ``workload`` and ``deskew`` run with it and must then count no
overrun and no sequence error, and with ``EB_DEPTH`` at 6 they must fail.
The sign-off command defines a macro for a whole bench only, so ``make bench-jitter`` builds the top bench
with the option and runs the two, and ``make bench-jitter-bad-case`` repeats them with the plane's
``EB_DEPTH`` default set to 6 (``tests/cases/bench_jitter_depth6``). CI runs both. Synthesis never defines
it. Note that after a clock stop the option can also hold a sample from before the stop for one cycle, which
real synchronizers do not, so a reset must run ``core_clk`` for its minimum length in these runs.

A lane-level bench (``make lane-overrun``) drives one ``llr_rx_lane`` with word indices as data and checks
the overrun rule alone, with and without ``LLR_SYNC_JITTER``. It runs 200,000 lane cycles of steady traffic,
``core_clk`` stops of 1 to 10,000 lane cycles and 200 random stops, slowdowns to 0.85 to 0.999 of the lane rate
and 200 core resets released with ``core_clk`` stopped. Every word read must follow the last one, stops of 12
lane cycles or more and every slowdown must count exactly one event, and the cold starts and steady traffic
must count none. Outside cold starts, every gap must reach the core side while the lane's lock is held clear
or within ``EB_DEPTH`` words after, long before the marker search can lock again.
``make lane-overrun-bad-case`` runs it at ``EB_DEPTH`` 6 with jitter, where it must fail.

The top bench cannot reach saturation of the status counters in its run time, so a unit bench
(``make status-counters``) joins ``llr_config_sync`` and ``llr_apb_regs`` and their reset synchronizers as
the top does. It drives the event inputs of all 24 counters directly in ``core_clk`` and counts every pulse
it sends. Registers are read over APB three rounds after the pulses stop.

- Every counter first takes a count of its own below saturation, which it must read exactly. It then takes
  65,636 to 65,797 events in all and must read 0xFFFF (each half of ``OVERFLOWS``).
- A pulse in every cycle then takes every counter past 131,072 events while all registers are read, and
  every read must stay at 0xFFFF.
- Each register is cleared alone. It must read 0 while every other register keeps its value, and a write to
  ``OVERFLOWS`` clears both lanes of its own plane only. Every cleared counter must then count on from 0.
- With every counter saturated again, each register is cleared under a pulse in every cycle. Its count must
  lie between the pulses sent after the write and those sent more than two rounds after it.

- Each counter is then cleared with one event placed near the clear. The ports do not show the cycle in
  which a clear acts, so this step takes it from the clear vector inside ``llr_config_sync``. An event one
  cycle before the clear must be lost, and one in the clear cycle or one cycle after it must read 1. Every
  counter must see all three placements.

``make status-counters-bad-case`` runs the bench on a copy of ``llr_config_sync`` whose counters wrap
(``tests/cases/status_counter_wrap``), and ``make status-counters-clear-bad-case`` on a copy whose clear
drops the event of its own cycle (``tests/cases/status_counter_clear_drops_event``). Both must fail.

A second bench links two blocks plane to plane (``dut`` and ``peer``), for the cases between two ends that
a loopback cannot show. Its sign-off runs are ``pair_traffic`` (both directions at load), ``pair_handshake``
(the ends' handshakes end on different frames), ``pair_restart`` (an end restarted alone) and
``pair_timeout`` (a handshake that never ends). Both levels run them for coverage and mutants.

Every run is repeated on the synthesized and final netlists, which start from random or all-ones state,
memories included. The sign-off tool also runs them for coverage and mutants.

An assertion in the top checks the merge latency in every run. A frame whose tag equals the merge head when
its last beat is at a plane port with ``rxf_good``, while ``host_rx_ready`` stays high and the output stage
is empty, must be presented on ``host_rx_valid`` within 6 core cycles.

Two longer runs of the pair bench are left out of the sign-off runs, because all bench runs of the sign-off
command must end within 40 s together. ``make pair-long`` runs them on the RTL alone, and CI runs that
target. They are not repeated on the netlists and do not count for coverage or mutants.

.. list-table::
   :header-rows: 1

   * - Run
     - Plusargs
     - Covers
     - Wall time
     - Limit
   * - ``pair_lap``
     - ``+test=pair_lap +seed=5``
     - old frames held through two timed-out handshakes (section Lap bound)
     - about 75 s
     - 300 s
   * - ``pair_outage``
     - ``+test=pair_outage +seed=1``
     - every plane of both ends lost for longer than ``lock_timeout`` and re-enabled during the outage
     - about 5 s
     - 30 s

The target builds the pair bench with Verilator from the design's RTL and runs each with the first clock's
period, as the sign-off command does. A run passes under the sign-off command's rule, and a time-out or a
crash is a failure. The SRAM macros and the clock gate are simulated with the project's own models in
``tb/models``, which the sign-off configuration does not read. Note that an SRAM model replaces the word on a
write, where the kit's model ORs it into the old word, and that its read data comes one cycle after the read
and is unknown after a cycle without ``ce_in``. ``make pair-long-bad-case`` cuts the watchdog to 2 us
(``tests/cases/pair_long_bad``), and both runs must then fail.

Protocol models
~~~~~~~~~~~~~~~

The link's ordering and replay rules are model-checked in Murphi, and ``make model`` runs both models with
Rumur outside CI. Each model must finish within five minutes, and says at its top what it leaves out.

- The message model (``model/llr_link.m``) runs two planes with a replay window of two, small sequence and tag
  spaces and a reorder buffer of four, over channels that lose and corrupt frames. It covers the nack-once
  rule, the replay timeout, the init handshake, the credit window, failure, drain with the completion of a
  started replay copy, duplicates by tag, and re-enable. A message that a state does not expect is an error.
  It checks ownership, data, order and freedom from deadlock.
- The merge model (``model/llr_merge.m``) follows the top's merge pipeline cycle by cycle, with the frame
  buffers and their handoff in the write cycle, the bank phase, write-slot arbitration with the head first and
  the RTL's pointer rule, the valid bitmap, the head, reads in flight and the three-entry output stage with its
  registered count. Its two planes are those of one bank with four live planes, each sending every fourth tag
  in order, and the other bank's bits are set in that bank's write slots. It checks that the output stage
  never overflows, that no frame is lost or duplicated, tag order, the six-cycle latency, that no frame is
  refused and every frame is written by cycle 5 after its last beat, and that one frame per cycle is
  reachable.

Results of ``make model`` at 2 threads, with the model's own fixes: the message model reached 3.77 million states
in 132 s with no violation. The merge model's results are in the table below. Each model fails with one of its
rules turned off (``make -C model mutants``, 174 s for the whole target at 2 threads). Variant ``stale_replay``
runs in a configuration of its own (see below), and ``make -C model window`` runs the merge model with 24
reorder slots instead of 16.

The message model found three faults, now rules of section Start, failure and re-enable and rows 16 to 18 of
the design review. For two of them the RTL takes another fix than the model first did. The model follows the
RTL by default, and with ``RTL_INIT_FAIL`` and ``RTL_HANDSHAKE_TIMEOUT`` set false it takes its own fix again and
repeats the earlier result (3.77 million states).

- An init without an acknowledge while up. The end that receives it fails and reports it, and software
  re-enables it. The model's own fix restarted that end's handshake.
- A re-enabled plane's old frames against the tag space. New tags are issued during the handshake, and the
  plane fails once the far host has taken ``HANDSHAKE_STEPS`` frames since the handshake began. The bound is
  the share of a lap that the RTL can carry within the largest ``lock_timeout`` (about 38,000 of 65,024 tags),
  rounded up. The handshake may end at any point before it. A timeout after fewer frames and a far plane's
  handshake timeout are left out, since a forced failure covers them.

With the RTL's rules the message model reaches 3.61 million states in 205 s on one thread with no violation.
Its three host frames never reach the bound, so that run does not exercise the timeout.

``make -C model lap`` runs the message model with 8 tags, a reorder buffer of two, eight host frames and no
lane faults, so that the head can lap the tag space. A frame beyond the reorder buffer is dropped there, as in
the RTL. The model takes the RTL's lap bound at this scale, and ``LAP_BOUND`` set false leaves it out.

- The quarters split the model's tag space (two tags each in the lap run). The quarter of a frame follows from
  its tag, the host frames issued and the tags outstanding, so the bound adds no state.
- A host frame takes a tag only while no frame of the next quarter is in a queue entry, a plane's FIFO or its
  replay memory. The model has no drain buffer, because a drained frame goes straight to a queue entry.
- While another plane is live, a plane that is not live and holds such a frame is recalled, which fails it.
  A re-enable is not taken during a recall, since the plane would fail again in the next cycle. A recall
  that lands after the plane has come up is left out. It acts as a second forced failure, which the model
  does not allow.

With the bound both runs end with no violation. In ``make model`` the bound never acts, because three host
frames stay in the first quarter of 16 tags, and the message model reaches the same 3.61 million states as
without it. In the lap run a held frame stays at most five tags behind a tag given out, so the head passes
it by at most six, exactly a lap less the reorder buffer. The run therefore checks the rule at the edge of its
margin. It takes up to 242 s at 2 threads, close to the five minutes.

Without the bound the lap run finds the stale frame again. Plane 0 fails while it holds a frame that the far
host already has, software re-enables it before the frame drains, the handshake times out once the far host
has taken four frames, and the drained copy reaches the far merge after the head has lapped its tag.
``make -C model mutants`` has a variant that drops the bound itself (``lap_bound``).

With the lap bound kept and ``FIX_STALE_REPLAY`` set false, the lap run ends with no violation. The bound
gives out no tag more than ``TAGS - QUARTER - 1`` past a held frame, so the head passes that frame by at most
``TAGS - QUARTER``. A stale copy is merged only when the head has passed it by more than ``TAGS - REORDER``.
While the reorder buffer is no larger than a quarter, the lap bound alone keeps every stale copy out, and the
handshake timeout with its limit on far host frames guards nothing else in the model. The lap run (two slots,
quarters of two tags) and the RTL (512 slots, quarters of 16,384 tags) both meet this, so we expect the
variant to survive there at any frame count. This follows from the rules. No run checks it beyond the lap run.

``make -C model stale`` therefore runs the message model with four slots in 12 tags (quarters of three),
where the lap bound falls one tag short and the handshake bound has to hold the head back. Variant
``stale_replay`` runs in the same configuration.

.. list-table:: Configurations of the message model
   :header-rows: 1

   * - Constant
     - ``make model``
     - Lap run
     - Stale run
   * - ``TAGS``, ``REORDER``
     - 16, 4
     - 8, 2
     - 12, 4
   * - ``WINDOW``, ``LANE_DEPTH``
     - 2, 2
     - 2, 2
     - 1, 1
   * - ``HOST_FRAMES``
     - 3
     - 8
     - 9
   * - ``FAULTS``, ``REENABLES``
     - 1, 2
     - 0, 2
     - 0, 1
   * - ``HANDSHAKE_STEPS``
     - 8 (derived)
     - 4 (derived)
     - 2 (5 derived)
   * - frame beyond the reorder buffer
     - error
     - dropped
     - dropped

- Without ``FIX_STALE_REPLAY`` the stale run takes the stale frame as new data. Plane 0 sends tag 0, the far
  plane accepts it, and plane 0 is forced to fail before the acknowledgement comes back. Software re-enables it
  before the frame drains. The far host takes five frames during the handshake, and when tag 9 is next the
  top stalls the host and recalls plane 0. The copy of tag 0 drains to plane 1 and reaches the far merge after
  the far host has taken four more frames. Nine tags behind the head, it falls three slots ahead of the head,
  inside the reorder buffer.
- With the fix the far host takes at most two frames during that handshake. The tags stop short of the
  recall, and a copy that drains after the timeout lies at least four slots ahead of the head, where it is
  dropped.

The fixed model passes only with these narrow settings. Two frames for the handshake bound stand for a
shorter ``lock_timeout`` than the largest. With three the fixed model also takes the stale frame. With two
frames per lane and ten host frames it did not end within the five minutes (16.45 million states), although
the variant failed there in 198 s. The lap run with three slots fails with and without the fix (119 s and
91 s), because the recall lets the far host take the frames given out during the handshake. The variant is
therefore killed only where the lap bound is weaker than in the RTL. The stale run checks that the
handshake bound closes a one-tag gap after a single re-enable, not a case that the RTL reaches.

.. list-table:: Model runs with the lap bound, Rumur at 2 threads
   :header-rows: 1

   * - Run
     - Result
     - States
     - Rules fired
     - Time
   * - ``make model``, message model
     - no violation
     - 3,613,334
     - 17,755,134
     - 124 s
   * - ``make model``, merge model
     - no violation
     - 472,384
     - 2,839,992
     - 23 s
   * - ``make -C model window``
     - no violation
     - 1,195,344
     - 7,423,192
     - 58 s
   * - merge model, ``HANDOFF`` false (variant ``handoff``)
     - frame refused
     - 6,535
     - 19,586
     - 0 s
   * - merge model, ``WRITE_BY`` 4 (variant ``write_by``)
     - frame not written by cycle 4
     - 3,146
     - 9,702
     - 0 s
   * - merge model, ``IN_ORDER`` false, 4 slots (variant ``any_tag``)
     - frame not written by cycle 5
     - 56,883
     - 193,981
     - 1 s
   * - ``make -C model lap``
     - no violation
     - 9,271,340
     - 38,295,332
     - 231 s
   * - lap run, ``LAP_BOUND`` false (variant ``lap_bound``)
     - stale frame taken as new data
     - 3,649,356
     - 14,356,260
     - 48 s
   * - lap run, ``FIX_STALE_REPLAY`` false
     - no violation
     - 6,387,202
     - 26,245,530
     - 162 s
   * - ``make -C model stale``
     - no violation
     - 6,226,970
     - 28,295,467
     - 142 s
   * - stale run, ``FIX_STALE_REPLAY`` false (variant ``stale_replay``)
     - stale frame taken as new data
     - 2,640,103
     - 11,391,483
     - 45 s
   * - stale run, ``HANDSHAKE_STEPS`` 3
     - stale frame taken as new data
     - 6,049,807
     - 26,960,629
     - 106 s

Before the bound the lap run stopped on the stale frame after 1.02 million states (13 s), and the message model
of ``make model`` reached the same 3,613,334 states in 133 s.

The handshake bound does not cover an old frame that sits through several timed-out handshakes, when software
re-enables the plane before each drain. The lap bound covers it in the RTL and in the model, whose two
re-enables allow at most two such handshakes. The pair bench's ``pair_lap`` run drives two such handshakes at
the largest ``lock_timeout`` and tries to park the dut host with the far head 64 tags short of a lap of the
oldest held tag. The RTL passes it. When the next tag reaches the quarter before that of the held frames, the
top stalls the host and recalls the plane, and its frames drain and are dropped by the far end as duplicates.
The run is one of the pair bench's long runs
(section Verification plan), outside the sign-off runs.

Where the specification was silent the model decides as follows:

- A receiver that is not up counts no errors and sends no nack. The RTL differs (section Errors and replay):
  it counts bad CRCs and frames of invalid kind in every state, and treats a data frame that carries the init
  acknowledge of its own start number as if the plane were up.
- A frame's kind is processed before its acknowledgement fields.
- A frame started at failure is drained first, as the oldest.
- Drained frames and a failed plane's queued frame use the same round-robin over the live planes, and host
  frames wait for them.
- A dropped frame still uses its bank's write slot, the older buffer of a plane goes first, and each bank has
  its own round-robin pointer. The RTL has not been compared with the model on this point.

Reference model
~~~~~~~~~~~~~~~

A Python model (``model/llr_ref.py``, standard library only) covers framing and the CRC, marker insertion,
go-back-N on both sides with the nack-once rule and the timeout, the striper with its credit window, and the
merge. It runs small scenarios with loss and corruption and checks every frame delivered once and in order.
It also writes the test vectors in ``tests/cases/``, among them frames with their correct CRC, against which
the bench checks its own CRC.
